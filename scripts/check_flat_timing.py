#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from flat_spef import Spef, SpefError, merge  # noqa: E402

CHECK = "check_flat_timing"
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
SKEW_NS = 0.6
INSERTION_NS = 5.1
CLOCK_SLEW_NS = 0.4
SESSION = Path(__file__).parent / "flat_timing.tcl"

# Liberty endings by corner (standard cells, SRAMs), the corner's role, and
# the scale on extracted capacitance with which sign-off reads the flow's
# nominal extraction at that corner
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow", 1.12),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", "typical", 1.0),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast", 0.88),
}


class CheckError(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    return Path(path)


def stamp(paths):
    return {str(path): [path.stat().st_size, path.stat().st_mtime_ns] for path in map(Path, paths)}


# NETLISTS AND PARASITICS
# Each level's netlist is written from its own database, so that it matches
# the layout that was extracted. A previous result is kept while its inputs
# are unchanged.
def openroad(script, log):
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "DONE" not in result.stdout:
        raise CheckError(f"openroad stopped, see {log}")
    return result.stdout


def write_netlist(odb, netlist, work, estimate=None, platform=None):
    script = work / f"{netlist.stem}.tcl"
    lines = []
    if estimate:
        cells, macros, *_ = CORNERS["slow"]
        lines.append(f"read_liberty {platform / 'lib' / f'sg13g2_stdcell_{cells}.lib'}")
        for name in sram_masters(platform):
            lines.append(f"read_liberty {platform / 'lib' / f'{name}_{macros}.lib'}")
    lines += [
        f"read_db {odb}",
        f"write_verilog {netlist}",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  set master [$inst getMaster]",
        "  if {[$master isBlock]} { dict set found [$master getName] 1 }",
        "}",
        "puts \"MACROS [dict keys $found]\"",
    ]
    if estimate:
        lines += [f"source {platform / 'setRC.tcl'}", f"estimate_parasitics -placement -spef_file {estimate}"]
    lines.append("puts DONE")
    script.write_text("\n".join(lines) + "\n")
    output = openroad(script, work / f"{netlist.stem}.log")
    return next(line.split()[1:] for line in output.splitlines() if line.startswith("MACROS"))


def sram_masters(platform):
    return sorted({path.name.rsplit("_", 3)[0] for path in (platform / "lib").glob("RM_IHPSG13_*_slow_*.lib")})


def prepare(args, work):
    inputs = work / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    sources = [args.top_odb, args.lane_odb, args.lane_spef] + ([] if args.estimate_top_parasitics else [args.top_spef])
    for path in sources:
        need(path)
    wanted = {"inputs": stamp(sources), "estimate": args.estimate_top_parasitics, "corners": sorted(args.corners),
              "tools": stamp([Path(__file__), Path(__file__).parent / "flat_spef.py"])}
    record = inputs / "prepared.json"
    if record.is_file() and json.loads(record.read_text()).get("wanted") == wanted:
        return json.loads(record.read_text())

    top_spef = Path(args.top_spef) if args.top_spef else None
    if args.estimate_top_parasitics:
        top_spef = inputs / "top_estimate.spef"
    print(f"{CHECK}: writing netlists and joining the parasitics in {inputs}", flush=True)
    started = time.time()
    top_macros = write_netlist(args.top_odb, inputs / "top.v", inputs,
                               top_spef if args.estimate_top_parasitics else None, Path(args.platform))
    lane_macros = write_netlist(args.lane_odb, inputs / "lane.v", inputs)
    if top_macros.count("abf_lane") != 1:
        raise CheckError(f"{args.top_odb} places no abf_lane")
    try:
        joined = merge(top_spef, args.lane_spef, LANES, inputs / "flat.spef")
    except SpefError as error:
        raise CheckError(f"parasitics not joined: {error}")
    spefs = {corner: str(scale_capacitance(inputs / "flat.spef", corner)) for corner in args.corners}
    (inputs / "flat.spef").unlink()
    prepared = {"wanted": wanted, "macros": sorted(set(top_macros + lane_macros) - {"abf_lane"}),
                "netlists": [str(inputs / "lane.v"), str(inputs / "top.v")], "spefs": spefs,
                "joined": joined, "seconds": round(time.time() - started)}
    record.write_text(json.dumps(prepared, indent=1))
    return prepared


# The joined SPEF is copied for each corner with its capacitance unit scaled
def scale_capacitance(path, corner):
    scale = CORNERS[corner][3]
    out = path.with_name(f"{path.stem}_{corner}.spef")
    with path.open() as source, out.open("w") as target:
        for line in source:
            words = line.split()
            if words and words[0] == "*C_UNIT":
                target.write(f"*C_UNIT {float(words[1]) * scale:g} {words[2]}\n")
                break
            if words and words[0] in ("*NAME_MAP", "*PORTS", "*D_NET"):
                raise CheckError(f"{path} has no *C_UNIT")
            target.write(line)
        shutil.copyfileobj(source, target, 1 << 24)
    return out


# ONE SESSION
# One corner and one mode per timer, because with several corners loaded the
# fast view gets slow delays on some arcs.
def run_session(args, prepared, mode, corner, work):
    folder = work / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    platform = Path(args.platform)
    cells, macros, role, _ = CORNERS[corner]
    libraries = [need(platform / "lib" / f"sg13g2_stdcell_{cells}.lib")]
    libraries += [need(platform / "lib" / f"{name}_{macros}.lib") for name in prepared["macros"]]
    sdc = need(Path(args.sdc_dir) / f"abf_top.{mode}.sdc")
    environment = dict(os.environ, FLAT_CORNER_NAME=cells, FLAT_ROLE=role, FLAT_MODE=mode,
                       FLAT_SDC=str(sdc.resolve()), FLAT_SPEF=prepared["spefs"][corner],
                       FLAT_LIBERTY=" ".join(map(str, libraries)), FLAT_NETLISTS=" ".join(prepared["netlists"]),
                       FLAT_MACROS=" ".join(prepared["macros"]), FLAT_FACTS=str(folder / "facts.tsv"),
                       FLAT_REPORTS=str(folder))
    started = time.time()
    with (folder / "sta.log").open("w") as log:
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "1", str(SESSION)], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return judge(folder, mode, corner, status, time.time() - started)


