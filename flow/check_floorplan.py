#!/usr/bin/env python3
"""Holds the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    # plain Python has no odb, so run again inside OpenROAD
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 0.5
KEEP_OUT_UM = 2.0
CHANNEL_UM = 12.0
# place_macro puts pins on the M4 tracks, which may pull a macro off an edge
FLUSH_UM = 0.1
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
NORTH_LAYERS = {"M5", "M7"}
CENTRE_PINS = ["clk_core", "rst_core_n"]
# largest distance from a rail's end to its nearest stack to the straps
# (flow/pdn.tcl places a feed 0.5 um inside each end that lacks one)
RAIL_FEED_UM = 2.5
ASYNC_FLOP = "DFFASRHQN"
SCAN_FLOP = "SDFH"

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def read_pin_file(path):
    """The braced lists of the pin file, a list of words or of word lists."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"set (\w+) \{", text):
        depth, start = 1, match.end()
        position = start
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[start:position - 1]
        groups = re.findall(r"\{([^{}]*)\}", body)
        found[match.group(1)] = [group.split() for group in groups] if groups else body.split()
    return found


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def ports_in_order(block, names):
    ordered = []
    for name in names:
        bits = []
        for bterm in block.getBTerms():
            port = bterm.getName()
            if port == name:
                bits.append((-1, port))
            else:
                match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)
                if match:
                    bits.append((int(match.group(1)), port))
        if not bits:
            check(f"pin file {name}", False, "names no port")
        ordered += [port for _, port in sorted(bits)]
    return ordered


def pin_box(block, port):
    pins = block.findBTerm(port).getBPins()
    if not pins or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
        return None
    box = pins[0].getBoxes()[0]
    return box


def outline(block):
    um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    return um, die, core


def check_outline(block):
    um, die, core = outline(block)
    check("outline", die.dx() == 2 * die.dy(),
          f"die {die.dx() / um:.3f} x {die.dy() / um:.3f} um")

    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not master.getName().startswith("TAPCELL"):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
    check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.2f}% of the core at the floorplan")


