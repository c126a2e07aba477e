import math
import random
import sys

import abf_model as model
import gen_cases


# RECIPROCAL SQUARE ROOT

def rsqrt_accuracy():
    # The result depends on m only through m >> 14, so both ends of every block of 2**14 cover every m.
    worst = 0.0
    worst_m = 0
    total = 0.0
    count = 0
    clamped = 0
    for top in range(1 << 14, 1 << 16):
        y = model.rsqrt_of_m(top << 14)
        if y == 32767:
            clamped += 1
        for m in (top << 14, (top << 14) + (1 << 14) - 1):
            error = y - (1 << 29) / math.sqrt(m)
            total += error * error
            count += 1
            if abs(error) > abs(worst):
                worst = error
                worst_m = m
    return worst, worst_m, math.sqrt(total / count), clamped


# RECIPROCAL

def recip_accuracy():
    worst = 0.0
    worst_n = 0
    total = 0.0
    for n in range(1 << 14, 1 << 15):
        error = model.recip(n) - (1 << 29) / n
        total += error * error
        if abs(error) > abs(worst):
            worst = error
            worst_n = n
    return worst, worst_n, math.sqrt(total / (1 << 14))


# WEIGHTS AGAINST FLOATING POINT

def hermitian(entries):
    return [[complex(*entries[(i, j)]) if i <= j else complex(*entries[(j, i)]).conjugate()
             for j in range(model.CHANNELS)] for i in range(model.CHANNELS)]


def float_solve(matrix, vector):
    n = len(vector)
    rows = [row[:] + [vector[i]] for i, row in enumerate(matrix)]
    for i in range(n):
        pivot = max(range(i, n), key=lambda r: abs(rows[r][i]))
        rows[i], rows[pivot] = rows[pivot], rows[i]
        for r in range(i + 1, n):
            factor = rows[r][i] / rows[i][i]
            for c in range(i, n + 1):
                rows[r][c] -= factor * rows[i][c]
    result = [0j] * n
    for i in range(n - 1, -1, -1):
        result[i] = (rows[i][n] - sum(rows[i][c] * result[c] for c in range(i + 1, n))) / rows[i][i]
    return result


def capon(matrix, steer):
    a = [complex(*entry) / 16384 for entry in steer]
    u = float_solve(matrix, a)
    gain = sum(a[c].conjugate() * u[c] for c in range(model.CHANNELS))
    return [v / gain for v in u]


def distance(a, b):
    return math.sqrt(sum(abs(a[c] - b[c]) ** 2 for c in range(len(a))))


def weight_accuracy(gates):
    rng = random.Random(0xACC)
    steering = gen_cases.steering_set()
    groups = {}
    fallbacks = 0
    for n in range(gates):
        face = n % 4
        x = gen_cases.weather_gate(rng, face, rng.choice([0.05, 0.3, 1.0, 2.0]))
        delta = rng.choice([0, 0x0040, 0x0200, 0x1000, 0x8000, 0xFFFF])
        covariance = model.covariance(x)
        s, cm = model.block_exponent(covariance)
        fallback, wm, exponents, _ = model.solve(cm, delta, steering, face)
        if fallback:
            fallbacks += 1
            continue
        loaded = hermitian(model.loaded_matrix(cm, delta)[0])
        unrounded = hermitian(covariance)
        trace = sum(unrounded[i][i].real for i in range(model.CHANNELS))
        for i in range(model.CHANNELS):
            unrounded[i][i] += trace * delta / 65536 / 8
        group = groups.setdefault("delta 0" if delta == 0 else "delta 0x0040 to 0xffff", ([], [], []))
        for b in range(model.BEAMS):
            steer = steering[face * 32 + b * 8: face * 32 + b * 8 + 8]
            exact = capon(loaded, steer)
            reference = capon(unrounded, steer)
            scale = 2.0 ** exponents[b]
            got = [complex(*wm[b][c]) * scale for c in range(model.CHANNELS)]
            norm = math.sqrt(sum(abs(v) ** 2 for v in exact))
            group[0].append(distance(got, exact) / norm)
            group[1].append(max(max(abs(got[c].real - exact[c].real), abs(got[c].imag - exact[c].imag))
                                for c in range(model.CHANNELS)) / scale)
            group[2].append(distance(exact, reference) / norm)
    return groups, fallbacks


