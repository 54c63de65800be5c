#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/scan_shift_bad"
design=""

while [ $# -gt 0 ]; do
  case "$1" in
    --work) work=$2; shift 2 ;;
    -*) echo "SCAN SHIFT BAD FAIL: unknown argument $1"; exit 2 ;;
    *)  design=$(realpath "$1"); shift ;;
  esac
done
cd "$root" || exit 1
mkdir -p "$work"
passed=0
failed=0

expect_failure() {
  local name=$1 log=$2 pattern=$3 status=$4
  if [ "$status" -ne 0 ] && grep -qE "$pattern" "$log"; then
    echo "PASS $name: failed as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, no line matching '$pattern' in $log"
    failed=$((failed + 1))
  fi
}

# GOOD NETLIST
# The faults are cut into the netlist that the check passes, so its trace
# must pass first.
if ! scripts/scan_shift.sh --trace-only --work "$work/good" ${design:+"$design"} > "$work/good.log" 2>&1; then
  tail -5 "$work/good.log"
  echo "SCAN SHIFT BAD FAIL: the netlist to cut faults into does not trace, see $work/good.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# FAULTS
# The middle flop of chain 3 gets SE tied low, so it captures D in shift. The
# chain table flips the inversion of chain 5. Flops 10 and 12 of chain 1 trade
# their SI nets, which cuts flops 10 and 11 into a loop of their own. A tie
# cell is added on scan_out[2], beside the chain's own driver.
python3 - "$work" <<'PYTHON'
import re
import sys

work = sys.argv[1]
with open(f"{work}/good/netlist.v") as handle:
    text = handle.read()
order = {}
with open(f"{work}/good/chain_order.txt") as handle:
    for line in handle:
        chain, position, name = line.split(maxsplit=2)
        order.setdefault(int(chain), []).append(name.strip())


def instance(name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    pattern = re.compile(r"^ \w+ " + re.escape(escaped) + r" *\(.*?\);$", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"instance {name} not found in the netlist")
    return match


def pin_net(block, pin):
    return re.search(r"\." + pin + r"\((.*?)\)", block).group(1)


def set_pin(block, pin, net):
    return re.sub(r"\." + pin + r"\(.*?\)", lambda _: f".{pin}({net})", block, count=1)


# scan_enable
chain = order[3]
match = instance(chain[len(chain) // 2])
cut = text[:match.start()] + set_pin(match.group(0), "SE", "1'b0") + text[match.end():]
with open(f"{work}/scan_enable.v", "w") as handle:
    handle.write(cut)

# inversion
with open(f"{work}/good/chains.txt") as handle:
    rows = [line.split() for line in handle]
rows[5][2] = str(1 - int(rows[5][2]))
with open(f"{work}/inversion.txt", "w") as handle:
    handle.writelines(" ".join(row) + "\n" for row in rows)

# swapped
first, second = instance(order[1][10]), instance(order[1][12])
first_net, second_net = pin_net(first.group(0), "SI"), pin_net(second.group(0), "SI")
blocks = sorted([(first, set_pin(first.group(0), "SI", second_net)),
                 (second, set_pin(second.group(0), "SI", first_net))], key=lambda item: item[0].start())
cut = (text[:blocks[0][0].start()] + blocks[0][1] + text[blocks[0][0].end():blocks[1][0].start()]
       + blocks[1][1] + text[blocks[1][0].end():])
with open(f"{work}/swapped.v", "w") as handle:
    handle.write(cut)

# tied_output
position = text.rindex("endmodule")
cut = text[:position] + " TIELOx1_ASAP7_75t_R scan_fault_tie (.L(scan_out[2]));\n" + text[position:]
with open(f"{work}/tied_output.v", "w") as handle:
    handle.write(cut)
PYTHON
if [ $? -ne 0 ]; then
  echo "SCAN SHIFT BAD FAIL: the faults could not be cut into the netlist"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
# Both simulated faults share one build. Chains 3 and 5 must fail and the
# other six must still pass.
scripts/scan_shift.sh --work "$work/shift" --table "$work/inversion.txt" "$work/scan_enable.v" \
  > "$work/shift.log" 2>&1
status=$?
expect_failure "scan enable tied low on chain 3" "$work/shift.log" '^SCAN SHIFT chain 3 .* FAIL' $status
expect_failure "inversion flipped on chain 5" "$work/shift.log" '^SCAN SHIFT chain 5 .* FAIL' $status
others=$(grep -cE '^SCAN SHIFT chain [012467] .* PASS$' "$work/shift.log")
if [ "$others" -eq 6 ]; then
  echo "PASS untouched chains still pass"
  passed=$((passed + 1))
else
  echo "FAIL untouched chains still pass: $others of 6 in $work/shift.log"
  failed=$((failed + 1))
fi

scripts/scan_shift.sh --trace-only --work "$work/swapped" "$work/swapped.v" > "$work/swapped.log" 2>&1
expect_failure "two flops of chain 1 swapped" "$work/swapped.log" 'SCAN CHAINS FAIL: 2 of [0-9]+ scan flops are on no chain' $?

scripts/scan_shift.sh --trace-only --work "$work/tied_output" "$work/tied_output.v" > "$work/tied_output.log" 2>&1
expect_failure "scan_out[2] driven twice" "$work/tied_output.log" 'SCAN CHAINS FAIL: chain 2: .* 2 drivers' $?

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
