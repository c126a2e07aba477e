import argparse
import math
import re
import sys

# OUTLINE
# The lanes sit at the die's corners and the spine between them is 920 um
# wide. The width is W = 2 * lane_w + 920 and the height H = W / 1.2. W is
# snapped up to the site width and H to the horizontal track pitch, so that
# the east lanes' pins fall on the top's tracks, and the aspect stays within
# 0.005 of 1.2. The height that the lanes leave between north and south is
# an arm of the top on each side, about 410 um with the lanes as built.
# The plan's spine of 810 um was sized for a top of 38,000 cells. The top as
# built has about 77,000 (the size row of the pending list), which filled 75%
# of the free sites of that outline, and the clock tree's buffers and gate
# copies could then not be legalized (DPL-0036). A spine of 920 um brings
# placement to about 62% and the die to about 7.86 mm2, over the die-area goal
# of 7.40 mm2; the miss is listed with the size miss that causes it.
ASPECT = 1.2
SPINE = 920.0
SITE_WIDTH = 0.48
TRACK_PITCH = 0.42
ROW_HEIGHT = 3.78
DIE_AREA_GOAL = 7_400_000.0
UTILIZATION_CEILING = 0.45   # the most at which the top has routed

# SRAMS IN THE ARMS
# Bank A serves lanes 0 and 2, whose link pins flank the west arm, and bank B
# lanes 1 and 3 beside the east arm. Each bank lies at the top of its arm with
# its pins to the south, and below it, pins to the north, the steering SRAM
# in the west arm and the output FIFO in the east arm. The band between each
# pair holds the read registers and the engine's bank side, and opens onto
# the spine, where the rest of the solver lies between the banks. No strip
# lies across the spine, so the clock trunk, the links and the input and
# output streams run down it without crossing one.
ARM_BAND_MIN = 40.0          # between the read register rows of a pair
SRAM_HALO = 6.0
SRAM_PIN_HALO = 3.0
LANE_HALO = 3.0
ARM_MARGIN = 10.0            # between an arm SRAM and the lanes or the spine
ARM_DENSITY = 50.0           # percent of the arms' free sites that placement may fill
REGISTER_ROWS = 2            # read registers alternate over two rows at the pins
CORNER_WIDTH = 100.0         # into the spine, beside each bank SRAM's end
CORNER_BELOW = 10.0          # below the bank's pin halo
CORNER_ABOVE = 15.0          # above the lane's halo, below the lane's first pin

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


def snap_near(value, grid):
    return round(value / grid) * grid


def outline(lane_width, lane_height):
    width = round(snap_up(2 * lane_width + SPINE, SITE_WIDTH), 3)
    height = round(snap_near(width / ASPECT, TRACK_PITCH), 3)
    if height < 2 * lane_height:
        sys.exit(f"floorplan: a die {height:.2f} um tall cannot hold two lanes of {lane_height:.2f} um")
    if width * height > DIE_AREA_GOAL:
        print(f"floorplan: the die {width:.2f} x {height:.2f} um is {width * height:.0f} um2, "
              f"over the goal of {DIE_AREA_GOAL:.0f} um2")
    return width, height


def load(path):
    # The database lives as long as its Tech object, so that is kept too
    global tech
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return design, design.getBlock()


def lane_size(block):
    dbu = block.getDbUnitsPerMicron()
    lane = block.getDb().findMaster("abf_lane")
    if lane is None:
        sys.exit("floorplan: no abf_lane master in the database")
    return lane.getWidth() / dbu, lane.getHeight() / dbu


