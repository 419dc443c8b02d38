# SRAM inputs whose routed net reaches no driver or diode on the low metal
#
# Run as: openroad -python -exit flow/sram_antenna.py, with ANT_IN the routed database and ANT_OUT
# the table to write. It follows the kit's antenna rules as the strict reading of them counts:
# at each metal step, only the metal joined to the SRAM pin through that metal and those below it
# counts, and a driver or diode counts only from the step at which that metal joins it. For each
# SRAM input it sums, step by step, the metal of the pin's part of the net over the pin's gate
# area, and adds the share of the SRAM's own wire that its abstract gives (ANTENNAMAXAREACAR, up
# to 82.4 of the limit of 200). A pin whose sum reaches ANT_FLAG (150) gets a buffer beside it
# in the ECO stage, so that a short net from a driver beside it is all the metal that its gates
# see. This is the flow's own estimate from the database's wires and the abstract's gate area;
# the GDS, with the gates inside the SRAMs, is read by make antenna-strict.
#
# The table has one line per SRAM input with a routed net: instance, pin, net, the estimate, the
# step at which it peaks, the lowest step at which a driver or diode joins the pin, and whether
# the estimate reaches the flag. It fails on an SRAM input whose net has no wire, and on a pin
# without a gate area in its abstract.

import os
import sys

import odb

