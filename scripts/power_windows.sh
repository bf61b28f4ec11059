#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
CHECK=power_windows
source scripts/check_common.sh
source scripts/kit_libraries.sh

# signoff reads the final netlists and signoff's parasitics at TT; a flow checkpoint such as
# 1_synth or 4_place is read without parasitics, or with PARASITICS=estimated on those of its placement
STAGE=${STAGE:-signoff}
OUT=${CHECK_FOLDER:-build/checks/power/$STAGE}
mkdir -p "$OUT"
need_tools verilator sta openroad perl
need_files tb/arf_tb.sv tb/arf_model.sv rtl/arf_pkg.sv "$KIT_MODELS/empty.v"
unpack_kit

# netlists and parasitics
netlist cleburne_arf "$STAGE" build/checks/netlists
top=$NETLIST
netlist arf_partition "$STAGE" build/checks/netlists
partition=${PARTITION_NETLIST:-$NETLIST}
need_files "$partition"
parasitics=
if [[ $STAGE == signoff ]]; then
  parasitics="build/signoff/cleburne_arf/parasitics/TT.spef build/signoff/arf_partition/parasitics/TT.spef"
  need_files $parasitics
elif [[ ${PARASITICS:-none} == estimated ]]; then
  estimated cleburne_arf "$STAGE" build/checks/parasitics
  parasitics=$SPEF
  estimated arf_partition "$STAGE" build/checks/parasitics
  parasitics="$parasitics $SPEF"
fi

# gate-level bench
# every cell port is traced, since sta maps the dump to pins by their instance paths, and yosys
# names most cells and nets with a leading underscore, which verilator leaves out by default
simulation_copy "$top" "$OUT/cleburne_arf.v"
simulation_copy "$partition" "$OUT/arf_partition.v"
sources="rtl/arf_pkg.sv tb/arf_model.sv tb/arf_tb.sv scripts/power_top.sv $OUT/cleburne_arf.v $OUT/arf_partition.v
  $(ls "$KIT_MODELS"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v) $KIT_MODELS/empty.v scripts/sequential_cells.v"
stamp=$(cat $sources | sha256sum | cut -d' ' -f1)
if [[ ! -x $OUT/obj/power_tb || $(cat "$OUT/obj/stamp" 2>/dev/null) != "$stamp" ]]; then
  rm -rf "$OUT/obj"
  verilator --binary --timing -j 4 --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module power_top -Mdir "$OUT/obj" -o power_tb $sources > "$OUT/build.log" 2>&1 \
    || { grep -m 10 "%Error" "$OUT/build.log"; fail "verilator could not build the bench on the netlists, see $OUT/build.log"; }
  echo "$stamp" > "$OUT/obj/stamp"
fi

# each workload runs once for its window and its verdict, and again to dump that window alone
declare -A windows=([workload]=full [idle]=idle [quarter]=quarter)
for test in workload idle quarter; do
  window=${windows[$test]}
  log=$OUT/$test.log
  "$OUT/obj/power_tb" +test=$test +seed=1 +period_ns=0.943 > "$log" 2>&1 || true
  grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" || { grep -m 5 "BENCH FAIL" "$log"; fail "the $test run failed on the netlists, see $log"; }
  from=$(sed -n "s/^FIGURE ${window}_start_ns \([0-9.]*\)$/\1/p" "$log")
  to=$(sed -n "s/^FIGURE ${window}_end_ns \([0-9.]*\)$/\1/p" "$log")
  [[ -n $from && -n $to ]] || fail "the $test run printed no ${window}_start_ns and ${window}_end_ns"
  "$OUT/obj/power_tb" +test=$test +seed=1 +period_ns=0.943 +dump_file="$OUT/$window.vcd" +dump_from_ns="$from" \
    +dump_to_ns="$to" > "$OUT/$test.dump.log" 2>&1 || true
  grep -q "^POWER window" "$OUT/$test.dump.log" && ! grep -q "BENCH FAIL" "$OUT/$test.dump.log" || fail "the $test dump run failed, see $OUT/$test.dump.log"
  echo "$CHECK: $test window ${window} from $from to $to ns"
