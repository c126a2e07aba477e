#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Late cell derate by corner: aging adds 5% at the slow corner only
LATE_CELLS = {"slow": 1.10, "typ": 1.05, "fast": 1.05}


def fail(message):
    sys.exit(f"view_constraints: {message}")


# The timing views are written from the final constraints with two changes.
# The clock port loses its driving cell, which write_timing_model would count
# into every arc, and the late cell derate is the corner's own.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--corner", choices=sorted(LATE_CELLS), required=True)
    parser.add_argument("--clock-port", default="clk_core")
    args = parser.parse_args()

    text = args.sdc.read_text()
    driver = re.compile(r"^set_driving_cell .*\[get_ports \{?%s\}?\]\n" % re.escape(args.clock_port), re.M)
    text, drivers = driver.subn("", text)
    if drivers != 1:
        fail(f"{args.sdc}: expected one set_driving_cell on {args.clock_port}, found {drivers}")

    derate = re.compile(r"^(set_timing_derate -cell_delay -late )[0-9.]+$", re.M)
    text, derates = derate.subn(rf"\g<1>{LATE_CELLS[args.corner]:.4f}", text)
    if derates != 1:
        fail(f"{args.sdc}: expected one late cell derate, found {derates}")

    args.out.write_text(text)


if __name__ == "__main__":
    main()
