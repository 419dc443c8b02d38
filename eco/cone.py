#!/usr/bin/env python3
"""Fan-in cones of a functional ECO"""

import argparse
import fnmatch
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+|\\\S+ )\s*\(\s*$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")


# Read a flat gate netlist: instances with their pins, and every net's driver
def read_netlist(path, outputs):
    cells = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                name = match.group(2).strip()
                if name.startswith("\\"):
                    name = name[1:]
                current = {"master": match.group(1), "pins": {}}
                cells[name] = current
                continue
            if current is None:
                continue
            match = CONNECTION.match(line)
            if match:
                value = match.group(2).strip()
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        current["pins"][f"{match.group(1)}[{index}]"] = bit[1:].strip() if bit.startswith("\\") else bit
                else:
                    current["pins"][match.group(1)] = value[1:].strip() if value.startswith("\\") else value
            elif line.strip().startswith(");"):
                current = None
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if re.sub(r"\[.*", "", pin) in outputs.get(cell["master"], ()):
                drivers[net] = (name, pin)
    return cells, drivers


# Output pins of each master, from the Liberty files
def read_outputs(paths):
    outputs = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    master = match.group(1)
                    outputs.setdefault(master, set())
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if master and pin and re.match(r"^\s*direction\s*:\s*\"?output", line):
                    outputs[master].add(re.sub(r"\[.*", "", pin))
    return outputs


def is_register(master):
    return re.match(r"sg13g2_s?df|sg13g2_dl", master) is not None


def is_boundary(master):
    return is_register(master) or master.startswith("RM_IHPSG13") or "IOPad" in master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--endpoint", action="append", default=[], help="INSTANCE/PIN whose cone changes")
    parser.add_argument("--register", action="append", default=[], help="pattern of the registers that the patch adds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.liberty)
    new_cells, new_drivers = read_netlist(args.new, outputs)
    old_cells, _ = read_netlist(args.old, outputs)
    print(f"cone: {len(new_cells)} cells in the patched netlist, {len(old_cells)} in the release's")

    # Registers that the patch adds, and the endpoints of every changed cone
    added = sorted(name for name, cell in new_cells.items()
                   if is_register(cell["master"]) and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.register))
    clashes = [name for name in added if name in old_cells]
    if clashes:
        sys.exit(f"cone: registers {clashes[:5]} of the patch exist in the release")
    endpoints = [tuple(entry.rsplit("/", 1)) for entry in args.endpoint]
    for register in added:
        endpoints.append((register, "D"))
    print(f"cone: {len(added)} registers added, {len(endpoints)} endpoints")

    # Walk each endpoint back to registers, macros, pads and constants
    gates = {}
    buffers = set()
    aliases = {}
    boundary = {}
    pending = []
    for inst, pin in endpoints:
        if inst not in new_cells or pin not in new_cells[inst]["pins"]:
            sys.exit(f"cone: no pin {inst}/{pin} in the patched netlist")
        pending.append(new_cells[inst]["pins"][pin])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in new_drivers:
            boundary[net] = None
            continue
        driver, pin = new_drivers[net]
        master = new_cells[driver]["master"]
        if is_boundary(master) and driver not in added:
            if driver not in old_cells:
                sys.exit(f"cone: {driver}, which drives {net} in the cone, has no instance of that name in the release")
            boundary[net] = [driver, pin]
            continue
        if driver in added:
            continue
        if BUFFER.match(master):
            buffers.add(driver)
            aliases[net] = new_cells[driver]["pins"]["A"]
            pending.append(new_cells[driver]["pins"]["A"])
            continue
        gates[driver] = new_cells[driver]
        for input_pin, input_net in new_cells[driver]["pins"].items():
            if re.sub(r"\[.*", "", input_pin) not in outputs[master]:
                pending.append(input_net)
    masters = {}
    for cell in gates.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"cone: {len(gates)} gates, {len(buffers)} buffers passed through, {len(boundary)} boundary nets")
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        print(f"cone:   {count:5d} {master}")
    undriven = sorted(net for net, driver in boundary.items() if driver is None)
    if undriven:
        print(f"cone: nets without a driver: {undriven[:10]}")

    # Reference registers for the new registers' clock and reset: an old register on the same nets
    references = {}
    for register in added:
        pins = new_cells[register]["pins"]
        for name, cell in new_cells.items():
            if name in added or not is_register(cell["master"]) or name not in old_cells:
                continue
            if cell["pins"].get("CLK") == pins.get("CLK") and cell["pins"].get("RESET_B") == pins.get("RESET_B"):
                references[register] = name
                if name.split(".")[:2] == register.split(".")[:2]:
                    break
        if register not in references:
            sys.exit(f"cone: no register of the release shares the clock and reset of {register}")

    # Name each net by its source, past the buffers that the flow would remove
    def source(net):
        while net in aliases:
            net = aliases[net]
        return net

    gates = {name: {"master": cell["master"], "pins": {pin: source(net) for pin, net in cell["pins"].items()}}
             for name, cell in gates.items()}
    added_cells = {name: {"master": new_cells[name]["master"],
                          "pins": {pin: source(net) for pin, net in new_cells[name]["pins"].items()}} for name in added}
    with open(args.out, "w") as out:
        json.dump({"added": added_cells, "gates": gates, "boundary": boundary,
                   "endpoints": [list(entry) for entry in endpoints],
                   "endpoint_nets": {f"{inst}/{pin}": source(new_cells[inst]["pins"][pin]) for inst, pin in endpoints}, "references": references}, out, indent=1, sort_keys=True)
    print(f"cone: wrote {args.out}")


if __name__ == "__main__":
    main()
