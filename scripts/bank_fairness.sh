#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

out_dir=${FAIRNESS_OUT:-$root/build/checks/bank_fairness}
threads=${NUM_CORES:-3}

fail() {
  echo "FAIRNESS FAIL: $*"
  exit 1
}

cd "$root"
rm -rf "$out_dir"
mkdir -p "$out_dir"

# BUILD
# The bench of design.json with tb/bank_fairness.sv bound into it. The check reads the
# arbiters inside the block, so it stays out of sign-off's bench, which must not.
design=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --cc --main --exe --build -j "$threads" --Mdir "$out_dir/obj" --prefix Vbench -o bench \
  --top-module cumbia_ofmt_tb --x-initial unique --x-assign unique -Itb -Itb/models \
  rtl/models/*.v $design $bench tb/bank_fairness.sv >"$out_dir/build.log" 2>&1 ||
  { tail -20 "$out_dir/build.log"; fail "the bench does not build, see $out_dir/build.log"; }

# RUNS
runs=0
failed=0
while read -r args; do
  runs=$((runs + 1))
  timeout 120 "$out_dir/obj/bench" +verilator+seed+1 $args +period_ns=0.938 >"$out_dir/run$runs.log" 2>&1 || true
  result=$(grep -E '^BENCH (PASS|FAIL)' "$out_dir/run$runs.log" | tail -1 || true)
  echo "run $runs ($args): ${result:-no verdict}"
  if [ "$result" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    grep -m 1 '^BENCH FAIL at' "$out_dir/run$runs.log" | sed 's/^/  /' || true
  fi
done < <(python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]")

# VERDICT
[ "$failed" -eq 0 ] || fail "$failed of $runs runs, see $out_dir"
echo "FAIRNESS PASS: $runs runs"
