#!/usr/bin/env bash
# usage: tests/run_checks.sh [prechange_compare] [reset_xcheck] [withdrawn_search] [scan_shift] [flat_timing] [targets] [floorplan_top]
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/checks/run
mkdir -p "$out"
passed=0
failed=0
not_run=()

if [ "$#" -gt 0 ]; then
  selected=" $* "
else
  selected=" prechange_compare reset_xcheck withdrawn_search scan_shift flat_timing targets floorplan_top "
fi

chosen() {
  [[ "$selected" == *" $1 "* ]]
}

record() {
  local verdict=$1
  local name=$2
  local detail=$3
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-4s  %-46s %s\n' "$verdict" "$name" "$detail"
}

# a real check passes on exit 0
expect_pass() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    record PASS "$name" "$((SECONDS - start)) s"
  else
    local summary
    summary=$(grep -E 'items differ or fail|^XCHECK FAIL|files hold|FAIL, ' "$log" | tail -n 1)
    record FAIL "$name" "${summary:-$(tail -n 1 "$log")}, see $log"
  fi
}

# a failing input must fail, and for the reason given by each pattern
expect_fail() {
  local name=$1
  local patterns=$2
  shift 2
  local log=$out/$name.log
  local start=$SECONDS
  local pattern
  if "$@" > "$log" 2>&1; then
    record FAIL "$name" "passed on a failing input, see $log"
    return
  fi
  while IFS= read -r pattern; do
    [ -n "$pattern" ] || continue
    if ! grep -q -E -- "$pattern" "$log"; then
      record FAIL "$name" "failed without '$pattern', see $log"
      return
    fi
  done <<< "$patterns"
  record PASS "$name" "failed as it should, $((SECONDS - start)) s"
}

rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/rsd_top.json
  printf '%s\n' rtl/models/fakeram7_128x64.sv rtl/models/fakeram7_256x32.sv tests/models/ICGx1_ASAP7_75t_L.sv
}

# prechange_compare
if chosen prechange_compare; then
  expect_fail prechange_compare.bad_input 'latency_cycles +382 +383 +DIFFERS' \
    scripts/prechange_compare.sh --compare-only tests/cases/prechange_compare
  expect_pass prechange_compare scripts/prechange_compare.sh
fi

