import argparse
import math
import os
import re
import sys

import odb

# Planned starting utilization of the lane, held within 3 points. The top's
# outline follows from the lanes, so its utilization is only held under the
# most at which it has routed.
PLANNED_UTILIZATION = {"lane": 56.0}
UTILIZATION_TOLERANCE = 3.0
TOP_UTILIZATION_CEILING = 45.0
MIN_HALO_UM = 10.0
ASPECT = 1.2
ASPECT_TOLERANCE = 0.005
SPINE_UM = 920.0
SITE_UM = 0.48
TRACK_PITCH_UM = 0.42
DIE_AREA_GOAL_UM2 = 7_400_000.0
MAX_CHANNEL_UM = 25.0
TOP_KEEP_OUT_UM = 3.0       # the floorplan's narrowest keep-out, at SRAM pins and lane edges
LANE_MASTER = "abf_lane"
LANE_CORNERS = {"u_lane0": ("north", "west", "R0"), "u_lane1": ("north", "east", "MY"),
                "u_lane2": ("south", "west", "MX"), "u_lane3": ("south", "east", "R180")}
LEGAL_ORIENTS = {"R0", "MX", "MY", "R180"}
PLAIN_FLOP = re.compile(r"^sg13g2_df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PASSING = re.compile(r"^sg13g2_(buf|dlygate)")
FIRST_STAGE = re.compile(r"(^|[./])stage1(\\?\[\d+\\?\])?($|[.$/_])")

LANE = {
    "chains": 4,
    "max_layer": "Metal5",
    "edges": {"east": ["rx_*", "tx_*", "scan_*", "clk_core", "rst_core_n"]},
    "south_end": True,
}
TOP = {
    "chains": 24,
    "max_layer": "TopMetal1",
    "edges": {"north": ["snap_*", "reg_*", "clk_*", "rst_*", "scan_in*", "scan_en", "scan_mode"],
              "south": ["mom_*", "scan_out*"]},
    "south_end": False,
}

failures = []


def check(ok, message):
    if not ok:
        failures.append(message)
    return ok


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(inner, outer):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def overlap(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


# UTILIZATION
# Cell and macro area over the core, where the top's core leaves out the
# lanes' footprints.
def utilization(block):
    core = block.getCoreArea()
    lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == LANE_MASTER]
    used = sum(area(block, inst.getMaster()) for inst in block.getInsts()
               if inst.getMaster().getName() != LANE_MASTER)
    free = um(block, core.dx()) * um(block, core.dy()) - sum(area(block, inst.getMaster()) for inst in lanes)
    return 100 * used / free


def starting_utilization(name, path):
    db, block = load(path)
    value = utilization(block)
    if name == "top":
        check(value <= TOP_UTILIZATION_CEILING,
              f"top: starting utilization {value:.1f}% is over {TOP_UTILIZATION_CEILING:.0f}%")
        print(f"top: starting utilization {value:.1f}%, at most {TOP_UTILIZATION_CEILING:.0f}%")
        return
    planned = PLANNED_UTILIZATION[name]
    low, high = planned - UTILIZATION_TOLERANCE, planned + UTILIZATION_TOLERANCE
    check(low <= value <= high, f"{name}: starting utilization {value:.1f}% is outside {low:.0f}..{high:.0f}%")
    print(f"{name}: starting utilization {value:.1f}%, planned {planned:.0f}%")


# MACROS AND KEEP-OUTS
def macros(name, block):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(found, f"{name}: no SRAM found")
    area_box = block.getCoreArea()
    core = (area_box.xMin(), area_box.yMin(), area_box.xMax(), area_box.yMax())
    for inst in found:
        label = f"{name}: {inst.getName()}"
        check(inst.getOrient() in LEGAL_ORIENTS, f"{label} is oriented {inst.getOrient()}, not R0, MX, MY or R180")
        check(inst.isFixed(), f"{label} is not fixed")
        box = inst.getBBox()
        check(inside(rect(inst), core), f"{label} lies outside the core")
        halo = inst.getHalo()
        if check(halo is not None, f"{label} has no halo"):
            sides = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()]
            check(min(sides) >= MIN_HALO_UM * block.getDbUnitsPerMicron(),
                  f"{label} has a halo under {MIN_HALO_UM} um")
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    check(len(soft) >= 2 * (len(found) - 1) if len(found) > 1 else True,
          f"{name}: {len(soft)} soft blockages for the mouths of {len(found) - 1} channels")

    for index, inst in enumerate(found):
        for other in found[index + 1:]:
            check(not overlap(rect(inst), rect(other)), f"{name}: {inst.getName()} overlaps {other.getName()}")

    # No cell within a halo
    intruders = 0
    for inst in found:
        halo = inst.getHalo()
        if halo is None:
            continue
        box = inst.getBBox()
        keep_out = (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                    box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        for cell in block.getInsts():
            if cell.getMaster().isBlock() or not cell.isPlaced():
                continue
            if overlap(keep_out, rect(cell)):
                intruders += 1
    check(intruders == 0, f"{name}: {intruders} cells inside SRAM halos")
    return found


def lane_stack(block, found):
    weights = [inst for inst in found if "64x64" in inst.getMaster().getName()]
    stores = [inst for inst in found if "256x48" in inst.getMaster().getName()]
    if not check(len(weights) == 1 and len(stores) == 2, "lane: expected one weight and two snapshot SRAMs"):
        return
    top = max(inst.getBBox().yMax() for inst in stores)
    check(weights[0].getBBox().yMin() >= top, "lane: the weight SRAM is not the outermost strip")
    check(all(inst.getOrient() == "R0" for inst in found), "lane: an SRAM is not R0, so its pins do not face the logic")


# TOP OUTLINE, LANES AND SPINE
# The outline is W = 2 x lane width + 920 um on the site grid and H = W / 1.2
# on the horizontal track grid, within the die-area goal.
def top_outline(block):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    aspect = width / height
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          f"top: the die is {width:.2f} x {height:.2f} um, aspect {aspect:.3f} and not {ASPECT}:1")
    lane = block.getDb().findMaster(LANE_MASTER)
    if check(lane is not None, "top: no lane master in the database"):
        planned_width = math.ceil((2 * um(block, lane.getWidth()) + SPINE_UM) / SITE_UM - 1e-9) * SITE_UM
        planned_height = round(planned_width / ASPECT / TRACK_PITCH_UM) * TRACK_PITCH_UM
        check(abs(width - planned_width) < 0.001 and abs(height - planned_height) < 0.001,
              f"top: the die is {width:.2f} x {height:.2f} um, not the outline of the lanes and spine "
              f"({planned_width:.2f} x {planned_height:.2f} um)")
    check(width * height <= DIE_AREA_GOAL_UM2,
          f"top: the die is {width * height:.0f} um2, over the goal of {DIE_AREA_GOAL_UM2:.0f} um2")
    print(f"top: die {width:.2f} x {height:.2f} um ({width * height:.0f} um2), aspect {aspect:.3f}")


