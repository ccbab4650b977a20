#!/bin/bash
set -u

cd "$(dirname "$0")/.."
POPPY=${POPPY:-poppy}
THREADS=${THREADS:-4}
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

limit=320
lanes_list="2 8"
source_dir=.
while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit=$2; shift 2 ;;
    --lanes) lanes_list=$2; shift 2 ;;
    --source) source_dir=$2; shift 2 ;;
    *) echo "usage: $0 [--limit CYCLES] [--lanes \"2 8\"] [--source FOLDER]" >&2; exit 2 ;;
  esac
done

# CLOCK GATE MODEL
# The RTL instantiates the kit's LVT clock gate, and the kit has only RVT models, so the RVT file is
# renamed into the build folder.
mkdir -p build/throughput
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > build/throughput/cells_L.v || exit 1

failed=0
table=""
for lanes in $lanes_list; do
  folder=build/throughput/$lanes
  rm -rf "$folder"
  mkdir -p "$folder/rtl"

  # RTL COPY
  cp "$source_dir"/rtl/*.sv "$folder/rtl/"
  sed -E -i "s/^(\s*parameter int QUANT_LANES = )[0-9]+/\1$lanes/" "$folder/rtl/tsd.sv"
  changed=$(diff "$source_dir/rtl/tsd.sv" "$folder/rtl/tsd.sv" | grep -c '^>')
  if ! grep -Eq "^\s*parameter int QUANT_LANES = $lanes\b" "$folder/rtl/tsd.sv" || [ "$changed" -gt 1 ]; then
    echo "throughput: could not set QUANT_LANES to $lanes in a copy of rtl/tsd.sv" >&2
    exit 1
  fi

  # BUILD
  if ! timeout 1800 "$POPPY" verilate --binary --timing -j "$THREADS" --top-module tsd_tb \
      --Mdir "$folder/obj" "$source_dir/tb/tsd_tb.sv" "$source_dir"/tb/macros/*.sv "$folder"/rtl/*.sv \
      build/throughput/cells_L.v \
      > "$folder/build.log" 2>&1; then
    tail -n 20 "$folder/build.log"
    echo "throughput: the bench did not build at $lanes lanes" >&2
    exit 1
  fi

  # WORKLOAD RUN
  # The bench reads its vectors from tests/cases, so it runs from the source folder.
  (cd "$source_dir" && timeout 900 "$OLDPWD/$folder/obj/Vtsd_tb" +test=workload +case=workload +lanes="$lanes") \
    > "$folder/run.log" 2>&1
  status=$?
  cycles=$(sed -nE 's/^FIGURE cycles_per_mb ([0-9]+)$/\1/p' "$folder/run.log" | tail -n 1)
  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$folder/run.log" && ! grep -q 'BENCH FAIL' "$folder/run.log"; then
    bench=pass
  else
    bench="fail ($status)"
    failed=1
  fi
  if [ -z "$cycles" ]; then
    verdict="no figure"
    failed=1
  elif [ "$cycles" -le "$limit" ]; then
    verdict=met
  else
    verdict="above limit"
    failed=1
  fi
  table+=$(printf '%-6s %-14s %-6s %-10s %s' "$lanes" "${cycles:--}" "$limit" "$bench" "$verdict")$'\n'
done

# SUMMARY
printf '%-6s %-14s %-6s %-10s %s\n' lanes cycles_per_mb limit bench result
printf '%s' "$table"
if [ $failed -ne 0 ]; then
  echo "THROUGHPUT FAIL"
  exit 1
fi
echo "THROUGHPUT PASS"