# DIE SIZE
def write_size(args):
    design, block = load(args.input)
    dbu = block.getDbUnitsPerMicron()
    lane_width, lane_height = lane_size(block)
    cells = 0.0
    srams = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.getName().startswith("RM_IHPSG13"):
            srams += area
        elif not master.isBlock():
            cells += area
    width, height = outline(lane_width, lane_height)
    top_area = width * height - 4 * lane_width * lane_height
    used = (cells + srams) / top_area
    with open(args.out, "w") as out:
        out.write(f"0 0 {width:.3f} {height:.3f}\n")
    print(f"floorplan: lane {lane_width:.2f} x {lane_height:.2f} um, top cells {cells:.0f} um2, "
          f"SRAMs {srams:.0f} um2")
    print(f"floorplan: die {width:.2f} x {height:.2f} um ({width * height:.0f} um2, aspect {width / height:.4f}), "
          f"spine {width - 2 * lane_width:.2f} um, arms {height - 2 * lane_height:.2f} um tall, "
          f"top utilization {100 * used:.1f}%")
    if used > UTILIZATION_CEILING:
        print(f"floorplan: the top's cells need {100 * used:.1f}% of its area, over "
              f"{100 * UTILIZATION_CEILING:.0f}%, so placement will not fit")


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

    def box(self, inst):
        bounds = inst.getBBox()
        return [self.um(v) for v in (bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())]

    def keep_out(self, x1, y1, x2, y2):
        x1, y1 = max(x1, 0.0), max(y1, 0.0)
        x2, y2 = min(x2, self.width), min(y2, self.height)
        if x2 - x1 > 0.01 and y2 - y1 > 0.01:
            odb.dbBlockage_create(self.block, self.dbu_of(x1), self.dbu_of(y1),
                                  self.dbu_of(x2), self.dbu_of(y2))
            self.clear_rows(x1, y1, x2, y2)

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
        x1, y1, x2, y2 = self.box(inst)
        print(f"floorplan: {inst.getName()} ({inst.getMaster().getName()}) {orient} at "
              f"{x1:.2f} {y1:.2f} .. {x2:.2f} {y2:.2f}")

    def cell_area(self, pattern):
        area = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or not re.search(pattern, inst.getName()):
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


# SRAM ROLES
# The output FIFO is the only 256x64 SRAM and the steering memory the 64x64
# under a name with "steering". The other two 64x64 SRAMs are the banks, bank
# A being the one with the lower bank index in its name.
def find_srams(block):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
    fifo = [inst for inst in srams if "256x64" in inst.getMaster().getName()]
    small = [inst for inst in srams if "64x64" in inst.getMaster().getName() and "256x64" not in inst.getMaster().getName()]
    steering = [inst for inst in small if "steering" in inst.getName()]
    banks = sorted((inst for inst in small if inst not in steering),
                   key=lambda inst: [int(n) for n in re.findall(r"\d+", inst.getName())])
    if len(fifo) != 1 or len(steering) != 1 or len(banks) != 2 or len(srams) != 4:
        names = ", ".join(f"{inst.getName()} ({inst.getMaster().getName()})" for inst in srams)
        sys.exit(f"floorplan: expected one 256x64 FIFO, one steering and two bank SRAMs, found {names}")
    return {"steering": steering[0], "bank_a": banks[0], "bank_b": banks[1], "output_fifo": fifo[0]}


def pins_south(orient):
    return orient in ("R0", "MY")


