#!/usr/bin/env bash
set -euo pipefail

output=${1:?usage: cell_models.sh OUTPUT.v}
liberty_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$(dirname "$output")"

# LIBERTY FILES
libraries=()
for vt in LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib; do
    file=$liberty_dir/asap7sc7p5t_$group
    [ -f "$file" ] || { echo "cell_models: missing $file" >&2; exit 1; }
    libraries+=("$file")
  done
done

# FUNCTIONAL MODELS
# The clock gates are the only cells without a function (a state table
# instead), so read_liberty skips them and they are written below.
commands=""
for file in "${libraries[@]}"; do
  commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "${commands}write_verilog -noattr $output.tmp" >"$output.log" 2>&1 ||
  { cat "$output.log" >&2; echo "cell_models: yosys failed" >&2; exit 1; }

# CLOCK GATES
# The enable latch is a blocking assignment, so the gated clock rises in
# the same step as its source and no flop behind it sees new data early.
gates=$(grep -ho 'cell (ICG[A-Za-z0-9_]*' "${libraries[@]}" | cut -c7- | sort -u)
[ -n "$gates" ] || { echo "cell_models: no clock gate found" >&2; exit 1; }
for gate in $gates; do
  cat >>"$output.tmp" <<EOF
module $gate (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done

mv "$output.tmp" "$output"
echo "cell_models: $(grep -c '^module' "$output") cell models in $output"