# JUDGEMENT
def judge(folder, mode, corner, status, seconds):
    facts = {}
    lists = {"unannotated": [], "partially_unannotated": []}
    if (folder / "facts.tsv").is_file():
        for line in (folder / "facts.tsv").read_text().splitlines():
            key, *values = line.split("\t")
            if key in lists:
                lists[key].append(values[0])
            elif key == "slack":
                facts[f"slack_{values[0]}"] = values[1:]
            else:
                facts[key] = values
    result = {"mode": mode, "corner": corner, "seconds": seconds, "problems": [], "folder": folder}
    problems = result["problems"]
    if status != 0 or "end" not in facts:
        problems.append(f"the timer stopped ({'time-out' if status == 'timeout' else f'exit {status}'}), "
                        f"see {folder / 'sta.log'}")
        return result

    # SPEF, annotation and constraints
    log = (folder / "sta.log").read_text()
    spef_part = log.split("FLAT SPEF BEGIN", 1)[1].split("FLAT SPEF END", 1)[0]
    warnings = [line for line in spef_part.splitlines() if line.startswith(("Warning", "Error"))]
    if warnings:
        problems.append(f"{len(warnings)} warnings while reading the SPEF, first: {warnings[0]}")
    bare, partial, idle = map(int, facts["annotation"])
    result["annotation"] = (bare, partial, idle)
    if bare or partial:
        first = (lists["unannotated"] + lists["partially_unannotated"])[0]
        problems.append(f"{bare} unannotated and {partial} partly annotated drivers, first {first}")
    unconstrained, unclocked = map(int, facts["constrained"])
    result["unconstrained"] = (unconstrained, unclocked)
    if unconstrained or unclocked:
        problems.append(f"{unconstrained} unconstrained endpoints and {unclocked} unclocked register pins "
                        f"(see {folder / 'check_setup.rpt'})")

    # Slack
    for side in ("setup", "hold"):
        worst, total, failing, role, start, end = facts[f"slack_{side}"]
        result[side] = (float(worst), float(total), int(failing), role, start, end)
        if float(worst) < 0:
            problems.append(f"{side} {float(worst):.3f} ns ({failing} endpoints)")

    # Clock tree
    sinks = {}
    worst_slew = (0.0, "")
    over = []
    pins = 0
    for line in (folder / "clock_pins.tsv").read_text().splitlines():
        name, clock, kind, slew, late = line.split("\t")
        pins += 1
        slew = float(slew) if slew not in ("", "NaN") else math.nan
        if not slew <= CLOCK_SLEW_NS:
            over.append((slew, name, kind))
        if slew > worst_slew[0]:
            worst_slew = (slew, name)
        if kind in ("register", "SRAM"):
            sinks.setdefault(clock, []).append((float(late) if late not in ("", "NaN") else math.nan, name))
    with (folder / "clock_slew_over.rpt").open("w") as report:
        for slew, name, kind in sorted(over, key=lambda item: -item[0] if item[0] == item[0] else -math.inf):
            report.write(f"{slew:.4f}\t{kind}\t{name}\n")
    result["slew"] = (worst_slew[0], worst_slew[1], len(over), pins)
    if over:
        problems.append(f"{len(over)} of {pins} clock pins over {CLOCK_SLEW_NS} ns, worst {worst_slew[0]:.3f} ns "
                        f"at {worst_slew[1]}")
    if not sinks:
        problems.append("no register or SRAM clock pin on the clock network")
    result["clocks"] = {}
    for clock, found in sorted(sinks.items()):
        unclocked_sinks = [name for late, name in found if late != late]
        if unclocked_sinks:
            problems.append(f"{len(unclocked_sinks)} {clock} sinks have no arrival, first {unclocked_sinks[0]}")
            continue
        latest = max(found)
        earliest = min(found)
        skew = latest[0] - earliest[0]
        result["clocks"][clock] = (len(found), latest[0], skew, latest[1], earliest[1])
        # Skew and insertion are targets of the slow corner only
        if corner == "slow" and skew > SKEW_NS:
            problems.append(f"{clock} skew {skew:.3f} ns over {SKEW_NS} ns ({earliest[1]} to {latest[1]})")
        if corner == "slow" and latest[0] > INSERTION_NS:
            problems.append(f"{clock} insertion {latest[0]:.3f} ns over {INSERTION_NS} ns at {latest[1]}")
    return result


