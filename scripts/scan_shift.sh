#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

database=${1:-$root/build/flow/7_detail_place.odb}
out_dir=${SCAN_OUT:-$root/build/checks/scan_shift}
time_limit=${SCAN_TIME_LIMIT:-1200}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
mkdir -p "$out_dir"
rm -f "$out_dir"/{chains.txt,chains.txt.tmp,chain_list.txt,chain_list.txt.tmp,netlist.v,cells.v,scan_shift.vvp,trace.log,compile.log,simulation.log}

# NETLIST AND CHAINS
SCAN_DB=$database SCAN_OUT=$out_dir timeout "$time_limit" \
  openroad -no_splash -exit "$root/scripts/scan_shift.tcl" >"$out_dir/trace.log" 2>&1 ||
  { grep -E 'SCAN|FIGURE|PASS|FAIL|Error' "$out_dir/trace.log"; fail "chain trace failed, see $out_dir/trace.log"; }
grep -E '^(SCAN|FIGURE|PASS|FAIL)' "$out_dir/trace.log"
grep -q '^SCAN structure traced' "$out_dir/trace.log" || fail "chain trace did not finish"
[ -s "$out_dir/chains.txt" ] || fail "no chain table"
[ -s "$out_dir/chain_list.txt" ] || fail "no chain list"

# SIMULATION
"$root/scripts/cell_models.sh" "$out_dir/cells.v"
timeout "$time_limit" iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s scan_shift_tb \
  "$root/tb/scan_shift_tb.sv" "$out_dir/netlist.v" "$out_dir/cells.v" "$root"/rtl/models/*.v \
  >"$out_dir/compile.log" 2>&1 || { tail -20 "$out_dir/compile.log"; fail "compile failed"; }
timeout "$time_limit" vvp -n "$out_dir/scan_shift.vvp" +chains="$out_dir/chains.txt" \
  >"$out_dir/simulation.log" 2>&1 || { tail -20 "$out_dir/simulation.log"; fail "simulation stopped or timed out"; }
grep -E '^SCAN' "$out_dir/simulation.log"

# VERDICT
if grep -q 'SCAN FAIL' "$out_dir/simulation.log" || ! grep -q '^SCAN PASS' "$out_dir/simulation.log"; then
  fail "shift simulation, see $out_dir/simulation.log"
fi
echo "SCAN PASS: $database"
