#!/usr/bin/env bash
# usage: scripts/flat_timing.sh [--out DIR] [--require-spef] [--core-period PS] [--modes "func shift"] [--corners "ss ff"]
# failing input: tests/run_checks.sh flat_timing
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/flat
require_spef=0
core_period=""
modes="func shift"
corners="ss ff"
while [ "$#" -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --require-spef) require_spef=1; shift ;;
    --core-period) core_period=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    *) echo "flat_timing: unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "flat_timing: FAIL, $*" >&2
  exit 1
}

for tool in sta openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || fail "FLOW_HOME is not set or has no asap7 platform"
for corner in $corners; do
  [ -f "build/views/lib_$corner.list" ] || fail "build/views/lib_$corner.list is missing: run make views"
done
mkdir -p "$out"
out=$(readlink -f "$out")

declare -A netlist spef parasitics tree
clock_note=""

# Netlist and SPEF of one level: the routed ones that the flow writes, else
# a netlist of the newest numbered database with parasitics estimated from
# its placement.
for level in rsd_top rsd_channel; do
  routed=""
  for candidate in build/$level/final.v build/$level/7_final.v; do
    if [ -z "$routed" ] && [ -f "$candidate" ]; then
      routed=$candidate
    fi
  done

  # A routed netlist older than a database of the level is stale.
  newest=$(find "build/$level" -maxdepth 1 -name '[0-9]_*.odb' -newer "${routed:-/}" -printf '%f\n' 2>/dev/null | head -n 1)
  if [ -n "$routed" ] && [ -n "$newest" ]; then
    echo "flat_timing: $routed is older than build/$level/$newest, so it is not used"
    routed=""
  fi
  extracted=1
  for corner in $corners; do
    spef[$level,$corner]=""
    for candidate in build/$level/final_$corner.spef build/$level/7_final_$corner.spef \
                     build/$level/final.spef build/$level/7_final.spef; do
      if [ -z "${spef[$level,$corner]}" ] && [ -f "$candidate" ] && [ ! "$candidate" -ot "${routed:-/}" ]; then
        spef[$level,$corner]=$(readlink -f "$candidate")
      fi
    done
    if [ -z "$routed" ] || [ -z "${spef[$level,$corner]}" ]; then
      extracted=0
    fi
  done

  if [ "$extracted" -eq 1 ]; then
    netlist[$level]=$(readlink -f "$routed")
    parasitics[$level]=extracted
    tree[$level]=1
    echo "flat_timing: $level routed, ${netlist[$level]} with extracted parasitics"
    continue
  fi
  if [ "$require_spef" -eq 1 ]; then
    fail "$level has no routed netlist with an extracted SPEF for every corner ($corners), which --require-spef asks for"
  fi

  database=$(find "build/$level" -maxdepth 1 -name '[0-9]_*.odb' -printf '%T@ %f\n' 2>/dev/null | sort -n | tail -n 1 | cut -d ' ' -f 2)
  [ -n "$database" ] || fail "build/$level holds neither a routed netlist nor a numbered database"
  stage=${database%%_*}
  tree[$level]=$([ "$stage" -ge 5 ] && echo 1 || echo 0)
  if [ "${tree[$level]}" -eq 0 ]; then
    clock_note="$level has no clock tree yet (build/$level/$database)"
  fi
  netlist[$level]=$out/$level.v
  estimate=$out/$level.estimated.spef
  parasitics[$level]=estimated
  for corner in $corners; do
    spef[$level,$corner]=$estimate
  done

  # Instances that share a net's name are renamed, because Verilog does not
  # allow it. The SPEF is estimated in the same session, so its names agree.
  tcl=$out/$level.tcl
  cat > "$tcl" <<EOF
read_db [file normalize build/$level/$database]
set block [ord::get_db_block]
set renamed 0
foreach inst [\$block getInsts] {
  if {[\$block findNet [\$inst getName]] ne "NULL"} {
    \$inst rename [\$inst getName]_cell
    incr renamed
  }
}
puts "flat_timing: renamed \$renamed instances of $level that share a net's name"
set physical {}
foreach inst [\$block getInsts] {
  set master [\$inst getMaster]
  if {[\$master getType] in {CORE_WELLTAP CORE_SPACER} && [\$master getName] ni \$physical} {
    lappend physical [\$master getName]
  }
}
write_verilog -remove_cells \$physical ${netlist[$level]}
suppress_message STA 1212
foreach lib [split [string trim [exec cat build/views/lib_ss.list]] \n] {
  read_liberty \$lib
}
if {"$level" eq "rsd_top"} {
  read_liberty build/abstract/rsd_channel_ss.lib
}
source \$::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {${tree[$level]}} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement -spef_file $estimate
EOF
  rm -f "$estimate"
  if ! openroad -no_init -threads 4 -exit "$tcl" > "$out/$level.log" 2>&1 || [ ! -s "$estimate" ] || [ ! -s "${netlist[$level]}" ]; then
    tail -n 5 "$out/$level.log"
    fail "cannot write a netlist and estimated parasitics from build/$level/$database, see $out/$level.log"
  fi
  grep "^flat_timing:" "$out/$level.log" || true
  echo "flat_timing: $level from build/$level/$database, parasitics estimated from placement"
