import math
import sys

CHANNELS = 8
BEAMS = 4
FACES = 4
GATE_CYCLES = 1024

# Latencies in core cycles from the last issue of a step to its result being usable.
DEFAULT_LATENCY = {
    "mac": 6,         # read, operand register, three multiply stages, accumulate
    "norm": 2,        # leading-bit search and shift
    "rsqrt": 6,       # table, two multiplies, subtract, multiply
    "recip": 5,
    "load": 6,        # trace, trace times delta, loaded diagonal
    "writeback": 19,  # 17 weight beats and the link register
}


class Step:
    def __init__(self, name, phase, halves, deps, latency):
        self.name = name
        self.phase = phase
        self.halves = halves
        self.deps = deps
        self.latency = latency
        self.start = None
        self.level = 0


def solve_steps(latency, fallback=False, overlap=True):
    """Steps of one face's solve in half-cycle units, a dual step taking one half."""
    mac = 2 * latency["mac"]
    norm = 2 * latency["norm"]
    steps = {}

    def add(name, phase, halves, deps, after):
        steps[name] = Step(name, phase, halves, deps, after)

    add("load", "load", 0, [], 2 * latency["load"])

    # CHOLESKY
    if not fallback:
        for j in range(CHANNELS):
            squares = []
            for k in range(j):
                add(("square", j, k), "cholesky", 1, [("scale", j, k)], mac)
                squares.append(("square", j, k))
            add(("pivot", j), "cholesky", 0, squares + ["load"], 2 * latency["rsqrt"])
            for i in range(j + 1, CHANNELS):
                products = []
                for k in range(j):
                    add(("dot", i, j, k), "cholesky", 2, [("scale", i, k), ("scale", j, k)], mac)
                    products.append(("dot", i, j, k))
                add(("scale", i, j), "scaling", 1, products + [("pivot", j), "load"], mac)

    # FORWARD SOLVE
    for b in range(BEAMS):
        for i in range(CHANNELS):
            if fallback:
                add(("forward", b, i), "forward", 0, ["load"], norm)
                continue
            products = []
            for k in range(i):
                add(("fmac", b, i, k), "forward", 2, [("forward", b, k), ("scale", i, k)], mac)
                products.append(("fmac", b, i, k))
            add(("fsum", b, i), "forward", 0, products, norm)
            add(("forward", b, i), "forward", 1, [("fsum", b, i), ("pivot", i)], mac + norm)

    # NORM AND SCALING
    for b in range(BEAMS):
        squares = []
        for i in range(CHANNELS):
            add(("nsq", b, i), "norm", 1, [("forward", b, i)], mac)
            squares.append(("nsq", b, i))
        add(("recip", b), "norm", 0, squares, norm + 2 * latency["recip"])
        for i in range(CHANNELS):
            add(("z", b, i), "scaling by reciprocal", 1, [("recip", b)], mac + norm)

    # BACK SOLVE
    finals = []
    for b in range(BEAMS):
        for i in range(CHANNELS - 1, -1, -1):
            if fallback:
                finals.append(("z", b, i))
                continue
            products = []
            for k in range(i + 1, CHANNELS):
                add(("bmac", b, i, k), "back", 2, [("back", b, k), ("z", b, i)], mac)
                products.append(("bmac", b, i, k))
            add(("bsum", b, i), "back", 0, products + [("z", b, i)], norm)
            add(("back", b, i), "back", 1, [("bsum", b, i), ("pivot", i)], mac + norm)
            finals.append(("back", b, i))
    add("weights", "writeback", 0, finals, 2 * latency["writeback"])

    # Without overlap, no step of a phase issues before every result of the previous phase is in.
    if not overlap:
        groups = [["load"], ["cholesky", "scaling"], ["forward"], ["norm"], ["scaling by reciprocal"],
                  ["back"], ["writeback"]]
        members = [[n for n, s in steps.items() if s.phase in group] for group in groups]
        for g in range(1, len(groups)):
            if not members[g - 1]:
                continue
            barrier = ("end", g - 1)
            steps[barrier] = Step(barrier, "barrier", 0, list(members[g - 1]), 0)
            for name in members[g]:
                steps[name].deps.append(barrier)
        ordered = {}
        for g, names in enumerate(members):
            if g and ("end", g - 1) in steps:
                ordered[("end", g - 1)] = steps[("end", g - 1)]
            for name in names:
                ordered[name] = steps[name]
        steps = ordered
    return steps


