#!/bin/bash
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
out=${MUTANTS_OUT:-$root/build/mutants}
threads=${NUM_CORES:-4}

case $name in
  barrier_bank3 | formatter_quiet | arbiter_pointer) ;;
  *) echo "usage: compare.sh barrier_bank3 | formatter_quiet | arbiter_pointer"; exit 1 ;;
esac

# MUTANTS
mutate() {
  case $name in
    barrier_bank3)
      # lane 2's request to bank 3 ignores the tile-row barrier
      perl -0pi -e 's/rw_valid\[l\] && lane_open\[l\] &&/rw_valid[l] && (lane_open[l] || (b == 3 && l == 2)) &&/' bank_crossbar.sv ;;
    formatter_quiet)
      # the formatter's idle flag ignores its input FIFO
      perl -0pi -e "s/assign quiet          = \(count == '0\) && !stage_valid;/assign quiet          = !stage_valid;/" output_formatter.sv ;;
    arbiter_pointer)
      # bank 1's arbiter never moves its pointer past a grant
      perl -0pi -e 's/parameter int N = 8\n\)/parameter int N = 8,\n  parameter bit STUCK = 0\n)/; s/end else if \(taken\) begin/end else if (taken && !STUCK) begin/' round_robin.sv
      perl -0pi -e 's/round_robin #\(\.N\(LANES\)\) u_arbiter/round_robin #(.N(LANES), .STUCK(b == 1)) u_arbiter/' bank_crossbar.sv ;;
  esac
}

# BUILD
build() {
  local variant=$1
  rm -rf "$out/$variant"
  mkdir -p "$out/$variant/rtl"
  cp "$root"/rtl/*.sv "$out/$variant/rtl/"
  if [ "$variant" != original ]; then
    (cd "$out/$variant/rtl" && mutate)
    if diff -q -r "$root/rtl" "$out/$variant/rtl" > /dev/null 2>&1; then
      echo "compare: the mutant $name matches nothing in the RTL"; exit 1
    fi
  fi
  local files
  files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$out/$variant/rtl/#g")
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-ZERODLY --cc --main --exe --build -j "$threads" --Mdir "$out/$variant/obj" --prefix Vbench -o bench \
    --top-module cumbia_ofmt_tb --x-initial unique --x-assign unique -I"$root/tb" -I"$root/tb/models" \
    "$root"/rtl/models/*.v $files "$root/tb/models/kit_cells.sv" "$root/tb/axi_memory.sv" "$root/tb/stream_checker.sv" \
    "$root/tb/cfg_driver.sv" "$root/tb/cumbia_ofmt_tb.sv" "$root/tb/bank_fairness.sv" "$root/tests/mutants/port_signature.sv" \
    > "$out/$variant/build.log" 2>&1 || { tail -20 "$out/$variant/build.log"; exit 1; }
}

build original
build "$name"

# RUNS
cd "$root"
status=0
number=0
while read -r args; do
  number=$((number + 1))
  for variant in original "$name"; do
    timeout 120 "$out/$variant/obj/bench" +verilator+seed+1 $args +period_ns=0.938 > "$out/$variant/run$number.log" 2>&1 || true
  done
  result=$(grep -E '^BENCH (PASS|FAIL)' "$out/original/run$number.log" | tail -1)
  before=$(grep -o 'SIGNATURE [0-9a-f]* over [0-9]*' "$out/original/run$number.log")
  after=$(grep -o 'SIGNATURE [0-9a-f]* over [0-9]*' "$out/$name/run$number.log")
  verdict=same
  if [ "$result" != "BENCH PASS" ] || [ -z "$before" ]; then
    verdict="original fails"; status=1
  elif [ "$before" != "$after" ]; then
    verdict="outputs differ"; status=1
  fi
  echo "run $number ($args): $verdict, $before"
  grep -E '^(BARRIER|FORMATTER|ARBITER)' "$out/original/run$number.log" | sed 's/^/  /'
  grep -m 1 '^BENCH FAIL at' "$out/$name/run$number.log" | sed 's/^/  mutant: /'
done < <(python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]")

if [ $status -eq 0 ]; then
  echo "COMPARE PASS: $name leaves every block output unchanged on every clk_mem edge of every run"
else
  echo "COMPARE FAIL: $name"
fi
exit $status