done

both_trees=$(( ${tree[rsd_top]} && ${tree[rsd_channel]} ))

# one sta session for each mode and corner
for mode in $modes; do
  for corner in $corners; do
    name=${mode}_$corner
    report=$out/$name.txt
    rm -f "$report"
    env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_REPORT="$report" \
        FLAT_TOP_NETLIST="${netlist[rsd_top]}" FLAT_CHANNEL_NETLIST="${netlist[rsd_channel]}" \
        FLAT_RSD_TOP_SPEF="${spef[rsd_top,$corner]}" FLAT_RSD_TOP_PARASITICS="${parasitics[rsd_top]}" \
        FLAT_RSD_CHANNEL_SPEF="${spef[rsd_channel,$corner]}" FLAT_RSD_CHANNEL_PARASITICS="${parasitics[rsd_channel]}" \
        FLAT_CLOCK_TREE="$both_trees" FLAT_CLOCK_NOTE="$clock_note" FLAT_CORE_PERIOD="$core_period" \
        timeout 3600 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1 || true
    echo "flat_timing: $name report $report"
  done
done

# Every report must hold each figure, and no slack may be negative. Figures
# on estimated parasitics are printed but are never a pass.
python3 - "$out" "$modes" "$corners" "${parasitics[rsd_top]}" "${parasitics[rsd_channel]}" "$both_trees" <<'EOF'
import re
import sys

out, modes, corners, top, channel, trees = sys.argv[1:7]
labels = ['setup wns', 'setup tns', 'hold wns', 'hold tns', 'boundary setup wns', 'boundary hold wns']
faults = []
print('%-6s %-6s %10s %10s %10s %10s %15s %14s' % ('mode', 'corner', 'setup_wns', 'setup_tns', 'hold_wns',
                                                   'hold_tns', 'boundary_setup', 'boundary_hold'))
for mode in modes.split():
    for corner in corners.split():
        name = '%s_%s' % (mode, corner)
        try:
            text = open('%s/%s.txt' % (out, name)).read()
        except OSError:
            faults.append('%s has no report, see %s/%s.log' % (name, out, name))
            continue
        if not re.search(r'^end of report$', text, re.M):
            error = re.search(r'^Error.*$', open('%s/%s.log' % (out, name)).read(), re.M)
            faults.append('%s stops before its end (%s), see %s/%s.log'
                          % (name, error.group(0) if error else 'no error given', out, name))
            print('%-6s %-6s %s' % (mode, corner, 'no figures'))
            continue
        figures = {}
        for label in labels:
            match = re.search(r'^%s (-?\d+\.\d)$' % label, text, re.M)
            if match:
                figures[label] = float(match.group(1))
            else:
                faults.append('%s has no figure for %s, see %s/%s.log' % (name, label, out, name))
        match = re.search(r'^unannotated drivers (\d+)$', text, re.M)
        if not match:
            faults.append('%s has no count of unannotated drivers, see %s/%s.log' % (name, out, name))
        elif int(match.group(1)) and not re.search(r'^parasitics \S+ none', text, re.M):
            faults.append('%s: the SPEF misses %s drivers' % (name, match.group(1)))
        for check in ('setup', 'hold'):
            section = re.search(r'^worst %s paths\n(.*?)(?=^Startpoint)' % check, text, re.M | re.S)
            row = section and re.search(r'^(\S+) \(\S+\)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)', section.group(1), re.M)
            if not row:
                faults.append('%s names no worst %s endpoint, see %s/%s.txt' % (name, check, out, name))
            else:
                print('%-6s %-6s worst %s endpoint %s, slack %s' % (mode, corner, check, row.group(1), row.group(4)))
        for label, value in figures.items():
            if value < 0:
                faults.append('%s %s is %.1f ps' % (name, label, value))
        print('%-6s %-6s %10s %10s %10s %10s %15s %14s' % tuple(
            [mode, corner] + [('%.1f' % figures[label]) if label in figures else 'missing' for label in labels]))
print('slacks in ps; parasitics: rsd_top %s, rsd_channel %s; clocks %s' % (top, channel, 'propagated' if trees == '1' else 'ideal'))
estimated = [level for level, kind in (('rsd_top', top), ('rsd_channel', channel)) if kind != 'extracted']
if estimated:
    faults.append('the figures rest on estimated parasitics of %s, so they are no sign-off' % ' and '.join(estimated))
for fault in faults:
    print('flat_timing: ' + fault)
if faults:
    print('flat_timing: FAIL, %d faults' % len(faults))
    sys.exit(1)
print('flat_timing: PASS')
EOF
