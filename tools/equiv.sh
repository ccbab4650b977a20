#!/bin/bash
set -u

cd "$(dirname "$0")/.."
root=$PWD
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
LAYPNR=${LAYPNR:-laypnr}
THREADS=${THREADS:-4}
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
MACROS="fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x256"

netlist=build/synth/tsd.v
rtl_dir=rtl
stages=build/synth/stages
budget=3600
layout=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --rtl) rtl_dir=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    --layout) layout=1; shift ;;
    *) echo "usage: $0 [--netlist FILE] [--layout] [--rtl FOLDER] [--stages FOLDER] [--budget SECONDS]" >&2; exit 2 ;;
  esac
done
if [ ! -f "$netlist" ] || [ ! -f build/lib/SS.txt ]; then
  echo "equiv: netlist $netlist or build/lib/SS.txt is missing" >&2
  exit 1
fi

# WORKING FOLDER
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with every input one level below.
if [ $layout -eq 1 ]; then
  folder=$(realpath -m build/equiv/layout)
else
  folder=$(realpath -m build/equiv/synth)
fi
rm -rf "$folder"
mkdir -p "$folder/in"
rtl=$(realpath "$rtl_dir"/*.sv) || exit 1
libraries=$(realpath $(cat build/lib/SS.txt) $(for macro in $MACROS; do echo "$PLATFORM_DIR/lib/NLDM/$macro.lib"; done)) || exit 1

# NETLIST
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
    echo "write_verilog $folder/layout.v"
  } > "$folder/write_netlist.tcl"
  if ! timeout 600 "$LAYPNR" -no_init -no_splash -threads "$THREADS" -exit "$folder/write_netlist.tcl" \
      > "$folder/write_netlist.log" 2>&1; then
    tail -n 20 "$folder/write_netlist.log"
    exit 1
  fi
  netlist=$folder/layout.v
fi

# The layout rewires scan_out, so the port becomes an internal net of the netlist copy, and the
# physical cells with no Liberty view (taps, fillers, decaps) are dropped.
if [ $layout -eq 1 ]; then
  python3 - "$netlist" "$folder/in/net.v" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");", text.index("module tsd"))
header = text[:header_end]
header = re.sub(r",\s*scan_out\b", "", header)
header = re.sub(r"\(\s*scan_out\s*,", "(", header)
text = header + text[header_end:]
text, count = re.subn(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("equiv: no scan_out output in the layout netlist")
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
  remove_port="--remove-port scan_out"
else
  cp "$netlist" "$folder/in/net.v"
  remove_port=""
fi

hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$folder/in/stages"
  hints="'in/stages'"
fi

# REFERENCE
cd "$folder"
if ! timeout 1200 "$GATESYN" ref --top tsd --threads "$THREADS" \
    $(printf -- '--lib %s ' $libraries) $remove_port --findings in/findings.txt -o in/ref.v $rtl \
    > ref.log 2>&1; then
  tail -n 20 ref.log
  echo "equiv: the reference was not written" >&2
  exit 1
fi
if [ -s in/findings.txt ]; then
  echo "equiv: reference findings (in/findings.txt):"
  cut -d' ' -f1 in/findings.txt | sort | uniq -c
fi

# JOB
liberty_list=$(printf "'%s', " $libraries)
sed -e "s|@LIBERTY_FILES@|${liberty_list%, }|" -e "s|@HINTS@|$hints|" -e "s|@BUDGET@|$budget|" \
    -e "s|@THREADS@|$THREADS|" "$root/tools/equiv_job.yaml.in" > job.yaml

# PROOF
# Exit 0 is a proof. Exit 2 (no answer within the budget) can hide a real difference, so it fails too.
timeout $((budget + 600)) "$EQCHECK" --config job.yaml > run.log 2>&1
status=$?
grep -iE 'verdict|pass|equivalent' run.log | tail -n 5
if [ $status -ne 0 ]; then
  tail -n 20 run.log
  echo "equiv: failed with exit $status, see $folder" >&2
  exit 1
fi
echo "equiv: $(basename "$folder") netlist proved equal to the RTL"
