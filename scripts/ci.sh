#!/usr/bin/env bash
# runs the checks of every landing in two lanes, then prints one closing line
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >> "$out/results"
  else
    echo "FAIL $name ($((SECONDS - start)) s), log $out/$name.log" >> "$out/results"
    tail -n 30 "$out/$name.log"
  fi
}

verdict() {
  grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$1"
}

function_lane() {
  step partition_bench make partition-bench
  step gating_bench make gating-bench
  for level in cleburne_arf arf_partition; do
    step "function_$level" bash -c "signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci/$level.function > $out/function_$level.out 2>&1; status=\$?; cat $out/function_$level.out; grep -q '^SIGNOFF PARTIAL' $out/function_$level.out && [ \$status -eq 0 ]"
  done
}

flow_lane() {
  step flow make ci-flow
  step early_arf_partition bash -c "signoff run signoff/arf_partition.toml --early build/arf_partition/4_place.odb > $out/early_partition.out 2>&1; status=\$?; cat $out/early_partition.out; grep -q '^SIGNOFF PARTIAL' $out/early_partition.out && [ \$status -eq 0 ]"
  step synth_cleburne_arf make LEVEL=cleburne_arf synth
  step early_cleburne_arf bash -c "signoff run signoff/cleburne_arf.toml --early build/cleburne_arf/1_synth.v > $out/early_top.out 2>&1; status=\$?; cat $out/early_top.out; grep -q '^SIGNOFF PARTIAL' $out/early_top.out && [ \$status -eq 0 ]"
}

step lock signoff lock
function_lane &
flow_lane &
wait

cat "$out/results"
passed=$(grep -c "^PASS" "$out/results")
failed=$(grep -c "^FAIL" "$out/results")
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
