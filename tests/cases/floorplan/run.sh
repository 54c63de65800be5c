#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/floorplan
passed=0
failed=0

check() {
  env ICU_CHECK_INPUT="$PWD/$cases/$1" ICU_CHECKS=macros \
    make --no-print-directory -f flow/flow.mk flow_script FLOW_SCRIPT=scripts/check_floorplan.py 2>&1
}

verdict() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# The two inputs differ only in the atom RAM's orientation.
diff <(sed 's/ S + HALO/ FN + HALO/' $cases/atom_ram_r180.def) $cases/macros_as_planned.def > /dev/null
verdict $? "atom_ram_r180.def is macros_as_planned.def with the atom RAM turned R180"

output=$(check macros_as_planned.def)
status=$?
echo "$output" | grep -E '^(PASS|FAIL) ' | sed 's/^/  /'
[ $status -eq 0 ] && echo "$output" | grep -q '^PASS macros atom RAM'
verdict $? "macros as planned pass"

output=$(check atom_ram_r180.def)
status=$?
echo "$output" | grep -E '^(PASS|FAIL) ' | sed 's/^/  /'
[ $status -ne 0 ] && echo "$output" | grep -q '^FAIL macros placement: u_atom.u_ram.u_macro R180 .*orientation R180'
verdict $? "atom RAM turned R180 fails on its orientation"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
