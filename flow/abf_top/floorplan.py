import argparse
import math
import re
import sys

# OUTLINE
# The die is 1.2:1, wider than tall. The four lanes sit at its corners, flush
# with the north and south edges, so the height follows from the lane height
# and the 25 um channel between north and south lanes, H = 2 * lane_h + 25.
# The width is then W = 1.2 * H, which leaves a spine of W - 2 * lane_w
# between the west and east lanes. The spine must hold the 784.48 um SRAM
# strips lying east to west with room at their ends, so it is at least 810 um.
# Where a wide lane would leave a thinner spine, the width is raised to
# W = 2 * lane_w + 810 and the height to H = W / 1.2. Last, the top's own area,
# the die less the four lanes, must hold the top's cells and SRAMs at 45%
# starting utilization, W * W / 1.2 - 4 * lane_w * lane_h >= area / 0.45, or
# the die grows further at 1.2:1. The lanes start at 56%, but the solver's
# register files are far denser in wires: placed at 62.5%, the top overflowed
# global routing on half of its tiles. Any height beyond 2 * lane_h + 25 becomes a
# horizontal arm of the top between the north and south lanes.
ASPECT = 1.2
CHANNEL = 25.0
SPINE_MIN = 810.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005
UTILIZATION = 0.45

# SRAM STACK
# Steering memory and bank A lie north of the centre line with their pins to
# the south, bank B and the output FIFO south of it with their pins to the
# north, so every pin row faces the solver between them.
SRAM_ROLES = [
    ("steering", r"u_solver/u_steering/", "R0"),
    ("bank_a", r"u_solver/g_bank\\?\[0\\?\]", "R0"),
    ("bank_b", r"u_solver/g_bank\\?\[1\\?\]", "MX"),
    ("output_fifo", r"u_out_fifo/", "MX"),
]
PAIR_GAP = 80.0           # room for the outer SRAM's pin wiring, read register and hold buffers
SRAM_HALO = 6.0
PAIR_BAND = 25.0          # beside the outer SRAM's pins: its read register and hold buffers
SRAM_PIN_HALO = 3.0
LANE_HALO = 3.0

# Units outside the SRAM stack: the input side and register port north of it,
# the output stage south of it. Every other cell works beside the lane links
# (demultiplexer, arbiters, solver, moment collector) in the centre region.
NORTH_UNITS = r"^(u_snap_in|u_input_fifo|u_reg_port|u_regs)/"
SOUTH_UNITS = r"^u_out_fifo/"
REGION_DENSITY = 0.55
OUTER_MIN = 100.0

# Input and output registers are held this close to their die edge.
IO_REGION_DEPTH = 50.0

LANE_CORNERS = {
    0: ("north", "west", "R0"),
    1: ("north", "east", "MY"),
    2: ("south", "west", "MX"),
    3: ("south", "east", "R180"),
}
NORTH_PORTS = r"^(snap_|reg_)"
SOUTH_PORTS = r"^mom_"


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def outline(lane_width, lane_height, top_area):
    height = max(2 * lane_height + CHANNEL, (2 * lane_width + SPINE_MIN) / ASPECT)
    height = max(height, math.sqrt((top_area / UTILIZATION + 4 * lane_width * lane_height) / ASPECT))
    width = snap_up(ASPECT * height, SITE_WIDTH)
    # The die's edges lie on the kit's manufacturing grid of 5 nm; the flow
    # refuses a die that does not contain its core once that is snapped.
    return width, round(snap_up(height, MANUFACTURING_GRID), 3)


# DIE SIZE
def write_size(args):
    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    lane = block.getDb().findMaster("abf_lane")
    lane_width = lane.getWidth() / dbu
    lane_height = lane.getHeight() / dbu
    cells = 0.0
    srams = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.getName().startswith("RM_IHPSG13"):
            srams += area
        elif not master.isBlock():
            cells += area
    width, height = outline(lane_width, lane_height, cells + srams)
    top_area = width * height - 4 * lane_width * lane_height
    with open(args.out, "w") as out:
        out.write(f"0 0 {width:.3f} {height:.3f}\n")
    print(f"floorplan: lane {lane_width:.2f} x {lane_height:.2f} um, top cells {cells:.0f} um2, "
          f"SRAMs {srams:.0f} um2")
    print(f"floorplan: die {width:.2f} x {height:.2f} um (aspect {width / height:.3f}), "
          f"spine {width - 2 * lane_width:.2f} um, between north and south lanes {height - 2 * lane_height:.2f} um, "
          f"top utilization {100 * (cells + srams) / top_area:.1f}%")


