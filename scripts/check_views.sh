#!/bin/bash
# Usage: scripts/check_views.sh [--work DIR] [--threads N] VIEWS_DIR GDS_FILE
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/check_views"
threads=1
arguments=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work)    work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -*) echo "CHECK VIEWS FAIL: unknown argument $1"; exit 2 ;;
    *)  arguments+=("$1"); shift ;;
  esac
done
if [ ${#arguments[@]} -ne 2 ]; then
  echo "CHECK VIEWS FAIL: usage: scripts/check_views.sh [--work DIR] [--threads N] VIEWS_DIR GDS_FILE"
  exit 2
fi
views=$(realpath -m "${arguments[0]}")
gds=$(realpath -m "${arguments[1]}")
[ -d "$views" ] || { echo "CHECK VIEWS FAIL: no views folder $views"; exit 1; }
[ -r "$gds" ] || { echo "CHECK VIEWS FAIL: cannot read $gds"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "CHECK VIEWS FAIL: FLOW_HOME is not set"; exit 1; }
command -v sta > /dev/null || { echo "CHECK VIEWS FAIL: no sta binary on PATH"; exit 1; }

# Tables of an earlier run must not stand in for a session that failed.
mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work"/*.txt "$work"/*.sdc "$work"/*.v "$work"/*.log "$work"/*.status

failed=0

# One OpenROAD session a part and corner in the flow's environment, or with
# --sta a session of the plain OpenSTA binary. The exit status goes next to the
# log.
run_session() {
  local tool=openroad
  if [ "$1" = "--sta" ]; then
    tool=sta
    shift
  fi
  local part=$1 corner=$2 mode=${3:-}
  local stem="check_views_${part}_${mode:-$corner}"
  [ $tool = sta ] && stem="${stem}_sta"
  local log="$work/$stem.log"
  if [ $tool = sta ]; then
    env ICU_CHECK_PART="$part" ICU_CHECK_VIEWS="$views" ICU_CHECK_WORK="$work" ICU_CHECK_MODE="$mode" \
      CORNERS="$corner" sta -no_splash -threads "$threads" -exit "$root/scripts/check_views.tcl" \
      > "$log" 2>&1
  else
    env ICU_CHECK_PART="$part" ICU_CHECK_VIEWS="$views" ICU_CHECK_WORK="$work" ICU_CHECK_MODE="$mode" \
      PYTHON_EXE="${PYTHON_EXE:-python3}" \
      make --no-print-directory -C "$root" -f "$FLOW_HOME/Makefile" \
      DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work/orfs" NUM_CORES="$threads" \
      CORNERS="$corner" run RUN_SCRIPT="$root/scripts/check_views.tcl" RUN_LOG_NAME_STEM="$stem" \
      > "$log" 2>&1
  fi
  echo $? > "$log.status"
}

# Result lines of a finished session. A reading step is clean only without
# warnings.
report_part() {
  local tool=openroad
  if [ "$1" = "--sta" ]; then
    tool=sta
    shift
  fi
  local part=$1 corner=$2 mode=${3:-}
  local stem="check_views_${part}_${mode:-$corner}"
  [ $tool = sta ] && stem="${stem}_sta"
  local log="$work/$stem.log"
  local status
  status=$(cat "$log.status" 2>/dev/null || echo none)
  touch "$log"
  grep -E '^CHECK VIEWS (PASS|FAIL|INFO) ' "$log"
  failed=$((failed + $(grep -c '^CHECK VIEWS FAIL ' "$log")))
  if ! grep -q "^CHECK VIEWS DONE $part " "$log" || [ "$status" != 0 ]; then
    echo "CHECK VIEWS FAIL $part the $corner $tool session did not finish (exit $status), see $log"
    grep -E '^(Error|\[ERROR)' "$log" | head -5
    failed=$((failed + 1))
  fi

  local step warnings
  for step in $(sed -n 's/^CHECK VIEWS READ START //p' "$log"); do
    warnings=$(sed -n "/^CHECK VIEWS READ START $step\$/,/^CHECK VIEWS READ END $step\$/p" "$log" \
      | grep -Ei 'warning|error')
    if ! grep -q "^CHECK VIEWS READ END $step\$" "$log"; then
      echo "CHECK VIEWS FAIL read_$step did not end"
      failed=$((failed + 1))
    elif [ -n "$warnings" ]; then
      echo "CHECK VIEWS FAIL read_$step $(echo "$warnings" | wc -l) warnings"
      echo "$warnings" | head -5
      failed=$((failed + 1))
    else
      echo "CHECK VIEWS PASS read_$step without warnings"
    fi
  done
}

run_part() {
  run_session "$@"
  report_part "$@"
}

# TIMING OF THE BLOCK
# Both corners at once, each session on its own threads.
run_session block slow &
run_session block fast &
wait
report_part block slow
report_part block fast

# PINS, LIBERTY AND MODEL TIMING
run_part abstract slow
run_part model slow
run_part model fast
run_part --sta model slow
run_part --sta model fast
run_part --sta model slow swapped
run_part --sta model fast swapped

# SDC OF EACH MODE
run_part sdc slow func
run_part sdc slow shift

# GDS
log="$work/check_views_gds.log"
"${PYTHON_EXE:-python3}" "$root/scripts/check_views_gds.py" "$gds" "$work/lef_pins.txt" \
  "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" > "$log" 2>&1
status=$?
grep -E '^CHECK VIEWS (PASS|FAIL|INFO) ' "$log"
failed=$((failed + $(grep -c '^CHECK VIEWS FAIL ' "$log")))
if ! grep -q '^CHECK VIEWS DONE gds ' "$log" || [ $status -ne 0 ]; then
  echo "CHECK VIEWS FAIL gds the KLayout check did not finish (exit $status), see $log"
  tail -5 "$log"
  failed=$((failed + 1))
fi

if [ $failed -ne 0 ]; then
  echo "CHECK VIEWS RESULT FAIL, $failed failed checks on $views"
  exit 1
fi
echo "CHECK VIEWS RESULT PASS, every check passed on $views"
exit 0
