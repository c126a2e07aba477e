#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import shutil
from collections import defaultdict
from pathlib import Path

import odb

CHECK = "check_grid_current"
KIT_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
SHARE = 0.70                # of the kit's DC limits, for twenty years in the field
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_UM = 20.0

failures = []


def fail(message):
    failures.append(message)


def stop(message):
    raise SystemExit(f"{CHECK}: FAIL: {message}")


# KIT LIMITS
# Routing layers give mA per um of width, cut layers mA per cut.
def kit_layers(path):
    if not path.is_file():
        stop(f"no technology LEF at {path}")
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", path.read_text(), re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if kind is None or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = None
        rule = re.search(r"^\s*DCCURRENTDENSITY\s+([^;]*);", body, re.M)
        if rule:
            value = re.fullmatch(r"AVERAGE\s+([0-9.eE+-]+)\s*", rule.group(1))
            if value is None:
                stop(f"cannot read the DC limit of {name}: DCCURRENTDENSITY {rule.group(1).strip()}")
            limit = float(value.group(1))
        layers.append({"name": name, "kind": kind.group(1), "limit": limit})
    return layers


# The cut between two routing layers that are next to each other in the stack
def cuts_between(layers):
    between = {}
    for index, layer in enumerate(layers[1:-1], start=1):
        below, above = layers[index - 1], layers[index + 1]
        if layer["kind"] == "CUT" and below["kind"] == above["kind"] == "ROUTING":
            between[(below["name"], above["name"])] = layer["name"]
            between[(above["name"], below["name"])] = layer["name"]
    return between


