import argparse
import re
import sys

# LINK REPEATERS
# A link net runs from a lane pin on the spine's edge to its register in the
# top, and placement's repair buffered such nets in fanout trees that left
# 2.8 ns of slew at u_lane3/rx_last (first routed pass). After global
# placement each link net longer than one repeater step gets a chain of
# sg13g2_buf_4 along its route: level with the lane pin into the spine, then
# up or down to its register (the centre of its loads, for a lane input). The
# last repeater drives every load. Repair and legalization follow.
REPEATER = "sg13g2_buf_4"
STEP = 350.0
LINK_PINS = r"^(rx_|tx_)"


def load(path):
    global tech
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return design, design.getBlock()


def centre(terms):
    points = [term.getAvgXY()[1:] for term in terms]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def route_points(start, corner, end, count):
    # Evenly spaced points on the path from start through corner to end
    legs = [(start, corner), (corner, end)]
    lengths = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in legs]
    points = []
    for index in range(1, count + 1):
        along = sum(lengths) * index / (count + 1)
        (a, b), first = (legs[0], along) if along <= lengths[0] else (legs[1], along - lengths[0])
        share = first / max(abs(b[0] - a[0]) + abs(b[1] - a[1]), 1)
        points.append((int(a[0] + share * (b[0] - a[0])), int(a[1] + share * (b[1] - a[1]))))
    return points


def add_chain(block, master, net, driver, loads, lane_pin, name):
    start = driver.getAvgXY()[1:]
    end = centre(loads)
    top_point = end if driver.getInst().getMaster().isBlock() else start
    corner = (top_point[0], lane_pin.getAvgXY()[2])
    dbu = block.getDbUnitsPerMicron()
    length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu
    count = int(length // STEP)
    if count == 0:
        return 0
    for term in loads:
        term.disconnect()
    source = net
    for index, (x, y) in enumerate(route_points(start, corner, end, count)):
        repeater = odb.dbInst_create(block, master, f"{name}_{index}")
        repeater.setLocation(x, y)
        repeater.setPlacementStatus("PLACED")
        repeater.findITerm("A").connect(source)
        source = odb.dbNet_create(block, f"{name}_{index}_net")
        repeater.findITerm("X").connect(source)
    for term in loads:
        term.connect(source)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design, block = load(args.input)
    master = block.getDb().findMaster(REPEATER)
    if master is None:
        sys.exit(f"link repeaters: no {REPEATER} in the library")
    nets = 0
    repeaters = 0
    for lane in block.getInsts():
        if lane.getMaster().getName() != "abf_lane":
            continue
        for pin in lane.getITerms():
            net = pin.getNet()
            if net is None or not re.match(LINK_PINS, pin.getMTerm().getName()):
                continue
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            loads = [term for term in net.getITerms() if term.isInputSignal()]
            if not loads and not net.getBTerms():
                continue
            if len(drivers) != 1 or not loads or net.getBTerms():
                sys.exit(f"link repeaters: {net.getName()} at {lane.getName()}/{pin.getMTerm().getName()} "
                         f"has {len(drivers)} drivers and {len(loads)} loads")
            name = "link_repeater_" + re.sub(r"\W", "_", f"{lane.getName()}_{pin.getMTerm().getName()}")
            added = add_chain(block, master, net, drivers[0], loads, pin, name)
            if added:
                nets += 1
                repeaters += added
    print(f"link repeaters: {repeaters} repeaters on {nets} link nets, one every {STEP:.0f} um or less")
    design.writeDb(args.output)


if __name__ == "__main__":
    import odb
    from openroad import Design, Tech
    main()
