#!/usr/bin/env bash
# Deliberate test bug: bank 1's write arbiter never moves its pointer past a grant, the arbiter_pointer
# mutant of tests/mutants/compare.sh planted in rtl/.
set -euo pipefail
cd "$(dirname "$0")/../../rtl"

perl -0pi -e 's/parameter int N = 8\n\)/parameter int N = 8,\n  parameter bit STUCK = 0\n)/; s/end else if \(taken\) begin/end else if (taken && !STUCK) begin/' round_robin.sv
perl -0pi -e 's/round_robin #\(\.N\(LANES\)\) u_arbiter/round_robin #(.N(LANES), .STUCK(b == 1)) u_arbiter/' bank_crossbar.sv

grep -q 'taken && !STUCK' round_robin.sv && grep -q 'STUCK(b == 1)' bank_crossbar.sv ||
  { echo "rtl/round_robin.sv or rtl/bank_crossbar.sv: the arbiter pointer matches nothing"; exit 1; }
echo "rtl/round_robin.sv, rtl/bank_crossbar.sv: bank 1's arbiter pointer stuck"
