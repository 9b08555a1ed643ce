#!/usr/bin/env bash
# Build and run the Bisque-TF testbench
#
# Usage: tb/run_bench.sh [run ...]    (no argument runs every run)
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=0.941
runs=(workload phase_sweep overrun core_reset apb_reset handshake_reset tables ties markers registers run_clear)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
mkdir -p "$build"

# Packages first, then the rest of the RTL, the cell and memory models and the bench
rtl_packages=$(find rtl -name '*_pkg.sv' | sort)
rtl_modules=$(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
models=$(find tb/models -name '*.sv' | sort)
bench="tb/bisque_tf_tb_pkg.sv tb/stream_driver.sv tb/frame_monitor.sv tb/apb_master.sv tb/bisque_tf_tb.sv"

echo "building the bench in $build/obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module bisque_tf_tb -Mdir "$build/obj" \
    $rtl_packages $rtl_modules $models $bench > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for name in "${runs[@]}"; do
  log="$build/$name.log"
  echo "running $name"
  start=$(date +%s.%N)
  "$build/obj/Vbisque_tf_tb" +verilator+seed+1 "+test=$name" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verdict: the last line before Verilator's own closing report
  last=$(grep -v '^FIGURE \|^- \|^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-16s PASS  %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-16s FAIL  %6.1f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 5 'BENCH FAIL\|%Error\|Assertion failed' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
