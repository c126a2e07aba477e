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
WORST = 10                  # rows listed for each net and layer
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_UM = 20.0
SLACK_UM = 1e-3
FAULTS = ("over", "missing", "empty", "layer", "unparsed", "via")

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
    """Boxes in um, bucketed in tiles for lookup by point or by box."""

    def __init__(self):
        self.tiles = defaultdict(list)
        self.known = {}

    def add(self, key, box):
        for column in range(int(box[0] // TILE_UM), int(box[2] // TILE_UM) + 1):
            for row in range(int(box[1] // TILE_UM), int(box[3] // TILE_UM) + 1):
                self.tiles[(key, column, row)].append(box)

    def at(self, key, x, y):
        tile = self.tiles.get((key, int(x // TILE_UM), int(y // TILE_UM)), [])
        return [box for box in tile if contains(box, x, y)]

    def over(self, key, area):
        found = {}
        for column in range(int(area[0] // TILE_UM), int(area[2] // TILE_UM) + 1):
            for row in range(int(area[1] // TILE_UM), int(area[3] // TILE_UM) + 1):
                for box in self.tiles.get((key, column, row), []):
                    if overlap(box, area) is not None:
                        found[id(box)] = box
        return list(found.values())


def contains(box, x, y):
    return box[0] - SLACK_UM <= x <= box[2] + SLACK_UM and box[1] - SLACK_UM <= y <= box[3] + SLACK_UM


def overlap(first, second):
    box = (max(first[0], second[0]) - SLACK_UM, max(first[1], second[1]) - SLACK_UM,
           min(first[2], second[2]) + SLACK_UM, min(first[3], second[3]) + SLACK_UM)
    return box if box[0] <= box[2] and box[1] <= box[3] else None


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def um_box(rect, scale, dx=0, dy=0):
    return ((rect.xMin() + dx) / scale, (rect.yMin() + dy) / scale, (rect.xMax() + dx) / scale, (rect.yMax() + dy) / scale)


class NetShapes:
    """Wires and block pins of one supply net by layer, the metal of its vias
    by layer, its vias by cut layer with their cut counts, and the instances
    on the net for their pin shapes."""

    def __init__(self, block, net):
        self.scale = block.getDbUnitsPerMicron()
        self.wires, self.landings, self.vias, self.cells = Shapes(), Shapes(), Shapes(), Shapes()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    self.wires.add(box.getTechLayer().getName(), um_box(box, self.scale))
                    continue
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                cuts = []
                for shape in via.getBoxes():
                    if shape.getTechLayer().getType() == "CUT":
                        cuts.append(shape.getTechLayer().getName())
                    else:
                        self.landings.add(shape.getTechLayer().getName(), um_box(shape, self.scale, x, y))
                if cuts:
                    self.vias.add(cuts[0], um_box(box, self.scale) + (len(cuts),))
        # Sign-off turns the block pins into wires for its solver
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    self.wires.add(box.getTechLayer().getName(), um_box(box, self.scale))
        for iterm in net.getITerms():
            self.cells.add("cells", um_box(iterm.getInst().getBBox(), self.scale) + (iterm,))

    def pins(self, layer, x, y):
        found = []
        for *_, iterm in self.cells.at("cells", x, y):
            if iterm.getId() not in self.cells.known:
                self.cells.known[iterm.getId()] = [(shape_layer.getName(), um_box(rect, self.scale))
                                                   for shape_layer, rect in iterm.getGeometries()]
            found += [box for shape_layer, box in self.cells.known[iterm.getId()]
                      if shape_layer == layer and contains(box, x, y)]
        return found

    # Metal under a node: a wire, else the metal of a via, else a pin
    def metal(self, layer, x, y):
        return self.wires.at(layer, x, y) or self.landings.at(layer, x, y) or self.pins(layer, x, y)

    # The solver places a via's nodes on the nearest nodes of the two shapes
    # that it joins, which can lie a few um off the via (the upper grid's
    # nodes are spaced along its straps). So the row's via is the one of its
    # cut layer that overlaps metal under both nodes, the nearest if several.
    def via(self, cut, first, second):
        (layer0, x0, y0), (layer1, x1, y1) = first, second
        found = {}
        for below in self.metal(layer0, x0, y0):
            for above in self.metal(layer1, x1, y1):
                area = overlap(below, above)
                if area is None:
                    continue
                for box in self.vias.over(cut, area):
                    found[id(box)] = box
        if not found:
            return None
        return min(found.values(), key=lambda box: distance(box, x0, y0) + distance(box, x1, y1))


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


# A row between two shapes of one layer is held to the narrower shape. A row
# into a cell or macro pin is held to the pin's metal, which is pessimistic
# because the solver puts an instance's whole current on one node of its pin.
def judge_net(block, net, path, layers, between):
    """Each row's share of its kit limit, as (share, layer, kind, text)."""
    limits = {layer["name"]: layer for layer in layers}
    rows, problems = read_rows(path)
    if rows is None:
        fail(problems[0])
        return []
    shapes = NetShapes(block, net)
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
            on_wires = [shapes.wires.at(first, x, y) for x, y in ((x0, y0), (x1, y1))]
            both = [box for box in on_wires[0] if box in on_wires[1]]
            kind = "wire"
            if both:
                width = max(across(box, (x0, y0), (x1, y1)) for box in both)
            else:
                ends = []
                for (x, y), boxes in zip(((x0, y0), (x1, y1)), on_wires):
                    if not boxes:
                        boxes = shapes.landings.at(first, x, y)
                    if not boxes:
                        boxes = shapes.pins(first, x, y)
                        kind = "pin"
                    ends.append(max((min(box[2] - box[0], box[3] - box[1]) for box in boxes), default=None))
                if None in ends:
                    problems.append(f"{where}: a node on {first} lies on no wire or pin of {net.getName()}")
                    continue
                width = min(ends)
            counts[kind] += 1
            results.append((1e3 * amps / width / layer["limit"], first, kind,
                            f"{1e3 * amps:.4f} mA over {width:.2f} um from ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"))
            continue
        cut = between.get((first, second))
        if cut is None:
            problems.append(f"{where}: {first} and {second} are not joined by one cut layer")
            continue
        if limits[cut]["limit"] is None:
            problems.append(f"{where}: {cut} has no DC limit in the technology LEF")
            continue
        box = shapes.via(cut, (first, x0, y0), (second, x1, y1))
        if box is None:
            problems.append(f"{where}: no {cut} via of {net.getName()} joins {first} at ({x0:g}, {y0:g}) "
                            f"to {second} at ({x1:g}, {y1:g})")
            continue
        count = box[4]
        counts["via"] += 1
        results.append((1e3 * amps / count / limits[cut]["limit"], cut, "via",
                        f"{1e3 * amps:.4f} mA over {count} cuts at ({(box[0] + box[2]) / 2:g}, "
                        f"{(box[1] + box[3]) / 2:g})"))
    print(f"{net.getName()}: {len(rows)} rows, {counts['wire']} wire segments, {counts['via']} vias, "
          f"{counts['pin']} connections into cell and macro pins, {len(problems)} rows not judged")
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


# The solver's log gives the power that the currents were solved for
def solved_power(folder, net):
    log = folder / current_file(folder, net).name.replace(".current.csv", ".log")
    if log.is_file():
        found = re.search(r"Total power\s*:\s*([0-9.eE+-]+)", log.read_text())
        if found:
            return f"{1e3 * float(found.group(1)):.2f} mW"
    return "not in its log"


# REPORT
def report(args, layers, results, nets):
    order = {layer["name"]: index for index, layer in enumerate(layers)}
    units = {layer["name"]: ("mA/um" if layer["kind"] == "ROUTING" else "mA/cut", layer["limit"]) for layer in layers}
    groups = defaultdict(list)
    for item in results:
        groups[(item[4], item[1])].append(item)
    lines = [f"{args.level}: grid current density against {100 * SHARE:.0f}% of the DC limits of {args.lef}",
             f"database {args.odb}", f"currents {args.currents}"]
    lines += [f"net {net.getName()}: power {solved_power(Path(args.currents), net)}" for net in nets]
    lines += ["", f"{'net':<5} {'layer':<10} {'rows':>8} {'over':>6} {'worst':>8}  kit limit"]
    summary = []
    for (net, layer), items in sorted(groups.items(), key=lambda entry: (entry[0][0], order[entry[0][1]])):
        unit, limit = units[layer]
        over = [item for item in items if item[0] > SHARE]
        worst = max(items, key=lambda item: item[0])
        lines.append(f"{net:<5} {layer:<10} {len(items):>8} {len(over):>6} {100 * worst[0]:7.2f}%  {limit:g} {unit}")
        summary.append((net, layer, len(items), len(over), worst))
        if over:
            fail(f"{layer} of {net} at {100 * worst[0]:.1f}% of the kit's limit, over {100 * SHARE:.0f}% "
                 f"({worst[3]}), with {len(over)} rows over it")
    for (net, layer), items in sorted(groups.items(), key=lambda entry: (entry[0][0], order[entry[0][1]])):
        lines += ["", f"{net} {layer}: worst {min(WORST, len(items))} of {len(items)}"]
        for rank, item in enumerate(sorted(items, key=lambda item: -item[0])[:WORST], start=1):
            lines.append(f"  {rank:>2} {100 * item[0]:7.2f}%  {item[2]:<4}  {item[3]}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"{args.level}: worst row of each net and layer (fails above {100 * SHARE:.0f}%), all in {args.report}")
    for net, layer, count, over, worst in summary:
        print(f"  {net:<5} {layer:<10} {count:>8} rows {over:>4} over {100 * worst[0]:7.2f}%  {worst[2]:<4} {worst[3]}")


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
    report(args, layers, results, nets)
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
    elif kind == "via":
        # The last via row is moved off the die, where no via can join it
        index = max(index for index, line in enumerate(lines[1:], start=1) if line.split(",")[0] != line.split(",")[3])
        fields = lines[index].split(",")
        fields[1:3] = fields[4:6] = ["-10.0000", "-10.0000"]
        lines[index] = ",".join(fields)
        target.write_text("\n".join(lines) + "\n")
    else:
        # The longest wire segment carries a current at 75% of its kit limit
        layers = {layer["name"]: layer for layer in kit_layers(Path(args.lef))}
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
        net = next(net for net in supply_nets(block) if current_file(out, net) == target)
        wires = NetShapes(block, net).wires
        best = None
        for index, line in enumerate(lines[1:], start=1):
            fields = line.split(",")
            if fields[0] != fields[3] or layers.get(fields[0], {}).get("limit") is None:
                continue
            x0, y0, x1, y1 = map(float, fields[1:3] + fields[4:6])
            both = [box for box in wires.at(fields[0], x0, y0) if contains(box, x1, y1)]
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
    parser.add_argument("--report", help="file for the worst rows of each net and layer")
    parser.add_argument("--lef", default=str(KIT_LEF), help="the kit's technology LEF")
    parser.add_argument("--break", dest="broken", nargs=2, metavar=("KIND", "OUT"))
    args = parser.parse_args()
    if args.broken:
        if args.broken[0] not in FAULTS:
            parser.error(f"KIND is one of {', '.join(FAULTS)}")
        break_folder(args)
        return
    if not args.report:
        parser.error("--report is required")
    run(args)


if __name__ == "__main__":
    main()
