#!/usr/bin/env python3
# Fault simulation graph

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist

LIBERTY = re.compile(r"""
    (?P<group>[A-Za-z_][\w.]*)\s*\((?P<arguments>[^()]*)\)\s*\{
  | (?P<complex>[A-Za-z_][\w.]*)\s*\((?P<values>[^()]*)\)\s*;
  | (?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n)|(?=\}))
  | (?P<close>\})
  | (?P<space>\s+)
""", re.VERBOSE)

# Cell classes, in the order of the printed counts
CLASSES = ["listed", "spare", "tie", "pad", "clock", "reset", "macro", "none"]


def fail(message):
    print(f"fault-coverage: FAIL {message}")
    sys.exit(1)


# Liberty reading

def read_liberty(path, wanted):
    """Pins, directions and functions of the cells in wanted, from one Liberty file."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    position = 0
    while position < len(text):
        match = LIBERTY.match(text, position)
        if not match:
            fail(f"{path}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        position = match.end()
        if match.group("group"):
            kind = match.group("group")
            argument = match.group("arguments").strip().strip('"')
            stack.append((kind, argument))
            if kind == "cell" and argument in wanted:
                cells[argument] = {"pins": {}, "ff": None, "latch": False,
                                   "statetable": False, "gating": None}
            cell = cells.get(stack[1][1]) if len(stack) > 1 and stack[1][0] == "cell" else None
            if cell is None:
                continue
            depth = len(stack)
            if kind in ("pin", "bus") and depth == 3:
                cell["pins"].setdefault(argument, {"kind": kind})
            elif kind == "ff" and depth == 3:
                cell["ff"] = {}
            elif kind == "latch" and depth == 3:
                cell["latch"] = True
            elif kind == "statetable" and depth == 3:
                cell["statetable"] = True
        elif match.group("close"):
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("simple"):
            if len(stack) < 2 or stack[1][0] != "cell" or stack[1][1] not in cells:
                continue
            cell = cells[stack[1][1]]
            name = match.group("simple")
            value = match.group("value").strip().strip('"')
            depth = len(stack)
            if depth == 2 and name == "clock_gating_integrated_cell":
                cell["gating"] = value
            elif depth == 3 and stack[2][0] == "ff" and cell["ff"] is not None:
                cell["ff"][name] = value
            elif depth == 3 and stack[2][0] in ("pin", "bus"):
                cell["pins"][stack[2][1]][name] = value
            elif depth == 4 and stack[2][0] == "bus" and stack[3][0] == "pin":
                cell["pins"][stack[2][1]].setdefault(name, value)
    return cells


def parse_function(text, inputs):
    """Liberty Boolean expression to a tree; precedence ! and ', then ^, then *, then +."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*+^&|]|\s+", text)
    if "".join(tokens) != text:
        raise ValueError(f"cannot read the function '{text}'")
    tokens = [token for token in tokens if not token.isspace()] + [None]
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = sum_of()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and token in inputs:
            node = ("input", token)
        else:
            raise ValueError(f"unknown term '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_of():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = xor_of()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^", "*", "&")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_of())
        return node

    def sum_of():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = sum_of()
    if peek() is not None:
        raise ValueError(f"trailing '{peek()}' in '{text}'")
    return tree


def program(tree, order):
    """Tree to reverse Polish tokens over input indices."""
    kind = tree[0]
    if kind == "const":
        return [str(tree[1])]
    if kind == "input":
        return [f"i{order.index(tree[1])}"]
    if kind == "not":
        return program(tree[1], order) + ["!"]
    symbol = {"and": "*", "or": "+", "xor": "^"}[kind]
    return program(tree[1], order) + program(tree[2], order) + [symbol]