def top_lanes(block):
    die = block.getDieArea()
    lanes = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == LANE_MASTER}
    check(sorted(lanes) == sorted(LANE_CORNERS), f"top: lanes {sorted(lanes)}, not {sorted(LANE_CORNERS)}")
    for name, (side, end, orient) in LANE_CORNERS.items():
        inst = lanes.get(name)
        if inst is None:
            continue
        box = inst.getBBox()
        check(inst.getOrient() == orient, f"top: {name} is {inst.getOrient()}, not {orient}")
        check(inst.isFixed(), f"top: {name} is not fixed")
        flush = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                 "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
        check(flush[side] and flush[end], f"top: {name} is not in the {side}{end} corner of the die")
    return lanes


# Between the north and south lanes of each side lies either a plain channel
# of at most 25 um, with no rows or cells, or an arm of the top with rows.
def channels(block, lanes):
    for north, south in (("u_lane0", "u_lane2"), ("u_lane1", "u_lane3")):
        if north not in lanes or south not in lanes:
            continue
        upper, lower = lanes[north].getBBox(), lanes[south].getBBox()
        gap = (max(upper.xMin(), lower.xMin()), lower.yMax(), min(upper.xMax(), lower.xMax()), upper.yMin())
        height = um(block, gap[3] - gap[1])
        rows = [row for row in block.getRows() if overlap(gap, rect(row))]
        cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()
                 and overlap(gap, rect(inst))]
        if height <= MAX_CHANNEL_UM + 1e-3:
            check(not rows and not cells, f"top: the channel between {north} and {south} holds "
                                          f"{len(rows)} rows and {len(cells)} cells")
            print(f"top: plain channel of {height:.2f} um between {north} and {south}")
        else:
            check(rows, f"top: {height:.2f} um between {north} and {south}, over {MAX_CHANNEL_UM:.0f} um "
                        f"with no rows, so a channel and not an arm of the top")
            print(f"top: arm of the top, {height:.2f} um between {north} and {south}, with {len(rows)} rows "
                  f"and {len(cells)} cells")


