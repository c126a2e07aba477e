#!/usr/bin/env python3
import argparse
from collections import defaultdict

import odb

CHECK = "check_clock_trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")
ACCESS_UM = 3.0     # longest piece off the trunk layers, at a pin
LEVELS = 2          # buffer levels below the root net


def fail(message):
    raise SystemExit(f"{CHECK}: FAIL: {message}")


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


# TRUNK BY STRUCTURE
# A tree stage is a cell with one signal input and one signal output (buffer,
# inverter or delay cell); clock gates and registers end the trunk.
def is_stage(inst):
    terms = [term for term in inst.getMaster().getMTerms()
             if term.getSigType() not in ("POWER", "GROUND")]
    inputs = [term for term in terms if term.getIoType() == "INPUT"]
    outputs = [term for term in terms if term.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def trunk_nets(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no net on port {port}")
    level = [bterm.getNet()]
    found = [(0, level[0])]
    for depth in range(1, LEVELS + 1):
        following = []
        for net in level:
            for load in net.getITerms():
                if not load.isInputSignal() or not is_stage(load.getInst()):
                    continue
                for output in load.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        following.append(output.getNet())
        level = following
        found += [(depth, net) for net in level]
    return found


# WIRES
# Each routed segment as (layer, width, length) in um; vias are left out.
def segments(block, net):
    wire = net.getWire()
    if wire is None:
        return []
    scale = block.getDbUnitsPerMicron()
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            dx, dy = box.getDX() / scale, box.getDY() / scale
            found.append((box.getTechLayer().getName(), min(dx, dy), max(dx, dy) - min(dx, dy)))
    return found


# The root net leaves a pin on the die edge, and its first piece may stay on
# the pin's layer as far as the core edge, where the entry buffer stands.
def edge_margin(block):
    die, core = block.getDieArea(), block.getCoreArea()
    gaps = [core.xMin() - die.xMin(), die.xMax() - core.xMax(), core.yMin() - die.yMin(), die.yMax() - core.yMax()]
    return max(gaps) / block.getDbUnitsPerMicron()


def check(path, port):
    db, block = read(path)
    tech = db.getTech()
    margin = edge_margin(block)
    needed = {name: 2 * tech.findLayer(name).getWidth() / block.getDbUnitsPerMicron() for name in TRUNK_LAYERS}
    nets = trunk_nets(block, port)
    problems = []
    print(f"{'level':>5} {'net':<40} {'Metal4/5 um':>11} {'other um':>9} {'narrowest um':>12}")
    for depth, net in nets:
        pieces = segments(block, net)
        if not pieces:
            problems.append(f"{net.getName()} has no routed wire")
            continue
        length = defaultdict(float)
        for layer, width, run in pieces:
            length[layer] += run
        trunk = [(layer, width, run) for layer, width, run in pieces if layer in TRUNK_LAYERS]
        # Patches and pin landings are shorter than they are wide
        narrow = [(layer, width) for layer, width, run in trunk if run > width and width < needed[layer] - 1e-6]
        allowed = ACCESS_UM + (margin if depth == 0 else 0.0)
        off = [(layer, run) for layer, width, run in pieces if layer not in TRUNK_LAYERS and run > allowed]
        on = sum(length[layer] for layer in TRUNK_LAYERS)
        other = sum(length.values()) - on
        widths = [width for layer, width, run in trunk if run > width]
        print(f"{depth:>5} {net.getName():<40} {on:>11.1f} {other:>9.1f} {min(widths, default=0):>12.2f}")
        if on == 0:
            problems.append(f"{net.getName()} has no wire on {' or '.join(TRUNK_LAYERS)}")
        for layer, width in narrow[:3]:
            problems.append(f"{net.getName()} has a {width:.2f} um wire on {layer}, under {needed[layer]:.2f} um")
        for layer, run in off[:3]:
            problems.append(f"{net.getName()} runs {run:.1f} um on {layer}, longer than a pin access of {allowed:.1f} um")
    print(f"{CHECK}: {len(nets)} nets from {port} through {LEVELS} buffer levels")
    if problems:
        for line in problems:
            print(f"  {line}")
        fail(f"{len(problems)} problems in the clock trunk")
    print(f"{CHECK}: PASS")


# BROKEN INPUT
# The trunk's rule is set back to the minimum width on both layers, so every
# trunk wire decodes at single width.
def make_broken(path, out, port):
    db, block = read(path)
    rules = {net.getNonDefaultRule() for depth, net in trunk_nets(block, port) if net.getNonDefaultRule()}
    if not rules:
        fail("the trunk has no non-default rule to break")
    for rule in rules:
        for name in TRUNK_LAYERS:
            layer = db.getTech().findLayer(name)
            layer_rule = rule.getLayerRule(layer)
            if layer_rule:
                layer_rule.setWidth(layer.getWidth())
    odb.write_db(db, out)
    print(f"{CHECK}: wrote {out} with the trunk rule at minimum width")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--port", default="clk_core")
    parser.add_argument("--break", dest="broken", metavar="OUT")
    args = parser.parse_args()
    if args.broken:
        make_broken(args.odb, args.broken, args.port)
    else:
        check(args.odb, args.port)


if __name__ == "__main__":
    main()
