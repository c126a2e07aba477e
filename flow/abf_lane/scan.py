import argparse
import re
import sys

import odb
from openroad import Design, Tech

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SCAN_FLOPS = set(SCAN_TWIN.values())
CLOCK_PASSING = {"A": "X", "CLK": "GCLK"}  # buffers and clock gates, input to output
FIRST_STAGE = re.compile(r"(^|[./])stage1(\\?\[\d+\\?\])?($|[.$/_])")
BAND_UM = 7.56


def fail(message):
    sys.exit(f"scan: {message}")


# The Tech object must outlive the design, or readDb crashes
TECH = Tech()


def load(path):
    design = Design(TECH)
    design.readDb(path)
    return design, design.getBlock()


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


# SWAP
# odb refuses swapMaster between masters with different pins, so each flop is
# rebuilt under its own name with the same connections.
def swap(block):
    db = block.getDataBase()
    scan_en = port_net(block, "scan_en")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in SCAN_TWIN]
    for inst in flops:
        name = inst.getName()
        twin = db.findMaster(SCAN_TWIN[inst.getMaster().getName()])
        nets = {pin.getMTerm().getName(): pin.getNet() for pin in inst.getITerms()
                if pin.getNet() is not None and not pin.getSigType() in ("POWER", "GROUND")}
        location = inst.getLocation()
        status = inst.getPlacementStatus()
        odb.dbInst_destroy(inst)
        new = odb.dbInst_create(block, twin, name)
        for pin, net in nets.items():
            new.findITerm(pin).connect(net)
        new.findITerm("SCE").connect(scan_en)
        new.setLocation(*location)
        new.setPlacementStatus(status)
    print(f"scan: {len(flops)} flops swapped for scan flops")


# CLOCK DOMAINS
def clock_port(inst):
    """The port that clocks a flop, through buffers, inverters and clock gates."""
    pin = inst.findITerm("CLK")
    for _ in range(64):
        net = pin.getNet()
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        output = drivers[0].getMTerm().getName()
        inputs = [source for source, target in CLOCK_PASSING.items() if target == output]
        pin = next((driver.findITerm(name) for name in inputs if driver.findITerm(name)), None)
        if pin is None:
            return None
    return None


# STITCH
# Flops are taken in bands from the south edge, west to east and back, and the
# path is cut into chains of equal length. No chain ends on a synchronizer's
# first stage, whose output would then reach a port.
def serpentine(block, flops):
    band = int(BAND_UM * block.getDbUnitsPerMicron())

    def key(inst):
        x, y = inst.getLocation()
        row = y // band
        return (row, x if row % 2 == 0 else -x)
    return sorted(flops, key=key)


def stitch(block, chains):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in SCAN_FLOPS]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName() in SCAN_TWIN]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
    unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} scan flops are not placed, for example {unplaced[0]}")

    domains = {}
    for inst in flops:
        domains.setdefault(clock_port(inst), []).append(inst)
    unknown = set(domains) - set(chains)
    if unknown:
        fail(f"flops clocked from {sorted(map(str, unknown))}, which has no chains")

    for clock, bits in chains.items():
        ordered = serpentine(block, domains.get(clock, []))
        if len(ordered) < len(bits):
            fail(f"{clock} has {len(ordered)} flops for {len(bits)} chains")
        size, extra = divmod(len(ordered), len(bits))
        start = 0
        for index, bit in enumerate(bits):
            end = start + size + (1 if index < extra else 0)
            chain = ordered[start:end]
            start = end
            while FIRST_STAGE.search(chain[-1].getName()):
                chain.insert(0, chain.pop())
                if all(FIRST_STAGE.search(inst.getName()) for inst in chain):
                    fail(f"chain {bit} holds only first synchronizer stages")
            connect_chain(block, chain, bit)
            print(f"scan: chain {bit} on {clock}: {len(chain)} flops, "
                  f"{chain[0].getName()} to {chain[-1].getName()}")


def connect_chain(block, chain, bit):
    source = port_net(block, f"scan_in[{bit}]")
    for inst in chain:
        inst.findITerm("SCD").connect(source)
        source = inst.findITerm("Q").getNet()
        if source is None:
            source = odb.dbNet_create(block, f"scan_{bit}_{inst.getId()}")
            inst.findITerm("Q").connect(source)

    # The RTL ties each scan output low; the chain's last flop takes it over
    out = block.findBTerm(f"scan_out[{bit}]")
    if out is None:
        fail(f"no port scan_out[{bit}]")
    tie = out.getNet()
    out.disconnect()
    if tie is not None and tie.getBTermCount() == 0:
        drivers = [term.getInst() for term in tie.getITerms()]
        loads = [term for term in tie.getITerms() if term.isInputSignal()]
        if not loads:
            for inst in drivers:
                odb.dbInst_destroy(inst)
            odb.dbNet_destroy(tie)
    loads = [term for term in source.getITerms() if term.isInputSignal()]
    if source.getBTermCount() == 0 and not loads:
        out.connect(source)
    else:
        # A flop that already drives a port or logic reaches scan_out through
        # a buffer, so that the port has a driver of its own
        buffer = odb.dbInst_create(block, block.getDataBase().findMaster("sg13g2_buf_1"),
                                   f"scan_out_buffer_{bit}")
        buffer.findITerm("A").connect(source)
        net = odb.dbNet_create(block, f"scan_out_{bit}")
        buffer.findITerm("X").connect(net)
        out.connect(net)
        buffer.setLocation(*chain[-1].getLocation())
        buffer.setPlacementStatus("PLACED")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["swap", "stitch"])
    parser.add_argument("db")
    parser.add_argument("--out")
    parser.add_argument("--chains", nargs="*", default=["clk_core=0,1,2,3"],
                        help="clock port and the scan bits of its chains")
    args = parser.parse_args()

    design, block = load(args.db)
    if args.step == "swap":
        swap(block)
    else:
        chains = {}
        for spec in args.chains:
            clock, bits = spec.split("=")
            chains[clock] = [int(bit) for bit in bits.split(",")]
        stitch(block, chains)
        design.evalTclString("global_connect")
    design.writeDb(args.out or args.db)


if __name__ == "__main__":
    main()
