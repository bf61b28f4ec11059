#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
CHECK=scan_shift_sim
source scripts/check_common.sh

# chains are stitched at placement, so the first stage with them is 4_place
LEVEL=${LEVEL:-arf_partition}
STAGE=${STAGE:-4_place}
OUT=${CHECK_FOLDER:-build/checks/scan/$LEVEL.$STAGE}
mkdir -p "$OUT"
need_tools verilator tclsh openroad
need_files rtl/arf_pkg.sv "$KIT_MODELS/empty.v"

# netlists
if [[ -n ${NETLIST_OVERRIDE:-} ]]; then
  need_files "$NETLIST_OVERRIDE"
  level_netlist=$NETLIST_OVERRIDE
else
  netlist "$LEVEL" "$STAGE" build/checks/netlists
  level_netlist=$NETLIST
fi
netlists=$level_netlist
if [[ $LEVEL == cleburne_arf ]]; then
  netlist arf_partition "$STAGE" build/checks/netlists
  netlists="$level_netlist $NETLIST"
fi

# chain lengths from the flow's reports
# chains 0 to 3 of the top pass two partitions each, chain 4 the top's own flops
need_files build/arf_partition/reports/scan_chain.txt
partition_length=$(grep -c . build/arf_partition/reports/scan_chain.txt)
if [[ $LEVEL == cleburne_arf ]]; then
  need_files build/cleburne_arf/reports/scan_chain.txt
  lengths=($((2 * partition_length)) $((2 * partition_length)) $((2 * partition_length)) $((2 * partition_length))
           $(grep -c . build/cleburne_arf/reports/scan_chain.txt))
  define=-DSCAN_TOP
else
  lengths=($partition_length)
  define=
fi

# inversions from the netlist
tclsh scripts/scan_trace.tcl "$LEVEL" $netlists > "$OUT/trace.txt" || true
cat "$OUT/trace.txt"
traced=1
plusargs=()
for chain in "${!lengths[@]}"; do
  port=scan_out
  [[ $LEVEL == cleburne_arf ]] && port="scan_out[$chain]"
  line=$(grep -F "chain $port " "$OUT/trace.txt" || true)
  if [[ $line =~ flops\ ([0-9]+)\ inversions\ ([0-9]+) ]]; then
    inversions=${BASH_REMATCH[2]}
    if ((BASH_REMATCH[1] != lengths[chain])); then
      echo "$CHECK: chain $chain has ${BASH_REMATCH[1]} flops in the netlist and ${lengths[chain]} in the flow's report"
      traced=0
    fi
  else
    # every SDFH inverts, so without a trace the parity is taken from the report's length
    echo "$CHECK: chain $chain could not be traced, its parity is taken as that of ${lengths[chain]} flops"
    inversions=${lengths[chain]}
    traced=0
  fi
  plusargs+=("+length$chain=${lengths[chain]}" "+inversions$chain=$inversions")
done

# build and run
# the copies are numbered, since at stage signoff both levels' netlists are named final.v
copies=
index=0
for netlist_file in $netlists; do
  copy=$OUT/$index.$(basename "$netlist_file")
  simulation_copy "$netlist_file" "$copy"
  copies="$copies $copy"
  index=$((index + 1))
done
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $define \
  --top-module scan_shift_tb -Mdir "$OUT/obj" -o scan_shift_tb \
  rtl/arf_pkg.sv scripts/scan_shift_tb.sv $copies \
  "$KIT_MODELS"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$KIT_MODELS/empty.v" scripts/sequential_cells.v \
  > "$OUT/build.log" 2>&1 || { grep -m 10 "%Error" "$OUT/build.log"; fail "verilator could not build the bench, see $OUT/build.log"; }
"$OUT/obj/scan_shift_tb" "${plusargs[@]}" > "$OUT/run.log" 2>&1 || true

# verdict
grep "^SCAN" "$OUT/run.log" || true
echo "$CHECK ran on $LEVEL at stage $STAGE: $netlists"
echo "$CHECK measured each chain's length and parity in shift mode with two-state models, so it did not look for unknown values, capture or functional mode"
if ! grep -q "^SCAN PASS" "$OUT/run.log" || ((!traced)); then
  fail "see $OUT/run.log and $OUT/trace.txt"
fi
echo "$CHECK PASS"