def list_schedule(steps):
    order = list(steps)
    users = {name: [] for name in order}
    for name in order:
        for dep in steps[name].deps:
            users[dep].append(name)

    # longest path to the end sets the priority
    for name in reversed(order):
        step = steps[name]
        step.level = step.halves + step.latency + max((steps[u].level for u in users[name]), default=0)

    ready_at = {}
    waiting = {name: len(steps[name].deps) for name in order}
    last_issue_end = 0
    candidates = [name for name in order if waiting[name] == 0]
    time = 0
    issue = 0
    done = 0
    idle = {}
    while done < len(order):
        available = [n for n in candidates if ready_at.get(n, 0) <= time]
        if not available:
            time = min(ready_at.get(n, 0) for n in candidates)
            continue
        name = max(available, key=lambda n: steps[n].level)
        candidates.remove(name)
        step = steps[name]
        if step.halves:
            idle[step.phase] = idle.get(step.phase, 0) + time - last_issue_end
        step.start = time
        time += step.halves
        if step.halves:
            last_issue_end = time
        issue += step.halves
        done += 1
        finish = step.start + step.halves + step.latency
        for user in users[name]:
            ready_at[user] = max(ready_at.get(user, 0), finish)
            waiting[user] -= 1
            if waiting[user] == 0:
                candidates.append(user)
    end = steps["weights"].start + steps["weights"].latency
    idle["writeback"] = end - last_issue_end
    return issue, end, idle


def solver_schedule(macs=2, latency=None, fallback=False, overlap=True):
    """Cycles of one face's solve on one complex MAC, and the gate rate that macs give."""
    latency = dict(DEFAULT_LATENCY, **(latency or {}))
    steps = solve_steps(latency, fallback, overlap)
    issue_halves, end_halves, idle = list_schedule(steps)
    phases = {}
    for step in steps.values():
        phases[step.phase] = phases.get(step.phase, 0) + step.halves
    face_cycles = math.ceil(end_halves / 2)
    faces_per_mac = math.ceil(FACES / macs)
    gate_cycles = faces_per_mac * face_cycles
    return {
        "macs": macs,
        "issue": issue_halves / 2,
        "phases": {name: halves / 2 for name, halves in phases.items() if halves},
        "face": face_cycles,
        "bubbles": face_cycles - issue_halves / 2,
        "idle": {name: halves / 2 for name, halves in idle.items()},
        "faces_per_mac": faces_per_mac,
        "gate": gate_cycles,
    }


def main():
    print("Solver issue cycles for one face on one complex MAC")
    result = solver_schedule(2)
    print(f"{'step':<24}{'cycles':>8}")
    for name, cycles in result["phases"].items():
        print(f"{name:<24}{cycles:>8g}")
    print(f"{'total issue':<24}{result['issue']:>8g}")
    print()

    print("Idle cycles of the MAC by the step that waits (latencies " +
          ", ".join(f"{k} {v}" for k, v in DEFAULT_LATENCY.items()) + ")")
    strict = solver_schedule(2, overlap=False)
    print(f"{'step':<24}{'overlapped':>11}{'phase order':>12}")
    for name in ["cholesky", "scaling", "forward", "norm", "scaling by reciprocal", "back", "writeback"]:
        print(f"{name:<24}{result['idle'].get(name, 0):>11g}{strict['idle'].get(name, 0):>12g}")
    print(f"{'one face':<24}{result['face']:>11}{strict['face']:>12}")
    print()

    print(f"{'MACs':>4} {'order':>12} {'face':>5} {'faces/MAC':>10} {'cycles/gate':>12} {'limit':>6}  result")
    failed = False
    for macs in (1, 2):
        for overlap in (True, False):
            for fallback in (False, True):
                result = solver_schedule(macs, fallback=fallback, overlap=overlap)
                limit = GATE_CYCLES * 2 // macs
                fits = result["gate"] <= limit
                # The engine issues in overlapped order, so only that order must fit.
                # Phase order is listed to show what the overlap buys.
                if overlap:
                    failed |= not fits
                label = ("fits" if fits else "over") + (", all fallback" if fallback else "")
                order = "overlapped" if overlap else "phase order"
                print(f"{macs:>4} {order:>12} {result['face']:>5} {result['faces_per_mac']:>10}"
                      f" {result['gate']:>12} {limit:>6}  {label}")
    print()

    print("One face at 2 MACs against each latency (limit 512)")
    for name, values in (("mac", (2, 4, 6, 8)), ("rsqrt", (4, 6, 10, 16)), ("norm", (1, 2, 4)),
                         ("recip", (3, 5, 8))):
        row = [f"{v}: {solver_schedule(2, {name: v})['face']}/{solver_schedule(2, {name: v}, overlap=False)['face']}"
               for v in values]
        print(f"  {name:<6}" + ", ".join(row))
    print("  (overlapped/phase order)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
