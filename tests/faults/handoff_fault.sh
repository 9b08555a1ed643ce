#!/usr/bin/env bash
# Faults for the hand-off check
set -uo pipefail

views=${1:-build/handoff/tau_tile}
database=${2:-build/tau_tile/final.odb}
design=$(basename "$views")
scratch=build/fault/handoff
python=${PYTHON_EXE:-python3}
failures=0

# Copy the views, with links for the files that a case leaves alone
fresh_copy() {
  rm -rf "$scratch/$design"
  mkdir -p "$scratch/$design"
  cp -l "$views"/"$design"* "$scratch/$design"/ 2>/dev/null || cp "$views"/"$design"* "$scratch/$design"/
}

# Plant one fault in a copy of the views and expect the check to fail for its reason
expect_fail() {
  local name=$1 reason=$2 file=$3 expression=$4
  fresh_copy
  if [[ -n $expression ]]; then
    echo "case $name: $expression in $file"
    perl -0pi -e "$expression" "$scratch/$design/$file"
    if cmp -s "$views/$file" "$scratch/$design/$file"; then
      echo "case $name: the fault was not planted"
      failures=$((failures + 1))
      return
    fi
  else
    echo "case $name: $file removed"
    rm "$scratch/$design/$file"
  fi
  "$python" flow/check_handoff.py "$scratch/$design" "$database" >"$scratch/$name.log" 2>&1
  local status=$?
  grep '^FAIL' "$scratch/$name.log" | sed 's/^/  /'
  if [[ $status -ne 0 ]] && grep -q "^FAIL .*$reason" "$scratch/$name.log"; then
    echo "case $name: failed as expected"
  else
    echo "case $name: did not fail with '$reason' (exit $status), see $scratch/$name.log"
    failures=$((failures + 1))
  fi
}

# Check the untouched copy first, which must pass
echo "case clean: the views as written"
fresh_copy
if "$python" flow/check_handoff.py "$scratch/$design" "$database" >"$scratch/clean.log" 2>&1; then
  echo "case clean: passed"
else
  tail -n 5 "$scratch/clean.log"
  echo "case clean: the unchanged views failed, so the faults would prove nothing"
  exit 1
fi

expect_fail direction "row_valid is output, not input" "${design}_typical.lib" \
  's/(pin\("row_valid"\) \{\s*direction : )input/${1}output/'
expect_fail size "LEF SIZE" "$design.lef" 's/SIZE 52\.272 BY/SIZE 52.704 BY/'
expect_fail unparsed "cannot parse" "${design}_fast.lib" 's/(cell \("'"$design"'"\) \{\n)/${1}    area 1;\n/'
expect_fail missing "missing or empty" "${design}_slow.spef" ""

if [[ $failures -gt 0 ]]; then
  echo "handoff_fault: $failures cases did not fail as expected"
  exit 1
fi
echo "handoff_fault: every fault was caught"
