#!/usr/bin/env python3
import argparse
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from timing_session import fail, open_session, tcl  # noqa: E402

CHECK = "check_aging_derate"
LATE_CELL = 1.10    # 5% OCV and 5% aging, slow corner
EARLY = 0.95
LATE_NET = 1.05


# DERATES AS READ
# The timer's own copy of the constraints lists every derate, global ones first.
def derates(design):
    with tempfile.NamedTemporaryFile(suffix=".sdc") as handle:
        tcl(design, f"write_sdc {handle.name}")
        text = Path(handle.name).read_text()
    found = []
    for line in text.splitlines():
        if not line.startswith("set_timing_derate"):
            continue
        words = line.split()
        value = next(float(word) for word in words[1:] if re.fullmatch(r"[0-9.]+", word))
        sides = [side for side in ("early", "late") if f"-{side}" in words] or ["early", "late"]
        kinds = [kind for kind in ("cell_delay", "net_delay", "cell_check") if f"-{kind}" in words] \
            or ["cell_delay", "net_delay"]
        target = line.split("[", 1)[1].rstrip("]") if "[" in line else ""
        for side in sides:
            for kind in kinds:
                found.append((side, kind, target, value))
    return found


def check(args):
    mode = Path(args.sdc).name.split(".")[-2]
    design = open_session(CHECK, args.platform, args.odb, "slow", mode, args.sdc)
    table = derates(design)
    wanted = {("late", "cell_delay"): LATE_CELL, ("early", "cell_delay"): EARLY,
              ("late", "net_delay"): LATE_NET, ("early", "net_delay"): EARLY}
    problems = []
    for (side, kind), value in wanted.items():
        read = [found for s, k, target, found in table if (s, k) == (side, kind) and not target]
        shown = f"{read[-1]:.2f}" if read else "none"
        print(f"{mode:<6} {side:<5} {kind:<10} {shown:>5}  (wanted {value:.2f})")
        if not read or abs(read[-1] - value) > 1e-6:
            problems.append(f"{mode}: {side} {kind} derate is {shown}, not {value:.2f}")

    # An object's own late derate must not undercut aging, SRAMs included
    for side, kind, target, value in table:
        if target and side == "late" and kind == "cell_delay" and value < LATE_CELL - 1e-6:
            problems.append(f"{mode}: late cell derate {value:.2f} on {target}")
    if problems:
        for line in problems:
            print(f"  {line}")
        fail(CHECK, f"{len(problems)} derates missing or wrong at the slow corner")
    print(f"{CHECK}: PASS")


# BROKEN INPUT
# A copy of the constraints whose aging term is gone, so late cells get 1.05.
def make_broken(sdc, out):
    text = Path(sdc).read_text()
    broken, count = re.subn(r"set late_cells 1\.10", "set late_cells 1.05", text)
    if count != 1:
        fail(CHECK, f"{sdc} has no 'set late_cells 1.10' to break")
    Path(out).write_text(broken)
    print(f"{CHECK}: wrote {out} without the aging derate")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints of one mode, named DESIGN.MODE.sdc")
    parser.add_argument("--break", dest="broken", metavar="OUT")
    args = parser.parse_args()
    if args.broken:
        make_broken(args.sdc, args.broken)
    else:
        check(args)


if __name__ == "__main__":
    main()
