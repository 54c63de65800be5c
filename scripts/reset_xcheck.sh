#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
defines=()
work="$root/build/reset_xcheck"

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --define)  defines+=("-D$2"); shift 2 ;;
    --work)    work=$2; shift 2 ;;
    *) echo "RESET XCHECK FAIL: unknown argument $1"; exit 2 ;;
  esac
done

cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
if [ ! -d "$cells" ]; then
  echo "RESET XCHECK FAIL: no ASAP7 cell models in $cells"
  exit 1
fi

# SOURCES
cd "$root" || exit 1
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "RESET XCHECK FAIL: no netlist $netlist"
    exit 1
  fi
  design=("$netlist" "$cells"/asap7sc7p5t_*.v tb/models/fake*.sv)

  # The kit has Verilog models for RVT only, so LVT and SLVT cells get a renamed copy of them.
  mkdir -p "$work"
  for flavor in L SL; do
    if grep -q "_ASAP7_75t_${flavor}\b" "$netlist"; then
      for model in "$cells"/asap7sc7p5t_*.v; do
        copy="$work/$(basename "$model" .v)_${flavor}.v"
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "$model" > "$copy"
        design+=("$copy")
      done
    fi
  done
else
  design=(rtl/icu_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/icu_pkg.sv$') tb/models/*.sv)
  if ! grep -q "^module ICGx1_ASAP7_75t_R" tb/models/*.sv; then
    design+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
  fi
fi
design+=(tb/reset_xcheck_tb.sv)

# BUILD AND RUN
mkdir -p "$work"
if ! iverilog -g2012 "${defines[@]}" -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" "${design[@]}" \
     > "$work/compile.log" 2>&1; then
  grep -v '^.*: sorry: ifnone' "$work/compile.log" | head -20
  echo "RESET XCHECK FAIL: iverilog could not build the simulation, see $work/compile.log"
  exit 1
fi
vvp -n "$work/reset_xcheck.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"

if [ $status -ne 0 ] || [ "$(grep -c '^RESET XCHECK PASS' "$work/run.log")" -ne 1 ] \
   || grep -q '^RESET XCHECK FAIL' "$work/run.log"; then
  grep -q '^RESET XCHECK FAIL' "$work/run.log" || echo "RESET XCHECK FAIL: no pass line (vvp exit $status)"
  exit 1
fi
exit 0
