import argparse
import os
import re
import sys

import odb

UTILIZATION = (53.0, 59.0)
MIN_HALO_UM = 10.0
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
def starting_utilization(name, path):
    db, block = load(path)
    core = block.getCoreArea()
    used = sum(area(block, inst.getMaster()) for inst in block.getInsts())
    value = 100 * used / (um(block, core.dx()) * um(block, core.dy()))
    low, high = UTILIZATION
    check(low <= value <= high, f"{name}: starting utilization {value:.1f}% is outside {low}..{high}%")
    print(f"{name}: starting utilization {value:.1f}%")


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
        while True:
            loads = [load for load in sinks(net)
                     if (load[0] == "pin" and load[1].getMTerm().getName() == "SCD") or load[0] == "port"]
            shifts = [load for load in loads if load[0] == "pin"]
            outs = [load for load in loads if load[0] == "port" and load[1].getName().startswith("scan_out")]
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
        print(f"{name}: chain {bit}: {length} flops")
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
    found = macros(name, block)
    if name == "lane":
        lane_stack(block, found)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane")
    parser.add_argument("--lane-floorplan")
    parser.add_argument("--lane-config")
    parser.add_argument("--top")
    parser.add_argument("--top-floorplan")
    parser.add_argument("--top-config")
    parser.add_argument("--break", dest="broken", nargs=2, metavar=("DB", "OUT"))
    args = parser.parse_args()

    if args.broken:
        break_copy(*args.broken)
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