# BOUNDS ON SINGULAR GATES

def singular_bounds(gates):
    rng = random.Random(0xB0)
    steering = gen_cases.steering_set()
    model.bounds.reset()
    solved = 0
    for n in range(gates):
        face = n % 4
        kind = n % 3
        if kind == 0:
            x = gen_cases.weather_gate(rng, face, rng.choice([0.3, 1.0, 2.0]))
            x[rng.randrange(1, model.CHANNELS)] = list(x[0])
        else:
            sources = [(rng.uniform(-60, 60), rng.uniform(300, 2000), rng.uniform(-0.5, 0.5))
                       for _ in range(rng.randrange(1, 8))]
            x = gen_cases.gate_samples(rng, sources, 0 if kind == 1 else rng.choice([0.5, 1.0]))
        cm = model.block_exponent(model.covariance(x))[1]
        fallback = model.solve(cm, rng.choice([0, 0, 0, 1, 2]), steering, face)[0]
        solved += not fallback
    return solved


def summary(values):
    return max(values), math.sqrt(sum(v * v for v in values) / len(values))


def main():
    worst, worst_m, rms, clamped = rsqrt_accuracy()
    print(f"{'function':<10}{'inputs':>26}{'max error':>12}{'at':>12}{'rms error':>11}  unit")
    print(f"{'rsqrt':<10}{'every m in [2**28, 2**30)':>26}{worst:>12.3f}{worst_m:>12}{rms:>11.3f}  LSB of 2**29/sqrt(m)")
    worst, worst_n, rms = recip_accuracy()
    print(f"{'recip':<10}{'every n in [2**14, 2**15)':>26}{worst:>12.3f}{worst_n:>12}{rms:>11.3f}  LSB of 2**29/n")
    print(f"rsqrt results clamped to 32767: {clamped} blocks of 2**14 values of m")
    print()
    gates = 300
    groups, fallbacks = weight_accuracy(gates)
    print(f"Weights of {gates - fallbacks} random gates ({fallbacks} more fell back), four beams each, against")
    print("floating-point Capon weights of the same loaded 16-bit matrix. The last column compares those")
    print("with the weights of the unrounded covariance, which is the cost of the block exponent alone.")
    print(f"{'loading':<24}{'beams':>6}{'relative max':>14}{'rms':>10}{'LSB max':>9}{'rms':>8}"
          f"{'rounding max':>14}{'rms':>10}")
    for name, (relative, lsb, rounding) in sorted(groups.items()):
        max_relative, rms_relative = summary(relative)
        max_lsb, rms_lsb = summary(lsb)
        max_rounding, rms_rounding = summary(rounding)
        print(f"{name:<24}{len(relative):>6}{max_relative:>14.2e}{rms_relative:>10.2e}{max_lsb:>9.0f}{rms_lsb:>8.1f}"
              f"{max_rounding:>14.2e}{rms_rounding:>10.2e}")
    print("LSB: largest error of one weight part, in units of its beam's mantissa (2**E[b])")
    print()

    gates = 3000
    solved = singular_bounds(gates)
    print(f"Bounds over {gates} rank-deficient or noise-free gates with delta at most 2 "
          f"({solved} solved, {gates - solved} fell back)")
    widths = ", ".join(f"{k} {v}" for k, v in sorted(model.bounds.widths.items()))
    events = ", ".join(f"{k} {v}" for k, v in sorted(model.bounds.events.items())) or "none"
    print(f"widest values (signed bits): {widths}")
    print(f"saturated column or factor entries: {events}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
