#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
from timing_session import clock_network, fail, open_session, tcl  # noqa: E402

CHECK = "check_clock_transition"


# PIN KINDS
# A pin is named by what it belongs to: the clock port, a stage of the tree
# (buffer, inverter, delay cell), a clock gate, a register or an SRAM.
def kind(db, row):
    if row["cell"] == "port":
        return "port"
    master = db.findMaster(row["cell"])
    if master is None:
        return "other"
    if master.isBlock():
        return "SRAM"
    if "lgcp" in master.getName():
        return "gate"
    outputs = [term for term in master.getMTerms() if term.getIoType() == "OUTPUT"]
    inputs = [term for term in master.getMTerms()
              if term.getIoType() == "INPUT" and term.getSigType() not in ("POWER", "GROUND")]
    if len(inputs) == 1 and len(outputs) == 1:
        return "tree"
    return "register"


def check(args):
    design = open_session(CHECK, args.platform, args.odb, args.corner, args.mode, args.sdc, args.spef)
    network = clock_network(design)
    if len(network) < 2:
        fail(CHECK, f"the clock network has {len(network)} pins; no tree to judge")
    db = design.getBlock().getDataBase()
    worst = defaultdict(lambda: (0.0, ""))
    count = defaultdict(int)
    over = []
    for pin, row in network.items():
        value = row["slew_max"]
        group = kind(db, row)
        count[group] += 1
        if value > worst[group][0]:
            worst[group] = (value, pin)
        if not value <= args.limit:
            over.append((value, pin))
    print(f"{CHECK}: corner {args.corner}, mode {args.mode}, limit {args.limit:.3f} ns")
    print(f"  {'pins':<9} {'count':>6} {'worst ns':>9}  worst pin")
    for group in ("port", "tree", "gate", "register", "SRAM", "other"):
        if count[group]:
            print(f"  {group:<9} {count[group]:>6} {worst[group][0]:>9.3f}  {worst[group][1]}")
    if over:
        for value, pin in sorted(over, reverse=True)[:10]:
            print(f"  over: {value:.3f} ns at {pin}")
        fail(CHECK, f"{len(over)} of {len(network)} clock pins over {args.limit} ns at {args.corner}, {args.mode}")
    print(f"{CHECK}: PASS ({len(network)} pins)")


# BROKEN INPUT
# The tree stage with the longest output wire is given the weakest buffer.
def make_broken(path, out):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    weakest = db.findMaster("sg13g2_buf_1")

    def output_wire(inst):
        net = next((term.getNet() for term in inst.getITerms() if term.isOutputSignal()), None)
        return net.getWire().getLength() if net is not None and net.getWire() is not None else 0
    stages = [inst for inst in block.getInsts()
              if inst.getName().startswith(("clkbuf", "clock_entry")) and output_wire(inst) > 0]
    if not stages or weakest is None:
        fail(CHECK, "no routed clock buffer to weaken")
    target = max(stages, key=output_wire)
    print(f"{CHECK}: {target.getName()} ({target.getMaster().getName()}, "
          f"{output_wire(target) / block.getDbUnitsPerMicron():.0f} um of wire) becomes sg13g2_buf_1")
    target.swapMaster(weakest)
    odb.write_db(db, out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--corner", choices=["slow", "typ", "fast"], default="slow")
    parser.add_argument("--sdc", required=True, help="the constraints of one mode, named DESIGN.MODE.sdc")
    parser.add_argument("--limit", type=float, default=0.4)
    parser.add_argument("--break", dest="broken", metavar="OUT")
    args = parser.parse_args()
    args.mode = Path(args.sdc).name.split(".")[-2]
    if args.broken:
        make_broken(args.odb, args.broken)
    else:
        check(args)


if __name__ == "__main__":
    main()
