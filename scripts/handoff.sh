#!/usr/bin/env bash
# gathers the hand-off views of the macro into one folder and writes its manifest. Every input
# comes from the build (make handoff builds the views first); a missing one stops it.
set -euo pipefail
cd "$(dirname "$0")/.."
OUT=${HANDOFF_FOLDER:-build/handoff}
RUN=${HANDOFF_RUN:-unnamed}
TOP=build/cleburne_arf
PART=build/arf_partition
SIGNOFF=${SIGNOFF_FOLDER:-build/signoff}
rm -rf "$OUT"
mkdir -p "$OUT/macro" "$OUT/partition" "$OUT/netlist" "$OUT/spef" "$OUT/sdc" "$OUT/pins"

need() {
  for file in "$@"; do
    [[ -s $file ]] || { echo "handoff FAIL: $file is missing or empty"; exit 1; }
  done
}
take() {
  need "$1"
  cp "$1" "$2"
}

# the macro: GDS with the partition merged in, abstract, Liberty of the functional mode
take $TOP/6_final.gds "$OUT/macro/cleburne_arf.gds"
take $TOP/views/cleburne_arf.lef "$OUT/macro/cleburne_arf.lef"
for corner in ss tt ff; do
  take $TOP/views/cleburne_arf_$corner.lib "$OUT/macro/cleburne_arf_$corner.lib"
done
grep -q "USE POWER" "$OUT/macro/cleburne_arf.lef" || { echo "handoff FAIL: the macro LEF has no supply pin"; exit 1; }

# the partition's abstracts
take $PART/6_final.gds "$OUT/partition/arf_partition.gds"
take $PART/views/arf_partition.lef "$OUT/partition/arf_partition.lef"
for corner in ss tt ff; do
  take $PART/views/arf_partition_$corner.lib "$OUT/partition/arf_partition_$corner.lib"
done

# signed-off netlists: the partition as a module that the top instantiates eight times
need $SIGNOFF/arf_partition/layout/final.v $SIGNOFF/cleburne_arf/layout/final.v
{
  echo "// cleburne_arf with its partition, from the sign-off netlists of both levels (scripts/handoff.sh)"
  cat $SIGNOFF/arf_partition/layout/final.v
  cat $SIGNOFF/cleburne_arf/layout/final.v
} > "$OUT/netlist/cleburne_arf.v"
instances=$(grep -c "^ *arf_partition u_partition[0-7] " "$OUT/netlist/cleburne_arf.v" || true)
[[ $instances == 8 ]] || { echo "handoff FAIL: the top netlist instantiates the partition $instances times, not 8"; exit 1; }
grep -q "^module arf_partition" "$OUT/netlist/cleburne_arf.v" || { echo "handoff FAIL: no partition module"; exit 1; }

# parasitics at each RC corner of sign-off
for level in cleburne_arf arf_partition; do
  for corner in SS TT FF; do
    take $SIGNOFF/$level/parasitics/$corner.spef "$OUT/spef/$level.$corner.spef"
  done
done

# constraints of each mode, and the pin orders
# the sessions take the level's build folder as OUT, so each destination is named first
for mode in func shift; do
  sdc="$OUT/sdc/cleburne_arf.$mode.sdc"
  LEVEL=cleburne_arf OUT=$TOP KIT_DIR=$TOP/kit HANDOFF_MODE=$mode HANDOFF_SDC="$sdc" \
    openroad -no_init -no_splash -exit flow/handoff/sdc.tcl > "$OUT/sdc/$mode.log" 2>&1 \
    || { tail -n 20 "$OUT/sdc/$mode.log"; echo "handoff FAIL: SDC of $mode"; exit 1; }
  need "$sdc"
done
for level in cleburne_arf arf_partition; do
  pins="$OUT/pins/$level.pins"
  LEVEL=$level OUT=build/$level KIT_DIR=build/$level/kit HANDOFF_PINS="$pins" \
    openroad -no_init -no_splash -exit flow/handoff/pin_order.tcl > "$OUT/pins/$level.log" 2>&1 \
    || { tail -n 20 "$OUT/pins/$level.log"; echo "handoff FAIL: pin order of $level"; exit 1; }
  need "$pins"
done
rm -f "$OUT"/sdc/*.log "$OUT"/pins/*.log

# manifest
commit=$(git rev-parse --short HEAD)
dirty=$(git status --porcelain --untracked-files=no | head -c 1)
{
  echo "Cleburne-ARF hand-off, run $RUN, commit $commit${dirty:+ (with uncommitted changes)}, written $(date -u +%Y-%m-%d) by scripts/handoff.sh"
  echo
  echo "file | bytes | sha256 (first 16)"
  (cd "$OUT" && find . -type f ! -name MANIFEST.txt | sort | while read -r file; do
    echo "${file#./} | $(stat -c %s "$file") | $(sha256sum "$file" | cut -c1-16)"
  done)
  cat <<'NOTES'

What each view leaves out
- macro/*.lib and partition/*.lib: the functional mode only, with scan_en and test_mode low; no
  shift-mode arc and no scan_clk. Each input's setup and hold arcs are tables over the input
  transition at 5, 20, 40 and 80 ps, written from the block's own derated paths, clock gate
  enables included; each input pin carries 80 ps as max_transition, and beyond it the tables
  extrapolate. Output arcs are tables over the load, without derates (the parent's derate applies
  to them as to any cell). The crossings between clk and pclk have no arc. The macro's reset
  inputs, which the constraints bound by a maximum delay into their synchronizers, keep
  write_timing_model's scalar arcs, without derates. The partition's input arcs are also indexed
  over the transition at its clock pin (20, 40, 80 and 120 ps), since the top delivers 29 to 105
  ps there at SS. The macro's arcs, and the partition's clock tree paths and output arcs, are
  written with 20 ps at the clock pin and have no index over the clock's transition, so a slower
  clock at the macro's pins moves its real setup and hold. No power, no pulse width and no noise
  data.
- macro/cleburne_arf.lef, partition/arf_partition.lef: abstracts; each occupied layer is one
  obstruction over the whole block, and supply pins lie on each level's top grid layer.
- spef/: sign-off's extraction of each level at each RC corner; the partition's file applies to
  each of its eight instances (read_spef -path u_partitionN). The kit has one set of RC rules,
  so the three corners' files of a level are the same.
- sdc/: the constraints of each mode with the port budgets resolved to their reference
  registers at TT on the final layout.
- pins/: every pin of each level by edge, west to east or south to north, from the final database.
NOTES
} > "$OUT/MANIFEST.txt"
echo "handoff PASS: $(find "$OUT" -type f | wc -l) files in $OUT"