def line(result):
    head = f"{result['mode']:<5} {result['corner']:<4}"
    if "setup" not in result:
        return f"{head} not timed ({result['seconds']:.0f} s)"
    parts = [head]
    for side in ("setup", "hold"):
        worst, total, failing, role, start, end = result[side]
        parts.append(f"{side} WNS {worst:.3f} TNS {total:.1f} ns ({failing} failing, worst {role} {start} -> {end})")
    clocks = result["clocks"]
    if clocks:
        clock, (count, insertion, skew, latest, earliest) = max(clocks.items(), key=lambda item: item[1][2])
        parts.append(f"skew {skew:.3f} ns ({clock}, {sum(value[0] for value in clocks.values())} sinks), "
                     f"insertion {max(value[1] for value in clocks.values()):.3f} ns")
    worst_slew, pin, over, pins = result["slew"]
    parts.append(f"clock slew {worst_slew:.3f} ns ({over} of {pins} pins over {CLOCK_SLEW_NS})")
    parts.append(f"{result['seconds']:.0f} s")
    return " | ".join(parts)


def check(args, label=""):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    prepared = prepare(args, work)
    if args.estimate_top_parasitics:
        print(f"{CHECK}: development run, the top's parasitics are estimated from placement, not extracted")
    print(f"{CHECK}: {label}{prepared['joined']['crossing_pins']} lane pins joined into "
          f"{prepared['joined']['crossing_nets']} top nets, inputs prepared in {prepared['seconds']} s", flush=True)
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, prepared, *session, work), sessions))
    problems = []
    for result in results:
        print(label + line(result))
        problems += [f"{result['mode']} {result['corner']}: {problem}" for problem in result["problems"]]
    return problems


# BROKEN INPUT
# A copy of the lane's SPEF in which the port net of one link output has its
# resistance raised a hundred thousand times, so that its path into the top
# fails setup, and one leaf clock net has its resistance raised a thousand
# times, so that its clock pins go over the slew limit.
def make_broken(lane_spef, out):
    spef = Spef(lane_spef)
    nets = list(spef.nets())
    link = clock = None
    for net in nets:
        drivers = [words[1] for words in net["*CONN"] if words[0] == "*I" and words[2] == "O"]
        ports = [words[1] for words in net["*CONN"] if words[0] == "*P" and words[2] == "O"]
        if ports and ports[0].startswith("tx_") and drivers:
            weight = sum(float(words[-1]) for words in net["*RES"])
            if link is None or weight > link[0]:
                link = (weight, net["name"], ports[0], spef.resolve(drivers[0]))
        driver = spef.resolve(drivers[0]) if drivers else None
        if driver and driver[0].startswith("clkbuf_leaf_") and len(net["*CONN"]) > 4:
            if clock is None or len(net["*CONN"]) > clock[0]:
                clock = (len(net["*CONN"]), net["name"], None, driver)
    if link is None or clock is None:
        raise CheckError(f"{lane_spef} has no link output or leaf clock net to break")
    scales = {link[1]: 1e5, clock[1]: 1e3}
    with Path(out).open("w") as handle:
        handle.write("\n".join(spef.header) + "\n\n*NAME_MAP\n")
        for key, name in spef.names.items():
            handle.write(f"{key} {name}\n")
        handle.write("\n*PORTS\n")
        for words in spef.ports:
            handle.write(" ".join(words) + "\n")
        for net in nets:
            scale = scales.get(net["name"], 1.0)
            handle.write(f"\n*D_NET {net['name']} {net['cap']}\n*CONN\n")
            for words in net["*CONN"]:
                handle.write(" ".join(words) + "\n")
            for title in ("*CAP", "*RES"):
                if net[title]:
                    handle.write(f"{title}\n")
                    for words in net[title]:
                        value = float(words[-1]) * (scale if title == "*RES" else 1.0)
                        handle.write(" ".join(words[:-1]) + f" {value:.6g}\n")
            handle.write("*END\n")
    link_driver = f"{link[3][0]}/{link[3][1]}"
    clock_driver = f"{clock[3][0]}/{clock[3][1]}"
    print(f"{CHECK}: broken lane SPEF: resistance of the {link[2]} net (driven by {link_driver}) times 1e5, "
          f"of the leaf clock net driven by {clock_driver} times 1e3")
    return link_driver, clock_driver


