#!/bin/bash
set -u

cd "$(dirname "$0")/.."
POPPY=${POPPY:-poppy}
THREADS=${THREADS:-4}
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

rtl_dir=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl FOLDER]" >&2; exit 2 ;;
  esac
done
sources=("$rtl_dir"/*.sv)
if [ ! -f "${sources[0]}" ]; then
  echo "fourstate: no RTL in $rtl_dir" >&2
  exit 1
fi

# CLOCK GATE MODEL
# The kit has RVT models only, so the file is renamed for the LVT clock gate of the RTL.
folder=build/fourstate
rm -rf "$folder"
mkdir -p "$folder"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$folder/cells_L.v" || exit 1

# SIMULATION
# Four states are the simulator's default, so every register and memory word starts unknown. The RTL's
# assertions are left out because they are sampled at the first edges, before the synchronized resets
# are known, and fail on X there. The main bench runs them.
timeout 900 "$POPPY" sim --threads "$THREADS" --no-assert --top tsd_xcheck_tb \
  tb/tsd_xcheck_tb.sv tb/macros/*.sv "${sources[@]}" "$folder/cells_L.v" > "$folder/run.log" 2>&1
status=$?

if [ $status -ne 0 ] || ! grep -qx 'XCHECK PASS' "$folder/run.log" || grep -q 'XCHECK FAIL' "$folder/run.log"; then
  tail -n 20 "$folder/run.log"
  echo "fourstate: failed, see $folder/run.log" >&2
  exit 1
fi
grep -E '^([0-9]+ edges checked|XCHECK)' "$folder/run.log"
