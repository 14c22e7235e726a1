#!/usr/bin/env python3
# Synchronizers of the asynchronous inputs

import argparse
import json
import re
import sys

REGISTERS = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff", "$aldffe",
    "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
STORAGE = {"$memwr_v2", "$meminit_v2", "$mem_v2"}


def fail(message):
    print(f"crossing: FAIL {message}")
    return 1


def parameter(cell, name):
    return int(cell["parameters"].get(name, "0"), 2)


def location(cell):
    match = re.search(r"([^/|]+):(\d+)", cell.get("attributes", {}).get("src", ""))
    return f"{match[1]}:{match[2]}" if match else "no source line"


def is_logic(cell):
    kind = cell["type"]
    if kind == "$memrd_v2":
        return parameter(cell, "CLK_ENABLE") == 0
    return kind.startswith("$") and kind not in REGISTERS and kind not in STORAGE


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]

        # Index every cell input by the bit it reads. A cell without port directions reads every bit it touches.
        self.readers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin, "input") == "output":
                    continue
                for offset, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.readers.setdefault(bit, []).append((name, pin, offset))

        self.outputs = {}
        for name, port in self.ports.items():
            if port["direction"] != "input":
                for bit in port["bits"]:
                    self.outputs[bit] = name

        # Name each bit by its deepest public net name, which is where a register is declared
        self.names = {}
        rank = lambda item: (item[1]["hide_name"], -item[0].count("."), len(item[0]))
        for name, net in sorted(module["netnames"].items(), key=rank):
            for offset, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{offset + net.get('offset', 0)}]"

    def register_name(self, cell_name, offset):
        bits = self.cells[cell_name]["connections"].get("Q", [])
        if offset < len(bits) and bits[offset] in self.names:
            return self.names[bits[offset]]
        return cell_name

    # Follow a bit through logic to the registers, memories, kit cells and output ports that read it
    def trace(self, start):
        ends = []
        seen = {start}
        frontier = [(start, True)]
        while frontier:
            bit, direct = frontier.pop()
            if bit in self.outputs:
                ends.append({"kind": "port", "name": self.outputs[bit], "pin": "", "direct": direct})
            for cell_name, pin, offset in self.readers.get(bit, []):
                cell = self.cells[cell_name]
                if is_logic(cell):
                    for out_pin, direction in cell["port_directions"].items():
                        if direction != "output":
                            continue
                        for out_bit in cell["connections"][out_pin]:
                            if isinstance(out_bit, int) and out_bit not in seen:
                                seen.add(out_bit)
                                frontier.append((out_bit, False))
                    continue
                kind = "register" if cell["type"] in REGISTERS else "other"
                name = self.register_name(cell_name, offset) if kind == "register" else cell_name
                ends.append({"kind": kind, "name": name, "cell": cell_name, "offset": offset, "pin": pin,
                             "type": cell["type"], "source": location(cell), "direct": direct})
        return ends

    def clocked_by(self, cell_name, clock_bit):
        cell = self.cells[cell_name]
        clock = cell["connections"].get("CLK")
        return clock == [clock_bit] and parameter(cell, "CLK_POLARITY") == 1


def describe(end):
    route = "directly" if end["direct"] else "through logic"
    if end["kind"] == "port":
        return f"output port {end['name']} {route}"
    return f"{end['kind']} {end['name']} ({end['type']} at {end['source']}, pin {end['pin']}) {route}"


# Demand that a bit feeds the D pin of one register on the rising clock edge and nothing else, and return its Q bit
def check_stage(netlist, bit, source, stage, clock_bit, clock):
    ends = netlist.trace(bit)
    registers = [end for end in ends if end["kind"] == "register"]
    print(f"crossing: {source} reaches {len(registers)} register(s) and {len(ends) - len(registers)} other reader(s)")
    for end in ends:
        print(f"crossing:   {describe(end)}")

    # Judge the fan-out
    errors = []
    if len(registers) != 1:
        errors.append(f"{source} reaches {len(registers)} registers, expected only the {stage}")
    for end in ends:
        if end["kind"] != "register":
            errors.append(f"{source} is read by {describe(end)}")
        elif not end["direct"] or end["pin"] != "D":
            errors.append(f"{source} reaches {describe(end)}, expected the D pin of the {stage} directly")
    if len(netlist.readers.get(bit, [])) != 1:
        errors.append(f"{source} has {len(netlist.readers.get(bit, []))} readers, expected only the {stage}")
    if not errors and not netlist.clocked_by(registers[0]["cell"], clock_bit):
        errors.append(f"{stage} {registers[0]['name']} is not clocked by the rising edge of {clock}")
    for error in errors:
        fail(error)
    if errors:
        return None

    end = registers[0]
    print(f"crossing: {stage} is {end['name']} on {clock}")
    return netlist.cells[end["cell"]]["connections"]["Q"][end["offset"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()

    # Read the flattened netlist
    try:
        with open(args.netlist) as file:
            module = json.load(file)["modules"][args.top]
        netlist = Netlist(module)
    except (OSError, ValueError, KeyError, TypeError) as error:
        return fail(f"cannot read the netlist {args.netlist}: {error!r}")

    clock_port = netlist.ports.get(args.clock)
    if clock_port is None or clock_port["direction"] != "input" or len(clock_port["bits"]) != 1:
        return fail(f"no clock input {args.clock} on {args.top}")
    clock_bit = clock_port["bits"][0]

    # Follow each bit of every asynchronous input through both stages
    errors = 0
    for name in args.inputs:
        port = netlist.ports.get(name)
        if port is None or port["direction"] != "input":
            errors += fail(f"no input {name} on {args.top}")
            continue
        for offset, bit in enumerate(port["bits"]):
            source = name if len(port["bits"]) == 1 else f"{name}[{offset}]"
            print(f"crossing: tracing {source}")
            first = check_stage(netlist, bit, source, "first stage", clock_bit, args.clock)
            if first is None:
                errors += 1
                continue
            if check_stage(netlist, first, f"first stage of {source}", "second stage", clock_bit, args.clock) is None:
                errors += 1
                continue
            print(f"crossing: PASS {source}")

    if errors:
        print(f"crossing: FAIL {errors} asynchronous input bit(s) missing or not synchronized as required")
        return 1
    print(f"crossing: PASS {len(args.inputs)} asynchronous input(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
