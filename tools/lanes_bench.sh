#!/bin/bash
set -u

cd "$(dirname "$0")/.."
POPPY=${POPPY:-poppy}
THREADS=${THREADS:-4}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}

usage() {
  echo "usage: $0 [--source FOLDER] [--lanes \"2 8\"] [--period NS] [--out FOLDER] PLUSARGS..." >&2
  echo "       $0 [--source FOLDER] [--lanes \"2 8\"] [--period NS] [--out FOLDER] --design FILE" >&2
  echo "  each PLUSARGS is one bench run, for example \"+test=workload +case=workload\"" >&2
  echo "  --design runs every bench run of a design.json, at its first clock's period unless given" >&2
  exit 2
}

source_dir=.
lanes_list="2 8"
period=
design=
out=build/lanes_bench
while [ $# -gt 0 ]; do
  case $1 in
    --source) source_dir=$2; shift 2 ;;
    --lanes) lanes_list=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
runs=("$@")
if [ -n "$design" ]; then
  # Runs come from the design file or the command line, never both.
  if [ ${#runs[@]} -ne 0 ]; then
    usage
  fi
  list=$(python3 -c '
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(plusargs)
' "$design") && [ -n "$list" ] || { echo "lanes_bench: no bench runs read from $design" >&2; exit 1; }
  mapfile -t runs <<< "$list"
  if [ -z "$period" ]; then
    period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
      "$design") || { echo "lanes_bench: no clock period in $design" >&2; exit 1; }
  fi
fi
if [ ${#runs[@]} -eq 0 ] || [ -z "$lanes_list" ]; then
  usage
fi
if [ ! -f "$source_dir/tb/tsd_tb.sv" ] || [ ! -f "$source_dir/rtl/tsd.sv" ] || [ ! -d "$source_dir/tests/cases" ]; then
  echo "lanes_bench: $source_dir holds no rtl/tsd.sv, tb/tsd_tb.sv or tests/cases" >&2
  exit 1
fi
cases=$(cd "$source_dir/tests/cases" && pwd)

# The first clock's period of the source folder's design.json, unless given.
if [ -z "$period" ]; then
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    "$source_dir/design.json") || { echo "lanes_bench: no clock period in $source_dir/design.json" >&2; exit 1; }
fi

# CLOCK GATE MODEL
# The kit has RVT models only, so the file is renamed for the LVT clock gate of the RTL.
mkdir -p "$out"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$out/cells_L.v" || { echo "lanes_bench: no clock gate model under $PLATFORM_DIR" >&2; exit 1; }

failed=0
table=""
for lanes in $lanes_list; do
  folder=$out/$lanes
  rm -rf "$folder"
  mkdir -p "$folder/rtl"

  # RTL COPY
  cp "$source_dir"/rtl/*.sv "$folder/rtl/"
  sed -E -i "s/^(\s*parameter int QUANT_LANES = )[0-9]+/\1$lanes/" "$folder/rtl/tsd.sv"
  changed=$(diff "$source_dir/rtl/tsd.sv" "$folder/rtl/tsd.sv" | grep -c '^>')
  if ! grep -Eq "^\s*parameter int QUANT_LANES = $lanes\b" "$folder/rtl/tsd.sv" || [ "$changed" -gt 1 ]; then
    echo "lanes_bench: could not set QUANT_LANES to $lanes in a copy of rtl/tsd.sv" >&2
    exit 1
  fi

  # BUILD
  if ! timeout 1800 "$POPPY" verilate --binary --timing -j "$THREADS" --top-module tsd_tb \
      --Mdir "$folder/obj" "$source_dir/tb/tsd_tb.sv" "$source_dir"/tb/macros/*.sv "$folder"/rtl/*.sv \
      "$out/cells_L.v" > "$folder/build.log" 2>&1; then
    tail -n 20 "$folder/build.log"
    echo "lanes_bench: the bench did not build at $lanes lanes" >&2
    exit 1
  fi

  # RUNS
  # A run's own +cases or +period_ns comes first and so wins. A run without a verdict line fails.
  for index in "${!runs[@]}"; do
    read -r -a plusargs <<< "${runs[$index]}"
    log=$folder/run$index.log
    start=$(date +%s%N)
    timeout 300 "$folder/obj/Vtsd_tb" "${plusargs[@]}" +lanes="$lanes" +cases="$cases" +period_ns="$period" \
      > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    if grep -q 'BENCH FAIL' "$log"; then
      verdict=fail
    elif [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log"; then
      verdict=pass
    else
      verdict="error ($status)"
    fi
    if [ "$verdict" != pass ]; then
      failed=1
      grep -E '^FAIL' "$log" | head -n 8
    fi
    table+=$(printf '%-6s %-10s %4d.%03d  %s' "$lanes" "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000)) \
      "${runs[$index]}")$'\n'
  done
done

# SUMMARY
printf '%-6s %-10s %8s  %s\n' lanes bench seconds run
printf '%s' "$table"
if [ $failed -ne 0 ]; then
  echo "LANES BENCH FAIL, logs in $out"
  exit 1
fi
echo "LANES BENCH PASS"