# reset_xcheck: each patch removes a reset from a copy of one RTL file
if chosen reset_xcheck; then
  for patch in tests/cases/reset_xcheck/*.patch; do
    name=reset_xcheck.$(basename "$patch" .patch)
    target=$(sed -n 's|^+++ b/||p' "$patch")
    copy=$(readlink -f "$out")/$name/$(basename "$target")
    mkdir -p "$(dirname "$copy")"
    if [ ! -f "$target" ] || ! patch -s -p1 -o "$copy" "$target" < "$patch" > "$out/$name.patch.log" 2>&1; then
      record FAIL "$name" "$patch does not apply to $target"
      continue
    fi
    mapfile -t files < <(rtl_files | sed "s|^$target\$|$copy|")
    expect_fail "$name" "$(sed -n 's/^expect: //p' "$patch")" \
      scripts/reset_xcheck.sh --out "$out/$name" --cycles 300 "${files[@]}"
  done

  expect_pass reset_xcheck.rtl scripts/reset_xcheck.sh --out "$out/reset_xcheck.rtl"

  # the synthesized netlists, then the routed ones
  for stage in synth final; do
    top=build/rsd_top/1_synth.v
    channel=build/rsd_channel/1_synth.v
    if [ "$stage" = final ]; then
      top=build/rsd_top/final.v
      channel=build/rsd_channel/7_final.v
    fi
    if [ -f "$top" ] && [ -f "$channel" ]; then
      expect_pass reset_xcheck.$stage scripts/reset_xcheck.sh --out "$out/reset_xcheck.$stage" --cells \
        "$top" "$channel" rtl/models/fakeram7_128x64.sv rtl/models/fakeram7_256x32.sv
    else
      not_run+=("reset_xcheck.$stage: $top and $channel are not both built")
    fi
  done
fi

# withdrawn_search: the small netlist, then a GDS cell and a database made here
if chosen withdrawn_search; then
  expect_fail withdrawn_search.bad_netlist 'fakeram_256x64 found in tests/cases/withdrawn_search/block_memory.v' \
    scripts/withdrawn_search.sh tests/cases/withdrawn_search

  made=$out/withdrawn_search.made
  rm -rf "$made"
  mkdir -p "$made"
  "${PYTHON_EXE:-/opt/eda/bin/python3}" - "$made/rsd_channel.gds" > "$out/withdrawn_search.made.log" 2>&1 <<'EOF'
import sys

import klayout.db

layout = klayout.db.Layout()
top = layout.create_cell('rsd_channel')
macro = layout.create_cell('fakeram_256x64')
macro.shapes(layout.layer(1, 0)).insert(klayout.db.Box(0, 0, 1000, 1000))
top.insert(klayout.db.CellInstArray(macro.cell_index(), klayout.db.Trans()))
layout.write(sys.argv[1])
EOF
  platform=${FLOW_HOME:-}/platforms/asap7
  printf '%s\n' "read_lef $platform/lef/asap7_tech_1x_201209.lef" \
    "read_lef $platform/lef/fakeram_256x64.lef" "write_db $made/rsd_channel.odb" > "$made/make_odb.tcl"
  openroad -no_init -exit "$made/make_odb.tcl" >> "$out/withdrawn_search.made.log" 2>&1
  expect_fail withdrawn_search.bad_gds_odb \
    "$(printf '%s\n' 'found in .*rsd_channel.gds \(cells fakeram_256x64\)' 'found in .*rsd_channel.odb')" \
    scripts/withdrawn_search.sh --if-built "$made"

  folders=()
  for folder in build/views build/abstract build/rsd_channel build/rsd_top; do
    if [ -d "$folder" ]; then
      folders+=("$folder")
    else
      not_run+=("withdrawn_search: $folder is not built")
    fi
  done
  if [ "${#folders[@]}" -gt 0 ]; then
    expect_pass withdrawn_search scripts/withdrawn_search.sh "${folders[@]}" \
      --if-built build/handoff/rsd_channel --if-built build/handoff/rsd_top
  fi
fi

# scan_shift: partition chain 3 with two scan inputs swapped, then both levels
if chosen scan_shift; then
  expect_fail scan_shift.swapped_inputs \
    "$(printf '%s\n' '^channel: SCAN chain 3 .* FAIL$' '^channel: SCAN chain 2 .* PASS$' 'scan_shift: channel FAIL')" \
    scripts/scan_shift.sh --out "$out/scan_shift.swapped_inputs" --edit tests/cases/scan_shift/swap_scan_inputs.tcl channel
  if [ -f build/rsd_channel/4_2_scan_chains.odb ] && [ -f build/rsd_top/4_2_scan_chains.odb ]; then
    expect_pass scan_shift scripts/scan_shift.sh
  else
    not_run+=("scan_shift: build/rsd_channel and build/rsd_top do not both have stitched chains")
  fi
fi

# flat_timing: a core period of 600 ps, then the routed levels
if chosen flat_timing; then
  expect_fail flat_timing.tight_period 'func_ss setup wns is -[0-9.]+ ps' \
    scripts/flat_timing.sh --out "$out/flat_timing.tight_period" --modes func --corners ss --core-period 600

  routed=1
  for level in rsd_top rsd_channel; do
    if ! compgen -G "build/$level/*final*.v" > /dev/null || ! compgen -G "build/$level/*final*.spef" > /dev/null; then
      routed=0
      not_run+=("flat_timing: build/$level has no routed netlist and SPEF, and estimated figures are no pass")
    fi
  done
  if [ "$routed" -eq 1 ]; then
    expect_pass flat_timing scripts/flat_timing.sh --require-spef
  fi
fi

# targets: the partition's timing models 40 ps late, then the built levels
if chosen targets; then
  late=$out/targets.late_model
  rm -rf "$late"
  if tclsh tests/cases/targets/late_model.tcl build/abstract "$late/abstract" > "$out/targets.late_model.case.log" 2>&1; then
    expect_fail targets.late_model \
      "$(printf '%s\n' '^FAIL  ss model insertion less register mean' '^FAIL  ff model insertion less register mean')" \
      scripts/targets.sh --out "$late" --abstract "$late/abstract"
  else
    record FAIL targets.late_model "cannot write the late models, see $out/targets.late_model.case.log"
  fi
  if [ -f build/rsd_top/final.odb ]; then
    expect_pass targets scripts/targets.sh --out "$out/targets" --run-bench
  else
    not_run+=("targets: build/rsd_top/final.odb is not built, and the top's figures on an earlier database are no pass")
  fi
fi

# floorplan_top: the top without its south strip, then the placed top
if chosen floorplan_top; then
  if [ -f build/rsd_top/4_4_detail_place.odb ]; then
    expect_pass floorplan_top.no_strip make --no-print-directory check-floorplan-top-fails
    expect_pass floorplan_top make --no-print-directory check-floorplan-top
  else
    not_run+=("floorplan_top: build/rsd_top/4_4_detail_place.odb is not built")
  fi
fi

# a check whose inputs are missing could not run, so it counts as failed
for line in "${not_run[@]}"; do
  echo "FAIL  not run: $line"
  failed=$((failed + 1))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
