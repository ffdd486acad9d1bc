#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# CELL CLASSES
# Yosys's own storage cells after techmap, the kit's flip-flops, latches and clock gates, and
# the memory macros. Every other cell is taken as combinational.
STORAGE_TYPES = re.compile(r"^\$_(S?DFF|DFFE|SDFFC?E|ALDFFE?|DFFSRE?|DLATCH|DLATCHSR|SR)_")
KIT_STORAGE = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
MACROS = re.compile(r"^fake(ram|regfile)")
CLOCK_PINS = {"C", "CLK", "clk", "rclk", "wclk"}
LATCH_ENABLE = re.compile(r"^\$_DLATCH")


def is_storage(cell_type):
    return bool(STORAGE_TYPES.match(cell_type) or KIT_STORAGE.match(cell_type) or MACROS.match(cell_type))


def is_clock_pin(cell_type, pin):
    if pin in CLOCK_PINS:
        return True
    return bool(LATCH_ENABLE.match(cell_type)) and pin == "E"


def bit_names(module):
    names = {}
    # A net's shallowest name is the register's own, not a port name of a lower instance.
    for name, net in sorted(module["netnames"].items(),
                            key=lambda item: (item[1].get("hide_name", 0), item[0].count("."), item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    return names


def register_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON of the flat design")
    parser.add_argument("--top", default="dmap")
    parser.add_argument("--port", default="hresetn")
    parser.add_argument("--register", default="hresetn_registered")
    arguments = parser.parse_args()

    design = json.load(open(arguments.netlist))
    module = design["modules"].get(arguments.top)
    if module is None or arguments.port not in module["ports"]:
        print(f"hresetn_fanout: FAIL, the netlist has no {arguments.top} with a port {arguments.port}")
        return 2
    if any(cell["type"] in design["modules"] and not design["modules"][cell["type"]].get("attributes", {}).get("blackbox")
           for cell in module["cells"].values()):
        print("hresetn_fanout: FAIL, the netlist is not flat")
        return 2

    # READERS OF EACH NET BIT
    readers = collections.defaultdict(list)
    unknown = set()
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin)
            if direction is None:
                unknown.add(cell["type"])
            if direction in ("input", "inout"):
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append((name, pin))
    if unknown:
        print(f"hresetn_fanout: FAIL, cells without pin directions: {', '.join(sorted(unknown))}")
        return 2

    # COMBINATIONAL CONE
    # The walk stops at every storage cell, so only logic between the port and a storage input
    # is followed.
    names = bit_names(module)
    start = [bit for bit in module["ports"][arguments.port]["bits"] if isinstance(bit, int)]
    reached = set(start)
    frontier = list(start)
    hits = collections.defaultdict(set)
    cells_crossed = 0
    while frontier:
        bit = frontier.pop()
        for name, pin in readers[bit]:
            cell = module["cells"][name]
            if is_storage(cell["type"]):
                hits[name].add(pin)
                continue
            cells_crossed += 1
            for out_pin, bits in cell["connections"].items():
                if cell["port_directions"][out_pin] != "output":
                    continue
                for out_bit in bits:
                    if isinstance(out_bit, int) and out_bit not in reached:
                        reached.add(out_bit)
                        frontier.append(out_bit)

    # STORAGE REACHED, BY REGISTER
    elements = collections.defaultdict(lambda: {"bits": 0, "pins": set(), "type": ""})
    clock_hits = []
    for name, pins in hits.items():
        cell = module["cells"][name]
        data_pins = {pin for pin in pins if not is_clock_pin(cell["type"], pin)}
        if len(data_pins) < len(pins):
            clock_hits.append(name)
        # A synthesised flip-flop keeps its register's name with the mapping's suffix, while
        # techmap's cells are named after their output net.
        if MACROS.match(cell["type"]) or cell["type"].startswith("ICG"):
            label = name
        elif not name.startswith("$"):
            label = register_name(re.sub(r"\$_[A-Z0-9_]+_$", "", name))
        else:
            outputs = [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"
                       for bit in bits if isinstance(bit, int)]
            label = register_name(names.get(outputs[0], name)) if outputs else name
        element = elements[label]
        element["bits"] += 1
        element["pins"] |= pins
        element["type"] = cell["type"]

    outputs = [port for port, entry in module["ports"].items() if entry["direction"] == "output"
               and any(bit in reached for bit in entry["bits"] if isinstance(bit, int))]

    storage_count = sum(element["bits"] for element in elements.values())
    print(f"hresetn_fanout: {arguments.port} reaches {storage_count} storage bits through {cells_crossed} "
          f"combinational cells")
    for label, element in sorted(elements.items()):
        print(f"  {label}: {element['bits']} bits, {element['type']} pins {', '.join(sorted(element['pins']))}")
    if outputs:
        print(f"  outputs through gates alone: {', '.join(sorted(outputs))}")

    # VERDICT
    if storage_count == 0:
        print(f"hresetn_fanout: FAIL, {arguments.port} reaches no storage, so the netlist was not read as intended")
        return 2
    if clock_hits:
        print(f"hresetn_fanout: FAIL, {arguments.port} reaches the clock pin of {len(clock_hits)} cells")
        return 1
    if storage_count == 1 and register_name(next(iter(elements))) == arguments.register:
        print(f"hresetn_fanout: PASS, {arguments.port} reaches one flip-flop, {arguments.register}")
        return 0
    print(f"hresetn_fanout: FAIL, {arguments.port} reaches {storage_count} storage bits, "
          f"only {arguments.register} is allowed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