def check_pins_face_spine(plan, lane):
    lane_x1, lane_y1, lane_x2, lane_y2 = plan.box(lane)
    xs, ys = [], []
    for iterm in lane.getITerms():
        if re.match(r"(rx_|tx_|clk_core|scan_)", iterm.getMTerm().getName()):
            box = iterm.getBBox()
            xs.append(plan.um(box.xMin() + box.xMax()) / 2)
            ys.append(plan.um(box.yMin() + box.yMax()) / 2)
    pin_x = sum(xs) / len(xs)
    pin_y = sum(ys) / len(ys)
    towards_spine = abs(pin_x - plan.width / 2) < abs((lane_x1 + lane_x2) / 2 - plan.width / 2)
    towards_centre = abs(pin_y - plan.height / 2) < abs((lane_y1 + lane_y2) / 2 - plan.height / 2)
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
    design, block = load(args.input)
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
    arm_low = lane_height
    arm_high = plan.height - lane_height
    print(f"floorplan: spine {spine_east - spine_west:.2f} um wide, arms {arm_high - arm_low:.2f} um tall")

    # LANE HALOS
    for inst in lanes.values():
        x1, y1, x2, y2 = plan.box(inst)
        plan.keep_out(x1 - LANE_HALO, y1 - LANE_HALO, x2 + LANE_HALO, y2 + LANE_HALO)

    # ARM SRAMS
    srams = find_srams(block)
    height_of = lambda inst: plan.um(inst.getMaster().getHeight())
    width_of = lambda inst: plan.um(inst.getMaster().getWidth())
    registers = REGISTER_ROWS * ROW_HEIGHT + SRAM_PIN_HALO
    pairs = (("west", srams["bank_a"], srams["steering"]), ("east", srams["bank_b"], srams["output_fifo"]))
    for side, upper, lower in pairs:
        needed = (height_of(upper) + height_of(lower) + 2 * registers + ARM_BAND_MIN
                  + 2 * (LANE_HALO + ARM_MARGIN))
        if arm_high - arm_low < needed:
            sys.exit(f"floorplan: the {side} arm is {arm_high - arm_low:.2f} um tall, and "
                     f"{upper.getName()} and {lower.getName()} need {needed:.2f} um")
        if side == "west":
            x_upper = snap_down(spine_west - ARM_MARGIN - width_of(upper), SITE_WIDTH)
            x_lower = snap_down(spine_west - ARM_MARGIN - width_of(lower), SITE_WIDTH)
        else:
            x_upper = x_lower = snap_up(spine_east + ARM_MARGIN, SITE_WIDTH)
        y_upper = snap_down(arm_high - LANE_HALO - ARM_MARGIN - height_of(upper), ROW_HEIGHT)
        y_lower = snap_up(arm_low + LANE_HALO + ARM_MARGIN, ROW_HEIGHT)
        plan.place(upper, x_upper, y_upper, "R0")
        plan.place(lower, x_lower, y_lower, "MX")
        band = y_upper - (y_lower + height_of(lower)) - 2 * registers
        print(f"floorplan: {band:.2f} um in the {side} arm between the read register rows")

    # SRAM HALOS
    # The pin edge keeps a narrow halo, so that the read registers sit right
    # beside the pins. Each halo runs on up to the spine, because a sliver of
    # row left between a halo and the spine's edge has no supply strap
    # (PDN-0179). On the lane's side the halo runs on to the lane's halo: the
    # one row left there took hold and input buffers whose pins global routing
    # could reach only through blocked gcells (GRT-0116 at 54cee2c).
    for inst in srams.values():
        x1, y1, x2, y2 = plan.box(inst)
        below = SRAM_PIN_HALO if pins_south(inst.getOrient()) else SRAM_HALO
        above = SRAM_HALO if pins_south(inst.getOrient()) else SRAM_PIN_HALO
        if x2 <= spine_west:
            x2 = spine_west - SRAM_HALO
        else:
            x1 = spine_east + SRAM_HALO
        bottom, top = y1 - below, y2 + above
        if bottom - arm_low < LANE_HALO + ARM_MARGIN + ROW_HEIGHT:
            bottom = arm_low
        if arm_high - top < LANE_HALO + ARM_MARGIN + ROW_HEIGHT:
            top = arm_high
        plan.keep_out(x1 - SRAM_HALO, bottom, x2 + SRAM_HALO, top)

    # BANK CORNERS
    # Where each bank SRAM ends beside the spine, the arm's nets come out of
    # its mouth under the lane's link pins, which start about 20 um above the
    # lane's lower edge. On the build by the flow of d232883 the tree stage and
    # the route repair filled the west corner's rows (7,791 um2 of cells in the
    # 8,000 um2 of x 1100 to 1180 um, y 1400 to 1500 um), and the repair's
    # reroute stopped converging there with 4,761 of its 5,602 violations,
    # mostly Metal2 shorts. Each corner's rows are cut, from the spine's edge
    # CORNER_WIDTH into the spine and from CORNER_BELOW under the bank's pin
    # halo to CORNER_ABOVE over the lane's halo, so that no stage puts cells
    # there and the nets that meet there keep their tracks.
    for inst in (srams["bank_a"], srams["bank_b"]):
        x1, y1, x2, y2 = plan.box(inst)
        bottom = y1 - SRAM_PIN_HALO - CORNER_BELOW
        top = arm_high + LANE_HALO + CORNER_ABOVE
        if x2 <= spine_west:
            plan.keep_out(spine_west, bottom, spine_west + CORNER_WIDTH, top)
            where = (spine_west, spine_west + CORNER_WIDTH)
        else:
            plan.keep_out(spine_east - CORNER_WIDTH, bottom, spine_east, top)
            where = (spine_east - CORNER_WIDTH, spine_east)
        print(f"floorplan: bank corner beside {inst.getName()} kept free, x {where[0]:.2f} to "
              f"{where[1]:.2f} um, y {bottom:.2f} to {top:.2f} um")

    # ARM DENSITY
    # The arms' channels and their dead ends beyond the SRAMs are reached only
    # round the SRAMs, and at the spine's density the tree's buffers found no
    # site there (DPL-0036 on 106 and 160 cells, all in the arms). A partial
    # blockage holds the arms' logic to ARM_DENSITY, and the spine takes the
    # rest.
    for x1, x2 in ((0.0, spine_west), (spine_east, plan.width)):
        arm = odb.dbBlockage_create(block, plan.dbu_of(x1), plan.dbu_of(arm_low + LANE_HALO),
                                    plan.dbu_of(x2), plan.dbu_of(arm_high - LANE_HALO))
        arm.setMaxDensity(ARM_DENSITY)
    print(f"floorplan: arms held to {ARM_DENSITY:.0f}% of their free sites")

    # INPUT AND OUTPUT REGISTERS
    north = io_registers(block, NORTH_PORTS)
    south = io_registers(block, SOUTH_PORTS)
    hold_near_edge(plan, "north_io", north, spine_west + LANE_HALO, plan.height - IO_REGION_DEPTH,
                   spine_east - LANE_HALO, plan.height)
    hold_near_edge(plan, "south_io", south, spine_west + LANE_HALO, 0.0,
                   spine_east - LANE_HALO, IO_REGION_DEPTH)

    design.writeDb(args.output)


