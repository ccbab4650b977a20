#!/bin/bash
set -u

cd "$(dirname "$0")/.."
POPPY=${POPPY:-poppy}
THREADS=${THREADS:-4}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}

source_dir=.
lanes_list="2 8"
period=0.800
name=""
analysis=lowpower/memory_activity.py
analysis_options=()
change=""
output_root=build/memory_activity
while [ $# -gt 0 ]; do
  case $1 in
    --source) source_dir=${2%/}; shift 2 ;;
    --lanes) lanes_list=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    --analysis) analysis=$2; shift 2 ;;
    --analysis-option) analysis_options+=("$2"); shift 2 ;;
    --patch) change=$2; shift 2 ;;
    --output) output_root=$2; shift 2 ;;
    *) echo "usage: $0 [--source FOLDER] [--lanes \"2 8\"] [--period NS] [--name NAME] [--patch CHANGE.patch]" \
         "[--analysis SCRIPT] [--analysis-option WORD]... [--output FOLDER]" >&2; exit 2 ;;
  esac
done
if [ ! -f "$source_dir/rtl/tsd.sv" ] || [ ! -f "$source_dir/tb/tsd_tb.sv" ]; then
  echo "memory activity: $source_dir holds no rtl/tsd.sv or tb/tsd_tb.sv" >&2
  exit 1
fi
if [ -n "$change" ] && [ ! -f "$change" ]; then
  echo "memory activity: no patch $change" >&2
  exit 1
fi
if [ -z "$name" ]; then
  name=$(echo "$source_dir" | sed -E 's#^build/##; s#/src$##; s#[/.]+#_#g')
  [ -n "$change" ] && name=${name}_$(basename "$change" .patch)
fi
root=$PWD
output=$output_root/$name
rm -rf "$output"
mkdir -p "$output"
report=$output/report.txt

# CLOCK GATE MODEL
# The kit has RVT models only, so the file is renamed for the LVT clock gate of the RTL.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$output/cells_L.v" || exit 1

simulate() {
  (cd "$source_dir" && timeout 900 "$POPPY" sim --top tsd_tb --top activity_dump --threads "$THREADS" "$@" \
    tb/tsd_tb.sv tb/macros/*.sv "$root/$folder"/rtl/*.sv "$root/$output/cells_L.v" "$root/$folder/dump.sv" \
    +test=workload +case=workload +lanes="$lanes" +period_ns="$period")
}

failed=0
for lanes in $lanes_list; do
  folder=$output/$lanes
  mkdir -p "$folder/rtl"

  # RTL COPY
  cp "$source_dir"/rtl/*.sv "$folder/rtl/"
  if [ -n "$change" ] && ! patch -d "$folder" -p1 -s --no-backup-if-mismatch < "$change"; then
    echo "memory activity: $change does not apply to $source_dir/rtl" >&2
    exit 1
  fi
  sed -E -i "s/^(\s*parameter int QUANT_LANES = )[0-9]+/\1$lanes/" "$folder/rtl/tsd.sv"
  if ! grep -Eq "^\s*parameter int QUANT_LANES = $lanes\b" "$folder/rtl/tsd.sv"; then
    echo "memory activity: could not set QUANT_LANES to $lanes in a copy of rtl/tsd.sv" >&2
    exit 1
  fi

  # NAMES
  # A dump of the whole unit that ends at once gives every name, from which the analysis picks what it
  # reads. A name that the simulator cannot find in a dump list stops the build, so a name missing from
  # the design is caught here instead, as missing from the dump.
  printf 'module activity_dump;\n  initial begin\n    $dumpfile("%s");\n    $dumpvars(0, tsd_tb.dut);\n  end\nendmodule\n' \
    "$root/$folder/names.vcd" > "$folder/dump.sv"
  simulate -timeout 1 > "$folder/names.log" 2>&1
  if ! grep -q enddefinitions "$folder/names.vcd" 2>/dev/null; then
    tail -n 20 "$folder/names.log"
    echo "memory activity: the bench did not build at $lanes lanes, see $folder/names.log" >&2
    exit 1
  fi
  if ! python3 "$analysis" signals "${analysis_options[@]}" "$folder/names.vcd" > "$folder/signals.txt"; then
    cat "$folder/signals.txt" | tee -a "$report"
    echo "memory activity: the signals are not all in the dump at $lanes lanes" >&2
    failed=1
    continue
  fi

  # WORKLOAD RUN
  {
    echo 'module activity_dump;'
    echo '  initial begin'
    echo "    \$dumpfile(\"$root/$folder/workload.vcd\");"
    sed 's/.*/    $dumpvars(0, &);/' "$folder/signals.txt"
    echo '  end'
    echo 'endmodule'
  } > "$folder/dump.sv"
  # A failed run is still counted where it left a dump, which shows what else went wrong.
  simulate > "$folder/run.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$folder/run.log" || grep -q 'BENCH FAIL' "$folder/run.log"; then
    tail -n 20 "$folder/run.log"
    echo "memory activity: the workload run failed at $lanes lanes ($status), see $folder/run.log" >&2
    failed=1
    grep -q enddefinitions "$folder/workload.vcd" 2>/dev/null || continue
  fi
  cycles=$(sed -nE 's/^FIGURE cycles_per_mb ([0-9]+)$/\1/p' "$folder/run.log" | tail -n 1)

  # COUNTS
  label="$source_dir${change:+ with $change}, $lanes lanes, clk $period ns, ${cycles:-no} cycles a macroblock (bench)"
  if ! python3 "$analysis" count "${analysis_options[@]}" --label "$label" "$folder/workload.vcd" \
      > "$folder/report.txt"; then
    failed=1
  fi
  cat "$folder/report.txt"
  echo
  { cat "$folder/report.txt"; echo; } >> "$report"
done

title=$(basename "$analysis" .py | tr 'a-z_' 'A-Z ')
echo "report: $report"
if [ $failed -ne 0 ]; then
  echo "$title FAIL"
  exit 1
fi
echo "$title PASS"
