#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/bench/rtl
period_ns=1.136
# the runs of designs/rsd_top.json; +test=counters (about 150 s) is asked for by name
runs=(
  "+test=modes_1"
  "+test=modes_2"
  "+test=boundaries"
  "+test=config"
  "+test=stalls"
  "+test=ring_reset"
  "+test=ring_reset_train"
  "+test=core_reset"
  "+test=workload"
)

# --prechange swaps in the single 256x64 form of each memory from sim/prechange
prechange=0
out=""
while [ "$#" -gt 0 ]; do
  case "$1" in
    --prechange) prechange=1; build=build/bench/prechange; shift ;;
    --out) out=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ -n "$out" ]; then
  build=$out
fi
if [ "$#" -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build"
shopt -s nullglob
sources=()
for file in rtl/common/*.sv rtl/models/*.sv rtl/channel/*.sv rtl/top/*.sv; do
  if [ "$prechange" -eq 1 ] && [ -f "sim/prechange/$(basename "$file")" ]; then
    continue
  fi
  sources+=("$file")
done
if [ "$prechange" -eq 1 ]; then
  sources+=(sim/prechange/*.sv)
fi
sources+=(tests/models/ICGx1_ASAP7_75t_L.sv tb/rsd_tb.sv)
shopt -u nullglob

if ! verilator --binary --timing --assert -Wno-fatal --top-module rsd_tb -Mdir "$build/obj" -o rsd_tb \
     "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log" || tail -n 20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  timeout 900 "$build/obj/rsd_tb" $run "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  last=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )|^FIGURE |^\s*$' "$log" | tail -n 1 || true)
  grep -h "^FIGURE " "$log" || true
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ "$status" -eq 0 ] || last="$last (exit $status)"
  fi
  printf '%-20s %6.1f s  %s\n' "$name" "$seconds" "$last"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