def check_pins(block, pin_lists):
    um, die, _ = outline(block)

    groups = [ports_in_order(block, group) for group in pin_lists["north_groups"]]
    north = [port for group in groups for port in group]
    boxes = {port: pin_box(block, port) for port in north}
    missing = [port for port, box in boxes.items() if box is None]
    check("north pins placed", not missing, f"{len(north)} pins, {len(missing)} unplaced")
    if missing:
        return
    on_edge = all(box.yMax() == die.yMax() for box in boxes.values())
    layers = {block.findBTerm(port).getBPins()[0].getBoxes()[0].getTechLayer().getName()
              for port in north}
    centres = [(boxes[port].xMin() + boxes[port].xMax()) // 2 for port in north]
    in_order = all(a < b for a, b in zip(centres, centres[1:]))
    check("north edge", on_edge and layers <= NORTH_LAYERS,
          f"layers {' '.join(sorted(layers))}")
    check("north order", in_order, "west to east as in the pin file, LSB first")
    quarter = die.dx() / len(groups)
    for index, group in enumerate(groups):
        west = min(boxes[port].xMin() for port in group)
        east = max(boxes[port].xMax() for port in group)
        check(f"north group {group[0]}", index * quarter <= west - die.xMin() and
              east - die.xMin() <= (index + 1) * quarter,
              f"{(west - die.xMin()) / um:.1f} to {(east - die.xMin()) / um:.1f} um, quarter {index + 1}")

    for port in CENTRE_PINS:
        box = pin_box(block, port)
        near = box is not None and box.yMax() == die.yMax() and \
            abs((box.xMin() + box.xMax()) // 2 - (die.xMin() + die.xMax()) // 2) < 0.02 * die.dx()
        check(f"{port} pin", near, "at the centre of the north edge")

    south = ports_in_order(block, pin_lists["south_pins"])
    boxes = [pin_box(block, port) for port in south]
    if any(box is None for box in boxes):
        check("south pins placed", False, "some are unplaced")
        return
    centres = [(box.xMin() + box.xMax()) // 2 for box in boxes]
    check("south edge", all(box.yMin() == die.yMin() for box in boxes) and
          max(centres) < die.xMin() + die.dx() / 4,
          f"{len(south)} pins, east end at {max(centres) / um:.2f} um")
    check("south order", all(a < b for a, b in zip(centres, centres[1:])), "west to east")

    listed = set(north) | set(south) | set(CENTRE_PINS)
    extra = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getName() not in listed and bterm.getSigType() not in ("POWER", "GROUND")]
    check("pin file covers ports", not extra, ", ".join(extra[:5]) or "every signal port listed")


def macros_by_master(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found.setdefault(inst.getMaster().getName(), []).append(inst)
    return found


def check_macros(block):
    um, _, core = outline(block)
    macros = macros_by_master(block)
    counts = {name: len(insts) for name, insts in macros.items()}
    expected = {"fakeregfile_128x64": 2, "fakeram7_64x256": 2, "fakeram_256x64": 2, "fakeram7_256x256": 4}
    check("macro count", counts == expected, str(counts))
    if counts != expected:
        return

    for inst in macros["fakeregfile_128x64"]:
        box = inst.getBBox()
        check(f"{inst.getName()}", inst.getOrient() == "MY" and box.xMin() == core.xMin(),
              f"{inst.getOrient()} at the west edge, pins east")

    for name in ("fakeram7_64x256", "fakeram_256x64", "fakeram7_256x256"):
        insts = sorted(macros[name], key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(insts[0::2], insts[1::2]):
            gap = (east.getBBox().xMin() - west.getBBox().xMax()) / um
            facing = west.getOrient() == "MY" and east.getOrient() == "R0"
            check(f"{name} pair {west.getName()}", facing and abs(gap - CHANNEL_UM) < 0.1,
                  f"{west.getOrient()} and {east.getOrient()} across {gap:.2f} um")

    landing = [inst.getBBox() for inst in macros["fakeram7_256x256"]]
    east_gap = (core.xMax() - max(box.xMax() for box in landing)) / um
    south_gap = max(box.yMin() - core.yMin() for box in landing) / um
    check("landing corner", 0 <= east_gap < FLUSH_UM and 0 <= south_gap < FLUSH_UM,
          f"{east_gap:.3f} um from the east edge, {south_gap:.3f} um from the south edge")
    staging = [inst.getBBox() for inst in macros["fakeram7_64x256"]]
    south_gap = max(box.yMin() - core.yMin() for box in staging) / um
    check("staging", 0 <= south_gap < FLUSH_UM, f"{south_gap:.3f} um from the south edge")

    boxes = [inst.getBBox() for insts in macros.values() for inst in insts]
    overlaps = sum(1 for i, a in enumerate(boxes) for b in boxes[i + 1:]
                   if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax())
    inside = all(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and
                 core.yMin() <= box.yMin() and box.yMax() <= core.yMax() for box in boxes)
    check("macros legal", overlaps == 0 and inside, f"{overlaps} overlaps, inside the core: {inside}")


def check_keep_outs(block):
    um = block.getDbUnitsPerMicron()
    keep_out = round(KEEP_OUT_UM * um)
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            dx = max(macro.xMin() - box.xMax(), box.xMin() - macro.xMax(), 0)
            dy = max(macro.yMin() - box.yMax(), box.yMin() - macro.yMax(), 0)
            if max(dx, dy) < keep_out:
                intruders.append(inst.getName())
                break
    check("keep-outs", not intruders, f"{len(intruders)} cells within {KEEP_OUT_UM} um of a macro "
          + " ".join(intruders[:3]))


def check_layers(block, setup_path, limits_path):
    setting = re.search(r"set_routing_layers -signal (M\d)-(M\d)", open(setup_path).read())
    top = tomllib.load(open(limits_path, "rb"))["routing"]["top_layer"]
    flow_top = setting.group(2) if setting else None
    check("signal layers", setting is not None and flow_top in SIGNAL_LAYERS and
          SIGNAL_LAYERS.index(flow_top) <= SIGNAL_LAYERS.index(top),
          f"flow routes signals up to {flow_top}, limit {top}")
    high = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getBPins()
            and bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName() not in SIGNAL_LAYERS]
    check("pin layers", not high, f"{len(high)} signal pins above M7")


def via_bottom(box):
    via = box.getTechVia() or box.getBlockVia()
    return via.getBottomLayer().getName() if via else None


def check_rail_feeds(block):
    """Largest distance from any M2 rail end to its nearest stack up to the straps."""
    um = block.getDbUnitsPerMicron()
    rails, feeds = {}, {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            check("rail feeds", False, f"no net {name}")
            return
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    if via_bottom(box) == "M2":
                        feeds.setdefault((name, (box.yMin() + box.yMax()) // 2), []).append(
                            (box.xMin() + box.xMax()) // 2)
                elif box.getTechLayer().getName() == "M2":
                    rails.setdefault(name, []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for key in feeds:
        feeds[key].sort()
    worst, worst_at, ends, unfed = -1.0, None, 0, []
    for row in block.getRows():
        box = row.getBBox()
        for y in (box.yMin(), box.yMax()):
            for x_end, inward in ((box.xMin(), 1), (box.xMax(), -1)):
                nets = [name for name, boxes in rails.items()
                        if any(x0 <= x_end <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)]
                if len(nets) != 1:
                    unfed.append(f"{row.getName()} rail at y {y / um:.3f}: nets {nets}")
                    continue
                ends += 1
                xs = [x for (name, yc), found in feeds.items() if name == nets[0] and abs(yc - y) <= um // 20
                      for x in found if box.xMin() <= x <= box.xMax()]
                if not xs:
                    unfed.append(f"{row.getName()} {nets[0]} rail at y {y / um:.3f}: no stack")
                    continue
                distance = min(abs(x - x_end) for x in xs) / um
                if distance > worst:
                    worst, worst_at = distance, f"{nets[0]} rail end x {x_end / um:.3f} y {y / um:.3f} um"
    check("rail feeds", ends > 0 and not unfed and worst <= RAIL_FEED_UM,
          f"{ends} rail ends, largest distance to a stack {worst:.2f} um at {worst_at} "
          f"(bound {RAIL_FEED_UM} um), {len(unfed)} unmatched " + "; ".join(unfed[:3]))


BUFFERS = ("BUF", "INV", "HB")


def reach(net):
    """Scan flops whose SI, and ports, that a net reaches through buffers and inverters."""
    flops, ports, nets, seen = [], [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith(BUFFERS):
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
            elif master.startswith(SCAN_FLOP) and iterm.getMTerm().getName() == "SI":
                flops.append(inst)
    return flops, ports


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [inst.getName() for inst in flops
             if not inst.getMaster().getName().startswith((SCAN_FLOP, ASYNC_FLOP))]
    clears = [inst for inst in flops if inst.getMaster().getName().startswith(ASYNC_FLOP)]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith(SCAN_FLOP)]
    check("scan flops", not plain and len(clears) == 4 and
          all(re.search(r"_reset\.meta\\?\[[01]\\?\]", inst.getName()) for inst in clears),
          f"{len(scan)} scan flops, {len(clears)} synchronizer clear flops, {len(plain)} others")

    missing = [inst.getName() for inst in scan if inst.findITerm("SE").getNet() is None]
    check("scan enable", not missing, f"{len(missing)} scan flops without SE")

    if all(inst.findITerm("SI").getNet() is None for inst in scan):
        print("NOTE scan chains: not stitched in this database")
        return

    chain_count = len([b for b in block.getBTerms() if b.getName().startswith("scan_in[")])
    seen = set()
    lengths = []
    broken = []
    for chain in range(chain_count):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        last = None
        length = 0
        while True:
            flops_reached, ports = reach(net)
            if f"scan_out[{chain}]" in ports:
                break
            fresh = [inst for inst in flops_reached if inst.getId() not in seen]
            if len(fresh) != 1:
                broken.append(chain)
                break
            last = fresh[0]
            seen.add(last.getId())
            length += 1
            net = last.findITerm("QN").getNet()
        if last is None or re.search(r"_sync\.stage\\?\[0\\?\]", last.getName()):
            broken.append(chain)
        lengths.append(length)
    check("scan chains", not broken and len(seen) == len(scan),
          f"{chain_count} chains, {len(seen)} of {len(scan)} scan flops, lengths {min(lengths)} to "
          f"{max(lengths)}, broken {broken}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", nargs="?", default="build/flow/results/3_place.odb")
    parser.add_argument("--floorplan", default="build/flow/results/2_floorplan.odb")
    parser.add_argument("--pins", default="flow/pins.tcl")
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--limits", default="signoff/farsund_sbm.limits.toml")
    args = parser.parse_args()

    pin_lists = read_pin_file(args.pins)
    _, floorplan = load(args.floorplan)
    check_outline(floorplan)
    check_rail_feeds(floorplan)

    _, placed = load(args.placed)
    check_pins(placed, pin_lists)
    check_macros(placed)
    check_keep_outs(placed)
    check_layers(placed, args.setup, args.limits)
    check_scan(placed)

    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