# READ REGISTERS
# An SRAM read leaves about half a nanosecond after access, and an output
# drives at most 64 fF, so the register that each output feeds is fixed right
# beside its pin through global placement and released after it. Registers
# are found from the output nets, since the RTL's names change with the
# solver. Output pins stand about 12 um apart and a scan flop is 16.8 um
# wide, so even bits take the row next to the halo and odd bits the one
# beyond.
def read_registers(block):
    found = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("RM_IHPSG13"):
            continue
        for pin in inst.getITerms():
            match = re.match(r"A_DOUT\[(\d+)\]$", pin.getMTerm().getName())
            if not match or pin.getNet() is None:
                continue
            loads = [term for term in pin.getNet().getITerms() if term.isInputSignal()]
            if not loads:
                continue
            flops = [term.getInst() for term in loads
                     if term.getInst().getMaster().isSequential() and term.getMTerm().getName() == "D"]
            if len(loads) != 1 or len(flops) != 1:
                sys.exit(f"floorplan: {inst.getName()}/{pin.getMTerm().getName()} drives "
                         f"{len(loads)} loads, not one register")
            found.append((inst, int(match.group(1)), pin, flops[0]))
    if not found:
        sys.exit("floorplan: no SRAM output drives a register")
    return found


def fix_registers(args):
    design, block = load(args.input)
    rows = list(block.getRows())
    site = int(round(SITE_WIDTH * block.getDbUnitsPerMicron()))
    count = 0
    for sram, bit, pin, register in read_registers(block):
        box = sram.getBBox()
        if pins_south(sram.getOrient()):
            edge = box.yMin()
            near = sorted((row for row in rows if row.getBBox().yMax() <= edge
                           and row.getBBox().xMin() <= box.xMin() and row.getBBox().xMax() >= box.xMax()),
                          key=lambda row: -row.getBBox().yMax())
        else:
            edge = box.yMax()
            near = sorted((row for row in rows if row.getBBox().yMin() >= edge
                           and row.getBBox().xMin() <= box.xMin() and row.getBBox().xMax() >= box.xMax()),
                          key=lambda row: row.getBBox().yMin())
        if len(near) < REGISTER_ROWS:
            sys.exit(f"floorplan: no rows beside the pins of {sram.getName()}")
        row = near[bit % REGISTER_ROWS]
        bounds = row.getBBox()
        width = register.getMaster().getWidth()
        _, pin_x, _ = pin.getAvgXY()
        x = bounds.xMin() + (pin_x - width // 2 - bounds.xMin()) // site * site
        x = min(max(x, bounds.xMin()), bounds.xMax() - width)
        register.setOrient(row.getOrient())
        register.setLocation(x, bounds.yMin())
        register.setPlacementStatus("FIRM")
        count += 1
    print(f"floorplan: {count} read registers fixed beside their SRAM outputs")
    design.writeDb(args.output)


def release_registers(args):
    design, block = load(args.input)
    for _, _, _, register in read_registers(block):
        register.setPlacementStatus("PLACED")

    # The detailed placer reads a partial blockage as a full one, and failed
    # on 5,726 cells that global placement had put in the arms. The arms'
    # blockages have served global placement and go here, which also leaves
    # the arms open to the tree's buffers.
    partial = [b for b in block.getBlockages() if 0.0 < b.getMaxDensity() < 100.0 and not b.isSoft()]
    for blockage in partial:
        odb.dbBlockage_destroy(blockage)
    print(f"floorplan: {len(partial)} partial arm blockages taken out after global placement")

    # The dead ends' blockages have served global placement too. Kept, they
    # made the tree builder put 277 buffers and dummy loads of branches in
    # the arms at the die's edge, 400 um and more from their sinks, where the
    # tree's legalization found no site (DPL-0036, flow of c6e1c34).
    dead_ends = [b for b in block.getBlockages() if is_dead_end(block, b)]
    if len(dead_ends) != 2:
        sys.exit(f"floorplan: found {len(dead_ends)} dead-end blockages, expected 2")
    for blockage in dead_ends:
        odb.dbBlockage_destroy(blockage)
    print("floorplan: the dead ends' blockages taken out after global placement")
    design.writeDb(args.output)


# DEAD ENDS
# Beyond the arm SRAMs each arm ends in about 280 um of rows that reach the
# rest of the top only round the SRAMs. Held to ARM_DENSITY like the rest of
# the arms, they took over 1,500 of one engine's cells and 450 of the other's
# (placements of ef6ba8d's and 7c5145a's RTL alike), 800 to 1,000 um from the
# spine, and paths that ran out there and back set the worst setup at
# placement: -1.359 ns at 360 endpoints for the RTL of 7c5145a, where one
# engine's finish path ran from x 1,959 to 3,000 um and back to 1,669 um.
# With both dead ends blocked from DEAD_END_MARGIN beyond the SRAMs, the same
# netlist placed at -0.495 ns on 11 endpoints (TNS -4.0 against -172.7 ns)
# with 7% less wire. Nothing needs a site there: the lanes' link pins face
# the spine. The blockage is added to the floorplan's final database, after
# taps and grid, so that the rows keep their taps and straps, and taken
# out again after global placement (release).
DEAD_END_MARGIN = 6.0


def arm_bounds(block):
    dbu = block.getDbUnitsPerMicron()
    height = block.getDieArea().yMax() / dbu
    boxes = [[v / dbu for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax())]
             for b in (i.getBBox() for i in block.getInsts() if i.getMaster().getName() == "abf_lane")]
    if len(boxes) != 4:
        sys.exit(f"floorplan: found {len(boxes)} lanes, expected 4")
    return (max(box[3] for box in boxes if box[1] < height / 2),
            min(box[1] for box in boxes if box[1] >= height / 2))


