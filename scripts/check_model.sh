#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

flow=${FLOW_BUILD:-$root/build/flow}
models=${MODEL_DIR:-$flow/views}
constraints=${MODEL_SDC_DIR:-$root/constraints}
out_dir=${MODEL_OUT:-$root/build/checks/model}
corners=${MODEL_CORNERS:-SS FF}
modes=${MODEL_MODES:-func shift}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# INTERFACES
# Name, then port patterns with an optional direction. Shift mode times
# every port on scan_clk.
functional="axi_in m_axi_*:input axi_out m_axi_*:output stream m_axis_* config cfg_* reset rst_n div_phase div_phase*"
declare -A interfaces=(
  [func]="$functional"
  [shift]="scan scan_* $functional"
)
if [ -n "${MODEL_INTERFACES:-}" ]; then
  for mode in $modes; do
    interfaces[$mode]=$MODEL_INTERFACES
  done
fi

mkdir -p "$out_dir"
status=0
for corner in $corners; do
  for mode in $modes; do
    database=$flow/final.odb
    spef=$flow/final_$corner.spef
    sdc=$constraints/cumbia_ofmt_$mode.sdc
    block=$out_dir/${mode}_$corner.block

    # Block timing, kept while its inputs are older
    stale=0
    for input in "$database" "$spef" "$sdc" "$root/scripts/model_block.tcl"; do
      [ -f "$input" ] || { echo "MODEL FAIL: no $input"; exit 1; }
      [ "$input" -nt "$block" ] && stale=1
    done
    if [ $stale = 1 ]; then
      rm -f "$block"
      MODEL_CORNER=$corner MODEL_MODE=$mode MODEL_OUT=$out_dir MODEL_DB=$database \
        MODEL_SPEF=$spef MODEL_SDC=$sdc FLOW_BUILD=$flow NUM_CORES=${NUM_CORES:-2} \
        openroad -no_splash -exit "$root/scripts/model_block.tcl" >"$out_dir/${mode}_$corner.block.log" 2>&1 ||
        { tail -5 "$out_dir/${mode}_$corner.block.log"; echo "MODEL FAIL: block timing at $corner in $mode mode"; exit 1; }
    fi

    # Top level with the model of the mode
    model=$models/cumbia_ofmt_$corner
    [ $mode = func ] || model=$models/cumbia_ofmt_${mode}_$corner
    MODEL_CORNER=$corner MODEL_MODE=$mode MODEL_OUT=$out_dir MODEL_SDC=$sdc \
      MODEL_LIB=$model.lib MODEL_LIB_EARLY=${model}_early.lib MODEL_INTERFACES="${interfaces[$mode]}" \
      sta -no_splash -exit "$root/scripts/check_model.tcl" >"$out_dir/${mode}_$corner.log" 2>&1
    result=$?
    grep -E '^(interface|MODEL|Error)|^[a-z_]+ +(SS|FF) ' "$out_dir/${mode}_$corner.log"
    grep -qE '^MODEL (PASS|FAIL)' "$out_dir/${mode}_$corner.log" || { echo "MODEL FAIL: no verdict at $corner in $mode mode"; result=1; }
    [ $result = 0 ] || status=1
  done
done
exit $status
