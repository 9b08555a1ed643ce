#!/usr/bin/env bash
# Reset X check
check_name=reset
source "$(dirname "$0")/common.sh"
level=${1:-}
TILE_NETLIST=${TILE_NETLIST:-build/tau_tile/synth.v}
TOP_NETLIST=${TOP_NETLIST:-build/bisque_tf/synth.v}

# Pick the design files of the level
rtl_common=$(find rtl/common -name '*.sv' | sort)
case $level in
  rtl)
    sources=($(find rtl -name '*_pkg.sv' | sort) $(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort) tb/models/*.sv)
    defines=() ;;
  tile-rtl)
    sources=(rtl/tile/*.sv $rtl_common tb/models/icg_cell.sv)
    defines=(-DTILE) ;;
  tile)
    need "$TILE_NETLIST"
    cell_library
    sources=(build/checks/cells.v "$TILE_NETLIST")
    defines=(-DTILE) ;;
  top)
    need "$TOP_NETLIST" "$TILE_NETLIST"
    cell_library
    sources=(build/checks/cells.v "$TOP_NETLIST" "$TILE_NETLIST" tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv)
    defines=() ;;
  *)
    fail "give the level: rtl, tile-rtl, tile or top" ;;
esac
need "${sources[@]}"

# Compile and run
say "level $level: ${#sources[@]} files"
run 20m "$scratch/$level.compile.log" iverilog -g2012 -o "$scratch/$level.vvp" -s reset_tb "${defines[@]}" \
  checks/reset_tb.sv "${sources[@]}"
run 60m "$scratch/$level.log" vvp -n "$scratch/$level.vvp"

# Judge every line of the run
result=""
while IFS= read -r line; do
  case $line in
    "resets asserted"* | "resets released"* | *"core cycles after release" | "X: "* | *"\$finish called"*) ;;
    "RESULT "*) result=$line ;;
    *) fail "unexpected line in $scratch/$level.log: $line" ;;
  esac
done <"$scratch/$level.log"
[[ $result =~ ^RESULT\ checked\ ([0-9]+)\ values,\ ([0-9]+)\ unknown$ ]] || fail "no result line in $scratch/$level.log"
checked=${BASH_REMATCH[1]}
unknown=${BASH_REMATCH[2]}
[[ $checked -gt 0 ]] || fail "no output was checked"
[[ $unknown -eq 0 ]] || fail "level $level: $unknown of $checked output samples unknown after reset"
pass "level $level: $checked output samples known after reset"