# PLACEMENT
class Floorplan:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.width = self.um(die.xMax())
        self.height = self.um(die.yMax())

    def um(self, value):
        return value / self.dbu

    def dbu_of(self, value):
        return int(round(value * self.dbu))

    def blockage(self, x1, y1, x2, y2):
        if x2 - x1 > 0.01 and y2 - y1 > 0.01:
            odb.dbBlockage_create(self.block, self.dbu_of(x1), self.dbu_of(y1),
                                  self.dbu_of(x2), self.dbu_of(y2))

    def clear_rows(self, x1, y1, x2, y2):
        # Rows in a slice too narrow for a supply strap would leave their rails
        # unconnected, so they are cut away along with the cells.
        box = odb.Rect(self.dbu_of(x1), self.dbu_of(y1), self.dbu_of(x2), self.dbu_of(y2))
        for row in list(self.block.getRows()):
            bounds = row.getBBox()
            if (bounds.xMax() <= box.xMin() or bounds.xMin() >= box.xMax()
                    or bounds.yMax() <= box.yMin() or bounds.yMin() >= box.yMax()):
                continue
            site = row.getSite()
            step = row.getSpacing()
            origin_x, origin_y = row.getOrigin()
            pieces = []
            left_sites = (box.xMin() - bounds.xMin()) // step
            if left_sites > 0:
                pieces.append((origin_x, left_sites))
            right_start = origin_x + -(-(box.xMax() - bounds.xMin()) // step) * step
            right_sites = (bounds.xMax() - right_start) // step
            if right_sites > 0:
                pieces.append((right_start, right_sites))
            name = row.getName()
            orient = row.getOrient()
            direction = row.getDirection()
            odb.dbRow_destroy(row)
            for index, (start, sites) in enumerate(pieces):
                odb.dbRow_create(self.block, f"{name}_{index}", site, start, origin_y, orient,
                                 direction, sites, step)

    def place(self, inst, x, y, orient):
        inst.setOrient(orient)
        inst.setLocation(self.dbu_of(x), self.dbu_of(y))
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        print(f"floorplan: {inst.getName()} ({inst.getMaster().getName()}) {orient} at "
              f"{self.um(box.xMin()):.2f} {self.um(box.yMin()):.2f} .. {self.um(box.xMax()):.2f} {self.um(box.yMax()):.2f}")

    def cell_area(self, pattern=None, exclude=None):
        area = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                continue
            if pattern and not re.search(pattern, inst.getName()):
                continue
            if exclude and re.search(exclude, inst.getName()):
                continue
            area += master.getWidth() * master.getHeight()
        return area / self.dbu ** 2


def find_lanes(block):
    lanes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "abf_lane":
            match = re.search(r"u_lane(\d)", inst.getName())
            if not match or int(match.group(1)) not in LANE_CORNERS:
                sys.exit(f"floorplan: lane instance {inst.getName()} has no face number")
            lanes[int(match.group(1))] = inst
    if sorted(lanes) != [0, 1, 2, 3]:
        sys.exit(f"floorplan: expected u_lane0 to u_lane3, found {sorted(lanes)}")
    return lanes


def find_srams(block):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
    roles = {}
    for role, pattern, orient in SRAM_ROLES:
        matches = [inst for inst in srams
                   if re.search(pattern, inst.getName()) or re.search(pattern, inst.getMaster().getName())]
        if len(matches) != 1:
            names = ", ".join(inst.getName() for inst in srams)
            sys.exit(f"floorplan: {len(matches)} SRAMs match the {role} pattern '{pattern}' among {names}")
        roles[role] = (matches[0], orient)
    if len(srams) != len(SRAM_ROLES):
        sys.exit(f"floorplan: {len(srams)} SRAMs at the top, {len(SRAM_ROLES)} expected")
    return roles


def link_pin_reach(plan, lane):
    # Distance from the die's centre line to the farthest link pin of a placed lane
    centre = plan.height / 2
    reach = 0.0
    for iterm in lane.getITerms():
        if re.match(r"(rx_|tx_)", iterm.getMTerm().getName()):
            box = iterm.getBBox()
            reach = max(reach, abs(plan.um(box.yMin() + box.yMax()) / 2 - centre))
    return reach


def check_pins_face_spine(plan, lane):
    lane_box = lane.getBBox()
    lane_x = plan.um(lane_box.xMin() + lane_box.xMax()) / 2
    lane_y = plan.um(lane_box.yMin() + lane_box.yMax()) / 2
    xs, ys = [], []
    for iterm in lane.getITerms():
        if re.match(r"(rx_|tx_|clk_core|scan_)", iterm.getMTerm().getName()):
            box = iterm.getBBox()
            xs.append(plan.um(box.xMin() + box.xMax()) / 2)
            ys.append(plan.um(box.yMin() + box.yMax()) / 2)
    pin_x = sum(xs) / len(xs)
    pin_y = sum(ys) / len(ys)
    towards_spine = abs(pin_x - plan.width / 2) < abs(lane_x - plan.width / 2)
    towards_centre = abs(pin_y - plan.height / 2) < abs(lane_y - plan.height / 2)
    if not (towards_spine and towards_centre):
        sys.exit(f"floorplan: the link pins of {lane.getName()} do not face the spine and the centre line")


def io_registers(block, port_pattern):
    # Flops that capture an input port or drive an output port directly
    registers = set()
    for bterm in block.getBTerms():
        if not re.match(port_pattern, bterm.getName()) or bterm.getNet() is None:
            continue
        for iterm in bterm.getNet().getITerms():
            master = iterm.getInst().getMaster()
            pin = iterm.getMTerm().getName()
            if master.isSequential() and pin in ("D", "Q"):
                registers.add(iterm.getInst())
    return registers


def hold_near_edge(plan, name, registers, x1, y1, x2, y2):
    region = odb.dbRegion_create(plan.block, name)
    odb.dbBox_create(region, plan.dbu_of(x1), plan.dbu_of(y1), plan.dbu_of(x2), plan.dbu_of(y2))
    for inst in registers:
        region.addInst(inst)
    print(f"floorplan: region {name} holds {len(registers)} registers")


def place_all(args):
    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()
    plan = Floorplan(block)

    # LANES
    lanes = find_lanes(block)
    lane_master = lanes[0].getMaster()
    lane_width = plan.um(lane_master.getWidth())
    lane_height = plan.um(lane_master.getHeight())
    for face, inst in sorted(lanes.items()):
        side, end, orient = LANE_CORNERS[face]
        x = 0.0 if end == "west" else plan.width - lane_width
        y = plan.height - lane_height if side == "north" else 0.0
        plan.place(inst, x, y, orient)
        check_pins_face_spine(plan, inst)

    spine_west = lane_width
    spine_east = plan.width - lane_width
    north_lane_bottom = plan.height - lane_height
    gap = north_lane_bottom - lane_height
    print(f"floorplan: spine {spine_east - spine_west:.2f} um wide, {gap:.2f} um between north and south lanes")

    # LANE HALOS AND CHANNEL
    # The channel between north and south lanes stays free of cells, unless the
    # outline made it an arm of the top.
    for x1, x2 in ((0.0, lane_width), (spine_east, plan.width)):
        if gap <= CHANNEL + 0.01:
            plan.blockage(x1, lane_height, x2, north_lane_bottom)
            plan.clear_rows(x1, lane_height, x2, north_lane_bottom)
    plan.blockage(spine_west, 0.0, spine_west + LANE_HALO, lane_height + LANE_HALO)
    plan.blockage(spine_west, north_lane_bottom - LANE_HALO, spine_west + LANE_HALO, plan.height)
    plan.blockage(spine_east - LANE_HALO, 0.0, spine_east, lane_height + LANE_HALO)
    plan.blockage(spine_east - LANE_HALO, north_lane_bottom - LANE_HALO, spine_east, plan.height)

    # CENTRE REGION
    # The region between bank A and bank B spans every link pin, and together
    # with the arm between the lanes it holds the centre cells at the planned
    # density. The regions north and south of the stack hold their own units.
    spine = spine_east - spine_west
    reach = max(link_pin_reach(plan, inst) for inst in lanes.values())
    north_cells = plan.cell_area(NORTH_UNITS)
    south_cells = plan.cell_area(SOUTH_UNITS)
    centre_cells = plan.cell_area(exclude=f"{NORTH_UNITS}|{SOUTH_UNITS}")
    arm = 2 * lane_width * max(0.0, gap - CHANNEL)
    centre_gap = max(2 * reach + 2 * SRAM_PIN_HALO, (centre_cells / REGION_DENSITY - arm) / spine)
    north_need = max(OUTER_MIN, north_cells / (REGION_DENSITY * spine) + IO_REGION_DEPTH)
    south_need = max(OUTER_MIN, south_cells / (REGION_DENSITY * spine) + IO_REGION_DEPTH)
    srams = find_srams(block)
    stack_height = sum(plan.um(inst.getMaster().getHeight()) for inst, _ in srams.values())
    room = plan.height - stack_height - 2 * PAIR_GAP - 2 * max(north_need, south_need)
    centre_gap = min(centre_gap, room)
    print(f"floorplan: cells north {north_cells:.0f}, centre {centre_cells:.0f}, south {south_cells:.0f} um2; "
          f"link pins reach {reach:.1f} um from the centre line; centre region {centre_gap:.1f} um tall")

    # SRAM STACK
    centre_y = plan.height / 2
    sram_width = max(plan.um(inst.getMaster().getWidth()) for inst, _ in srams.values())
    x = snap_down((plan.width - sram_width) / 2, SITE_WIDTH)
    bank_a, orient_a = srams["bank_a"]
    steering, orient_s = srams["steering"]
    bank_b, orient_b = srams["bank_b"]
    fifo, orient_f = srams["output_fifo"]
    height_of = lambda inst: plan.um(inst.getMaster().getHeight())
    y_bank_a = snap_up(centre_y + centre_gap / 2, ROW_HEIGHT)
    y_steering = snap_up(y_bank_a + height_of(bank_a) + PAIR_GAP, ROW_HEIGHT)
    y_bank_b = snap_down(centre_y - centre_gap / 2 - height_of(bank_b), ROW_HEIGHT)
    y_fifo = snap_down(y_bank_b - PAIR_GAP - height_of(fifo), ROW_HEIGHT)
    plan.place(bank_a, x, y_bank_a, orient_a)
    plan.place(steering, x, y_steering, orient_s)
    plan.place(bank_b, x, y_bank_b, orient_b)
    plan.place(fifo, x, y_fifo, orient_f)

    # SRAM HALOS
    # The pin edge keeps a narrow halo, so that the read registers sit beside
    # the pins. The ends of each strip stay clear to the lanes for routing.
    for inst, orient in srams.values():
        box = inst.getBBox()
        x1, y1 = plan.um(box.xMin()), plan.um(box.yMin())
        x2, y2 = plan.um(box.xMax()), plan.um(box.yMax())
        pins_south = orient in ("R0", "MY")
        below = SRAM_PIN_HALO if pins_south else SRAM_HALO
        above = SRAM_HALO if pins_south else SRAM_PIN_HALO
        plan.blockage(spine_west, y1 - below, spine_east, y1)
        plan.blockage(spine_west, y2, spine_east, y2 + above)
        plan.blockage(spine_west, y1, x1, y2)
        plan.blockage(x2, y1, spine_east, y2)
        plan.clear_rows(spine_west, y1 - below, spine_east, y2 + above)

    # PAIR GAPS AND OUTER REGIONS
    # A pair's gap holds only the outer SRAM's read register and hold buffers,
    # in a band beside its pins, and the rest of it is blocked. North and south
    # of the stack only the depth that the north and south units need stays
    # open by the die edge. Left open, both filled with engine cells whose nets
    # then crossed the strips, where only TopMetal1 runs upright, and global
    # routing overflowed there (runs, top fifth placement).
    um_box = lambda inst: [plan.um(v) for v in (inst.getBBox().yMin(), inst.getBBox().yMax())]
    bank_a_low, bank_a_high = um_box(bank_a)
    steering_low, steering_high = um_box(steering)
    bank_b_low, bank_b_high = um_box(bank_b)
    fifo_low, fifo_high = um_box(fifo)
    outer_blocks = [
        ("north gap", bank_a_high + SRAM_HALO, steering_low - SRAM_PIN_HALO - PAIR_BAND),
        ("south gap", fifo_high + SRAM_PIN_HALO + PAIR_BAND, bank_b_low - SRAM_HALO),
        ("north of the stack", steering_high + SRAM_HALO, plan.height - north_need),
        ("south of the stack", south_need, fifo_low - SRAM_HALO),
    ]
    for name, low, high in outer_blocks:
        if high - low > ROW_HEIGHT:
            plan.blockage(spine_west, low, spine_east, high)
            print(f"floorplan: {name} blocked from {low:.2f} to {high:.2f} um")

    # INPUT AND OUTPUT REGISTERS
    north = io_registers(block, NORTH_PORTS)
    south = io_registers(block, SOUTH_PORTS)
    hold_near_edge(plan, "north_io", north, spine_west + LANE_HALO, plan.height - IO_REGION_DEPTH,
                   spine_east - LANE_HALO, plan.height)
    hold_near_edge(plan, "south_io", south, spine_west + LANE_HALO, 0.0,
                   spine_east - LANE_HALO, IO_REGION_DEPTH)

    design.writeDb(args.output)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    size = sub.add_parser("size")
    size.add_argument("--input", required=True)
    size.add_argument("--out", required=True)
    place = sub.add_parser("place")
    place.add_argument("--input", required=True)
    place.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.step == "size":
        write_size(args)
    else:
        place_all(args)


if __name__ == "__main__":
    import odb
    from openroad import Design, Tech
    main()