LEVELS = 7
NAMES = {1: "Metal1", 2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5", 6: "TopMetal1", 7: "TopMetal2"}


def fail(message):
    print(f"sram-antenna: FAIL {message}")
    sys.exit(1)


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class Sets:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def pin_boxes(iterm):
    """Boxes of an instance pin on the routing layers, placed"""
    boxes = []
    for layer, rect in iterm.getGeometries():
        if layer is None or layer.getRoutingLevel() == 0:
            continue
        boxes.append((layer.getRoutingLevel(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return boxes


def wire_shapes(wire):
    """Metal boxes of a routed wire, each with its level, and the pairs that a via joins"""
    boxes = []
    joins = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                metal = []
                via = item.getTechVia() if item.getType() == odb.dbShape.TECH_VIA else item.getVia()
                if via is None:
                    fail(f"a via without its definition on net {wire.getNet().getName()}")
                placed = item.getBox()
                frame = via.getBBox()
                dx = placed.xMin() - frame.xMin()
                dy = placed.yMin() - frame.yMin()
                for box in via.getBoxes():
                    level = box.getTechLayer().getRoutingLevel()
                    if level:
                        metal.append(len(boxes))
                        boxes.append((level, (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)))
                for a, b in zip(metal, metal[1:]):
                    if boxes[a][0] != boxes[b][0]:
                        joins.append((a, b))
            else:
                layer = item.getTechLayer()
                if layer is None or layer.getRoutingLevel() == 0:
                    continue
                box = item.getBox()
                boxes.append((layer.getRoutingLevel(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return boxes, joins


def gate_area(mterm):
    model = mterm.getDefaultAntennaModel()
    if model is None:
        return None, 0.0
    areas = [entry[0] for entry in model.getGateArea()]
    cars = [entry[0] for entry in model.getMaxAreaCAR()]
    return (sum(areas) if areas else None), (max(cars) if cars else 0.0)


def study(net, gate_iterm, dbu):
    wire = net.getWire()
    boxes, joins = wire_shapes(wire)
    metal = len(boxes)
    diffusion = set()
    gate = set()
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        is_diode = master.getName() == "sg13g2_antennanp"
        is_driver = iterm.isOutputSignal()
        for level, rect in pin_boxes(iterm):
            index = len(boxes)
            boxes.append((level, rect))
            if is_diode or is_driver:
                diffusion.add(index)
            if iterm == gate_iterm:
                gate.add(index)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if level:
                    diffusion.add(len(boxes))
                    boxes.append((level, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not gate:
        fail(f"no pin shape of {gate_iterm.getInst().getName()}/{gate_iterm.getMTerm().getName()}")

    # Edges at the step at which they join: boxes of one level that touch, and via stacks
    edges = [[] for _ in range(LEVELS + 1)]
    by_level = {}
    for index, (level, rect) in enumerate(boxes):
        by_level.setdefault(level, []).append(index)
    for level, members in by_level.items():
        members.sort(key=lambda i: boxes[i][1][0])
        for n, a in enumerate(members):
            ra = boxes[a][1]
            for b in members[n + 1:]:
                rb = boxes[b][1]
                if rb[0] > ra[2]:
                    break
                if touch(ra, rb):
                    edges[level].append((a, b))
    for a, b in joins:
        edges[max(boxes[a][0], boxes[b][0])].append((a, b))

    sets = Sets(len(boxes))
    total = 0.0
    peak = (0.0, 0)
    joined = 0
    area_unit = float(dbu) * dbu
    first_gate = next(iter(gate))
    for level in range(1, LEVELS + 1):
        for a, b in edges[level]:
            sets.join(a, b)
        for other in gate:
            sets.join(first_gate, other)
        root = sets.find(first_gate)
        if any(sets.find(d) == root for d in diffusion):
            if not joined:
                joined = level
            step = 0.0
        else:
            step = sum((r[2] - r[0]) * (r[3] - r[1]) for i, (lv, r) in enumerate(boxes[:metal])
                       if lv == level and sets.find(i) == root) / area_unit
        total += step
        if total > peak[0]:
            peak = (total, level)
    return peak, joined


def main():
    db = odb.dbDatabase.create()
    source = os.environ.get("ANT_IN")
    target = os.environ.get("ANT_OUT")
    flag = float(os.environ.get("ANT_FLAG", "150"))
    if not source or not target:
        fail("ANT_IN and ANT_OUT must name the database and the table")
    if odb.read_db(db, source) is None:
        fail(f"cannot read {source}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            if mterm.getIoType() != "INPUT" or mterm.getSigType() in ("POWER", "GROUND"):
                continue
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getWire() is None:
                fail(f"net {net.getName()} of {inst.getName()}/{mterm.getName()} has no wire")
            area, own = gate_area(mterm)
            if not area:
                fail(f"{inst.getMaster().getName()}/{mterm.getName()} has no gate area in its abstract")
            (ratio, level), joined = study(net, iterm, dbu)
            estimate = ratio / area + own
            rows.append((inst.getName(), mterm.getName(), net.getName(), estimate, level, joined,
                         estimate >= flag, net.getSigType()))
    if not rows:
        fail(f"no SRAM input with a net in {source}")
    with open(target, "w") as out:
        out.write("# Generated by flow/sram_antenna.py from " + source + "\n")
        out.write("instance\tpin\tnet\testimate\tpeak_step\tjoin_step\tflagged\n")
        for inst, pin, net, estimate, level, joined, flagged, _ in rows:
            out.write(f"{inst}\t{pin}\t{net}\t{estimate:.1f}\t{NAMES.get(level, '-')}\t"
                      f"{NAMES.get(joined, 'none')}\t{'yes' if flagged else 'no'}\n")
    flagged = [row for row in rows if row[6]]
    worst = max(rows, key=lambda row: row[3])
    steps = {}
    for row in rows:
        steps[NAMES.get(row[5], "none")] = steps.get(NAMES.get(row[5], "none"), 0) + 1
    print(f"sram-antenna: {len(rows)} SRAM inputs read, a driver or diode joins first on "
          + ", ".join(f"{name} {count}" for name, count in sorted(steps.items())))
    print(f"sram-antenna: worst estimate {worst[3]:.1f} at {worst[0]}/{worst[1]} (net {worst[2]}, "
          f"{NAMES.get(worst[4], '-')}), {len(flagged)} at or over {flag:.0f}")
    for row in sorted(flagged, key=lambda row: -row[3]):
        print(f"sram-antenna: flagged {row[0]}/{row[1]} net {row[2]} estimate {row[3]:.1f} at "
              f"{NAMES.get(row[4], '-')}, joined on {NAMES.get(row[5], 'none')}")


if __name__ == "__main__":
    main()
