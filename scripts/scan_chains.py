#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

CHAINS = 2
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.VERBOSE)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}
INVERTER = re.compile(r"sg13g2_inv_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
FLOP = re.compile(r"sg13g2_s?df\w*$")


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


class Netlist:
    def __init__(self):
        self.module = None
        self.instances = {}
        self.parent = {}
        self.pins_on_net = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def build_index(self):
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is not None:
                        self.pins_on_net.setdefault(self.find(net), []).append((name, pin))

    def loads(self, net):
        return self.pins_on_net.get(self.find(net), [])


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"line {line}: cannot read '{text[position:position + 30].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n") if kind == "space" else 0
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, netlist):
        self.tokens = tokens
        self.index = 0
        self.netlist = netlist
        self.widths = {}

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "", -1)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            fail(f"line {token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def parse(self):
        while self.peek()[0] != "end":
            kind, value, line = self.peek()
            if value == "module":
                if self.netlist.module is not None:
                    fail(f"line {line}: a second module; only a flat netlist is traced")
                self.take()
                self.netlist.module = self.take()[1]
                self.skip_to(";")
            elif value == "endmodule":
                self.take()
            elif value in DECLARATIONS:
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                fail(f"line {line}: unparsed statement starting '{value}'")
        if self.netlist.module is None:
            fail("no module in the netlist")

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def declaration(self):
        self.take()
        width = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()[1]
            self.widths[name] = width
            if self.take()[1] == ";":
                return

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take()[1] == "}":
                    return nets
        if kind == "number":
            self.take()
            width = value.split("'")[0] if "'" in value else "32"
            return [None] * int(width or 32)
        if kind != "name":
            fail(f"line {line}: unparsed connection '{value}'")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = self.take()[1]
            if self.peek()[1] == ":":
                self.take()
                low = self.take()[1]
                self.take("]")
                step = -1 if int(high) >= int(low) else 1
                return [f"{value}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return self.bits(value)

    def assignment(self):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            fail(f"assign of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            if left is not None and right is not None:
                self.netlist.join(left, right)

    def instance(self):
        cell = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.netlist.instances[name] = (cell, pins)


def single(pins, pin):
    nets = pins.get(pin) or []
    return nets[0] if len(nets) == 1 else None


def pad_net(netlist, port, pad_pin):
    for name, pin in netlist.loads(port):
        cell, pins = netlist.instances[name]
        if pin == "pad" and pad_pin in pins:
            net = single(pins, pad_pin)
            if net is None:
                fail(f"pad {name} of {port} has no {pad_pin} net")
            return name, net
    fail(f"no pad on port {port}")


def next_links(netlist, net, scan_out_pad):
    """Scan inputs and the scan-out pad reached from a net through buffers and inverters."""
    found = []
    stack = [(net, False, ())]
    seen = set()
    while stack:
        current, inverted, through = stack.pop()
        if netlist.find(current) in seen:
            continue
        seen.add(netlist.find(current))
        for name, pin in netlist.loads(current):
            cell, pins = netlist.instances[name]
            if pin == "SCD":
                found.append(("flop", name, inverted, through))
            elif pin == "c2p" and name == scan_out_pad:
                found.append(("out", name, inverted, through))
            elif pin == "A" and BUFFER.match(cell):
                stack.append((single(pins, "X"), inverted, through + (name,)))
            elif pin == "A" and INVERTER.match(cell):
                stack.append((single(pins, "Y"), not inverted, through + (name,)))
            elif pin == "D" and LATCH.match(cell) and "Q" in pins:
                stack.append((single(pins, "Q"), inverted, through + (name,)))
    return found


def trace(netlist, chain):
    in_pad, start = pad_net(netlist, f"scan_in[{chain}]", "p2c")
    out_pad, _ = pad_net(netlist, f"scan_out[{chain}]", "c2p")
    members = []
    visited = set()
    net = start
    inverted = False
    while True:
        links = next_links(netlist, net, out_pad)
        flops = [link for link in links if link[0] == "flop"]
        ends = [link for link in links if link[0] == "out"]
        if len(flops) > 1:
            names = ", ".join(link[1] for link in flops[:4])
            fail(f"chain {chain} forks after {len(members)} flops into {names}")
        if flops and ends:
            fail(f"chain {chain} reaches scan_out[{chain}] and flop {flops[0][1]} from one net")
        if ends:
            inverted ^= ends[0][2]
            return in_pad, out_pad, members, inverted
        if not flops:
            last = members[-1][0] if members else in_pad
            fail(f"chain {chain} breaks after {len(members)} flops, at {last}")
        _, name, link_inverted, through = flops[0]
        if name in visited:
            fail(f"chain {chain} loops back to {name}")
        visited.add(name)
        inverted ^= link_inverted
        cell, pins = netlist.instances[name]
        members.append((name, cell, inverted, through))
        if single(pins, "Q") is not None:
            net = single(pins, "Q")
        elif single(pins, "Q_N") is not None:
            net = single(pins, "Q_N")
            inverted = not inverted
        else:
            fail(f"scan flop {name} drives no net")


def falling_edge(netlist, name):
    """True where a flop's clock passes an odd number of inverters from the tree."""
    cell, pins = netlist.instances[name]
    net = single(pins, "CLK")
    inverted = False
    seen = set()
    while net is not None and netlist.find(net) not in seen:
        seen.add(netlist.find(net))
        drivers = [(driver, pin) for driver, pin in netlist.loads(net) if pin in ("X", "Y")]
        if len(drivers) != 1:
            break
        driver_cell, driver_pins = netlist.instances[drivers[0][0]]
        if BUFFER.match(driver_cell):
            net = single(driver_pins, "A")
        elif INVERTER.match(driver_cell):
            inverted = not inverted
            net = single(driver_pins, "A")
        else:
            break
    return inverted


def shift_length(netlist, chain, members):
    """Shifts that carry a bit from scan_in to scan_out, in half periods between captures.

    A flop follows the one before it by a whole period on the same edge and by half a
    period across edges, so each group of falling-edge flops between rising-edge flops
    takes one shift less than its count.
    """
    edges = [falling_edge(netlist, member[0]) for member in members]
    if edges[0] or edges[-1]:
        fail(f"chain {chain} begins or ends on a falling-edge flop")
    half_periods = sum(1 if first != second else 2 for first, second in zip(edges, edges[1:]))
    return 1 + half_periods // 2, sum(edges)


def flow_counts(log_path):
    counts = {}
    try:
        with open(log_path) as log:
            for line in log:
                match = re.match(r"Scan: chain (\d+) holds (\d+) flops", line)
                if match:
                    counts[int(match.group(1))] = int(match.group(2))
    except OSError as error:
        fail(f"cannot read the flow log {log_path}: {error}")
    if sorted(counts) != list(range(CHAINS)):
        fail(f"the flow log {log_path} gives chains {sorted(counts)}, not 0 to {CHAINS - 1}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--order", required=True, help="chain order to write")
    parser.add_argument("--plusargs", required=True, help="simulation arguments to write")
    parser.add_argument("--flow-log", help="flow log with the stitcher's chain counts")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"scan_chains: reading {arguments.netlist}")
    try:
        with open(arguments.netlist) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    netlist = Netlist()
    Parser(tokenize(text), netlist).parse()
    netlist.build_index()
    print(f"scan_chains: module {netlist.module}, {len(netlist.instances)} instances")

    # Trace each chain from its input pad
    chains = [trace(netlist, chain) for chain in range(CHAINS)]

    # Account for every flop
    # The spare flip-flops stay out of the chains; flow/check_spares.tcl holds their ties
    spares = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins and name.startswith("spare.")}
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins} - spares
    on_chains = {member[0] for chain in chains for member in chain[2]}
    plain = sorted(name for name, (cell, pins) in netlist.instances.items()
                   if FLOP.match(cell) and "SCD" not in pins)
    missing = sorted(scan_flops - on_chains)
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(plain)} flops without scan, {len(spares)} spare flops left out")
    for name in plain[:20]:
        print(f"scan_chains:   without scan: {name}")
    if missing:
        for name in missing[:10]:
            print(f"scan_chains:   on no chain: {name}")
        fail(f"{len(missing)} scan flops are on no chain")

    # Write the order and the simulation arguments
    with open(arguments.order, "w") as order:
        order.write("# Generated by scripts/scan_chains.py from the netlist; chain index instance cell inverted\n")
        for chain, (in_pad, out_pad, members, inverted) in enumerate(chains):
            for index, (name, cell, member_inverted, through) in enumerate(members):
                order.write(f"{chain} {index} {name} {cell} {int(member_inverted)}\n")
    plusargs = []
    for chain, (in_pad, out_pad, members, inverted) in enumerate(chains):
        buffers = sum(len(member[3]) for member in members)
        print(f"scan_chains: chain {chain}: {in_pad} to {out_pad}, {len(members)} flops, "
              f"{buffers} buffers on the path, {'inverting' if inverted else 'not inverting'}")
        length, falling = shift_length(netlist, chain, members)
        print(f"scan_chains: chain {chain}: {falling} falling-edge flops, {length} shifts from scan_in to scan_out")
        plusargs += [f"+chain{chain}_length={length}", f"+chain{chain}_inverted={int(inverted)}"]
    with open(arguments.plusargs, "w") as output:
        output.write(" ".join(plusargs) + "\n")
    print(f"scan_chains: wrote {arguments.order} and {arguments.plusargs}")

    # Compare with the stitcher's own counts
    if arguments.flow_log:
        counts = flow_counts(arguments.flow_log)
        print(f"scan_chains: flow log {arguments.flow_log} gives {counts[0]} and {counts[1]} flops")
        for chain in range(CHAINS):
            if counts[chain] != len(chains[chain][2]):
                fail(f"chain {chain} holds {len(chains[chain][2])} flops, the flow log says {counts[chain]}")
    else:
        print("scan_chains: no flow log given, lengths rest on the netlist alone")
    print("scan_chains: PASS")


if __name__ == "__main__":
    main()
