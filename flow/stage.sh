#!/usr/bin/env bash
# Flow stage runner
set -euo pipefail

output=$1
inputs=$2
shift 2
stamp=$output.sha256
log=${output%.*}.log
mkdir -p "$(dirname "$output")"

# Hash the content of the inputs and the command, without the path of this checkout.
# The checkout is laid anew each session, so file dates say nothing.
hash=$( { sha256sum $inputs; echo "${*//$PWD/.}"; } | sha256sum | cut -c1-64 )

# Skip a stage whose stamp matches
if [[ -f $output && -f $stamp && $(<"$stamp") == "$hash" ]]; then
  echo "stage: $output is up to date"
  exit 0
fi

# Only say what would run, with STAGE_DRY_RUN set
if [[ -n ${STAGE_DRY_RUN:-} ]]; then
  echo "stage: $output would be built"
  exit 0
fi

# Run it and stamp the output
echo "stage: building $output (log in $log)"
rm -f "$stamp" "$output"
start=$SECONDS
"$@" 2>&1 | tee "$log"
if [[ ! -f $output ]]; then
  echo "stage: ERROR: $output was not written"
  exit 1
fi
echo "$hash" >"$stamp"
echo "stage: $output done in $((SECONDS - start)) s"
