#!/bin/sh
# Runs the ECO route probe: the flow's gcd example to route, then the probe in
# both modes (guides kept, guides cleared on the nets that keep their wires).
set -e
here=$(cd "$(dirname "$0")" && pwd)
build=${PROBE_BUILD:-$here/../../build/eco_route}
mkdir -p "$build/out"
cd "$build"
make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" NUM_CORES=2 TMPDIR=/tmp route \
  > flow.log 2>&1
for mode in keep clear; do
  PROBE_MODE=$mode PROBE_RESULTS="$build/results/asap7/gcd/base" PROBE_OUT="$build/out" \
    openroad -no_splash -threads 2 -exit "$here/probe.tcl" > "out/probe_$mode.log" 2>&1 || true
  grep -E '^\[INFO DRT-0199\]' "out/probe_$mode.log" | sed 's/.*= /violations /' | tr '\n' ' '; echo
  grep '^PROBE' "out/probe_$mode.log" || { tail -5 "out/probe_$mode.log"; echo "probe $mode did not finish"; exit 1; }
  python3 "$here/compare.py" "out/before_$mode.def" "out/after_$mode.def" "out/changed_$mode.txt" $mode
done
