#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/scan_shift"
table=""
seed=1
trace_only=0
design=""

while [ $# -gt 0 ]; do
  case "$1" in
    --work)  work=$2; shift 2 ;;
    --table) table=$2; shift 2 ;;
    --seed)  seed=$2; shift 2 ;;
    --trace-only) trace_only=1; shift ;;
    -*) echo "SCAN SHIFT FAIL: unknown argument $1"; exit 2 ;;
    *)  design=$1; shift ;;
  esac
done

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

mark=$(date +%s)
elapsed() {
  local now
  now=$(date +%s)
  echo "SCAN SHIFT time $1 $((now - mark)) s"
  mark=$now
}

if [ -n "$table" ]; then
  table=$(realpath "$table")
fi
[ -z "$design" ] || design=$(realpath "$design")
cd "$root" || exit 1
if [ -z "$design" ]; then
  if [ -f build/pilaster_icu/final.v ]; then
    design=build/pilaster_icu/final.v
  else
    design=build/pilaster_icu/final.odb
  fi
fi
[ -f "$design" ] || fail "no netlist or database $design"
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM"
[ -d "$cells" ] || fail "no ASAP7 Liberty files in $cells"
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# NETLIST
netlist="$work/netlist.v"
case "$design" in
  *.odb)
    command -v openroad > /dev/null || fail "openroad is not installed"
    printf 'read_db {%s}\nwrite_verilog {%s}\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    rm -f "$netlist"
    openroad -exit -no_splash -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
    [ -s "$netlist" ] || fail "openroad wrote no netlist from $design, see $work/write_netlist.log"
    ;;
  *)
    cp "$design" "$netlist"
    ;;
esac
echo "SCAN SHIFT netlist from $design"

# CELL MODELS
# Liberty gives the logic of every kit cell except the clock gate, whose model
# is the project's own. Taps, fillers and decaps have no pins and get empty
# modules.
grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL) ' "$netlist" | sort -u \
  | awk '{print "module " $1 " ();\nendmodule"}' > "$work/physical_cells.v"
libraries=$(ls "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_nldm_*.lib* 2>/dev/null)
[ "$(echo "$libraries" | wc -l)" -eq 15 ] || fail "expected 15 TT Liberty files in $cells"
{
  for library in $libraries; do
    echo "read_liberty -ignore_miss_func $library"
  done
  echo "write_verilog -noattr $work/cells.v"
  echo "read_liberty -lib $cells/fakeram7_256x256.lib $cells/fakeregfile_128x64.lib"
  echo "read_verilog -sv $root/tb/models/ICGx1_ASAP7_75t_R.sv $root/tb/models/ICG_ASAP7_75t_SL.sv"
  echo "read_verilog $work/physical_cells.v"
  echo "read_verilog $netlist"
  echo "hierarchy -check -top pilaster_icu"
  echo "blackbox *_ASAP7_75t_*"
  echo "write_json $work/netlist.json"
} > "$work/read_netlist.ys"
yosys -q -l "$work/read_netlist.log" -s "$work/read_netlist.ys" > /dev/null 2>&1 \
  || fail "yosys could not read the netlist, see $work/read_netlist.log"
elapsed read

# CHAINS
python3 "$root/scripts/scan_chains.py" "$work/netlist.json" --table "$work/chains.txt" \
  --order "$work/chain_order.txt" | tee "$work/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
[ $trace_only -eq 0 ] || exit 0
if [ -n "$table" ]; then
  echo "SCAN SHIFT chain table from $table instead of the trace"
else
  table="$work/chains.txt"
fi
plusargs=("+seed=$seed")
while read -r index length inverted; do
  plusargs+=("+length$index=$length" "+invert$index=$inverted")
done < "$table"
[ ${#plusargs[@]} -eq 17 ] || fail "the chain table $table does not hold eight chains"
elapsed trace

# BUILD
# The build is kept while the netlist, the bench and the models are unchanged.
# The C++ is compiled without optimization, because the compile takes minutes
# and the shift itself only seconds.
sources=("$work/cells.v" "$work/physical_cells.v" tb/models/ICGx1_ASAP7_75t_R.sv tb/models/ICG_ASAP7_75t_SL.sv
         tb/models/fakeram7_256x256.sv tb/models/fakeregfile_128x64.sv "$netlist" tb/scan_shift_tb.sv)
key=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ "$(cat "$work/obj/key" 2>/dev/null)" != "$key" ]; then
  rm -rf "$work/obj"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module scan_shift_tb --Mdir "$work/obj" -j 2 \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "verilator could not build the simulation, see $work/build.log"
  fi
  echo "$key" > "$work/obj/key"
fi
elapsed build

# SHIFT
"$work/obj/Vscan_shift_tb" "${plusargs[@]}" > "$work/shift.log" 2>&1
status=$?
grep '^SCAN SHIFT' "$work/shift.log"
elapsed shift
passes=$(grep -c '^SCAN SHIFT chain [0-7] .* PASS$' "$work/shift.log")
if [ $status -ne 0 ] || [ "$passes" -ne 8 ] || [ "$(grep -c '^SCAN SHIFT PASS$' "$work/shift.log")" -ne 1 ]; then
  grep -q '^SCAN SHIFT FAIL' "$work/shift.log" \
    || echo "SCAN SHIFT FAIL: $passes of 8 chains passed (simulation exit $status, see $work/shift.log)"
  exit 1
fi
exit 0