# The SRAM strips lie in the spine between the lanes or in an arm between a
# north and a south lane, each with its pin edge toward the die's centre
# line. The kit's SRAMs have their pins on the bottom edge when placed R0.
def spine_srams(block, lanes):
    die = block.getDieArea()
    west = max((inst.getBBox().xMax() for inst in lanes.values() if inst.getBBox().xMin() == die.xMin()),
               default=die.xMin())
    east = min((inst.getBBox().xMin() for inst in lanes.values() if inst.getBBox().xMax() == die.xMax()),
               default=die.xMax())
    arm_low = max((inst.getBBox().yMax() for inst in lanes.values() if inst.getBBox().yMin() == die.yMin()),
                  default=die.yMin())
    arm_high = min((inst.getBBox().yMin() for inst in lanes.values() if inst.getBBox().yMax() == die.yMax()),
                   default=die.yMax())
    centre = (die.yMin() + die.yMax()) / 2
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() not in lanes]
    check(srams, "top: no SRAM found")
    for inst in srams:
        box = inst.getBBox()
        label = f"top: {inst.getName()}"
        check(inst.getOrient() in LEGAL_ORIENTS, f"{label} is oriented {inst.getOrient()}, not R0, MX, MY or R180")
        check(inst.isFixed(), f"{label} is not fixed")
        in_spine = west <= box.xMin() and box.xMax() <= east
        in_arm = arm_low <= box.yMin() and box.yMax() <= arm_high
        check(in_spine or in_arm, f"{label} is neither in the spine nor in an arm between the lanes")
        north = (box.yMin() + box.yMax()) / 2 > centre
        facing = ("R0", "MY") if north else ("MX", "R180")
        check(inst.getOrient() in facing, f"{label} is {inst.getOrient()}, so its pins face away from the centre line")
        print(f"top: {inst.getName()} {inst.getOrient()} at {um(block, box.xMin()):.2f} {um(block, box.yMin()):.2f}")
    macros = srams + list(lanes.values())
    for index, inst in enumerate(macros):
        for other in macros[index + 1:]:
            check(not overlap(rect(inst), rect(other)), f"top: {inst.getName()} overlaps {other.getName()}")
    return macros


def top_keep_outs(block, macros):
    margin = int(TOP_KEEP_OUT_UM * block.getDbUnitsPerMicron())
    zones = [(inst.getName(), (inst.getBBox().xMin() - margin, inst.getBBox().yMin() - margin,
                               inst.getBBox().xMax() + margin, inst.getBBox().yMax() + margin)) for inst in macros]
    intruders = {}
    for cell in block.getInsts():
        if cell.getMaster().isBlock() or not cell.isPlaced():
            continue
        for name, zone in zones:
            if overlap(zone, rect(cell)):
                intruders.setdefault(name, []).append(cell.getName())
    for name, cells in sorted(intruders.items()):
        check(False, f"top: {len(cells)} cells within {TOP_KEEP_OUT_UM:g} um of {name}, for example {cells[0]}")


