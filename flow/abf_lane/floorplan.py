import math
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.56
SITE_UM = 0.48
ROW_UM = 3.78
MARGIN_UM = (9.6, 7.56)      # die edge to core, across and up
SIDE_CLEARANCE_UM = 20.0     # core edge to the weight SRAM's ends
CHANNEL_UM = 68.04           # between stacked SRAMs, 18 rows
HALO_UM = 10.0
MOUTH_UM = 40.0              # soft blockage reach into a channel past a strip's end
PIN_PITCH_UM = 1.68          # four Metal3 tracks
PIN_GAP_UM = 10.08           # between pin groups
PIN_START_UM = 20.16         # first pin above the die's south edge
PIN_DEPTH_UM = 1.0

# South to north along the east edge
PIN_GROUPS = [
    ["scan_en", "scan_mode", "scan_in[*]", "scan_out[*]"],
    ["tx_valid", "tx_ready", "tx_last", "tx_type[*]", "tx_data[*]"],
    ["clk_core", "rst_core_n"],
    ["rx_valid", "rx_ready", "rx_last", "rx_type[*]", "rx_credit[*]", "rx_data[*]"],
]


def fail(message):
    sys.exit(f"floorplan: {message}")


# The Tech object must outlive the design, or readDb crashes
TECH = Tech()


def load(path):
    design = Design(TECH)
    design.readDb(path)
    return design, design.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


# SRAMS BY QUERY
def srams(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    weights = [inst for inst in macros if "64x64" in inst.getMaster().getName()]
    stores = sorted((inst for inst in macros if "256x48" in inst.getMaster().getName()),
                    key=lambda inst: "odd" in inst.getName())
    if len(weights) != 1 or len(stores) != 2 or len(macros) != 3:
        fail("expected one 64x64 weight SRAM and two 256x48 snapshot SRAMs, found "
             + ", ".join(f"{inst.getName()} ({inst.getMaster().getName()})" for inst in macros))
    return weights[0], stores


# SIZE
# The weight SRAM sets the width, and the height follows from the starting
# utilization: synthesized cell area, ABC's buffers left out, plus SRAM area.
# The die is frozen at the size that the freeze netlist gave, because the top
# is planned around it. A netlist that needs more fails, and one that needs
# less leaves the utilization a little under 56%.
FROZEN_DIE_UM = (1075.20, 1073.52)


def size(synth_db, out):
    design, block = load(synth_db)
    weights, stores = srams(block)
    cells = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not re.match(r"sg13g2_buf_", inst.getMaster().getName()))
    macros = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                 for inst in [weights, *stores])
    core_area = (cells + macros) / UTILIZATION
    width = snap(max(microns(block, weights.getMaster().getWidth()) + 2 * SIDE_CLEARANCE_UM,
                     math.sqrt(core_area)), SITE_UM)
    height = snap(core_area / width, ROW_UM)
    stack = (microns(block, weights.getMaster().getHeight())
             + sum(microns(block, inst.getMaster().getHeight()) for inst in stores) + 2 * CHANNEL_UM)
    if height < stack + 100:
        fail(f"a core {height:.1f} um high leaves no room below the SRAM stack ({stack:.1f} um)")
    need = (width, height)
    width, height = (FROZEN_DIE_UM[0] - 2 * MARGIN_UM[0], FROZEN_DIE_UM[1] - 2 * MARGIN_UM[1])
    if need[0] > width + 1e-6 or need[1] > height + 1e-6:
        fail(f"the netlist needs a core of {need[0]:.2f} x {need[1]:.2f} um, more than the frozen "
             f"die's {width:.2f} x {height:.2f} um")
    die = FROZEN_DIE_UM
    with open(out, "w") as handle:
        handle.write(f"export DIE_AREA = 0 0 {die[0]:.2f} {die[1]:.2f}\n")
        handle.write(f"export CORE_AREA = {MARGIN_UM[0]:.2f} {MARGIN_UM[1]:.2f} "
                     f"{MARGIN_UM[0] + width:.2f} {MARGIN_UM[1] + height:.2f}\n")
    print(f"floorplan: cells {cells:.0f} um2, SRAMs {macros:.0f} um2, core {width:.2f} x {height:.2f} um "
          f"at {100 * (cells + macros) / (width * height):.1f}%")


