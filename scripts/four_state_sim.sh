#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
CHECK=four_state_sim
source scripts/check_common.sh

# rtl, or a netlist stage such as 1_synth, 4_place or signoff
STAGE=${STAGE:-rtl}
RTL_DIR=${RTL_DIR:-rtl}
OUT=${CHECK_FOLDER:-build/checks/four_state/$STAGE}
mkdir -p "$OUT"
need_tools iverilog vvp tclsh

# sources
if [[ $STAGE == rtl ]]; then
  files=$(tclsh flow/design_files.tcl cleburne_arf | sed "s#\brtl/#$RTL_DIR/#g")
  need_files $files
  design="RTL in $RTL_DIR"
  models="$KIT_MODELS/asap7sc7p5t_AO_RVT_TT_201020.v $KIT_MODELS/asap7sc7p5t_INVBUF_RVT_TT_201020.v $KIT_MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  sources="$RTL_DIR/arf_pkg.sv scripts/four_state_tb.sv $(echo "$files" | tr ' ' '\n' | grep -v arf_pkg.sv | tr '\n' ' ')"
else
  need_files rtl/arf_pkg.sv
  netlist cleburne_arf "$STAGE" build/checks/netlists
  top=$NETLIST
  netlist arf_partition "$STAGE" build/checks/netlists
  partition=$NETLIST
  simulation_copy "$top" "$OUT/cleburne_arf.v"
  simulation_copy "$partition" "$OUT/arf_partition.v"
  design="netlists $top and $partition"
  models=$(ls "$KIT_MODELS"/asap7sc7p5t_*.v "$KIT_MODELS/empty.v")
  sources="rtl/arf_pkg.sv scripts/four_state_tb.sv $OUT/cleburne_arf.v $OUT/arf_partition.v"
fi
need_files $models

# build and run
# the kit's sequential models carry timing checks and conditional paths that Icarus skips
# with warnings, and zero-delay simulation needs neither
iverilog -g2012 -o "$OUT/four_state.vvp" -s four_state_tb $sources $models > "$OUT/build.log" 2>&1 \
  || { grep -v -e "Timing checks are not supported" -e "ifnone with an edge-sensitive path" "$OUT/build.log" | head -20
       fail "iverilog could not build the bench on the $design"; }
vvp -n "$OUT/four_state.vvp" > "$OUT/run.log" 2>&1 || true

# verdict
grep "^FOUR_STATE" "$OUT/run.log" || true
echo "$CHECK ran on the $design"
echo "$CHECK checked vrf_cmd_ready, vrf_rd_valid, vrf_wr_ready, tc0..7_acq_grant, pready and pslverr through both resets, idle, one tensor write and read, one load and drain and one apb read"
echo "$CHECK did not check scan_out, which the RTL ties low and a netlist drives from array flops that have no reset, nor any data output"
if ! grep -q "^FOUR_STATE PASS" "$OUT/run.log" || grep -q "FOUR_STATE FAIL" "$OUT/run.log"; then
  fail "see $OUT/run.log"
fi
echo "$CHECK PASS"
