#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_flat_timing import CORNERS, CheckError, prepare, scale_capacitance  # noqa: E402

REPORT = "end_of_life"
SESSION = Path(__file__).parent / "end_of_life.tcl"
AGED = "set late_cells 1.10"
UNAGED = "set late_cells 1.05"

# Sessions of each mode: corner, derate, checks. At the fast corner the
# committed constraints give OCV alone.
SESSIONS = [("slow", "aged", "max min"), ("slow", "unaged", "max min"), ("fast", "ocv", "min")]


class RunError(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise RunError(f"{path} is missing")
    return Path(path)


# CONSTRAINTS
# The aging term is taken out of a run-time copy of the mode's constraints,
# so that late cells keep the 5% of OCV alone. A copy that does not change
# exactly one line stops the run, since it would time the aged design twice.
def constraints(sdc_dir, design, mode, work):
    source = need(Path(sdc_dir) / f"{design}.{mode}.sdc")
    text = source.read_text()
    unaged, count = re.subn(rf"^{re.escape(AGED)}$", UNAGED, text, flags=re.M)
    if count != 1:
        raise RunError(f"{source} has {count} lines '{AGED}', not one")
    copy = work / "constraints" / f"{design}.{mode}.unaged.sdc"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(unaged)
    return {"aged": source.resolve(), "unaged": copy, "ocv": source.resolve()}


# INPUTS
# A level is read from its database with the flow's nominal extraction,
# scaled for each corner as sign-off scales it. The flat design is the
# flat timing check's joined netlists and parasitics.
def level_inputs(args, work):
    inputs = work / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    need(args.odb)
    link = inputs / f"{args.design}.spef"
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(need(args.spef).resolve())
    spefs = {corner: str(scale_capacitance(link, corner)) for corner in ("slow", "fast")}
    return {"odb": str(Path(args.odb).resolve()), "spefs": spefs}


def flat_inputs(args, work):
    flat = argparse.Namespace(platform=args.platform, top_odb=args.top_odb, top_spef=args.top_spef,
                              lane_odb=args.lane_odb, lane_spef=args.lane_spef, estimate_top_parasitics=False,
                              corners=["slow", "fast"])
    try:
        prepared = prepare(flat, work)
    except CheckError as error:
        raise RunError(str(error))
    return {"netlists": prepared["netlists"], "macros": prepared["macros"], "spefs": prepared["spefs"]}


def macro_views(args, corner):
    cells, macros, role, _ = CORNERS[corner]
    views = {}
    for path in sorted((Path(args.platform) / "lib").glob(f"RM_IHPSG13_*_{macros}.lib")):
        views[path.name[:-len(f"_{macros}.lib")]] = str(path)
    for folder in args.views:
        for path in sorted(Path(folder).glob(f"*_{corner}.lib")):
            views[path.name[:-len(f"_{corner}.lib")]] = str(path)
    return views


# ONE SESSION
def run_session(args, inputs, sdc, mode, corner, derate, sides, work):
    folder = work / f"{mode}_{corner}_{derate}"
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    cells, _, role, _ = CORNERS[corner]
    views = macro_views(args, corner)
    environment = dict(os.environ, EOL_REPORTS=str(folder), EOL_CORNER=cells, EOL_ROLE=role, EOL_MODE=mode,
                       EOL_SDC=str(sdc), EOL_SPEF=inputs["spefs"][corner], EOL_SIDES=sides,
                       EOL_LIBERTY=str(need(Path(args.platform) / "lib" / f"sg13g2_stdcell_{cells}.lib")),
                       EOL_MACRO_VIEWS=" ".join(f"{name} {path}" for name, path in views.items()))
    if "odb" in inputs:
        environment["EOL_ODB"] = inputs["odb"]
    else:
        environment.update(EOL_NETLISTS=" ".join(inputs["netlists"]), EOL_TOP="abf_top",
                           EOL_MACROS=" ".join(inputs["macros"]))
    # The flat netlists are read by OpenSTA alone, since OpenROAD links a
    # Verilog netlist only against a technology LEF
    timer = "openroad" if "odb" in inputs else "sta"
    started = time.time()
    with (folder / "session.log").open("w") as log:
        try:
            result = subprocess.run([timer, "-no_splash", "-exit", "-threads", str(args.threads), str(SESSION)],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return read_facts(folder, mode, corner, derate, status, time.time() - started)


def read_facts(folder, mode, corner, derate, status, seconds):
    result = {"mode": mode, "corner": corner, "derate": derate, "seconds": seconds, "folder": folder,
              "problems": [], "total": {}, "worst": {}, "failing": defaultdict(lambda: [0, 0.0])}
    lines = (folder / "facts.tsv").read_text().splitlines() if (folder / "facts.tsv").is_file() else []
    if status != 0 or "end" not in lines:
        result["problems"].append(f"the session stopped ({status}), see {folder / 'session.log'}")
        return result
    log = (folder / "session.log").read_text()
    spef_part = log.split("EOL SPEF BEGIN", 1)[1].split("EOL SPEF END", 1)[0]
    warnings = [line for line in spef_part.splitlines() if re.match(r"\[?(WARNING|ERROR)|Warning|Error", line)]
    if warnings:
        result["problems"].append(f"{len(warnings)} warnings while reading the SPEF, first: {warnings[0]}")
    for line in lines:
        key, *values = line.split("\t")
        if key == "annotation":
            bare, partial = map(int, values)
            if bare or partial:
                result["problems"].append(f"{bare} unannotated and {partial} partly annotated drivers with loads")
        elif key == "total":
            result["total"][values[0]] = (float(values[1]), float(values[2]), int(values[3]))
        elif key == "worst":
            side, clock, role, slack, start, end = values
            known = result["worst"].get((side, clock, role))
            if known is None or float(slack) < known[0]:
                result["worst"][(side, clock, role)] = (float(slack), start, end)
        elif key == "failing":
            side, clock, role, slack = values
            entry = result["failing"][(side, clock, role)]
            entry[0] += 1
            entry[1] += float(slack)
    return result


# REPORT
def label(result):
    return f"{result['mode']:<5} {result['corner']:<4} {result['derate']:<6}"


def summary(args, results, title):
    lines = [title, ""]
    lines.append(f"{'mode':<5} {'corner':<4} {'derate':<6} {'check':<5} {'WNS ns':>8} {'TNS ns':>10} {'failing':>7}")
    for result in results:
        for side, (worst, total, failing) in sorted(result["total"].items(), key=lambda item: item[0] != "setup"):
            lines.append(f"{label(result)} {side:<5} {worst:8.3f} {total:10.3f} {failing:7d}")
    lines += ["", "Worst path of each clock and check", ""]
    lines.append(f"{'mode':<5} {'corner':<4} {'derate':<6} {'clock':<10} {'check':<18} {'slack ns':>8} "
                 f"{'failing':>7} {'TNS ns':>9}  path")
    for result in results:
        for (side, clock, role), (slack, start, end) in sorted(result["worst"].items()):
            count, total = result["failing"].get((side, clock, role), (0, 0.0))
            lines.append(f"{label(result)} {clock:<10} {role:<18} {slack:8.3f} {count:7d} {total:9.3f}  "
                         f"{start} -> {end}")
    lines += ["", "Margin that the aging derate takes at the slow corner (without aging minus with it)", ""]
    lines.append(f"{'mode':<5} {'clock':<10} {'check':<18} {'aged ns':>8} {'unaged ns':>9} {'margin ns':>9}")
    by_key = {(result["mode"], result["corner"], result["derate"]): result for result in results}
    for mode in args.modes:
        aged, unaged = by_key.get((mode, "slow", "aged")), by_key.get((mode, "slow", "unaged"))
        if not aged or not unaged:
            continue
        for key in sorted(set(aged["worst"]) & set(unaged["worst"])):
            side, clock, role = key
            with_aging, without = aged["worst"][key][0], unaged["worst"][key][0]
            lines.append(f"{mode:<5} {clock:<10} {role:<18} {with_aging:8.3f} {without:9.3f} {without - with_aging:9.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, choices=["abf_lane", "abf_top", "flat"])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--odb", help="a level's final database")
    parser.add_argument("--spef", help="a level's nominal extraction")
    parser.add_argument("--views", nargs="*", default=[], help="folders with NAME_CORNER.lib of hardened blocks")
    parser.add_argument("--top-odb")
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-odb")
    parser.add_argument("--lane-spef")
    parser.add_argument("--sdc-dir", default="flow/constraints")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", required=True, help="file for the summary tables")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one session")
    args = parser.parse_args()
    flat = args.design == "flat"
    wanted = ["top_odb", "top_spef", "lane_odb", "lane_spef"] if flat else ["odb", "spef"]
    missing = [name for name in wanted if not getattr(args, name)]
    if missing:
        parser.error(f"--{missing[0].replace('_', '-')} is required for {args.design}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = "abf_top" if flat else args.design
    try:
        inputs = flat_inputs(args, work) if flat else level_inputs(args, work)
        sdcs = {mode: constraints(args.sdc_dir, design, mode, work) for mode in args.modes}
    except RunError as error:
        sys.exit(f"{REPORT}: FAIL: {error}")
    sessions = [(mode, corner, derate, sides) for mode in args.modes for corner, derate, sides in SESSIONS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, inputs, sdcs[session[0]][session[2]], *session, work),
                                sessions))

    source = f"{args.top_odb} with {args.lane_odb}" if flat else args.odb
    title = f"End-of-life timing of {args.design} from {source}, by scripts/end_of_life.py"
    lines = summary(args, results, title)
    problems = [f"{label(result)}: {problem}" for result in results for problem in result["problems"]]
    if problems:
        lines += ["", "Not timed"] + [f"  {problem}" for problem in problems]
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{REPORT}: paths in {work}/MODE_CORNER_DERATE/setup.rpt and hold.rpt")
    if problems:
        sys.exit(f"{REPORT}: FAIL: {problems[0]}")


if __name__ == "__main__":
    main()
