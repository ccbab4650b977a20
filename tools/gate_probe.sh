#!/bin/bash
set -u

cd "$(dirname "$0")/.."

source_dir=build/lowpower/src
lanes_list="2 8"
spec=""
changes=()
expected=()
while [ $# -gt 0 ]; do
  case $1 in
    --source) source_dir=${2%/}; shift 2 ;;
    --lanes) lanes_list=$2; shift 2 ;;
    --spec) spec=$2; shift 2 ;;
    --expect) expected+=("$2"); changes+=("$3"); shift 3 ;;
    *) echo "usage: $0 [--source FOLDER] [--lanes \"2 8\"] [--spec SPEC.rst] [--expect a|b|c|d CHANGE.patch]..." >&2
       exit 2 ;;
  esac
done
spec=${spec:-$source_dir/doc/spec.rst}
if [ ! -f "$spec" ]; then
  echo "gate probe: no specification $spec" >&2
  exit 1
fi

# A bad copy must change one line of rtl/, so that a change to the RTL cannot leave a stale patch
# probing something else.
for change in "${changes[@]}"; do
  removed=$(grep -c '^-[^-]' "$change")
  added=$(grep -c '^+[^+]' "$change")
  if [ "$removed" -ne 1 ] || [ "$added" -ne 1 ] || grep -E '^\+\+\+ ' "$change" | grep -vq ' b/rtl/'; then
    echo "gate probe: $change removes $removed and adds $added lines of rtl/, not one" >&2
    exit 1
  fi
done

# Reasons: (a) an enabled cycle without a pulse, (b) a pulse without a term, (c) a term missing from
# the dump, (d) a bench that failed or did not build.
reasons() {
  {
    grep -oE 'reason \([abc]\)' "$1" | sed -E 's/^reason \((.)\)/\1/'
    grep -qE 'did not build|workload run failed|does not apply' "$1" && echo d
  } | sort -u | tr -d '\n'
}

probe() {
  local log=$1
  shift
  tools/memory_activity.sh --source "$source_dir" --lanes "$lanes_list" --output build/gate_probe \
    --analysis lowpower/gate_probe.py --analysis-option --spec --analysis-option "$spec" "$@" > "$log" 2>&1
}

mkdir -p build/gate_probe
failed=0
table=""

# GOOD COPY
log=build/gate_probe/good.log
probe "$log"
status=$?
found=$(reasons "$log")
cat "$log"
if [ $status -eq 0 ] && [ -z "$found" ]; then
  verdict=pass
else
  verdict="FAIL (${found:-no reason})"
  failed=1
fi
table+=$(printf '%-44s %-10s %s' "$source_dir" pass "$verdict")$'\n'

# BAD COPIES
for index in "${!changes[@]}"; do
  change=${changes[$index]}
  log=build/gate_probe/$(basename "$change" .patch).log
  probe "$log" --patch "$change"
  status=$?
  found=$(reasons "$log")
  grep -E 'reason \(|^gate probe|^memory activity|GATE PROBE' "$log"
  if [ $status -ne 0 ] && [[ $found == *${expected[$index]}* ]]; then
    verdict="caught (${found})"
  else
    verdict="NOT CAUGHT (${found:-no reason})"
    failed=1
  fi
  table+=$(printf '%-44s %-10s %s' "$change" "fail (${expected[$index]})" "$verdict")$'\n'
done

# SUMMARY
echo
printf '%-44s %-10s %s\n' copy expected result
printf '%s' "$table"
if [ $failed -ne 0 ]; then
  echo "GATE PROBE CHECK FAIL"
  exit 1
fi
echo "GATE PROBE CHECK PASS"
