#!/bin/bash
# The hold ECO on the routed top, in passes (hold_eco_passes in flow/settings/cleburne_arf/finish.tcl);
# the last pass writes 5_5_hold.odb. A pass: the extraction; each corner's shift-mode table and
# functional list, side by side; each corner's options, side by side; the choice; and the session that
# puts the cells on the routed database and routes their nets (flow/top/hold_*.tcl).
# Environment: LEVEL, OUT, KIT_DIR as for every session, OPENROAD, and CORNERS (the corners, as in
# hold_eco_corners).
set -u
logs=$OUT/logs
mkdir -p "$logs"
rm -f "$OUT/5_5_hold.odb"

# one session; on a failure, the end of its log
session() {
  local script=$1 log=$2
  shift 2
  if ! env "$@" $OPENROAD "flow/top/$script.tcl" > "$log" 2>&1; then
    tail -n 20 "$log"
    return 1
  fi
}

# one session a corner, side by side; fails if any does
corner_sessions() {
  local pass=$1 pids=() failed=0
  shift
  for script in "$@"; do
    for corner in $CORNERS; do
      session "$script" "$logs/${script}_${corner}_p$pass.log" HOLD_PASS=$pass HOLD_CORNER=$corner &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  return $failed
}

pass=1
while [ ! -f "$OUT/5_5_hold.odb" ]; do
  [ $pass -le 9 ] || { echo "hold ECO: no pass wrote $OUT/5_5_hold.odb"; exit 1; }
  session hold_extract "$logs/hold_extract_p$pass.log" HOLD_PASS=$pass || exit 1
  corner_sessions $pass hold_table hold_list || exit 1
  corner_sessions $pass hold_choose || exit 1
  session hold_combine "$logs/hold_combine_p$pass.log" HOLD_PASS=$pass || exit 1
  session hold_insert "$logs/hold_insert_p$pass.log" HOLD_PASS=$pass || exit 1
  cat "$OUT/reports/hold_eco_summary_p$pass.txt" "$OUT/reports/hold_eco_route_p$pass.txt"
  pass=$((pass + 1))
done