# SELF-TEST
# The clean and the broken lane are timed side by side at the slow corner in
# functional mode. The broken run must fail, its worst setup path must leave
# the lane through the broken link net, and the clock pins behind the broken
# leaf net must go over the slew limit, which they are not in the clean run.
def selftest(args):
    work = Path(args.work)
    (work / "broken").mkdir(parents=True, exist_ok=True)
    broken_spef = work / "broken" / "lane_broken.spef"
    link_driver, clock_driver = make_broken(need(args.lane_spef), broken_spef)
    clean_args = argparse.Namespace(**{**vars(args), "modes": ["func"], "corners": ["slow"], "work": str(work / "clean")})
    broken_args = argparse.Namespace(**{**vars(clean_args), "lane_spef": str(broken_spef), "work": str(work / "broken")})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        _, broken = pool.map(lambda run: check(*run), [(clean_args, "clean input: "), (broken_args, "broken input: ")])

    findings = []
    if not broken:
        findings.append("the broken input passed")
    setup_report = (work / "broken" / "func_slow" / "setup.rpt").read_text()
    first_path = setup_report.split("slack (", 1)[0]
    if not re.search(rf"u_lane\d/{re.escape(link_driver)}\b", first_path):
        findings.append(f"the worst setup path does not pass {link_driver}")
    clean_pins = pin_slews(work / "clean" / "func_slow" / "clock_pins.tsv")
    broken_pins = pin_slews(work / "broken" / "func_slow" / "clock_pins.tsv")
    driver_instance = clock_driver.rsplit("/", 1)[0]
    behind = [name for name, slew in broken_pins.items()
              if re.match(rf"u_lane\d/", name) and slew > CLOCK_SLEW_NS >= clean_pins.get(name, math.inf)]
    if not behind:
        findings.append(f"no clock pin behind {driver_instance} went over {CLOCK_SLEW_NS} ns")
    for finding in findings:
        print(f"{CHECK} self-test: {finding}")
    if findings:
        sys.exit(f"{CHECK} self-test: FAIL")
    print(f"{CHECK} self-test: the broken lane failed, its worst setup path passes {link_driver}, "
          f"and {len(behind)} clock pins behind {driver_instance} went over {CLOCK_SLEW_NS} ns, as they must")


def pin_slews(path):
    found = {}
    for row in Path(path).read_text().splitlines():
        name, clock, kind, slew, late = row.split("\t")
        found[name] = float(slew) if slew not in ("", "NaN") else math.nan
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-odb", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--sdc-dir", default="flow/constraints", help="holds abf_top.MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "typ", "fast"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="timer sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one session")
    parser.add_argument("--estimate-top-parasitics", action="store_true",
                        help="development only: estimate the top's parasitics from placement")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not args.top_spef and not args.estimate_top_parasitics:
        parser.error("--top-spef is required")
    try:
        if args.selftest:
            selftest(args)
            return
        problems = check(args)
    except CheckError as error:
        sys.exit(f"{CHECK}: FAIL: {error}")
    note = " (top parasitics estimated, development only)" if args.estimate_top_parasitics else ""
    if problems:
        for problem in problems:
            print(f"  {problem}")
        sys.exit(f"{CHECK}: FAIL: {len(problems)} misses{note}")
    print(f"{CHECK}: PASS{note}")


if __name__ == "__main__":
    main()
