#!/usr/bin/env bash
# sign-off's own power and IR checks of one level over the idle and quarter-load windows of the
# workload runs, each from a copy of the level's configuration with the window changed and an
# --out of its own; the full-load window is the one of the level's whole sign-off run
set -euo pipefail
cd "$(dirname "$0")/.."
CHECK=workload_ir
source scripts/check_common.sh
LEVEL=${LEVEL:-cleburne_arf}
need_tools signoff
need_files signoff/$LEVEL.toml
grep -q '^from_ns = "full_start_ns"$' signoff/$LEVEL.toml || fail "signoff/$LEVEL.toml has no full-load window to replace"
status=0
for window in idle quarter; do
  out=build/signoff/$LEVEL.$window
  config=build/signoff/$LEVEL.$window.toml
  mkdir -p build/signoff
  {
    echo "# signoff/$LEVEL.toml over the $window window (scripts/workload_ir.sh)"
    echo "name = \"$LEVEL\""
    # at the top, each partition counts with the power of its own run over the same window, which
    # the partition's run of this script must have measured first (sign-off's default is its
    # full-load run)
    macro=""
    if [[ $LEVEL == cleburne_arf ]]; then
      report=build/signoff/arf_partition.$window/report.json
      need_files "$report"
      mw=$(python3 -c "import json; f=json.load(open('$report'))['figures']['power_mw']; print(f['value'] if isinstance(f, dict) else f)")
      macro="\nmacro_mw.arf_partition = $mw"
    fi
    sed -e "s/^\[power\]$/[power]\nworkload = \"test=${window},seed=1\"$macro/" \
        -e "s/^from_ns = \"full_start_ns\"$/from_ns = \"${window}_start_ns\"/" \
        -e "s/^to_ns = \"full_end_ns\"$/to_ns = \"${window}_end_ns\"/" signoff/$LEVEL.toml
  } > "$config"
  signoff run "$config" --only bench,power,ir --out "$out" > "$out.log" 2>&1 || true
  grep "^PASS\|^FAIL\|^ERROR\|^SIGNOFF\|note:" "$out.log" | sed "s/^/$window: /" || true
  grep -q "^PASS  ir" "$out.log" && grep -q "^PASS  power" "$out.log" || { echo "$CHECK: $window did not pass power and ir, see $out.log"; status=1; }
done
((status == 0)) || fail "see build/signoff/$LEVEL.{idle,quarter}.log"
echo "$CHECK PASS"
