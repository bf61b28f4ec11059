#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
CHECK=flat_timing
source scripts/check_common.sh
source scripts/kit_libraries.sh

# signoff reads the final netlists and parasitics that signoff wrote; a flow checkpoint such as
# 4_place is timed without parasitics, or with PARASITICS=estimated on those of its placement
STAGE=${STAGE:-signoff}
OUT=${CHECK_FOLDER:-build/checks/flat_timing/$STAGE}
mkdir -p "$OUT"
need_tools sta openroad perl
unpack_kit
unpack_shift_kit
netlist cleburne_arf "$STAGE" build/checks/netlists
netlist arf_partition "$STAGE" build/checks/netlists
parasitics=
if [[ $STAGE != signoff && ${PARASITICS:-none} == estimated ]]; then
  estimated cleburne_arf "$STAGE" build/checks/parasitics
  parasitics=$SPEF
  estimated arf_partition "$STAGE" build/checks/parasitics
  parasitics="$parasitics $SPEF"
fi

# one session for each mode and corner, four at a time
for mode in func shift; do
  for corner in SS FF; do
    kit=$KIT_DIR
    [[ $mode == shift ]] && kit=$SHIFT_KIT_DIR
    KIT_DIR=$kit CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_STAGE=$STAGE CHECK_OUT=$OUT CHECK_PARASITICS="$parasitics" \
      sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$OUT/${mode}_$corner.log" 2>&1 &
  done
done
wait

# verdict
status=0
for mode in func shift; do
  for corner in SS FF; do
    log=$OUT/${mode}_$corner.log
    grep "^flat_timing" "$log" || true
    grep -q "^flat_timing $mode $corner [a-z]* PASS" "$log" || { status=1; grep -q "^flat_timing.*FAIL" "$log" || tail -5 "$log"; }
  done
done
[[ $STAGE == signoff ]] && parasitics="signoff's SS and FF parasitics"
echo "$CHECK ran at stage $STAGE with ${parasitics:-no parasitics} on the top netlist linked with the partition's netlist in each of its eight instances"
echo "$CHECK judged setup at SS and hold at FF in func and shift; it did not judge hold at SS, setup at FF, slew, capacitance or pulse width"
((status == 0)) || fail "see $OUT"
echo "$CHECK PASS"
