#!/usr/bin/env bash
# the partition-level bench (tb/arf_partition_tb.sv) on the RTL, or on RTL_DIR
set -euo pipefail
cd "$(dirname "$0")/.."
CHECK=partition_bench
source scripts/check_common.sh
RTL_DIR=${RTL_DIR:-rtl}
OUT=${CHECK_FOLDER:-build/checks/partition_bench}
need_tools verilator
need_files tb/arf_partition_tb.sv tb/kit_cells.sv "$RTL_DIR/arf_pkg.sv" "$RTL_DIR/arf_clock_gate.sv" "$RTL_DIR/arf_partition.sv"
rm -rf "$OUT" && mkdir -p "$OUT"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module arf_partition_tb -Mdir "$OUT/obj" \
  -o partition_tb "$RTL_DIR/arf_pkg.sv" "$RTL_DIR/arf_clock_gate.sv" "$RTL_DIR/arf_partition.sv" tb/kit_cells.sv \
  tb/arf_partition_tb.sv \
  > "$OUT/build.log" 2>&1 || { tail -n 20 "$OUT/build.log"; fail "verilator could not build the partition bench"; }
"$OUT/obj/partition_tb" > "$OUT/run.log" 2>&1 || true
grep "PARTITION_BENCH" "$OUT/run.log" || true
grep -q "^PARTITION_BENCH PASS$" "$OUT/run.log" && ! grep -q "PARTITION_BENCH FAIL" "$OUT/run.log" \
  || fail "the partition bench failed on $RTL_DIR, see $OUT/run.log"
echo "$CHECK ran tb/arf_partition_tb.sv on $RTL_DIR/arf_partition.sv with zero delays"
echo "$CHECK PASS"