# SRAM STACK
# The weight SRAM is outermost at the north edge, since no layer crosses a strip
# from north to south; its wires pass the ends of the snapshot SRAMs. All three
# keep R0, so their pins, on the south edge, face the logic.
def place_srams(block):
    core = block.getCoreArea()
    weights, stores = srams(block)
    row = dbu(block, ROW_UM)
    site = dbu(block, SITE_UM)

    def centre_x(inst):
        offset = (core.dx() - inst.getMaster().getWidth()) // 2
        return core.xMin() + offset // site * site

    top = core.yMax()
    placed = []
    for inst in [weights, *stores]:
        y = top - inst.getMaster().getHeight()
        if placed:
            y = core.yMin() + (y - core.yMin()) // row * row
        inst.setOrient("R0")
        inst.setLocation(centre_x(inst), y)
        inst.setPlacementStatus("FIRM")

        # A halo that would leave a sliver of rows at the core edge takes it in
        halo = dbu(block, HALO_UM)
        box = inst.getBBox()
        sides = [box.xMin() - core.xMin(), core.xMax() - box.xMax()]
        left, right = (side if side < 3 * halo else halo for side in sides)
        odb.dbBox_create(inst, left, halo, right, halo)
        placed.append(inst)
        top = y - dbu(block, CHANNEL_UM)
    return placed


# CHANNEL MOUTHS
# The placer would fill the channels between strips, and routing then
# overflows where they open to the sides. Soft blockages keep the logic out
# there and leave room for buffers.
def block_mouths(block, placed):
    core = block.getCoreArea()
    reach = dbu(block, MOUTH_UM)
    for upper, lower in zip(placed, placed[1:]):
        low = lower.getBBox().yMax()
        high = upper.getBBox().yMin()
        narrow = min((upper, lower), key=lambda inst: inst.getMaster().getWidth()).getBBox()
        for x1, x2 in ((core.xMin(), narrow.xMin() + reach), (narrow.xMax() - reach, core.xMax())):
            blockage = odb.dbBlockage_create(block, x1, low, x2, high)
            blockage.setSoft()


# PINS
# Link, scan, clock and reset pins sit at the lane's inner corner, the south end
# of the east edge, on Metal3.
def expand(block, pattern):
    regex = re.compile("^" + re.escape(pattern).replace(r"\*", r"(\d+)") + "$")
    found = []
    for bterm in block.getBTerms():
        match = regex.match(bterm.getName())
        if match:
            found.append((int(match.group(1)) if match.groups() else 0, bterm))
    if not found:
        fail(f"no port matches {pattern}")
    return [bterm for _, bterm in sorted(found, key=lambda item: item[0])]


def place_pins(block):
    tech = block.getTech()
    layer = tech.findLayer("Metal3")
    die = block.getDieArea()
    half_width = layer.getWidth() // 2
    depth = dbu(block, PIN_DEPTH_UM)
    y = die.yMin() + dbu(block, PIN_START_UM)
    placed = set()
    for group in PIN_GROUPS:
        for pattern in group:
            for bterm in expand(block, pattern):
                bpin = odb.dbBPin_create(bterm)
                odb.dbBox_create(bpin, layer, die.xMax() - depth, y - half_width, die.xMax(), y + half_width)
                bpin.setPlacementStatus("FIRM")
                placed.add(bterm.getName())
                y += dbu(block, PIN_PITCH_UM)
        y += dbu(block, PIN_GAP_UM)
    signal = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    if signal - placed:
        fail(f"ports without a place: {sorted(signal - placed)}")
    if y > die.yMax() / 2:
        fail("the pins reach past the middle of the east edge")
    print(f"floorplan: {len(placed)} pins on the east edge up to {microns(block, y):.1f} um")


# WRAPPER REGISTERS
# A read leaves about half a nanosecond after the SRAM's access, and an output
# drives at most 64 fF, so each output's wrapper register is fixed right under
# its pin before global placement. Output pins stand 11.24 um apart and a scan
# flop is 16.8 um wide, so even bits take the first row below the halo and odd
# bits the next. The registers are released again after global placement, so
# that repair can size them and legalization can move them a little.
def wrapper_registers(block):
    weights, stores = srams(block)
    found = []
    for inst in [weights, *stores]:
        for pin in inst.getITerms():
            match = re.match(r"A_DOUT\[(\d+)\]$", pin.getMTerm().getName())
            if not match or pin.getNet() is None:
                continue
            loads = [term for term in pin.getNet().getITerms() if term.isInputSignal()]
            if len(loads) != 1 or loads[0].getMTerm().getName() != "D":
                fail(f"{inst.getName()}/{pin.getMTerm().getName()} drives more than its wrapper register")
            found.append((inst, int(match.group(1)), pin, loads[0].getInst()))
    if not found:
        fail("no SRAM output drives a register")
    return found


