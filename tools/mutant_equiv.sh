#!/bin/bash
set -u

cd "$(dirname "$0")/.."
root=$PWD
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
YOSYS=${YOSYS:-yosys}
THREADS=${THREADS:-4}
SEQ_LIBRARY=${SEQ_LIBRARY:-$root/build/lib/liberty/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib.gz}

usage="usage: $0 [--budget SECONDS] [--old TEXT --new TEXT] input_complete_half|rate8_load_word|frontend_test_enable"
budget=1500
old=""
new=""
name=""
while [ $# -gt 0 ]; do
  case $1 in
    --budget) budget=$2; shift 2 ;;
    --old) old=$2; shift 2 ;;
    --new) new=$2; shift 2 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) name=$1; shift ;;
  esac
done

# CASES
# Each case names the unit as the rest of the design sees it, its RTL files and the one-line change
# of the surviving mutant. --old and --new replace that change.
case $name in
  input_complete_half)
    top=tsd_input_observed
    files="rtl/tsd_input.sv"
    reset="{rst: 1}"
    edited=rtl/tsd_input.sv
    case_old='    if (sum_valid && sum_last) begin'
    case_new='    if (!(sum_valid && sum_last)) begin'
    ;;
  rate8_load_word)
    top=tsd_rate8_observed
    files="rtl/tsd_clock_gate.sv rtl/tsd_bit_table.sv rtl/tsd_ctx_update.sv rtl/tsd_rate8.sv rtl/tsd_ctx_port.sv"
    reset="{rst: 1, cfg_rst: 1}"
    edited=rtl/tsd_rate8.sv
    case_old="      if (load_valid && load_word == 4'(n / 4)) begin"
    case_new="      if (load_valid && (load_word == 4'(n / 4) || n == 33)) begin"
    ;;
  frontend_test_enable)
    # The front end's gate is instantiated in tsd.sv, so the change goes into the wrapper's copy of it.
    top=tsd_frontend_observed
    files="rtl/tsd_clock_gate.sv rtl/tsd_fwd4.sv rtl/tsd_fwd8.sv rtl/tsd_quant_lane.sv rtl/tsd_inv4.sv rtl/tsd_inv8.sv rtl/tsd_recon.sv rtl/tsd_frontend.sv"
    reset="{rst: 1}"
    edited=tests/cases/mutants/tsd_frontend_observed.sv
    case_old='    .scan_en   (scan_en),'
    case_new='    .scan_en   (!scan_en),'
    ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
if [ -n "$old$new" ] && { [ -z "$old" ] || [ -z "$new" ]; }; then
  echo "$usage" >&2
  exit 2
fi
old=${old:-$case_old}
new=${new:-$case_new}
if [ ! -f "$SEQ_LIBRARY" ]; then
  echo "mutant_equiv: $SEQ_LIBRARY is missing (make lib)" >&2
  exit 1
fi

# WORKING FOLDER
# The checker refuses a path through a link and inputs in its own folder.
folder=$(realpath -m build/equiv/mutants/$name)
rm -rf "$folder"
mkdir -p "$folder/in" "$folder/golden" "$folder/mutant"
for side in golden mutant; do
  mkdir -p "$folder/$side/rtl" "$folder/$side/tests/cases/mutants"
  cp $files "$folder/$side/rtl/" || exit 1
  cp "tests/cases/mutants/$top.sv" "$folder/$side/tests/cases/mutants/" || exit 1
done

# MUTANT
python3 - "$folder/mutant/$edited" "$old" "$new" <<'EOF' || exit 1
import sys

path, old, new = sys.argv[1:]
lines = open(path).read().split("\n")
count = lines.count(old)
if count != 1:
    sys.exit(f"mutant_equiv: the line to change occurs {count} times in {path}")
lines[lines.index(old)] = new
open(path, "w").write("\n".join(lines))
EOF
diff "$folder/golden/$edited" "$folder/mutant/$edited"

# REFERENCES
cd "$folder"
for side in golden mutant; do
  if ! timeout 600 "$GATESYN" ref --top "$top" --threads "$THREADS" --lib "$SEQ_LIBRARY" --findings "in/$side.findings" \
      -o "in/$side.v" "$side/tests/cases/mutants/$top.sv" $(for file in $files; do echo "$side/$file"; done) \
      > "$side.log" 2>&1; then
    tail -n 20 "$side.log"
    echo "mutant_equiv: no reference for the $side side" >&2
    exit 1
  fi
done

# The checker refuses word-level cells in the candidate, so the mutant's reference is mapped to
# single-bit cells with no optimisation. An x of that reference becomes 0, and the golden's x stays free.
echo '(* blackbox *) module ICGx1_ASAP7_75t_L(output GCLK, input CLK, input ENA, input SE); endmodule' > icg_box.v
cat > lower.ys <<EOF
read_verilog -lib icg_box.v
read_verilog -icells in/mutant.v
hierarchy -top $top
techmap
setundef -zero
opt_clean
write_verilog -noattr -noexpr in/candidate.v
EOF
if ! timeout 600 "$YOSYS" -q -l lower.log lower.ys > /dev/null 2>&1; then
  tail -n 20 lower.log
  echo "mutant_equiv: the mutant's reference was not mapped" >&2
  exit 1
fi

# JOB
# Both sides start from their reset, test_mode and scan_en are free, and registers need not pair.
cat > job.yaml <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$SEQ_LIBRARY']
mode: reset
reset: $reset
reset_cycles: 4
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $budget
threads: $THREADS
EOF

# PROOF
# Exit 0 is a proof. Exit 2 (no answer within the budget) fails as well.
timeout $((budget + 600)) "$EQCHECK" --config job.yaml > run.log 2>&1
status=$?
grep -E 'Verdict' run.log | tail -n 1
if [ $status -ne 0 ]; then
  tail -n 20 run.log
  echo "mutant_equiv: $name failed with exit $status, see $folder" >&2
  exit 1
fi
echo "mutant_equiv: $name proved equal to the RTL"
