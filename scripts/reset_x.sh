#!/usr/bin/env bash
# Four-state reset check of a synthesized netlist in Icarus.
# Usage: scripts/reset_x.sh NETLIST WORKDIR CELLDIR [vvp plusargs]
set -euo pipefail

netlist=$1
work=$2
cells=$3
shift 3
mkdir -p "$work"

fail() {
  echo "RESET-X FAIL $*"
  exit 1
}

[[ -s $netlist ]] || fail "no netlist $netlist"
cell_models=("$cells"/asap7sc7p5t_*.v "$cells"/empty_*.v)
[[ -s ${cell_models[0]} ]] || fail "no cell models in $cells"

# SRAM model
# The kit model ORs a write into the old word, so the copy overwrites it. Everything else stays as in the
# kit, in particular rd_out going to X in a cycle without ce_in, so an output that depends on a stale
# read shows up as X here.
kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v
ram=$work/fakeram7_256x32.v
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^\s*specify\>/,/^\s*endspecify\>/d' "$kit_ram" > "$ram"
grep -q 'mem\[addr_in\] <= wd_in;' "$ram" || fail "SRAM write fix not applied"
grep -q "rd_out <= 'x;" "$ram" || fail "SRAM model no longer drives X without ce_in"

# compile and run
start=$SECONDS
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb tests/reset_x_tb.sv "$netlist" \
  "${cell_models[@]}" "$ram" > "$work/compile.log" 2>&1 || { tail "$work/compile.log"; fail "compile"; }
compiled=$SECONDS
vvp -n "$work/reset_x.vvp" "$@" > "$work/reset_x.log" 2>&1 || true
echo "compile $((compiled - start)) s, simulation $((SECONDS - compiled)) s"

cat "$work/reset_x.log"
grep -q "^RESET-X PASS" "$work/reset_x.log" || fail "no pass line in $work/reset_x.log"
