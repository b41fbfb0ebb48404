#!/usr/bin/env bash
# usage: tests/run_ci.sh
set -uo pipefail

cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
start=$SECONDS

# A step's verdict, time and start go to a file of its own, because the
# groups below run side by side.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local begin=$SECONDS
  echo "$name: $*" > build/ci/$name.command
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - begin)) s, from $((begin - start)) s)" > build/ci/$name.result
  else
    echo "FAIL  $name ($((SECONDS - begin)) s, from $((begin - start)) s), see $log" > build/ci/$name.result
  fi
}

# Every signoff run takes all the cores unless told otherwise, which
# starves the placer on the longest path. The partition's run ends before
# the top's mutant simulations start, so the top gets all but the placer's
# 4 cores and one for the benches below.
cores=$(nproc)
top_cores=$((cores > 9 ? cores - 5 : 4))
channel_cores=4

# Models, the RS decoder's own bench, and the one run of the top-level
# bench that is too long for the signoff runs. The runs that the signoff
# runs make are not repeated here.
models() {
  step rs_model python3 model/rs.py
  step rs_bench tests/run_rs_bench.sh
  step bench_counters tests/run_bench.sh --out build/ci/bench_counters +test=counters
}

# function at each level
function_top() {
  step signoff_rsd_top signoff run signoff/rsd_top.toml --only lock,design,bench,coverage,mutants \
    -j "$top_cores" --out build/signoff/ci-rsd_top
}

function_channel() {
  step signoff_rsd_channel signoff run signoff/rsd_channel.toml --only lock,design,bench,coverage,mutants \
    -j "$channel_cores" --out build/signoff/ci-rsd_channel
}

# the top's constraints on its synthesized netlist and the placed
# partition's views
top_views() {
  step abstract_channel make -j 3 abstract-channel
  step early_rsd_top signoff run signoff/rsd_top.toml --early build/rsd_top/1_synth.v -j 4 \
    --out build/signoff/early-rsd_top
  step own_checks tests/run_checks.sh withdrawn_search
}

# the placed partition against its floorplan, scan and constraint targets
channel_placed() {
  step floorplan_channel make check-floorplan-channel
  step floorplan_check_fails make check-floorplan-fails
  step early_rsd_channel signoff run signoff/rsd_channel.toml --early build/rsd_channel/4_4_detail_place.odb -j 4 \
    --out build/signoff/early-rsd_channel
}

# Partition flow through placement, with the top synthesized beside it.
# The kit's views are written first, so that the two makes do not both
# write them.
flow() {
  step views make views
  step synth_top make synth-top &
  step flow_channel make ci-flow
  step place_channel make place-channel
  wait
  top_views &
  channel_placed &
  wait
}

models &
function_top &
function_channel &
flow &
wait

names=(rs_model rs_bench bench_counters signoff_rsd_top signoff_rsd_channel views synth_top flow_channel place_channel
       abstract_channel early_rsd_top own_checks floorplan_channel floorplan_check_fails early_rsd_channel)
passed=0
failed=0
for name in "${names[@]}"; do
  echo "== $(cat "build/ci/$name.command" 2>/dev/null || echo "$name: did not start")"
  if grep -q "^PASS" "build/ci/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
    cat "build/ci/$name.result"
  else
    failed=$((failed + 1))
    cat "build/ci/$name.result" 2>/dev/null || echo "FAIL  $name: no result"
  fi
  if [ -f "build/ci/$name.log" ]; then
    grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF|figures:|  )" "build/ci/$name.log" | grep -v "^  *$" | tail -n 25
  fi
done
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s on $cores cores"
[ "$failed" -eq 0 ]