done

# power of each window, three sessions at a time: at TT, which the limits judge, and at SS and FF
# beside it, each with the parasitics that sign-off extracted at that corner
for corner in ${POWER_CORNERS:-tt ss ff}; do
  corner_parasitics=$parasitics
  if [[ $STAGE == signoff ]]; then
    upper=${corner^^}
    corner_parasitics="build/signoff/cleburne_arf/parasitics/$upper.spef build/signoff/arf_partition/parasitics/$upper.spef"
    need_files $corner_parasitics
  fi
  for window in full idle quarter; do
    CHECK_WINDOW=$window CHECK_CORNER=$corner CHECK_VCD=$OUT/$window.vcd CHECK_NETLISTS="$top $partition" \
      CHECK_PARASITICS="$corner_parasitics" CHECK_OUT=$OUT \
      sta -no_init -no_splash -exit scripts/power_windows.tcl > "$OUT/$window.$corner.sta.log" 2>&1 &
  done
  wait
done
rm -f "$OUT/groups.txt.new"
for corner in ${POWER_CORNERS:-tt ss ff}; do
  for window in full idle quarter; do
    grep -q "^power_windows $window $corner groups_mw" "$OUT/$window.$corner.sta.log" \
      || { tail -5 "$OUT/$window.$corner.sta.log"; fail "no power by group for the $window window at $corner"; }
    grep "^power_windows $window $corner \(total_mw\|group\)" "$OUT/$window.$corner.sta.log" >> "$OUT/groups.txt.new"
  done
done
mv "$OUT/groups.txt.new" "$OUT/groups.txt"
declare -A power
for window in full idle quarter; do
  line=$(grep "^power_windows $window tt total_mw" "$OUT/$window.tt.sta.log" || true)
  [[ $line =~ total_mw\ ([0-9.eE+-]+)\ annotated_pct\ ([0-9.]+) ]] || { tail -5 "$OUT/$window.tt.sta.log"; fail "no power for the $window window, see $OUT/$window.tt.sta.log"; }
  power[$window]=${BASH_REMATCH[1]}
  echo "$CHECK: $window ${BASH_REMATCH[1]} mW, ${BASH_REMATCH[2]}% of pins annotated from the dump"
  awk -v pct="${BASH_REMATCH[2]}" 'BEGIN { exit !(pct >= 95.0) }' || fail "the $window dump annotates ${BASH_REMATCH[2]}% of the pins, under 95%"
done

# ratios
summary=$OUT/power.txt
{
  echo "stage $STAGE"
  echo "netlists $top $partition"
  echo "parasitics ${parasitics:-none}"
  echo "full_mw ${power[full]}"
  echo "idle_mw ${power[idle]}"
  echo "quarter_mw ${power[quarter]}"
} > "$summary"
idle_pct=$(awk -v a="${power[idle]}" -v b="${power[full]}" 'BEGIN { printf "%.1f", 100 * a / b }')
quarter_pct=$(awk -v a="${power[quarter]}" -v b="${power[full]}" 'BEGIN { printf "%.1f", 100 * a / b }')
echo "$CHECK: full ${power[full]} mW, idle ${power[idle]} mW ($idle_pct% of full, limit 15%), quarter ${power[quarter]} mW ($quarter_pct% of full, limit 38%)"
echo "$CHECK ran on $top and $partition at TT with ${parasitics:-no parasitics (wires count only their pin loads)}, and at ${POWER_CORNERS:-tt ss ff} for the table by level and group in $OUT/groups.txt"
echo "$CHECK took activity from a zero-delay Verilator run of the bench, so glitches are not counted"
if [[ $STAGE != signoff && $STAGE != [5-9]_* ]]; then
  echo "$CHECK: before clock tree synthesis the clock nets are unbuffered, and sta caps a pin's toggle rate at about one per slew, so clock power is understated"
fi
awk -v a="$idle_pct" -v b="$quarter_pct" 'BEGIN { exit !(a <= 15.0 && b <= 38.0) }' || fail "a ratio is over its limit"
echo "$CHECK PASS"
