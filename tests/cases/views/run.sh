#!/usr/bin/env bash
# Usage: tests/cases/views/run.sh GOOD_VIEWS GDS_FILE [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."
good=$(realpath "$1")
gds=$(realpath "$2")
work=$(realpath -m "${3:-build/check_views_damaged}")
passed=0
failed=0

verdict() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

expect() {
  grep -qE "$1" "$work/check.log"
  verdict $? "$2"
}

# DAMAGED COPY
mkdir -p "$work"
"${PYTHON_EXE:-python3}" tests/cases/views/damage_views.py "$good" "$work/views" || exit 1
scripts/check_views.sh --modes func,shift --rst-bound --work "$work/check" --threads 1 "$work/views" "$gds" \
  > "$work/check.log" 2>&1
status=$?
grep -E '^CHECK VIEWS (FAIL|RESULT) ' "$work/check.log" | sed 's/^/  /'

# EXPECTED FAILURES
[ $status -eq 1 ] && grep -q '^CHECK VIEWS RESULT FAIL, ' "$work/check.log"
verdict $? "the read-back fails"
expect '^CHECK VIEWS FAIL liberty_files mode shift: cannot read .*/pilaster_icu_shift_ff_max\.lib' "FF shift libraries missing"
expect '^CHECK VIEWS FAIL model_shift_ff cannot read ' "FF shift model not timed"
expect '^CHECK VIEWS FAIL model_shift_ss input setup, nominal .*scan_in\[3\] setup (rise|fall): model none' "scan_in[3] setup arc missing"
expect '^CHECK VIEWS FAIL model_shift_ss scan arcs, nominal .*scan_in\[3\] setup' "scan_in[3] missing among the scan arcs"
# A -min library without an arc lends the -max library's, so the missing early
# arc shows as the late figure and as a reading warning.
expect '^CHECK VIEWS FAIL model_shift_ss output early, nominal .*scan_out\[6\] early (rise|fall): model [0-9.]+, block' "scan_out[6] early arc missing"
expect '^CHECK VIEWS FAIL read_libraries_model_shift_ss ' "scan arcs missing from the SS shift pair warn on reading"
expect '^CHECK VIEWS FAIL sta_model_shift_ss_swapped output late, nominal .*scan_out\[6\] late' "scan_out[6] missing as a late arc when swapped"
expect '^CHECK VIEWS FAIL model_func_ss rst_n bound, nominal .*rst_n bound (rise|fall): model' "rst_n bound 20 ps optimistic at SS"
# Without a setup arc the bound ends at the model's pin with no setup, as 0 ps.
expect '^CHECK VIEWS FAIL sta_model_func_ff_swapped rst_n bound, nominal .*rst_n bound (rise|fall): model 0\.0, block' "rst_n bound missing from the FF early library"
expect '^CHECK VIEWS FAIL sta_model_func_ff_swapped rst_n clocked, nominal' "rst_n setup missing from the FF early library"
expect '^CHECK VIEWS FAIL model_func_ff rst_n bound, nominal ' "rst_n bound 250 ps optimistic at FF"
expect '^CHECK VIEWS FAIL model_func_ff rst_n clocked, nominal .*below the block' "rst_n 250 ps lower is optimistic as a clocked input too"

# UNDAMAGED PARTS
expect '^CHECK VIEWS PASS model_shift_ss output late, nominal ' "SS shift late outputs still pass"
expect '^CHECK VIEWS PASS model_func_ss rst_n clocked, nominal ' "SS rst_n 20 ps lower is still pessimistic as a clocked input"
expect '^CHECK VIEWS PASS sta_model_func_ss_swapped rst_n bound, nominal ' "SS early library keeps its bound"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
