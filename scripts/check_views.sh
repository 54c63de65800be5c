#!/bin/bash
# Usage: scripts/check_views.sh --modes func[,shift] [--rst-bound] [--work DIR] [--threads N] VIEWS_DIR GDS_FILE
set -u

usage="scripts/check_views.sh --modes func[,shift] [--rst-bound] [--work DIR] [--threads N] VIEWS_DIR GDS_FILE"
root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/check_views"
threads=1
modes=""
rst_bound=0
arguments=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work)      work=$2; shift 2 ;;
    --threads)   threads=$2; shift 2 ;;
    --modes)     modes=$2; shift 2 ;;
    --rst-bound) rst_bound=1; shift ;;
    -*) echo "CHECK VIEWS FAIL: unknown argument $1"; exit 2 ;;
    *)  arguments+=("$1"); shift ;;
  esac
done
if [ ${#arguments[@]} -ne 2 ] || [ -z "$modes" ]; then
  echo "CHECK VIEWS FAIL: usage: $usage"
  exit 2
fi

# Modes whose timing models the views must carry. Functional mode is always
# among them.
IFS=, read -r -a mode_list <<< "$modes"
for mode in "${mode_list[@]}"; do
  case "$mode" in
    func|shift) ;;
    *) echo "CHECK VIEWS FAIL: unknown mode '$mode' in --modes $modes"; exit 2 ;;
  esac
done
if [ -n "$(printf '%s\n' "${mode_list[@]}" | sort | uniq -d)" ] || ! printf '%s\n' "${mode_list[@]}" | grep -qx func; then
  echo "CHECK VIEWS FAIL: --modes $modes must contain func and name each mode once"
  exit 2
fi
expected="modes $modes, rst_n setup $([ $rst_bound = 1 ] && echo "under its bound" || echo "clocked")"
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

# One OpenROAD session a part, corner and mode in the flow's environment, or
# with --sta a session of the plain OpenSTA binary. The exit status goes next
# to the log.
session_stem() {
  local part=$1 corner=$2 mode=${3:-} variant=${4:-}
  echo "check_views_${part}_${corner}${mode:+_$mode}${variant:+_$variant}"
}

run_session() {
  local tool=openroad
  if [ "$1" = "--sta" ]; then
    tool=sta
    shift
  fi
  local part=$1 corner=$2 mode=${3:-} variant=${4:-}
  local stem
  stem=$(session_stem "$@")
  [ $tool = sta ] && stem="${stem}_sta"
  local log="$work/$stem.log"
  local settings=(ICU_CHECK_PART="$part" ICU_CHECK_VIEWS="$views" ICU_CHECK_WORK="$work" ICU_CHECK_MODE="$mode"
    ICU_CHECK_VARIANT="$variant" ICU_CHECK_MODES="$modes" ICU_CHECK_RST_BOUND="$rst_bound")
  if [ $tool = sta ]; then
    env "${settings[@]}" \
      CORNERS="$corner" sta -no_splash -threads "$threads" -exit "$root/scripts/check_views.tcl" \
      > "$log" 2>&1
  else
    env "${settings[@]}" \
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
  local part=$1 corner=$2
  local stem
  stem=$(session_stem "$@")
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
# Both corners of a mode at once, each session on its own threads.
for mode in "${mode_list[@]}"; do
  run_session block slow "$mode" &
  run_session block fast "$mode" &
  wait
  report_part block slow "$mode"
  report_part block fast "$mode"
done

# PINS, LIBERTY AND MODEL TIMING
run_part abstract slow
for mode in "${mode_list[@]}"; do
  run_part model slow "$mode"
  run_part model fast "$mode"
  run_part --sta model slow "$mode"
  run_part --sta model fast "$mode"
  run_part --sta model slow "$mode" swapped
  run_part --sta model fast "$mode" swapped
done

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
  echo "CHECK VIEWS RESULT FAIL, $failed failed checks on $views ($expected)"
  exit 1
fi
echo "CHECK VIEWS RESULT PASS, every check passed on $views ($expected)"
exit 0
