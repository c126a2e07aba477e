import math

CHANNELS = 8
PULSES = 16
BEAMS = 4
FACES = 4
EXPONENT_MIN = -2048
EXPONENT_MAX = 2047
MASK64 = (1 << 64) - 1


class BoundError(AssertionError):
    pass


# WIDTH AND RANGE CHECKS

class Bounds:
    def __init__(self):
        self.widths = {}
        self.events = {}

    def width(self, name, value):
        bits = sw(value)
        if bits > self.widths.get(name, 0):
            self.widths[name] = bits

    def event(self, name):
        self.events[name] = self.events.get(name, 0) + 1

    def reset(self):
        self.widths.clear()
        self.events.clear()


bounds = Bounds()


def require(condition, message):
    if not condition:
        raise BoundError(message)


def check_signed(name, value, bits):
    bounds.width(name, value)
    require(-(1 << (bits - 1)) <= value < (1 << (bits - 1)),
            f"{name} = {value} does not fit {bits} bits signed")


def check_unsigned(name, value, bits):
    bounds.width(name, value)
    require(0 <= value < (1 << bits), f"{name} = {value} does not fit {bits} bits unsigned")


def check_exponent(name, e):
    bounds.width("exponent", e)
    require(EXPONENT_MIN <= e <= EXPONENT_MAX, f"exponent {name} = {e} outside 12 bits signed")


# NUMBER HELPERS

def asr(v, n):
    return v >> n if n >= 0 else v << -n


def rnd(v, n):
    return asr(v + (1 << (n - 1)), n) if n > 0 else asr(v, n)


def sat16(v):
    return max(-32768, min(32767, v))