# PINS
def pins(name, block, rules):
    die = block.getDieArea()
    for edge, patterns in rules["edges"].items():
        for bterm in block.getBTerms():
            if not any(re.fullmatch(pattern.replace("*", ".*"), bterm.getName()) for pattern in patterns):
                continue
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not check(boxes, f"{name}: port {bterm.getName()} is not placed"):
                continue
            box = boxes[0]
            side = {"east": box.xMax() == die.xMax(), "west": box.xMin() == die.xMin(),
                    "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}[edge]
            check(side, f"{name}: port {bterm.getName()} is not on the {edge} edge")
            if rules["south_end"]:
                check(box.yMax() <= die.yMin() + die.dy() // 2,
                      f"{name}: port {bterm.getName()} is not at the south end of the edge")


# SCAN
def sinks(net):
    """Signal loads of a net, through buffers and delay cells."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found.extend(("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if PASSING.match(inst.getMaster().getName()):
                stack.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
            else:
                found.append(("pin", term))
    return found


def driven_by_port(term, port):
    """Whether an input pin is driven from a port, through buffers."""
    net = term.getNet()
    for _ in range(1000):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1 or not PASSING.match(drivers[0].getInst().getMaster().getName()):
            return False
        inputs = [pin for pin in drivers[0].getInst().getITerms() if pin.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


def scan(name, block, rules):
    insts = list(block.getInsts())
    plain = [inst.getName() for inst in insts if PLAIN_FLOP.match(inst.getMaster().getName())]
    check(not plain, f"{name}: {len(plain)} flops are not scan flops, for example {plain[:1]}")
    flops = {inst.getName() for inst in insts if SCAN_FLOP.match(inst.getMaster().getName())}

    off = [inst.getName() for inst in insts if SCAN_FLOP.match(inst.getMaster().getName())
           and not driven_by_port(inst.findITerm("SCE"), "scan_en")]
    check(not off, f"{name}: {len(off)} scan flops have SCE off scan_en, for example {off[:1]}")
    gates = [inst for inst in insts if inst.getMaster().getName() == "sg13g2_slgcp_1"]
    off = [inst.getName() for inst in gates if not driven_by_port(inst.findITerm("SCE"), "scan_en")]
    check(not off, f"{name}: {len(off)} clock gates have SCE off scan_en, for example {off[:1]}")

    chained = set()
    chains = 0
    for bit in range(rules["chains"]):
        port = block.findBTerm(f"scan_in[{bit}]")
        if not check(port is not None, f"{name}: no port scan_in[{bit}]"):
            continue
        net = port.getNet()
        last = None
        length = 0
        through = []
        while True:
            loads = [load for load in sinks(net) if load[0] == "port" or load[1].getMTerm().getName() == "SCD"
                     or (load[1].getInst().getMaster().isBlock() and load[1].getMTerm().getName().startswith("scan_in"))]
            shifts = [load for load in loads if load[0] == "pin"]
            outs = [load for load in loads if load[0] == "port" and load[1].getName().startswith("scan_out")]
            # A lane's own chains are checked in the lane, so the top's chain
            # goes on from the lane's scan_out of the same index.
            if len(shifts) == 1 and shifts[0][1].getInst().getMaster().isBlock():
                lane = shifts[0][1].getInst()
                pin = shifts[0][1].getMTerm().getName().replace("scan_in", "scan_out")
                if not check(lane.getName() not in through, f"{name}: chain {bit} enters {lane.getName()} twice"):
                    break
                through.append(lane.getName())
                check(f"{lane.getName()}/{pin}" == f"u_lane{bit // 4}/scan_out[{bit % 4}]",
                      f"{name}: chain {bit} runs through {lane.getName()}/{pin}, not u_lane{bit // 4}/scan_out[{bit % 4}]")
                out = lane.findITerm(pin)
                net = out.getNet() if out is not None else None
                if not check(net is not None, f"{name}: chain {bit} ends at {lane.getName()}/{pin}"):
                    break
                continue
            if len(shifts) == 1:
                flop = shifts[0][1].getInst()
                if not check(flop.getName() not in chained, f"{name}: {flop.getName()} is in two chains"):
                    break
                chained.add(flop.getName())
                last = flop
                length += 1
                net = flop.findITerm("Q").getNet()
                continue
            if outs and check(outs[0][1].getName() == f"scan_out[{bit}]",
                              f"{name}: chain {bit} ends on {outs[0][1].getName()}"):
                chains += 1
                if last is not None:
                    check(not FIRST_STAGE.search(last.getName()),
                          f"{name}: chain {bit} ends on a synchronizer's first stage {last.getName()}")
            else:
                check(False, f"{name}: chain {bit} breaks after {length} flops")
            break
        print(f"{name}: chain {bit}: {length} flops" + (f", through {', '.join(through)}" if through else ""))
    check(chains == rules["chains"], f"{name}: {chains} complete chains, not {rules['chains']}")
    missing = flops - chained
    check(not missing, f"{name}: {len(missing)} scan flops are in no chain, for example {sorted(missing)[:1]}")
    print(f"{name}: {len(flops)} scan flops, {len(gates)} clock gates")


# SUPPLIES
def supplies(name, block):
    nets = {net.getName(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    check("VDD" in nets and "VSS" in nets, f"{name}: supply nets VDD and VSS are missing")
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not loose, f"{name}: {len(loose)} supply pins unconnected, first {loose[:3]}")
    for net in nets.values():
        check(net.isSpecial() and len(net.getSWires()) > 0, f"{name}: supply net {net.getName()} has no grid")


# SETTINGS
def settings(name, config, rules):
    text = open(config).read()
    found = dict(re.findall(r"^export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)", text, re.M))
    check(found.get("MAX_ROUTING_LAYER") == rules["max_layer"],
          f"{name}: MAX_ROUTING_LAYER is {found.get('MAX_ROUTING_LAYER')}, not {rules['max_layer']}")
    check(found.get("MIN_ROUTING_LAYER") == "Metal2",
          f"{name}: MIN_ROUTING_LAYER is {found.get('MIN_ROUTING_LAYER')}, not Metal2")


def level(name, placed, floorplan, config, rules):
    if not check(all((placed, floorplan, config)), f"{name}: give the placed database, the floorplan and the config"):
        return
    starting_utilization(name, floorplan)
    db, block = load(placed)
    print(f"{name}: placed utilization {utilization(block):.1f}%, with scan, repair and clock buffers")
    if name == "lane":
        lane_stack(block, macros(name, block))
    else:
        top_outline(block)
        lanes = top_lanes(block)
        channels(block, lanes)
        top_keep_outs(block, spine_srams(block, lanes))
    pins(name, block, rules)
    supplies(name, block)
    scan(name, block, rules)
    settings(name, config, rules)


# A COPY WITH KNOWN FAULTS
def break_copy(source, out):
    db, block = load(source)
    sram = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    sram.setPlacementStatus("PLACED")
    sram.setOrient("R90")
    sram.setPlacementStatus("FIRM")
    gate = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1")
    gate.findITerm("SCE").disconnect()
    gate.findITerm("SCE").connect(odb.dbNet_create(block, "broken_test_enable"))
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdfrbp"))
    flop.findITerm("VDD").disconnect()
    bpin = block.findBTerm("rx_valid").getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    die = block.getDieArea()
    odb.dbBox_destroy(box)
    odb.dbBox_create(bpin, layer, die.xMin(), die.yMax() // 2, die.xMin() + 1000, die.yMax() // 2 + 200)
    odb.write_db(db, out)
    print(f"broken copy: {sram.getName()} rotated R90, {gate.getName()} SCE off scan_en, "
          f"{flop.getName()} VDD unconnected, rx_valid on the west edge")


def break_top_copy(source, out):
    db, block = load(source)
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 100 * scale, die.yMax()))

    def move(inst, orient=None, dy=0):
        inst.setPlacementStatus("PLACED")
        if orient:
            inst.setOrient(orient)
        x, y = inst.getLocation()
        inst.setLocation(x, y + dy)
        inst.setPlacementStatus("FIRM")

    move(block.findInst("u_lane1"), orient="R0")
    move(block.findInst("u_lane2"), dy=10 * scale)
    bank = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and "g_bank" in inst.getName()
                and inst.getOrient() == "R0")
    move(bank, orient="MX")
    fifo = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and "out_fifo" in inst.getName())
    cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_buf"))
    cell.setLocation(fifo.getBBox().xMin(), fifo.getBBox().yMax() + scale)
    bpin = block.findBTerm("mom_tvalid").getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    odb.dbBox_destroy(box)
    odb.dbBox_create(bpin, layer, die.xMax() // 2, die.yMax() - 400, die.xMax() // 2 + 400, die.yMax())
    block.findInst("u_lane2").findITerm("scan_out[1]").disconnect()
    odb.write_db(db, out)
    print(f"broken copy: die 100 um wider, u_lane1 R0, u_lane2 10 um north, {bank.getName()} MX, "
          f"{cell.getName()} beside {fifo.getName()}, mom_tvalid on the north edge, u_lane2/scan_out[1] open")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane")
    parser.add_argument("--lane-floorplan")
    parser.add_argument("--lane-config")
    parser.add_argument("--top")
    parser.add_argument("--top-floorplan")
    parser.add_argument("--top-config")
    parser.add_argument("--break", dest="broken", nargs=2, metavar=("DB", "OUT"))
    parser.add_argument("--break-top", dest="broken_top", nargs=2, metavar=("DB", "OUT"))
    args = parser.parse_args()

    if args.broken:
        break_copy(*args.broken)
        return
    if args.broken_top:
        break_top_copy(*args.broken_top)
        return
    if not args.lane and not args.top:
        parser.error("give --lane, --top or both")
    if args.lane:
        level("lane", args.lane, args.lane_floorplan, args.lane_config, LANE)
    if args.top:
        level("top", args.top, args.top_floorplan, args.top_config, TOP)

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