def pin_registers(in_db, out_db):
    design, block = load(in_db)
    site = dbu(block, SITE_UM)
    halo = dbu(block, HALO_UM)
    rows = block.getRows()
    count = 0
    for sram, bit, pin, register in wrapper_registers(block):
        edge = sram.getBBox().yMin() - halo
        below = sorted((row for row in rows if row.getBBox().yMax() <= edge),
                       key=lambda row: row.getBBox().yMax(), reverse=True)[:2]
        row = below[bit % 2].getBBox()
        width = register.getMaster().getWidth()
        _, pin_x, _ = pin.getAvgXY()
        x = row.xMin() + (pin_x - width // 2 - row.xMin()) // site * site
        x = min(max(x, row.xMin()), row.xMax() - width)
        register.setOrient(below[bit % 2].getOrient())
        register.setLocation(x, row.yMin())
        register.setPlacementStatus("FIRM")
        count += 1
    print(f"floorplan: {count} wrapper registers fixed under their SRAM outputs")
    place_input_buffers(block)
    design.writeDb(out_db)


# INPUT DRIVERS
# The SRAM inputs are slow to drive: each pin allows 0.595 ns of transition, and
# the hold cells in front of the address and data reach the pins over long
# wires. Every switching input gets a buffer of its own in the third row below
# the halo, under its pin. The net from the buffer to the pin is dont_touch, so
# that repair puts its hold cells in front of the buffer, never between it and
# the pin, and cannot remove the buffer.
DRIVEN_PINS = re.compile(r"A_(DIN|BM|ADDR)\[\d+\]$|A_(MEN|WEN|REN)$")
INPUT_BUFFER = "sg13g2_buf_2"


def input_pins(block):
    weights, stores = srams(block)
    found = []
    for inst in [weights, *stores]:
        for pin in inst.getITerms():
            net = pin.getNet()
            if not DRIVEN_PINS.match(pin.getMTerm().getName()) or net is None:
                continue
            driver = net.getFirstOutput()
            if driver is not None and driver.getInst().getMaster().getName().startswith("sg13g2_tie"):
                continue
            found.append((inst, pin))
    return found


def place_input_buffers(block):
    master = block.getDataBase().findMaster(INPUT_BUFFER)
    site = dbu(block, SITE_UM)
    halo = dbu(block, HALO_UM)
    rows = block.getRows()
    count = 0
    taken = {}
    for sram, pin in sorted(input_pins(block), key=lambda item: item[1].getAvgXY()[1]):
        name = f"{sram.getName()}_{pin.getMTerm().getName()}_drive"
        name = re.sub(r"[\[\]]", "_", name)
        if block.findInst(name) is not None:
            continue
        edge = sram.getBBox().yMin() - halo
        row_box = sorted((row for row in rows if row.getBBox().yMax() <= edge),
                         key=lambda row: row.getBBox().yMax(), reverse=True)[2]
        box = row_box.getBBox()
        _, pin_x, _ = pin.getAvgXY()
        x = box.xMin() + (pin_x - master.getWidth() // 2 - box.xMin()) // site * site
        used = taken.setdefault(box.yMin(), [])
        while any(x < right and x + master.getWidth() > left for left, right in used):
            x += site
        used.append((x, x + master.getWidth()))

        buffer = odb.dbInst_create(block, master, name)
        driven = odb.dbNet_create(block, f"{name}_net")
        source = pin.getNet()
        pin.disconnect()
        pin.connect(driven)
        buffer.findITerm("A").connect(source)
        buffer.findITerm("X").connect(driven)
        buffer.setOrient(row_box.getOrient())
        buffer.setLocation(x, box.yMin())
        buffer.setPlacementStatus("FIRM")
        driven.setDoNotTouch(True)
        count += 1
    print(f"floorplan: {count} SRAM inputs driven by buffers under their pins")


def input_buffers(block):
    return [inst for inst in block.getInsts() if inst.getName().endswith("_drive")
            and inst.getMaster().getName() == INPUT_BUFFER]


def release_registers(in_db, out_db):
    design, block = load(in_db)
    for _, _, _, register in wrapper_registers(block):
        register.setPlacementStatus("PLACED")
    for buffer in input_buffers(block):
        buffer.setPlacementStatus("PLACED")
    design.writeDb(out_db)


def place(in_db, out_db):
    design, block = load(in_db)
    placed = place_srams(block)
    block_mouths(block, placed)
    place_pins(block)
    for inst in placed:
        box = inst.getBBox()
        print(f"floorplan: {inst.getName()} {inst.getOrient()} at "
              f"({microns(block, box.xMin()):.2f}, {microns(block, box.yMin()):.2f})")
    design.writeDb(out_db)


if __name__ == "__main__":
    steps = {"size": size, "place": place, "registers": pin_registers, "release": release_registers}
    if len(sys.argv) != 4 or sys.argv[1] not in steps:
        fail("usage: floorplan.py size SYNTH_DB SIZE_MK | place FLOORPLAN_DB OUT_DB | "
             "registers PLACED_DB OUT_DB | release PLACED_DB OUT_DB")
    steps[sys.argv[1]](sys.argv[2], sys.argv[3])
