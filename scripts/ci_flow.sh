#!/usr/bin/env bash
# Usage: scripts/ci_flow.sh [all|place|checks]
# place: the flow through placement. checks: the checks on the placed
# database, each in a session of its own, side by side. all: both.
set -uo pipefail
cd "$(dirname "$0")/.."
part=${1:-all}
case $part in
  all|place|checks) ;;
  *) echo "unknown part '$part' (all, place or checks)"; exit 2 ;;
esac

export ICU_BUILD=${ICU_BUILD:-$PWD/build/pilaster_icu}
flow="make --no-print-directory -f flow/flow.mk ICU_BUILD=$ICU_BUILD"
logs=$ICU_BUILD/ci
mkdir -p "$logs"
passed=0
failed=0

verdict() {
  if [ -z "$2" ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1: $2"
    failed=$((failed + 1))
  fi
}

# FLOW THROUGH PLACEMENT
if [ "$part" != checks ]; then
  if $flow place > "$logs/flow.log" 2>&1; then
    verdict "flow through placement" ""
  else
    tail -20 "$logs/flow.log"
    verdict "flow through placement" "a stage stopped ($logs/flow.log)"
    echo "$passed passed, $failed failed"
    exit 1
  fi
  if [ "$part" = place ]; then
    echo "$passed passed, $failed failed"
    exit 0
  fi
fi
if [ ! -f "$ICU_BUILD/placed.odb" ]; then
  verdict "placed database" "$ICU_BUILD/placed.odb is missing"
  echo "$passed passed, $failed failed"
  exit 1
fi

# SESSIONS
# The sessions below only read the placed database, so they run side by side;
# their verdicts are judged from the logs once all have ended.
pids=""

# CONSTRAINTS
# Each mode is read in a session of its own. A name that matches nothing shows
# as an STA warning, and check_setup lists every unconstrained endpoint.
for mode in func shift; do
  cat > "$logs/constraints_$mode.tcl" <<TCL
source \$::env(PROJECT_ROOT)/flow/libraries.tcl
read_db \$::env(ICU_BUILD)/placed.odb
puts "CI read_sdc $mode"
read_sdc \$::env(PROJECT_ROOT)/constraints/$mode.sdc
puts "CI check_setup begin"
check_setup -verbose
puts "CI check_setup end"
TCL
  log=$logs/constraints_$mode.log
  rm -f "$log.status"
  ( $flow flow_script FLOW_SCRIPT="$logs/constraints_$mode.tcl" > "$log" 2>&1; echo $? > "$log.status" ) &
  pids="$pids $!"
done

# PLACEMENT AND SUPPLIES
cat > "$logs/layout.tcl" <<'TCL'
source $::env(PROJECT_ROOT)/flow/libraries.tcl
read_db $::env(ICU_BUILD)/placed.odb
check_placement -verbose
puts "CI check_placement clean"
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      puts "CI unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
puts "CI unconnected supply pins $unconnected"
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "CI power grid $net connected"
}
TCL
( $flow flow_script FLOW_SCRIPT="$logs/layout.tcl" > "$logs/layout.log" 2>&1 ) &
pids="$pids $!"

# FLOORPLAN AND SCAN TARGETS
rm -f "$logs/check_floorplan.log.status"
( env ICU_CHECK_INPUT="$ICU_BUILD/placed.odb" $flow flow_script FLOW_SCRIPT=scripts/check_floorplan.py \
    > "$logs/check_floorplan.log" 2>&1; echo $? > "$logs/check_floorplan.log.status" ) &
pids="$pids $!"

wait $pids

# VERDICTS
for mode in func shift; do
  log=$logs/constraints_$mode.log
  problem=""
  if [ "$(cat "$log.status" 2>/dev/null)" != 0 ]; then
    problem="the session stopped ($log)"
  elif ! grep -q '^CI check_setup end' "$log"; then
    problem="check_setup did not finish ($log)"
  fi
  verdict "constraints $mode session" "$problem"
  [ -z "$problem" ] || continue
  unmatched=$(sed -n '/^CI read_sdc/,$p' "$log" | grep -E '\[(WARNING|ERROR) STA-[0-9]+\].* not found' | head -5)
  verdict "constraints $mode names" "$unmatched"
  unconstrained=$(sed -n '/^CI check_setup begin/,/^CI check_setup end/p' "$log" | grep -E '^(Warning|Error)' | head -5)
  verdict "constraints $mode check_setup" "$unconstrained"
done

log=$logs/layout.log
errors=$(grep -m3 -E '^\[ERROR|^Error' "$log")
expect() {
  if grep -q "$2" "$log"; then
    verdict "$1" ""
  else
    verdict "$1" "$3 $errors ($log)"
  fi
}
expect "check_placement" '^CI check_placement clean' ""
expect "supply pins" '^CI unconnected supply pins 0$' "$(grep -m3 '^CI unconnected' "$log")"
expect "check_power_grid VDD" '^CI power grid VDD connected' ""
expect "check_power_grid VSS" '^CI power grid VSS connected' ""

log=$logs/check_floorplan.log
if [ "$(cat "$log.status" 2>/dev/null)" = 0 ]; then
  problem=""
else
  problem="see $log"
fi
grep -E '^(PASS|FAIL) ' "$log" | sed 's/^/  /'
verdict "floorplan and scan targets" "$problem"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