def evaluate(tree, values):
    """Three-valued evaluation (0, 1, None for X); the cross-check's own path."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "input":
        return values[tree[1]]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


def forcing(tree, inputs, position):
    """Output value that each value of one input forces whatever the others are, or None."""
    result = []
    others = [name for name in inputs if name != inputs[position]]
    for value in (0, 1):
        outputs = set()
        for word in range(1 << len(others)):
            values = {name: (word >> bit) & 1 for bit, name in enumerate(others)}
            values[inputs[position]] = value
            outputs.add(evaluate(tree, values))
        result.append(outputs.pop() if len(outputs) == 1 else None)
    return result


class CellType:
    def __init__(self, name, kind, inputs, outputs):
        self.name = name
        self.kind = kind
        self.inputs = inputs
        self.outputs = outputs
        self.trees = {}
        self.observe = None
        self.clear = None


def build_type(name, entry):
    """Model of one cell type: comb, flop, macro or none (no logic pins)."""
    inputs = []
    outputs = []
    for pin, attributes in entry["pins"].items():
        direction = attributes.get("direction", "").strip('"')
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
        elif direction == "internal":
            continue
        else:
            fail(f"cell {name}: pin {pin} has direction '{direction}', which is not modelled")
        if attributes.get("three_state"):
            fail(f"cell {name}: pin {pin} is three-state, which is not modelled")
    if entry["latch"]:
        fail(f"cell {name}: latches are not modelled")
    if name.startswith("RM_IHPSG13"):
        return CellType(name, "macro", inputs, outputs)
    if not outputs:
        return CellType(name, "none", inputs, [])
    if entry["ff"] is not None:
        cell = CellType(name, "flop", inputs, outputs)
        ff = entry["ff"]
        if "next_state" not in ff:
            fail(f"cell {name}: flop without next_state")
        try:
            cell.observe = parse_function(ff["next_state"], inputs)
            cell.clear = parse_function(ff.get("clear", "0"), inputs) if "preset" not in ff else None
        except ValueError as error:
            fail(f"cell {name}: {error}")
        if cell.clear is None:
            fail(f"cell {name}: preset is not modelled")
        for pin in outputs:
            function = entry["pins"][pin].get("function", "")
            if function not in ("IQ",):
                fail(f"cell {name}: output {pin} is '{function}', only IQ is modelled")
        return cell
    cell = CellType(name, "comb", inputs, outputs)
    if entry["gating"] in ("latch_posedge", "latch_posedge_precontrol"):
        # Clock gate: the enable and test pins open the clock; the latch is left out
        enables = [pin for pin in inputs if entry["pins"][pin].get("clock_gate_enable_pin") == "true"
                   or entry["pins"][pin].get("clock_gate_test_pin") == "true"]
        clocks = [pin for pin in inputs if entry["pins"][pin].get("clock_gate_clock_pin") == "true"]
        if len(clocks) != 1 or not enables or len(outputs) != 1:
            fail(f"cell {name}: clock gate pins not recognized")
        text = f"{clocks[0]}*(" + "+".join(enables) + ")"
        cell.trees[outputs[0]] = parse_function(text, inputs)
        return cell
    if entry["statetable"]:
        fail(f"cell {name}: a state table is not modelled")
    for pin in outputs:
        function = entry["pins"][pin].get("function")
        if function is None:
            fail(f"cell {name}: output {pin} has no function")
        try:
            cell.trees[pin] = parse_function(function, inputs)
        except ValueError as error:
            fail(f"cell {name}: {error}")
    return cell


# Graph building

class Graph:
    def __init__(self):
        self.net_names = []
        self.net_index = {}
        self.cells = []

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]


def pin_nets(cell_type, name, pins, line, graph, path):
    """Net of every logic pin, bus pins split by bit, -1 where open."""
    connected = {}
    for pin, nets in pins.items():
        if len(nets) == 1:
            connected[pin] = nets[0]
        else:
            for bit, net in enumerate(reversed(nets)):
                connected[f"{pin}[{bit}]"] = net
        if not nets:
            connected[pin] = None
    known = set(cell_type.inputs) | set(cell_type.outputs)
    inputs = []
    outputs = []
    for pin in connected:
        base = pin.split("[")[0]
        if pin not in known and base not in known:
            fail(f"{path} line {line}: {name} ({cell_type.name}) has pin {pin}, which its Liberty lacks")
    for pin in cell_type.inputs:
        matches = [key for key in connected if key == pin or key.startswith(pin + "[")] or [pin]
        for key in matches:
            net = connected.get(key)
            inputs.append((key, graph.net(net) if net is not None else -1))
    for pin in cell_type.outputs:
        matches = [key for key in connected if key == pin or key.startswith(pin + "[")] or [pin]
        for key in matches:
            net = connected.get(key)
            outputs.append((key, graph.net(net) if net is not None else -1))
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser(description="Build the levelized graph of a gate netlist for fault simulation")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in capture")
    parser.add_argument("--shift-enable", help="port that is 1 in shift and 0 in capture")
    parser.add_argument("--spare-prefix", default="spare.")
    parser.add_argument("--graph", required=True, help="graph to write")
    parser.add_argument("--check", help="cross-check file from the simulator to confirm")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"fault-coverage: reading {arguments.netlist}")
    try:
        netlist = verilog_netlist.read(arguments.netlist, assign_buffers=True)
    except verilog_netlist.NetlistError as error:
        fail(error)
    used = {cell for cell, _, _, _ in netlist.instances}
    print(f"fault-coverage: module {netlist.module}, {len(netlist.instances)} instances of {len(used)} cell types")

    # Read the cell models
    entries = {}
    files = []
    for pattern in arguments.liberty:
        matched = sorted(glob.glob(pattern))
        if not matched:
            fail(f"missing input {pattern}")
        files += matched
    for path in files:
        base = os.path.basename(path)
        if base.startswith("RM_") and not any(base.startswith(cell + "_") for cell in used):
            continue
        entries.update(read_liberty(path, used - set(entries)))
    types = {}
    for cell in sorted(used):
        if cell == "$assign":
            types[cell] = CellType(cell, "comb", ["A"], ["Y"])
            types[cell].trees["Y"] = ("input", "A")
            continue
        if cell not in entries:
            fail(f"cell type {cell} has no Liberty model, so its function cannot be read")
        types[cell] = build_type(cell, entries[cell])
    print(f"fault-coverage: {len(types)} cell types read from {len(files)} Liberty files")

    # Connect pins to nets
    graph = Graph()
    port_bits = []
    for direction, name in netlist.ports:
        for bit in netlist.bits(name):
            port_bits.append((direction, bit, graph.net(bit)))
            if direction == "inout":
                fail(f"inout port {bit} is not modelled")
    constants = {}
    for text in arguments.constant:
        port, _, value = text.partition("=")
        constants[port] = int(value)
    for port in list(constants) + arguments.clock + ([arguments.shift_enable] if arguments.shift_enable else []):
        if port not in graph.net_index:
            fail(f"port {port} of the test setup is not in the netlist")
    spare = arguments.spare_prefix
    for cell, name, pins, line in netlist.instances:
        cell_type = types[cell]
        inputs, outputs = pin_nets(cell_type, name, pins, line, graph, arguments.netlist)
        graph.cells.append({"type": cell_type, "name": name, "inputs": inputs, "outputs": outputs,
                            "spare": name.startswith(spare)})
    for net in list(graph.net_index):
        if net.startswith("1'b"):
            graph.cells.append({"type": CellType("$const", "comb", [], ["Y"]), "name": f"$const{net[-1]}",
                                "inputs": [], "outputs": [("Y", graph.net_index[net])], "spare": False})
            graph.cells[-1]["type"].trees["Y"] = ("const", int(net[-1]))

    # One driver for every net
    driver = {}
    for index, cell in enumerate(graph.cells):
        for pin, net in cell["outputs"]:
            if net < 0:
                continue
            if net in driver:
                other = graph.cells[driver[net]]["name"]
                fail(f"net {graph.net_names[net]} has two drivers, {other} and {cell['name']}.{pin}")
            driver[net] = index
    inputs_of = {net for direction, _, net in port_bits if direction == "input"}
    for net in inputs_of:
        if net in driver:
            fail(f"input port {graph.net_names[net]} is also driven by {graph.cells[driver[net]]['name']}")
    loads = [[] for _ in graph.net_names]
    for index, cell in enumerate(graph.cells):
        for position, (pin, net) in enumerate(cell["inputs"]):
            if net >= 0:
                loads[net].append((index, position))
    undriven = [net for net in range(len(graph.net_names)) if net not in driver and net not in inputs_of and loads[net]]
    print(f"fault-coverage: {len(graph.net_names)} nets, {len(undriven)} undriven nets with loads (X)")

    # Classes: spare, tie, pad, clock, reset, macro, listed
    def kind_of(cell):
        cell_type = cell["type"]
        if cell["spare"]:
            return "spare"
        if cell_type.kind == "macro":
            return "macro"
        if cell_type.kind == "none" and not cell_type.name.startswith("sg13g2_IOPad"):
            return "none"
        if cell_type.name.startswith("sg13g2_IOPad"):
            return "pad"
        if cell_type.kind == "comb" and not cell_type.inputs and cell_type.name.startswith("sg13g2_tie"):
            return "tie"
        return "listed"

    classes = [kind_of(cell) if cell["type"].name != "$const" else "tie" for cell in graph.cells]
    pin_class = {}
    clock_nets = set()
    frontier = [graph.net_index[port] for port in arguments.clock]
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for index, position in loads[net]:
            cell = graph.cells[index]
            if cell["type"].kind == "comb":
                if classes[index] == "listed":
                    classes[index] = "clock"
                frontier += [out for _, out in cell["outputs"] if out >= 0]
            else:
                pin_class[(index, position)] = "clock"
    reset_pins = set()
    for index, cell in enumerate(graph.cells):
        if cell["type"].kind == "flop" and cell["type"].clear is not None:
            clear_inputs = set()
            stack = [cell["type"].clear]
            while stack:
                node = stack.pop()
                if node[0] == "input":
                    clear_inputs.add(node[1])
                stack += [child for child in node[1:] if isinstance(child, tuple)]
            for position, (pin, net) in enumerate(cell["inputs"]):
                if pin in clear_inputs:
                    pin_class[(index, position)] = "reset"
                    reset_pins.add((index, position))

    # Cells that drive only clock or reset pins join that class
    output_nets = {net for direction, _, net in port_bits if direction == "output"}

    def absorb(name):
        changed = True
        while changed:
            changed = False
            for index, cell in enumerate(graph.cells):
                if classes[index] != "listed" or cell["type"].kind != "comb" or not cell["inputs"]:
                    continue
                targets = [(load, position) for _, net in cell["outputs"] if net >= 0 for load, position in loads[net]]
                outputs = {net for _, net in cell["outputs"] if net >= 0}
                if not targets or outputs & output_nets:
                    continue
                if all(pin_class.get(target) == name or classes[target[0]] == name for target in targets):
                    classes[index] = name
                    changed = True

    absorb("clock")
    absorb("reset")

    # Levelize the combinational cells
    level = [0] * len(graph.net_names)
    pending = [0] * len(graph.cells)
    ready = []
    for index, cell in enumerate(graph.cells):
        if cell["type"].kind == "comb":
            pending[index] = sum(1 for _, net in cell["inputs"] if net >= 0 and net in driver
                                 and graph.cells[driver[net]]["type"].kind == "comb")
            if pending[index] == 0:
                ready.append(index)
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        cell = graph.cells[index]
        cell_level = 1 + max([level[net] for _, net in cell["inputs"] if net >= 0] or [0])
        for _, net in cell["outputs"]:
            if net < 0:
                continue
            level[net] = cell_level
            for load, _ in loads[net]:
                if graph.cells[load]["type"].kind == "comb":
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    combinational = [index for index, cell in enumerate(graph.cells) if cell["type"].kind == "comb"]
    if len(order) != len(combinational):
        stuck = [graph.cells[index]["name"] for index in combinational if pending[index] > 0]
        fail(f"combinational loop through {len(stuck)} cells, among them {', '.join(stuck[:5])}")
    order.sort(key=lambda index: max([level[net] for _, net in graph.cells[index]["outputs"] if net >= 0] or [0]))
    depth = max(level) if level else 0
    print(f"fault-coverage: levelized, {len(order)} combinational cells, depth {depth}")

    # Chained flops: scan flops outside the spares
    flops = [index for index, cell in enumerate(graph.cells) if cell["type"].kind == "flop"]
    chained = [index for index in flops if not graph.cells[index]["spare"]
               and "SCE" in graph.cells[index]["type"].inputs]
    chained_set = set(chained)
    unchained = [index for index in flops if index not in chained_set]
    counts = {}
    for index, name in enumerate(classes):
        counts[name] = counts.get(name, 0) + 1
    print("fault-coverage: cells by class: " + ", ".join(f"{name} {counts.get(name, 0)}" for name in CLASSES))
    spares = sum(1 for index in unchained if graph.cells[index]["spare"])
    print(f"fault-coverage: {len(chained)} chained scan flops, {len(unchained)} flops on no chain "
          f"({spares} spares, {len(unchained) - spares} others such as synchronizer first stages)")

    if arguments.check:
        cross_check(arguments.check, graph, types, driver, order, chained, port_bits)
        return

    # Write the graph
    type_names = sorted({cell["type"].name for cell in graph.cells})
    type_index = {name: number for number, name in enumerate(type_names)}
    type_of = {cell["type"].name: cell["type"] for cell in graph.cells}
    with open(arguments.graph, "w") as output:
        output.write(f"# Generated by scripts/fault_netlist.py from {arguments.netlist}\n")
        output.write(f"nets {len(graph.net_names)}\n")
        for number, name in enumerate(graph.net_names):
            output.write(f"n {number} {name}\n")
        for direction, name, net in port_bits:
            if direction == "input":
                if name in arguments.clock:
                    role = "clock"
                elif name == arguments.shift_enable:
                    role = "shift"
                elif name in constants:
                    role = f"const{constants[name]}"
                else:
                    role = "free"
                output.write(f"pi {net} {role}\n")
            else:
                output.write(f"po {net}\n")
        for net in undriven:
            output.write(f"x {net}\n")
        output.write(f"types {len(type_names)}\n")
        for name in type_names:
            cell_type = type_of[name]
            output.write(f"t {type_index[name]} {name} {cell_type.kind} {len(cell_type.outputs)}\n")
            for pin in cell_type.outputs:
                if cell_type.kind == "comb":
                    output.write(f"f {pin} {' '.join(program(cell_type.trees[pin], cell_type.inputs))}\n")
                    if len(cell_type.outputs) == 1:
                        forced = [forcing(cell_type.trees[pin], cell_type.inputs, position)
                                  for position in range(len(cell_type.inputs))]
                        output.write("e " + " ".join(f"{'-' if a is None else a}{'-' if b is None else b}"
                                                     for a, b in forced) + "\n")
            if cell_type.kind == "flop":
                output.write(f"o {' '.join(program(cell_type.observe, cell_type.inputs))}\n")
                output.write(f"c {' '.join(program(cell_type.clear, cell_type.inputs))}\n")
        output.write(f"cells {len(graph.cells)}\n")
        rank = {index: position for position, index in enumerate(order)}
        for index, cell in enumerate(graph.cells):
            role = "chained" if index in chained_set else "-"
            output.write(f"g {index} {type_index[cell['type'].name]} {classes[index]} {role} "
                         f"{rank.get(index, -1)} {cell['name']}\n")
            fields = []
            for position, (pin, net) in enumerate(cell["inputs"]):
                fields.append(f"{pin}:{net}:{pin_class.get((index, position), '-')}")
            output.write("i " + " ".join(fields) + "\n")
            output.write("y " + " ".join(f"{pin}:{net}" for pin, net in cell["outputs"]) + "\n")
        output.write("end\n")
    print(f"fault-coverage: wrote {arguments.graph}")


# Cross-check of detections by a scalar simulation of the whole netlist

def cross_check(path, graph, types, driver, order, chained, port_bits):
    try:
        with open(path) as source:
            lines = [line.split() for line in source if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cell_index = {cell["name"]: index for index, cell in enumerate(graph.cells)}
    value_of = {"0": 0, "1": 1, "x": None}
    samples = []
    current = None
    for fields in lines:
        if fields[0] == "fault":
            current = {"cell": fields[1], "pin": fields[2], "stuck": int(fields[3]), "mode": fields[4],
                       "point": fields[5], "good": value_of[fields[6]], "faulty": value_of[fields[7]], "sources": {}}
            samples.append(current)
        elif fields[0] == "s":
            current["sources"][fields[1]] = value_of[fields[2]]
        elif fields[0] == "o":
            current.setdefault("observed", {})[fields[1]] = value_of[fields[2]]
    if not samples:
        fail(f"{path} holds no sample")
    confirmed = 0
    for sample in samples:
        good = simulate(graph, order, sample["sources"], None)
        points = sample.get("observed", {})
        differ = [point for point, value in points.items() if observe(graph, good, point, cell_index, None) != value]
        if not points or differ:
            fail(f"cross-check: the good machines differ at {len(differ)} of {len(points)} observed points, "
                 f"among them {', '.join(differ[:3])}")
        faulty = simulate(graph, order, sample["sources"], (cell_index[sample["cell"]], sample["pin"], sample["stuck"]))
        good_value = observe(graph, good, sample["point"], cell_index, None)
        faulty_value = observe(graph, faulty, sample["point"], cell_index,
                               (cell_index[sample["cell"]], sample["pin"], sample["stuck"]))
        agree = (good_value, faulty_value) == (sample["good"], sample["faulty"])
        detected = good_value is not None and faulty_value is not None and good_value != faulty_value
        verdict = "confirmed" if agree and detected else "NOT CONFIRMED"
        confirmed += agree and detected
        shown = {0: "0", 1: "1", None: "x"}
        print(f"fault-coverage: cross-check {sample['cell']} {sample['pin']} stuck-at-{sample['stuck']} "
              f"({sample['mode']}) at {sample['point']}: scalar good {shown[good_value]} faulty {shown[faulty_value]}, "
              f"word simulation good {shown[sample['good']]} faulty {shown[sample['faulty']]}, "
              f"good machines equal at {len(points)} points, {verdict}")
    print(f"fault-coverage: cross-check {confirmed} of {len(samples)} detections confirmed by the scalar simulation")
    if confirmed != len(samples):
        fail("cross-check: a detection was not confirmed")
    print("fault-coverage: cross-check passed")


def simulate(graph, order, sources, fault):
    """Net values of one pattern; fault is (cell, pin, value) or None."""
    values = {}
    for name, value in sources.items():
        values[graph.net_index[name]] = value
    fault_cell, fault_pin, fault_value = fault if fault else (None, None, None)
    for index in order:
        cell = graph.cells[index]
        inputs = {}
        for pin, net in cell["inputs"]:
            inputs[pin] = values.get(net) if net >= 0 else None
            if index == fault_cell and pin == fault_pin:
                inputs[pin] = fault_value
        for pin, net in cell["outputs"]:
            value = evaluate(cell["type"].trees[pin], inputs)
            if index == fault_cell and pin == fault_pin:
                value = fault_value
            if net >= 0:
                values[net] = value
    if fault_cell is not None:
        cell = graph.cells[fault_cell]
        for pin, net in cell["outputs"]:
            if pin == fault_pin and cell["type"].kind != "comb" and net >= 0:
                # A flop output fault changes its net, so simulate again from the stuck value
                changed = dict(sources)
                changed[graph.net_names[net]] = fault_value
                return simulate(graph, order, changed, None)
    return values


def observe(graph, values, point, cell_index, fault):
    """Value at a chip output port or a chained flop's next state."""
    if point in cell_index:
        index = cell_index[point]
        cell = graph.cells[index]
        inputs = {pin: (values.get(net) if net >= 0 else None) for pin, net in cell["inputs"]}
        if fault and fault[0] == index and fault[1] in inputs:
            inputs[fault[1]] = fault[2]
        return evaluate(cell["type"].observe, inputs)
    return values.get(graph.net_index[point])


if __name__ == "__main__":
    main()
