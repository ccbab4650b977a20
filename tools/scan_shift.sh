#!/bin/bash
set -u

cd "$(dirname "$0")/.."
POPPY=${POPPY:-poppy}
LAYPNR=${LAYPNR:-laypnr}
THREADS=${THREADS:-4}
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
MACROS="fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x256"

netlist=""
chains=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE.v|FILE.def] [--chains FILE]" >&2; exit 2 ;;
  esac
done

# The latest layout stands in when no netlist is given.
if [ -z "$netlist" ]; then
  for candidate in 6_final.v 6_final.def 5_route.def 4_cts.def 3_place.def; do
    if [ -f "build/layout/$candidate" ]; then
      netlist=build/layout/$candidate
      break
    fi
  done
fi
# Placement stitches the chains and the clock-tree stage orders them again.
if [ -z "$chains" ]; then
  chains=build/layout/scan_chains_cts.txt
  if [[ $netlist == *3_place.* ]]; then
    chains=build/layout/scan_chains.txt
  fi
fi
if [ -z "$netlist" ] || [ ! -f "$netlist" ] || [ ! -f "$chains" ]; then
  echo "scan_shift: netlist '${netlist:-none}' or chain file '$chains' is missing" >&2
  exit 1
fi
echo "scan_shift: $netlist with $chains"

folder=build/scan_shift
rm -rf "$folder"
mkdir -p "$folder"

# NETLIST FROM DEF
if [[ $netlist == *.def ]]; then
  {
    echo "read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef"
    for flavour in L R SL; do
      echo "read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
    done
    for macro in $MACROS; do
      echo "read_lef $PLATFORM_DIR/lef/$macro.lef"
    done
    echo "read_def $(realpath "$netlist")"
    echo "write_verilog $(realpath "$folder")/netlist.v"
  } > "$folder/write_netlist.tcl"
  if ! timeout 600 "$LAYPNR" -no_init -no_splash -threads "$THREADS" -exit "$folder/write_netlist.tcl" \
      > "$folder/write_netlist.log" 2>&1; then
    tail -n 20 "$folder/write_netlist.log"
    exit 1
  fi
  netlist=$folder/netlist.v
fi

# CELL MODELS
# The kit has RVT models only, so each file is renamed for the L and SL flavours. Every flop output
# gets 20 ps so that flops behind clock gates and tree buffers, which see the edge a few zero-delay
# steps later, do not take the value that their neighbour in the chain has just launched.
models=$PLATFORM_DIR/verilog/stdcell
for flavour in R L SL; do
  for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
      asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #(0.02) (QN, int_fwire_IQN);/' "$models/$file"
  done > "$folder/cells_$flavour.v"
done

# BENCH
python3 tools/scan_shift.py --chains "$chains" --netlist "$netlist" --bench "$folder/tsd_scan_tb.sv" || exit 1

# SHIFT SIMULATION
timeout 1800 "$POPPY" sim -nospecify --threads "$THREADS" --top tsd_scan_tb "$folder/tsd_scan_tb.sv" "$netlist" \
  "$folder"/cells_*.v tb/macros/*.sv > "$folder/run.log" 2>&1
status=$?

sed -n '/^chain  length/,$p' "$folder/run.log" | grep -E '^( *[0-9]|chain|SCAN)'
if [ $status -ne 0 ] || ! grep -qx 'SCAN PASS' "$folder/run.log" || grep -q 'SCAN FAIL' "$folder/run.log"; then
  grep -m 20 -E '^chain [0-9]+:|ERROR|error:' "$folder/run.log"
  echo "scan_shift: failed, see $folder/run.log" >&2
  exit 1
fi
