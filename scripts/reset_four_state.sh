#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

netlist=${1:-$root/build/flow/results/asap7/cumbia_ofmt/base/1_2_yosys.v}
out_dir=${RESET_OUT:-$root/build/checks/reset_four_state}
time_limit=${RESET_TIME_LIMIT:-900}

fail() {
  echo "RESET FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out_dir"
rm -f "$out_dir"/{cells.v,reset_four_state.vvp,compile.log,simulation.log}

# MODELS
"$root/scripts/cell_models.sh" "$out_dir/cells.v"

# SIMULATION
# The full RTL does not compile in this Icarus, so the test runs on the
# synthesized netlist with the macro models of rtl/models.
timeout "$time_limit" iverilog -g2012 -o "$out_dir/reset_four_state.vvp" -s reset_four_state_tb \
  "$root/tb/reset_four_state_tb.sv" "$netlist" "$out_dir/cells.v" "$root"/rtl/models/*.v \
  >"$out_dir/compile.log" 2>&1 || { tail -20 "$out_dir/compile.log"; fail "compile failed"; }
timeout "$time_limit" vvp -n "$out_dir/reset_four_state.vvp" \
  >"$out_dir/simulation.log" 2>&1 || { tail -20 "$out_dir/simulation.log"; fail "simulation stopped or timed out"; }
grep -E '^RESET' "$out_dir/simulation.log"

# VERDICT
if grep -q 'RESET FAIL' "$out_dir/simulation.log" || ! grep -q '^RESET PASS' "$out_dir/simulation.log"; then
  fail "four-state simulation, see $out_dir/simulation.log"
fi
echo "RESET PASS: $netlist"