def is_dead_end(block, blockage):
    # A hard blockage on the die's west or east edge within an arm's height
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    box = blockage.getBBox()
    arm_low, arm_high = arm_bounds(block)
    on_edge = box.xMin() == die.xMin() or box.xMax() == die.xMax()
    within = (box.yMin() / dbu >= arm_low + LANE_HALO - 0.01
              and box.yMax() / dbu <= arm_high - LANE_HALO + 0.01)
    return on_edge and within and not blockage.isSoft() and blockage.getMaxDensity() in (0.0, 100.0)


def block_dead_ends(args):
    design, block = load(args.input)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / dbu, die.yMax() / dbu
    arm_low, arm_high = arm_bounds(block)
    srams = find_srams(block)
    sram_boxes = [[v / dbu for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax())]
                  for b in (inst.getBBox() for inst in srams.values())]
    west_end = min(box[0] for box in sram_boxes if box[2] < width / 2) - DEAD_END_MARGIN
    east_end = max(box[2] for box in sram_boxes if box[0] > width / 2) + DEAD_END_MARGIN
    y1, y2 = arm_low + LANE_HALO, arm_high - LANE_HALO
    for x1, x2 in ((0.0, west_end), (east_end, width)):
        odb.dbBlockage_create(block, round(x1 * dbu), round(y1 * dbu), round(x2 * dbu), round(y2 * dbu))
    print(f"floorplan: dead ends blocked west of x {west_end:.2f} and east of x {east_end:.2f} um, "
          f"y {y1:.2f} to {y2:.2f} um")
    design.writeDb(args.output)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    steps = {"size": write_size, "place": place_all, "registers": fix_registers, "release": release_registers,
             "dead-ends": block_dead_ends}
    for name in steps:
        step = sub.add_parser(name)
        step.add_argument("--input", required=True)
        step.add_argument("--out" if name == "size" else "--output", required=True)
    args = parser.parse_args()
    steps[args.step](args)


if __name__ == "__main__":
    import odb
    from openroad import Design, Tech
    main()
