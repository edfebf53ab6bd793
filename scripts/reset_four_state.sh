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

# RUN FLAGS
flop_name() {
  local name
  name=$(grep -oE "\\\\u_clock_reset\.$1\\\$[A-Za-z0-9_]+ " "$netlist" | sort -u)
  [ "$(printf '%s\n' "$name" | grep -c .)" = 1 ] || { fail "no single flop of $1 in $netlist" >&2; }
  printf '%s' "$name"
}
block_flop=$(flop_name block_run)
datapath_flop=$(flop_name datapath_run)
{
  echo "wire block_run = ~dut.${block_flop}.QN;"
  echo "wire datapath_run = ~dut.${datapath_flop}.QN;"
} >"$out_dir/run_flags.vh"

# SIMULATION
# The full RTL does not compile in this Icarus, so the test runs on the
# synthesized netlist with the macro models of rtl/models.
timeout "$time_limit" iverilog -g2012 -I "$out_dir" -o "$out_dir/reset_four_state.vvp" -s reset_four_state_tb \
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
