#!/usr/bin/env python3
# Scan chain trace

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist

CHAINS = 2
INVERTER = re.compile(r"sg13g2_inv_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
FLOP = re.compile(r"sg13g2_s?df\w*$")


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


class Connections:
    """Instances by name and the pins on every net, assign aliases joined and constants open."""

    def __init__(self, netlist):
        self.module = netlist.module
        self.find = netlist.find
        self.instances = {}
        for cell, name, pins, _ in netlist.instances:
            self.instances[name] = (cell, {pin: [None if verilog_netlist.is_constant(net) else net for net in nets]
                                           for pin, nets in pins.items()})
        self.pins_on_net = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is not None:
                        self.pins_on_net.setdefault(self.find(net), []).append((name, pin))

    def loads(self, net):
        return self.pins_on_net.get(self.find(net), [])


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
        netlist = Connections(verilog_netlist.read(arguments.netlist))
    except verilog_netlist.NetlistError as error:
        fail(error)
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
