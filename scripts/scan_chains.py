#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_REGISTER = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist read by Yosys into JSON.")
    parser.add_argument("netlist_json")
    parser.add_argument("--top", default="pilaster_icu")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=float, default=0.10, help="allowed excess of the longest chain over the shortest")
    parser.add_argument("--table", required=True, help="chain table written for the shift bench")
    parser.add_argument("--order", help="every chain's flops, scan input first")
    return parser.parse_args()


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.ports[(name, index)] = bit
                if port["direction"] == "input":
                    self.drivers.setdefault(bit, []).append(("port", name, index))
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not cell["connections"]:
                continue
            if not directions:
                fail(f"cell {name} ({cell['type']}) has no pin directions, so its type has no model")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.drivers.setdefault(bit, []).append(("cell", name, pin))
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))

    def type_of(self, name):
        return self.cells[name]["type"]

    def pin_bit(self, name, pin):
        bits = self.cells[name]["connections"].get(pin, [])
        if len(bits) != 1 or isinstance(bits[0], str):
            return None
        return bits[0]

    def reach(self, bit):
        # Follow a net through buffers and inverters to every other load.
        # Returns (kind, name, pin, inverted, nets on the way) for each load
        # that ends the walk.
        found = []
        stack = [(bit, 0, (bit,))]
        seen = set()
        while stack:
            current, inverted, path = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, name, pin in self.loads.get(current, []):
                if kind == "cell":
                    cell_type = self.type_of(name)
                    passes = BUFFER.match(cell_type) or INVERTER.match(cell_type)
                    if passes and pin == "A":
                        output = self.pin_bit(name, "Y")
                        if output is not None:
                            stack.append((output, inverted ^ (1 if INVERTER.match(cell_type) else 0), path + (output,)))
                        continue
                found.append((kind, name, pin, inverted, path))
        return found

    def driver_names(self, bit):
        return [f"{name}/{pin}" if kind == "cell" else f"port {name}[{pin}]"
                for kind, name, pin in self.drivers.get(bit, [])]


def main():
    arguments = parse_arguments()
    with open(arguments.netlist_json) as handle:
        design = json.load(handle)
    if arguments.top not in design["modules"]:
        fail(f"no module {arguments.top} in {arguments.netlist_json}")
    netlist = Netlist(design["modules"][arguments.top])

    # REGISTERS
    scan_flops = []
    problems = []
    for name, cell in netlist.cells.items():
        cell_type = cell["type"]
        if SCAN_FLOP.match(cell_type):
            if not cell_type.startswith("SDFH"):
                problems.append(f"{name} ({cell_type}) samples on the falling edge")
            scan_flops.append(name)
        elif PLAIN_REGISTER.match(cell_type):
            problems.append(f"{name} ({cell_type}) is not a scan flop")
    if problems:
        for line in problems[:10]:
            print(f"SCAN CHAINS register {line}")
        fail(f"{len(problems)} registers outside the scan style")
    if not scan_flops:
        fail("the netlist has no scan flop")

    # TRACE
    # A chain runs from scan_in[k] through SI and the flop's output to the
    # next SI, and ends on scan_out[k]. Each flop adds one inversion when its
    # output is QN, and each inverter on the way adds one.
    chains = []
    on_chain = {}
    for index in range(arguments.chains):
        if ("scan_in", index) not in netlist.ports or ("scan_out", index) not in netlist.ports:
            fail(f"no port scan_in[{index}] or scan_out[{index}]")
        bit = netlist.ports[("scan_in", index)]
        flops = []
        inverted = 0
        while True:
            reached = [entry for entry in netlist.reach(bit)
                       if (entry[0] == "cell" and entry[2] == "SI" and SCAN_FLOP.match(netlist.type_of(entry[1])))
                       or (entry[0] == "port" and entry[1] == "scan_out")]
            where = flops[-1] if flops else f"scan_in[{index}]"
            if len(reached) != 1:
                names = ", ".join(f"{entry[1]}/{entry[2]}" for entry in reached[:4])
                fail(f"chain {index}: after {where} the scan path reaches {len(reached)} scan inputs or outputs ({names})")
            kind, name, pin, path_inverted, path = reached[0]
            inverted ^= path_inverted
            # A net written under a port's name can be driven twice in the
            # netlist, while the database keeps the two apart.
            for net in path:
                drivers = netlist.driver_names(net)
                if len(drivers) != 1:
                    fail(f"chain {index}: after {where} a scan net has {len(drivers)} drivers ({', '.join(drivers[:4])})")
            if kind == "port":
                if pin != index:
                    fail(f"chain {index} ends on scan_out[{pin}]")
                break
            if name in on_chain:
                fail(f"chain {index}: {name} is already on chain {on_chain[name]}")
            on_chain[name] = index
            flops.append(name)
            output_pin = "QN" if "QN" in netlist.cells[name]["connections"] else "Q"
            if output_pin == "QN":
                inverted ^= 1
            bit = netlist.pin_bit(name, output_pin)
            if bit is None:
                fail(f"chain {index}: {name} has no output net")
        if not flops:
            fail(f"chain {index} holds no flop")
        chains.append((flops, inverted))

    for index, (flops, inverted) in enumerate(chains):
        print(f"SCAN CHAINS chain {index} length {len(flops)} inverted {inverted} first {flops[0]} last {flops[-1]}")

    # COVERAGE
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        fail(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, for example {missing[0]}")
    print(f"SCAN CHAINS flops {len(scan_flops)} all on a chain")

    # BALANCE
    lengths = [len(flops) for flops, _ in chains]
    excess = max(lengths) / min(lengths) - 1.0
    print(f"SCAN CHAINS balance longest {max(lengths)} shortest {min(lengths)} "
          f"excess {100 * excess:.2f}% limit {100 * arguments.balance:.0f}%")
    if excess > arguments.balance:
        fail(f"chains are not balanced within {100 * arguments.balance:.0f}%")

    # SYNCHRONIZER
    # The first stage samples rst_n, which is asynchronous, so no chain may end on it.
    if ("rst_n", 0) not in netlist.ports:
        fail("no port rst_n")
    first_stages = [entry[1] for entry in netlist.reach(netlist.ports[("rst_n", 0)])
                    if entry[0] == "cell" and entry[2] == "D" and entry[1] in on_chain]
    if len(first_stages) != 1:
        fail(f"rst_n reaches the D pin of {len(first_stages)} scan flops, not one")
    ends = [flops[-1] for flops, _ in chains]
    if first_stages[0] in ends:
        fail(f"chain {ends.index(first_stages[0])} ends on the synchronizer's first stage {first_stages[0]}")
    print(f"SCAN CHAINS synchronizer first stage {first_stages[0]} on chain {on_chain[first_stages[0]]}, not at an end")

    with open(arguments.table, "w") as handle:
        for index, (flops, inverted) in enumerate(chains):
            handle.write(f"{index} {len(flops)} {inverted}\n")
    if arguments.order:
        with open(arguments.order, "w") as handle:
            for index, (flops, _) in enumerate(chains):
                for position, name in enumerate(flops):
                    handle.write(f"{index} {position} {name}\n")
    print("SCAN CHAINS PASS")


if __name__ == "__main__":
    main()