def sw(v):
    return v.bit_length() + 1 if v >= 0 else (-v - 1).bit_length() + 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def pack16(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def unpack16(word):
    return (signed(word, 16), signed(word >> 16, 16))


# SAMPLES

def samples_from_beats(beats):
    x = [[None] * PULSES for _ in range(CHANNELS)]
    for p in range(PULSES):
        for k in range(4):
            word = beats[4 * p + k]
            x[2 * k][p] = (signed(word, 12), signed(word >> 16, 12))
            x[2 * k + 1][p] = (signed(word >> 32, 12), signed(word >> 48, 12))
    return x


def beats_from_samples(x, upper=None):
    # upper gives the container bits 15:12 per part, which the lane ignores
    beats = []
    for p in range(PULSES):
        for k in range(4):
            parts = [x[2 * k][p][0], x[2 * k][p][1], x[2 * k + 1][p][0], x[2 * k + 1][p][1]]
            word = 0
            for n, part in enumerate(parts):
                require(-2048 <= part <= 2047, f"sample part {part} outside 12 bits")
                container = part & 0xFFFF
                if upper is not None:
                    container = (container & 0x0FFF) | ((upper[4 * p + k][n] & 0xF) << 12)
                word |= container << (16 * n)
            beats.append(word)
    return beats


# COVARIANCE

def covariance(x):
    c = {}
    for i in range(CHANNELS):
        for j in range(i, CHANNELS):
            re = 0
            im = 0
            for p in range(PULSES):
                prod = cmul(x[i][p], conj(x[j][p]))
                re += prod[0]
                im += prod[1]
            if i == j:
                require(im == 0, "diagonal not real")
                check_unsigned("covariance diagonal", re, 28)
            else:
                check_signed("covariance real", re, 29)
                check_signed("covariance imaginary", im, 29)
            c[(i, j)] = (re, im)
    return c


def block_exponent(c):
    dmax = max(c[(i, i)][0] for i in range(CHANNELS))
    s = max(0, dmax.bit_length() - 14)
    require(0 <= s <= 14, f"block exponent {s} outside [0, 14]")
    cm = {}
    for key, (re, im) in c.items():
        value = (asr(re, s), asr(im, s))
        if key[0] == key[1]:
            require(0 <= value[0] <= 16383, f"diagonal mantissa {value[0]} outside [0, 16383]")
        else:
            for part in value:
                require(-16384 <= part <= 16383, f"off-diagonal mantissa {part} outside [-16384, 16383]")
        cm[key] = value
    return s, cm


def entry_order():
    return [(i, j) for i in range(CHANNELS) for j in range(i, CHANNELS)]


def covariance_record(gate, face, s, cm):
    words = [(gate & 0xFFFF) | ((face & 3) << 16) | ((s & 0x1F) << 18)]
    entries = [pack16(*cm[key]) for key in entry_order()]
    for k in range(18):
        words.append(entries[2 * k] | (entries[2 * k + 1] << 32))
    return words


def parse_covariance_record(words):
    header = words[0]
    gate = header & 0xFFFF
    face = (header >> 16) & 3
    s = (header >> 18) & 0x1F
    cm = {}
    for n, key in enumerate(entry_order()):
        word = words[1 + n // 2] >> (32 * (n % 2))
        cm[key] = unpack16(word & 0xFFFFFFFF)
    return gate, face, s, cm


# RECIPROCAL SQUARE ROOT AND RECIPROCAL

def rsqrt(d, q):
    m = d << (28 - 2 * q)
    require((1 << 28) <= m < (1 << 30), f"rsqrt input {m} outside [2**28, 2**30)")
    return rsqrt_of_m(m)


def rsqrt_of_m(m):
    idx = m >> 23
    y0 = math.isqrt((1 << 36) // (2 * idx + 1))
    t = (m >> 14) * ((y0 * y0) >> 14)
    u = (3 << 30) - t
    y1 = (y0 * u) >> 31
    return min(y1, 32767)


def recip(n):
    require((1 << 14) <= n < (1 << 15), f"recip input {n} outside [2**14, 2**15)")
    idx = n >> 8
    r0 = (1 << 22) // (2 * idx + 1)
    t = n * r0
    u = (1 << 30) - t
    r1 = (r0 * u) >> 29
    return min(r1, 32767)


# FLOATING VALUES

def norm(v, e):
    n = max(sw(v[0]), sw(v[1])) - 16
    return ((asr(v[0], n), asr(v[1], n)), e + n)


def align_sum(terms):
    big = max(e for _, e in terms)
    re = 0
    im = 0
    for v, e in terms:
        bounds.width("solve term", v[0])
        bounds.width("solve term", v[1])
        require(max(sw(v[0]), sw(v[1])) <= 34, "solve term wider than 34 bits")
        shift = min(big - e, 63)
        re += asr(v[0], shift)
        im += asr(v[1], shift)
    bounds.width("solve sum", re)
    bounds.width("solve sum", im)
    check_exponent("aligned sum", big)
    return (re, im), big


def scale_real(v, r):
    return (v[0] * r, v[1] * r)


# SOLVER

def loaded_matrix(cm, delta):
    require(0 <= delta <= 0xFFFF, "delta outside 16 bits")
    trace = sum(cm[(i, i)][0] for i in range(CHANNELS))
    check_unsigned("trace", trace, 17)
    load = (trace * delta) >> 19
    a = dict(cm)
    for i in range(CHANNELS):
        value = cm[(i, i)][0] + load
        require(value <= 32766, f"loaded diagonal {value} above 32766")
        a[(i, i)] = (value, 0)
    return a, load


def cholesky(a, info):
    l = {}
    rho = [0] * CHANNELS
    q = [0] * CHANNELS
    for j in range(CHANNELS):
        d = a[(j, j)][0] << 14
        for k in range(j):
            d -= l[(j, k)][0] ** 2 + l[(j, k)][1] ** 2
            check_signed("pivot accumulator", d, 36)
        info["pivots"].append(d)
        if d <= 0:
            info["failed_column"] = j
            return None
        q[j] = (d.bit_length() - 1) >> 1
        rho[j] = rsqrt(d, q[j])
        for i in range(j, CHANNELS):
            if i == j:
                c = (d, 0)
            else:
                upper = a[(j, i)]
                re = upper[0] << 14
                im = -upper[1] << 14
                for k in range(j):
                    prod = cmul(l[(i, k)], conj(l[(j, k)]))
                    re -= prod[0]
                    im -= prod[1]
                    check_signed("column accumulator", re, 36)
                    check_signed("column accumulator", im, 36)
                c = (re, im)
            c1 = []
            for part in c:
                value = rnd(part, q[j] + 1)
                if value != sat16(value):
                    bounds.event("column entry saturated")
                c1.append(sat16(value))
            entry = []
            for part in c1:
                value = rnd(part * rho[j], 14)
                if value != sat16(value):
                    bounds.event("factor entry saturated")
                entry.append(sat16(value))
            l[(i, j)] = tuple(entry)
    return l, rho, q


def forward_solve(steer, l, rho, q):
    y = []
    for i in range(CHANNELS):
        terms = [((steer[i][0] << 16, steer[i][1] << 16), -30)]
        for k in range(i):
            prod = cmul(l[(i, k)], y[k][0])
            terms.append(((-prod[0], -prod[1]), y[k][1] - 7))
        m1, e1 = norm(*align_sum(terms))
        value = norm(scale_real(m1, rho[i]), e1 - 8 - q[i])
        check_exponent("forward", value[1])
        y.append(value)
    return y


def normalize(y):
    terms = [((m[0] ** 2 + m[1] ** 2, 0), 2 * e) for m, e in y]
    acc, big = align_sum(terms)
    if acc[0] == 0:
        return None
    (nm, _), en = norm(acc, big)
    check_exponent("norm", en)
    r = recip(nm)
    z = []
    for m, e in y:
        value = norm(scale_real(m, r), e - 29 - en)
        check_exponent("scaled", value[1])
        z.append(value)
    return z


def back_solve(z, l, rho, q):
    w = [None] * CHANNELS
    for i in range(CHANNELS - 1, -1, -1):
        m, e = z[i]
        terms = [((m[0] << 16, m[1] << 16), e - 16)]
        for k in range(i + 1, CHANNELS):
            prod = cmul(conj(l[(k, i)]), w[k][0])
            terms.append(((-prod[0], -prod[1]), w[k][1] - 7))
        m1, e1 = norm(*align_sum(terms))
        value = norm(scale_real(m1, rho[i]), e1 - 8 - q[i])
        check_exponent("back", value[1])
        w[i] = value
    return w


def block_weights(w):
    if w is None:
        return -128, [(0, 0)] * CHANNELS, -128
    big = max(e for _, e in w)
    wm = []
    for m, e in w:
        shift = min(big - e, 63)
        wm.append((asr(m[0], shift), asr(m[1], shift)))
    return big, wm, min(max(big, -128), 127)


def solve(cm, delta, steering, face):
    """Weights of one face: returns (fallback, wm[b][i], E[b], info)."""
    a, load = loaded_matrix(cm, delta)
    info = {"load": load, "pivots": [], "failed_column": None}
    factor = cholesky(a, info)
    fallback = factor is None
    wm_all = []
    exponents = []
    info["beams"] = []
    for b in range(BEAMS):
        steer = [steering[face * 32 + b * 8 + c] for c in range(CHANNELS)]
        if fallback:
            y = []
            for c in range(CHANNELS):
                value = norm((steer[c][0] << 16, steer[c][1] << 16), -30)
                check_exponent("fallback", value[1])
                y.append(value)
        else:
            l, rho, q = factor
            y = forward_solve(steer, l, rho, q)
        z = normalize(y)
        if z is None:
            w = None
        elif fallback:
            w = z
        else:
            w = back_solve(z, l, rho, q)
        big, wm, e_clamped = block_weights(w)
        info["beams"].append({"y": y, "z": z, "w": w, "Eb": big})
        wm_all.append(wm)
        exponents.append(e_clamped)
    if not fallback:
        info["l"], info["rho"], info["q"] = factor
    return fallback, wm_all, exponents, info


def weight_record(gate, face, fallback, wm, exponents):
    words = []
    for b in range(BEAMS):
        for k in range(4):
            words.append(pack16(*wm[b][2 * k]) | (pack16(*wm[b][2 * k + 1]) << 32))
    status = (gate & 0xFFFF) | ((face & 3) << 16) | (int(fallback) << 18)
    for b in range(BEAMS):
        status |= (exponents[b] & 0xFF) << (32 + 8 * b)
    words.append(status)
    return words


def parse_weight_record(words):
    wm = []
    for b in range(BEAMS):
        beam = []
        for k in range(4):
            word = words[4 * b + k]
            beam.append(unpack16(word & 0xFFFFFFFF))
            beam.append(unpack16(word >> 32))
        wm.append(beam)
    status = words[16]
    gate = status & 0xFFFF
    face = (status >> 16) & 3
    fallback = (status >> 18) & 1
    exponents = [signed(status >> (32 + 8 * b), 8) for b in range(BEAMS)]
    return gate, face, fallback, wm, exponents


def solver_record(cov_words, delta, steering):
    gate, face, _, cm = parse_covariance_record(cov_words)
    fallback, wm, exponents, _ = solve(cm, delta, steering, face)
    return weight_record(gate, face, fallback, wm, exponents)


# BEAMS AND MOMENTS

def beam_outputs(x, wm, exponent):
    outputs = []
    saturated = 0
    for p in range(PULSES):
        re = 0
        im = 0
        for c in range(CHANNELS):
            prod = cmul(conj(wm[c]), x[c][p])
            re += prod[0]
            im += prod[1]
        check_signed("beam accumulator", re, 32)
        check_signed("beam accumulator", im, 32)
        value = (rnd(re, -exponent), rnd(im, -exponent))
        clamped = (sat16(value[0]), sat16(value[1]))
        if clamped != value:
            saturated += 1
        outputs.append(clamped)
    return outputs, saturated


def moments(outputs):
    power = sum(v[0] ** 2 + v[1] ** 2 for v in outputs) >> 4
    re = 0
    im = 0
    for p in range(PULSES - 1):
        prod = cmul(conj(outputs[p]), outputs[p + 1])
        re += prod[0]
        im += prod[1]
    lag = (re >> 4, im >> 4)
    check_unsigned("P0", power, 32)
    check_signed("R1", lag[0], 32)
    check_signed("R1", lag[1], 32)
    return power, lag


def moment_record(gate, face, fallback, s, x, wm, exponents):
    counts = []
    powers = []
    lags = []
    for b in range(BEAMS):
        outputs, saturated = beam_outputs(x, wm[b], exponents[b])
        power, lag = moments(outputs)
        counts.append(saturated)
        powers.append(power)
        lags.append(lag)
    words = [(gate & 0xFFFF) | ((face & 3) << 16) | (int(fallback) << 18) | ((s & 0x1F) << 19)]
    word = 0
    for b in range(BEAMS):
        word |= counts[b] << (8 * b)
        word |= (exponents[b] & 0xFF) << (32 + 8 * b)
    words.append(word)
    words.append(powers[0] | (powers[1] << 32))
    words.append(powers[2] | (powers[3] << 32))
    for b in range(BEAMS):
        words.append((lags[b][0] & 0xFFFFFFFF) | ((lags[b][1] & 0xFFFFFFFF) << 32))
    return words


# LANE AND TOP

def lane_covariance(header, beats):
    gate = header & 0xFFFF
    face = (header >> 16) & 3
    x = samples_from_beats(beats)
    s, cm = block_exponent(covariance(x))
    return covariance_record(gate, face, s, cm)


def lane_moments(header, beats, weight_words):
    gate = header & 0xFFFF
    face = (header >> 16) & 3
    x = samples_from_beats(beats)
    s, _ = block_exponent(covariance(x))
    _, _, fallback, wm, exponents = parse_weight_record(weight_words)
    return moment_record(gate, face, fallback, s, x, wm, exponents)


def gate_result(face, gate, beats, delta, steering):
    header = (gate & 0xFFFF) | ((face & 3) << 16)
    cov_words = lane_covariance(header, beats)
    weight_words = solver_record(cov_words, delta, steering)
    mom_words = lane_moments(header, beats, weight_words)
    return header, cov_words, weight_words, mom_words


class Beat:
    def __init__(self, data, face, gate, last, gap=0, reset_before=False):
        self.data = None if data is None else data & MASK64
        self.face = face
        self.gate = gate
        self.last = last
        self.gap = gap
        self.reset_before = reset_before


def frame(stream):
    """Split a beat stream into good records (face, gate, beats) and count aborts.

    A beat without data stands for a fabric reset that no beat follows.
    """
    records = []
    aborts = 0
    open_beats = []
    key = None
    for beat in stream:
        if beat.reset_before and open_beats:
            aborts += 1
            open_beats = []
        if beat.data is None:
            continue
        if not open_beats:
            key = (beat.face, beat.gate)
            open_beats = [beat.data]
        else:
            if (beat.face, beat.gate) != key:
                aborts += 1
                open_beats = []
                continue
            open_beats.append(beat.data)
        if beat.last:
            if len(open_beats) == 64:
                records.append((key[0], key[1], open_beats))
            else:
                aborts += 1
            open_beats = []
        elif len(open_beats) == 64:
            aborts += 1
            open_beats = []
    return records, aborts


def top(stream, delta, steering):
    records, aborts = frame(stream)
    expected = []
    for face, gate, beats in records:
        expected.append(gate_result(face, gate, beats, delta, steering)[3])
    return expected, aborts


# STEERING

def steering_vector(angle_degrees, magnitude=16383):
    phase = math.pi * math.sin(math.radians(angle_degrees))
    return [(round(magnitude * math.cos(phase * c)), round(magnitude * math.sin(phase * c)))
            for c in range(CHANNELS)]


def steering_words(steering):
    return [pack16(*entry) for entry in steering]