# SHAPES
class Shapes:
    """Boxes of one supply net in um, bucketed in tiles for lookup by point."""

    def __init__(self):
        self.tiles = defaultdict(list)
        self.known = {}

    def add(self, key, box):
        for column in range(int(box[0] // TILE_UM), int(box[2] // TILE_UM) + 1):
            for row in range(int(box[1] // TILE_UM), int(box[3] // TILE_UM) + 1):
                self.tiles[(key, column, row)].append(box)

    def at(self, key, x, y):
        tile = self.tiles.get((key, int(x // TILE_UM), int(y // TILE_UM)), [])
        return [box for box in tile if box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3]


def um_box(rect, scale):
    return (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def net_shapes(block, net):
    """Wires and pins of the net by layer, vias by cut layer with their cut
    counts, and the instances on the net for their pin shapes."""
    scale = block.getDbUnitsPerMicron()
    wires, vias, cells = Shapes(), Shapes(), Shapes()
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                wires.add(box.getTechLayer().getName(), um_box(box, scale))
                continue
            via = box.getBlockVia() or box.getTechVia()
            cut_boxes = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
            if cut_boxes:
                cut_layer = cut_boxes[0].getTechLayer().getName()
                vias.add(cut_layer, um_box(box, scale) + (len(cut_boxes),))
    # Sign-off turns the block pins into wires for its solver
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                wires.add(box.getTechLayer().getName(), um_box(box, scale))
    for iterm in net.getITerms():
        cells.add("cells", um_box(iterm.getInst().getBBox(), scale) + (iterm,))
    return wires, vias, cells


def pin_boxes(cells, layer, x, y, scale):
    found = []
    for *_, iterm in cells.at("cells", x, y):
        if iterm.getId() not in cells.known:
            cells.known[iterm.getId()] = [(shape_layer.getName(), um_box(rect, scale))
                                          for shape_layer, rect in iterm.getGeometries()]
        found += [box for shape_layer, box in cells.known[iterm.getId()] if shape_layer == layer
                  and box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3]
    return found


def across(box, start, end):
    """Width of a box across a segment from start to end."""
    if abs(start[1] - end[1]) < 1e-6:
        return box[3] - box[1]
    if abs(start[0] - end[0]) < 1e-6:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


# CURRENTS
def read_rows(path):
    with open(path, newline="") as stream:
        lines = list(csv.reader(stream))
    if not lines or lines[0] != HEADER:
        return None, [f"{path.name} does not begin with the solver's header"]
    rows, problems = [], []
    for number, fields in enumerate(lines[1:], start=2):
        try:
            if len(fields) != 7:
                raise ValueError
            rows.append((number, fields[0], float(fields[1]), float(fields[2]),
                         fields[3], float(fields[4]), float(fields[5]), float(fields[6])))
        except ValueError:
            problems.append(f"{path.name} line {number} cannot be read: {','.join(fields)[:80]}")
    return rows, problems


def judge_net(block, net, path, layers, between):
    """Each row's share of its kit limit, as (share, layer, kind, text)."""
    scale = block.getDbUnitsPerMicron()
    limits = {layer["name"]: layer for layer in layers}
    rows, problems = read_rows(path)
    if rows is None:
        fail(problems[0])
        return []
    wires, vias, cells = net_shapes(block, net)
    results = []
    counts = defaultdict(int)
    for number, first, x0, y0, second, x1, y1, current in rows:
        where = f"{path.name} line {number}"
        unknown = [name for name in (first, second) if name not in limits]
        if unknown:
            problems.append(f"{where}: unknown layer {unknown[0]}")
            continue
        amps = abs(current)
        if first == second:
            layer = limits[first]
            if layer["limit"] is None:
                problems.append(f"{where}: {first} has no DC limit in the technology LEF")
                continue
            on_wires = [wires.at(first, x, y) for x, y in ((x0, y0), (x1, y1))]
            both = [box for box in on_wires[0] if box in on_wires[1]]
            kind = "wire"
            if both:
                width = max(across(box, (x0, y0), (x1, y1)) for box in both)
            else:
                # A row between two shapes, or into a cell or macro pin, is
                # held to the narrower shape.
                ends = []
                for (x, y), boxes in zip(((x0, y0), (x1, y1)), on_wires):
                    if not boxes:
                        boxes = pin_boxes(cells, first, x, y, scale)
                        kind = "pin"
                    ends.append(max((min(box[2] - box[0], box[3] - box[1]) for box in boxes), default=None))
                if None in ends:
                    problems.append(f"{where}: a node on {first} lies on no wire or pin of {net.getName()}")
                    continue
                width = min(ends)
            counts[kind] += 1
            results.append((1e3 * amps / width / layer["limit"], first, kind,
                            f"{1e3 * amps:.4f} mA over {width:.2f} um at ({x0:g}, {y0:g})"))
            continue
        cut = between.get((first, second))
        if cut is None:
            problems.append(f"{where}: {first} and {second} are not joined by one cut layer")
            continue
        if limits[cut]["limit"] is None:
            problems.append(f"{where}: {cut} has no DC limit in the technology LEF")
            continue
        found = vias.at(cut, x0, y0) + vias.at(cut, x1, y1)
        if not found:
            problems.append(f"{where}: no {cut} via of {net.getName()} at ({x0:g}, {y0:g}) or ({x1:g}, {y1:g})")
            continue
        count = min(box[4] for box in found)
        counts["via"] += 1
        results.append((1e3 * amps / count / limits[cut]["limit"], cut, "via",
                        f"{1e3 * amps:.4f} mA over {count} cuts at ({x1:g}, {y1:g})"))
    print(f"{net.getName()}: {len(rows)} rows, {counts['wire']} wire segments, {counts['via']} vias, "
          f"{counts['pin']} connections into cell and macro pins")
    if problems:
        fail(problems[0] + (f", and {len(problems) - 1} more rows that cannot be judged" if len(problems) > 1 else ""))
    if counts["wire"] == 0:
        fail(f"{net.getName()}: no wire segment in {path.name}")
    if rows and max(abs(row[7]) for row in rows) == 0:
        fail(f"{net.getName()}: every current in {path.name} is zero")
    return results


def supply_nets(block):
    return [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]


def current_file(folder, net):
    stem = re.sub(r"[^\w.!-]", "_", net.getName())
    return folder / f"{stem}.current.csv"


# The solver puts an instance's whole current on one node of its pin, so a
# row into a cell or macro pin is no figure of the pin's own metal. These rows
# are listed but not judged. The grid shapes on either side carry the same
# current and are judged.
def report(level, layers, results):
    order = {layer["name"]: index for index, layer in enumerate(layers)}
    units = {layer["name"]: ("mA/um" if layer["kind"] == "ROUTING" else "mA/cut", layer["limit"]) for layer in layers}
    worst = {}
    over = defaultdict(int)
    for use, layer, kind, text, net in results:
        key = (kind == "pin", layer)
        over[key] += use > SHARE
        if key not in worst or use > worst[key][0]:
            worst[key] = (use, text, net)
    for pins, title in ((False, f"worst grid segment of each layer (fails above {100 * SHARE:.0f}%)"),
                        (True, "worst row into a cell or macro pin (not judged)")):
        print(f"{level}: {title}")
        print(f"  {'layer':<10} {'net':<6} {'use':>8} {'over':>6}  {'kit limit':<13} segment")
        for key in sorted((key for key in worst if key[0] == pins), key=lambda key: order[key[1]]):
            use, text, net = worst[key]
            unit, limit = units[key[1]]
            print(f"  {key[1]:<10} {net:<6} {100 * use:7.2f}% {over[key]:>6}  {limit:g} {unit:<8} {text}")
            if not pins and use > SHARE:
                fail(f"{key[1]} of {net} at {100 * use:.1f}% of the kit's limit, over {100 * SHARE:.0f}% "
                     f"({text}), with {over[key]} segments over it")


def run(args):
    layers = kit_layers(Path(args.lef))
    between = cuts_between(layers)
    if not Path(args.odb).is_file():
        stop(f"{args.odb} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    folder = Path(args.currents)
    nets = supply_nets(block)
    if not nets:
        fail(f"{args.odb} has no supply net")
    results = []
    for net in nets:
        path = current_file(folder, net)
        if not path.is_file():
            fail(f"{net.getName()}: no current file {path}")
            continue
        results += [item + (net.getName(),) for item in judge_net(block, net, path, layers, between)]
    report(args.level, layers, results)
    for message in failures:
        print(f"  {message}")
    if failures:
        raise SystemExit(f"{CHECK}: FAIL: {args.level}: {failures[0]}")
    print(f"{CHECK}: PASS: {args.level}")


# BROKEN COPIES
# Each copy of a good folder holds one fault that the check must refuse.
def break_folder(args):
    kind, out = args.broken
    source, out = Path(args.currents), Path(out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)
    files = sorted(out.glob("*.current.csv"))
    if not files:
        stop(f"no current file in {source} to break")
    target = files[0]
    lines = target.read_text().splitlines()
    if len(lines) < 3:
        stop(f"{target} has too few rows to break")
    if kind == "missing":
        target.unlink()
    elif kind == "empty":
        target.write_text(lines[0] + "\n")
    elif kind == "layer":
        lines[1] = "Metal9" + lines[1][lines[1].index(","):]
        target.write_text("\n".join(lines) + "\n")
    elif kind == "unparsed":
        lines[2] = lines[2].rsplit(",", 2)[0]
        target.write_text("\n".join(lines) + "\n")
    else:
        # The longest wire segment carries a current at 75% of its kit limit
        layers = {layer["name"]: layer for layer in kit_layers(Path(args.lef))}
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
        net = next(net for net in supply_nets(block) if current_file(out, net) == target)
        wires, _, _ = net_shapes(block, net)
        best = None
        for index, line in enumerate(lines[1:], start=1):
            fields = line.split(",")
            if fields[0] != fields[3] or layers.get(fields[0], {}).get("limit") is None:
                continue
            x0, y0, x1, y1 = map(float, fields[1:3] + fields[4:6])
            both = [box for box in wires.at(fields[0], x0, y0)
                    if box[0] - 1e-3 <= x1 <= box[2] + 1e-3 and box[1] - 1e-3 <= y1 <= box[3] + 1e-3]
            length = math.hypot(x1 - x0, y1 - y0)
            if both and (best is None or length > best[0]):
                width = max(across(box, (x0, y0), (x1, y1)) for box in both)
                best = (length, index, width * layers[fields[0]]["limit"] * 0.75e-3)
        if best is None:
            stop(f"no wire segment in {target} to overload")
        fields = lines[best[1]].split(",")
        lines[best[1]] = ",".join(fields[:6] + [f"{best[2]:.6e}"])
        target.write_text("\n".join(lines) + "\n")
    print(f"broken copy {out}: {kind} in {target.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="name in the report, such as abf_lane")
    parser.add_argument("--odb", required=True, help="the database that sign-off's ir step read")
    parser.add_argument("--currents", required=True, help="folder with NET.current.csv for every supply net")
    parser.add_argument("--lef", default=str(KIT_LEF), help="the kit's technology LEF")
    parser.add_argument("--break", dest="broken", nargs=2, metavar=("KIND", "OUT"))
    args = parser.parse_args()
    if args.broken:
        if args.broken[0] not in ("over", "missing", "empty", "layer", "unparsed"):
            parser.error("KIND is over, missing, empty, layer or unparsed")
        break_folder(args)
        return
    run(args)


if __name__ == "__main__":
    main()
