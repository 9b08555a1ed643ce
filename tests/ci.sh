#!/usr/bin/env bash
# Bisque-TF landing checks
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
rm -rf "$out"
mkdir -p "$out"
checks=(model_checks cases_current macro_libs top_function tile_function tile_flow tile_flow_fault tile_early
  top_synth top_early bench_fault)

# Run one check, keeping its log and its verdict
check() {
  local name=$1
  shift
  echo "ci: $name ..."
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo pass >"$out/$name.verdict"
    echo "ci: $name PASS ($((SECONDS - start)) s)"
  else
    echo fail >"$out/$name.verdict"
    echo "ci: $name FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# Model and generated cases
check model_checks python3 -m unittest discover -s model -p "test_*.py"
check cases_current bash -c "python3 model/gen_cases.py --out $out/cases && diff -r -q -x README.rst tests/cases $out/cases"

# Power-free macro views that the top's configuration reads
check macro_libs make macro-libs

# Function runs of both levels on the RTL. The top's run sets the length of CI, most of it
# in mutants, so it takes 8 of the 15 cores and the tile's run 3. The flow's two branches
# below share the other 4, and the tile's placement uses its 8 threads only for about
# three minutes, while the function runs are still compiling.
functions="lock,design,bench,coverage,mutants"
check top_function signoff run signoff/bisque_tf.toml --only "$functions" -j 8 --out "$out/top_function" &
check tile_function signoff run signoff/tau_tile.toml --only "$functions" -j 3 --out "$out/tile_function" &

# Tile through global placement with the floorplan check, then its early sign-off
{
  check tile_flow make ci-flow
  check tile_flow_fault make ci-flow-fault
  check tile_early signoff run signoff/tau_tile.toml --early build/tau_tile/place_global.odb -j 2 --out "$out/tile_early"
} &

# Top's synthesis with the tile as a black box, then its early sign-off, then the
# one-line RTL faults that the testbench must catch (a Verilator build at 4 threads
# each, after the tile's flow branch has given back its cores)
{
  check top_synth make top-synth
  check top_early signoff run signoff/bisque_tf.toml --early build/bisque_tf/synth.v -j 2 --out "$out/top_early"
  check bench_fault make bench-fault
} &
wait

# Count the verdicts. A check without one stopped before it could give it, and fails.
passed=0
missed=()
for name in "${checks[@]}"; do
  if [[ -f $out/$name.verdict && $(<"$out/$name.verdict") == pass ]]; then
    passed=$((passed + 1))
  else
    missed+=("$name")
  fi
done
echo "ci: failed checks: ${missed[*]:-none}"
echo "$passed passed, ${#missed[@]} failed in $((SECONDS / 60)) min"
[[ ${#missed[@]} -eq 0 ]]
