#!/bin/bash
set -u

cd "$(dirname "$0")/.."
POPPY=${POPPY:-poppy}
THREADS=${THREADS:-4}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}

change=${1:-tests/cases/probes/ctx31_word8.patch}
if [ $# -gt 1 ] || [ ! -f "$change" ]; then
  echo "usage: $0 [CHANGE.patch]" >&2
  exit 2
fi

# CHANGED COPY
# The patch must change exactly one line of rtl/, so that a change to the RTL cannot leave a stale
# patch probing something else.
removed=$(grep -c '^-[^-]' "$change")
added=$(grep -c '^+[^+]' "$change")
if [ "$removed" -ne 1 ] || [ "$added" -ne 1 ]; then
  echo "probe: $change removes $removed and adds $added lines, not one" >&2
  exit 2
fi
grep -E '^[-+][^-+]' "$change"

# CLOCK GATE MODEL
# The kit has RVT models only, so the file is renamed for the LVT clock gate of the RTL.
folder=build/probe/$(basename "$change" .patch)
rm -rf "$folder"
mkdir -p "$folder/original/rtl" "$folder/changed/rtl"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$folder/cells_L.v" || exit 2

# BUILDS
cp rtl/*.sv "$folder/original/rtl/"
cp rtl/*.sv "$folder/changed/rtl/"
if ! patch -d "$folder/changed" -p1 -s --no-backup-if-mismatch < "$change"; then
  echo "probe: $change does not apply to rtl/" >&2
  exit 2
fi
for side in original changed; do
  if ! timeout 1800 "$POPPY" verilate --binary --timing -j "$THREADS" --top-module tsd_tb \
      --Mdir "$folder/$side/obj" tb/tsd_tb.sv tb/macros/*.sv "$folder/$side"/rtl/*.sv "$folder/cells_L.v" \
      > "$folder/$side/build.log" 2>&1; then
    tail -n 20 "$folder/$side/build.log"
    echo "probe: the bench did not build on the $side RTL" >&2
    exit 2
  fi
done

# RUN LIST
# Every run of design.json, with the first clock's period last, as sign-off runs them. PROBE_RUN, where
# set, replaces that list with one run of its own plusargs, period included, for a case outside
# design.json's.
if [ -n "${PROBE_RUN:-}" ]; then
  runs=("$PROBE_RUN")
else
  mapfile -t runs < <(python3 -c '
import json
design = json.load(open("design.json"))
for plusargs in design["bench"]["plusargs"]:
    print(plusargs, "+period_ns=%s" % design["clocks"][0]["period_ns"])
')
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "probe: no bench runs in design.json" >&2
  exit 2
fi

# RUNS
# The bench reads its vectors from tests/cases, so it runs from the checkout. A run without a verdict
# line counts as neither a pass nor a catch.
verdict() {
  if grep -q 'BENCH FAIL' "$1"; then
    echo fail
  elif [ "$2" -eq 0 ] && grep -qx 'BENCH PASS' "$1"; then
    echo pass
  else
    echo "error ($2)"
  fi
}

control_failed=0
unjudged=0
caught=0
table=""
for index in "${!runs[@]}"; do
  read -r -a plusargs <<< "${runs[$index]}"
  results=()
  for side in original changed; do
    log=$folder/$side/run$index.log
    timeout 300 "$folder/$side/obj/Vtsd_tb" "${plusargs[@]}" > "$log" 2>&1
    results+=("$(verdict "$log" $?)")
  done
  case ${results[0]} in
    pass) ;;
    *) control_failed=1 ;;
  esac
  case ${results[1]} in
    fail) caught=$((caught + 1)) ;;
    pass) ;;
    *) unjudged=1 ;;
  esac
  table+=$(printf '%-12s %-12s %s' "${results[0]}" "${results[1]}" "${runs[$index]}")$'\n'
done

# SUMMARY
printf '%-12s %-12s %s\n' original changed run
printf '%s' "$table"
if [ $control_failed -ne 0 ] || [ $unjudged -ne 0 ]; then
  echo "PROBE ERROR: the original RTL failed a run or a run gave no verdict, see $folder"
  exit 2
fi
if [ $caught -eq 0 ]; then
  echo "PROBE SURVIVED: every run passes with $change"
  exit 1
fi
echo "PROBE CAUGHT: $caught of ${#runs[@]} runs fail with $change"
