#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
from timing_session import clock_network, fail, open_session  # noqa: E402

CHECK = "check_clock_skew"
FLAT_SKEW_NS = 0.6
FLAT_INSERTION_NS = 5.1


# SINKS
# Clock pins of registers and SRAMs: inputs on the clock network whose cell is
# neither a stage of the tree nor a clock gate.
def sinks(db, network):
    found = {}
    for name, row in network.items():
        if row["direction"] != "input" or row["cell"] == "port":
            continue
        master = db.findMaster(row["cell"])
        if master is None:
            fail(CHECK, f"no cell {row['cell']} for {name}")
        if "lgcp" in master.getName():
            continue
        signals = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
        outputs = [term for term in signals if term.getIoType() == "OUTPUT"]
        if len(signals) == 2 and len(outputs) == 1:
            continue
        found[name] = (row["arrival_max_rise"], row["arrival_min_rise"], master.isBlock())
    return found


def check(args):
    design = open_session(CHECK, args.platform, args.odb, args.corner, args.mode, args.sdc, args.spef)
    db = design.getBlock().getDataBase()
    latency = sinks(db, clock_network(design))
    registers = {name: late for name, (late, early, macro) in latency.items() if not macro}
    srams = {name: late for name, (late, early, macro) in latency.items() if macro}
    if not registers:
        fail(CHECK, "no register clock pin on the clock network")
    if any(value != value for value in registers.values()) or any(value != value for value in srams.values()):
        fail(CHECK, "a sink has no propagated clock arrival; is the tree built?")

    late = {**registers, **srams}
    latest = max(late, key=late.get)
    earliest = min(late, key=late.get)
    insertion = late[latest]
    skew = late[latest] - late[earliest]
    mean = sum(registers.values()) / len(registers)
    print(f"{CHECK}: corner {args.corner}, mode {args.mode}, late arrival of the rising edge")
    print(f"  sinks          {len(registers)} register and {len(srams)} SRAM clock pins")
    print(f"  insertion      {insertion:.3f} ns at {latest} "
          f"(lane share {args.max_insertion:.2f}, flat {FLAT_INSERTION_NS:.2f})")
    print(f"  earliest       {late[earliest]:.3f} ns at {earliest}")
    print(f"  skew           {skew:.3f} ns (lane share {args.max_skew:.2f}, flat {FLAT_SKEW_NS:.2f})")
    print(f"  registers      {min(registers.values()):.3f} to {max(registers.values()):.3f} ns, mean {mean:.3f} ns")
    for name, value in sorted(srams.items()):
        print(f"  SRAM           {value:.3f} ns ({value - mean:+.3f} from the mean) at {name}")
    problems = []
    if skew > args.max_skew:
        problems.append(f"skew {skew:.3f} ns over the lane's {args.max_skew:.2f} ns")
    if insertion > args.max_insertion:
        problems.append(f"insertion {insertion:.3f} ns over the lane's {args.max_insertion:.2f} ns")
    if problems:
        fail(CHECK, ", ".join(problems))
    print(f"{CHECK}: PASS")


# BROKEN INPUT
# One buffer of the last tree level becomes a delay cell, which holds back the
# registers it drives by about half a nanosecond.
def make_broken(path, out):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    delay = db.findMaster("sg13g2_dlygate4sd3_1")

    def leaf(inst):
        if not inst.getName().startswith("clkbuf") or not inst.getMaster().getName().startswith("sg13g2_buf"):
            return False
        net = next(term.getNet() for term in inst.getITerms() if term.isOutputSignal())
        return net is not None and all(term.getInst().getMaster().getName().startswith("sg13g2_sdf")
                                       for term in net.getITerms() if term.isInputSignal())
    leaves = sorted((inst for inst in block.getInsts() if leaf(inst)), key=lambda inst: inst.getName())
    if not leaves or delay is None:
        fail(CHECK, "no leaf clock buffer to slow down")
    print(f"{CHECK}: {leaves[0].getName()} becomes {delay.getName()}")
    leaves[0].swapMaster(delay)
    odb.write_db(db, out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--corner", choices=["slow", "typ", "fast"], default="slow")
    parser.add_argument("--sdc", required=True, help="the constraints of one mode, named DESIGN.MODE.sdc")
    parser.add_argument("--max-skew", type=float, default=0.2)
    parser.add_argument("--max-insertion", type=float, default=2.0)
    parser.add_argument("--break", dest="broken", metavar="OUT")
    args = parser.parse_args()
    args.mode = Path(args.sdc).name.split(".")[-2]
    if args.broken:
        make_broken(args.odb, args.broken)
    else:
        check(args)


if __name__ == "__main__":
    main()
