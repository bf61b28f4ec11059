#!/usr/bin/env bash
# the white-box gating bench (tb/arf_gating_tb.sv) on the RTL of the macro, or on RTL_DIR
set -euo pipefail
cd "$(dirname "$0")/.."
CHECK=gating_bench
source scripts/check_common.sh
RTL_DIR=${RTL_DIR:-rtl}
OUT=${CHECK_FOLDER:-build/checks/gating_bench}
need_tools verilator python3
need_files designs/cleburne_arf.json tb/arf_gating_checker.sv tb/arf_gating_tb.sv tb/kit_cells.sv
SOURCES=$(python3 -c "import json; print(' '.join(json.load(open('designs/cleburne_arf.json'))['files']))")
SOURCES=${SOURCES//rtl\//$RTL_DIR/}
need_files $SOURCES
rm -rf "$OUT" && mkdir -p "$OUT"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module arf_gating_tb -Mdir "$OUT/obj" \
  -o gating_tb $SOURCES tb/kit_cells.sv tb/arf_gating_checker.sv tb/arf_gating_tb.sv \
  > "$OUT/build.log" 2>&1 || { tail -n 20 "$OUT/build.log"; fail "verilator could not build the gating bench"; }
"$OUT/obj/gating_tb" +verilator+seed+1 > "$OUT/run.log" 2>&1 || true
grep "^gating:\|GATING_BENCH" "$OUT/run.log" || true
grep -q "^GATING_BENCH PASS$" "$OUT/run.log" && ! grep -q "GATING_BENCH FAIL" "$OUT/run.log" \
  || fail "the gating bench failed on $RTL_DIR, see $OUT/run.log"
echo "$CHECK ran tb/arf_gating_tb.sv on the macro in $RTL_DIR with every partition's gates checked"
echo "$CHECK PASS"
