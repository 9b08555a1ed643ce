#!/usr/bin/env bash
# Plant each fault of tests/faults/bench_faults.txt (or of $FAULTS) in a copy of the sources,
# run the named bench run on it, and pass only when that run fails and prints
# the expected line. A fault whose line no longer holds the text before fails.
set -u
cd "$(dirname "$0")/../.."

faults=${FAULTS:-tests/faults/bench_faults.txt}
work=${FAULT_BUILD:-build/fault/bench}
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0
number=0

while IFS='|' read -r file line before after run expect; do
  file=$(echo "$file" | xargs)
  [[ -z $file || $file == \#* ]] && continue
  line=$(echo "$line" | xargs)
  before=$(echo "$before" | sed 's/^ *//; s/ *$//')
  after=$(echo "$after" | sed 's/^ *//; s/ *$//')
  run=$(echo "$run" | xargs)
  expect=$(echo "$expect" | sed 's/^ *//; s/ *$//')
  number=$((number + 1))
  copy="$work/$number"
  mkdir -p "$copy/tests"
  cp -r rtl tb "$copy/"
  cp -r tests/cases "$copy/tests/"

  current=$(sed -n "${line}p" "$copy/$file")
  if [[ $current != *"$before"* ]]; then
    echo "MISS  fault $number: $file line $line does not hold '$before'"
    missed=$((missed + 1))
    continue
  fi
  # Replace the first occurrence on that line only, as plain text
  BEFORE="$before" AFTER="$after" LINE="$line" python3 - "$copy/$file" <<'PY'
import os, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
i = int(os.environ["LINE"]) - 1
lines[i] = lines[i].replace(os.environ["BEFORE"], os.environ["AFTER"], 1)
open(path, "w").write("\n".join(lines))
PY
  BENCH_BUILD="$(pwd)/$copy/build" bash "$copy/tb/run_bench.sh" "$run" >"$copy/bench.log" 2>&1
  status=$?
  if [[ $status -ne 0 ]] && grep -qF -- "$expect" "$copy/build/$run.log"; then
    echo "CAUGHT fault $number: $file line $line, '$after': run $run fails with '$expect'"
    caught=$((caught + 1))
  else
    echo "MISS  fault $number: $file line $line, '$after': run $run gave status $status without '$expect' (see $copy/bench.log)"
    missed=$((missed + 1))
  fi
done <"$faults"

echo "$caught caught, $missed missed"
[[ $number -gt 0 && $missed -eq 0 ]]
