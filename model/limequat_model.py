from dataclasses import dataclass, field

import numpy as np

CAPTURE_MARGIN = 40
LOOP_DELAY = 12
LMS_DELAY = 4
SMOOTHER_HALF = 64
MAX_TAPS = 6
WINDOW_PAD = 64
DECISION_PAD = 8

CAUSE_COMPLETE = 0
CAUSE_SOFTWARE_ABORT = 1
CAUSE_OVERFLOW = 2
CAUSE_ADC_RESET = 3
CAUSE_LATE_START = 4
CAUSE_CAPTURE_GAP = 5
CAUSE_CORE_RESET = 6
CAUSE_AHB_RESET = 7


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def round_shift(value, shift):
    # right shift to the nearest value, halves upward
    return (value + (1 << (shift - 1))) >> shift if shift else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def farrow(xm, x0, x1, x2, mu):
    # works on python ints and on int64 arrays alike
    c3 = -xm + 3 * x0 - 3 * x1 + x2
    c2 = 2 * xm - 5 * x0 + 4 * x1 - x2
    c1 = x1 - xm
    c0 = 2 * x0
    h2 = c2 + ((c3 * mu) >> 10)
    h1 = c1 + ((h2 * mu) >> 10)
    return c0 + ((h1 * mu) >> 10)


@dataclass
class TapSet:
    wf: list
    wa: list
    wb: list
    g: list
    kp: int
    ki: int
    p: list
    lms: int
    reserved: int = 0

    @classmethod
    def unpack(cls, entry):
        def taps(base, count):
            return [signed(entry >> (base + 10 * t), 10) for t in range(count)]

        return cls(
            wf=taps(0, 6),
            wa=taps(60, 6),
            wb=taps(120, 6),
            g=taps(180, 3),
            kp=(entry >> 210) & 15,
            ki=(entry >> 214) & 15,
            p=[signed(entry >> (218 + 4 * i), 4) for i in range(3)],
            lms=(entry >> 230) & 15,
            reserved=(entry >> 234) & ((1 << 22) - 1),
        )

    def pack(self):
        entry = 0
        for base, values in ((0, self.wf), (60, self.wa), (120, self.wb), (180, self.g)):
            for t, value in enumerate(values):
                assert -512 <= value <= 511
                entry |= (value & 1023) << (base + 10 * t)
        for i, value in enumerate(self.p):
            assert -8 <= value <= 7
            entry |= (value & 15) << (218 + 4 * i)
        for shift, value in ((210, self.kp), (214, self.ki), (230, self.lms)):
            assert 0 <= value <= 15
            entry |= value << shift
        entry |= (self.reserved & ((1 << 22) - 1)) << 234
        return entry


@dataclass
class SectorResult:
    length: int
    eq_taps: int
    out: list
    beats: list
    tau: list
    ts: np.ndarray
    s: np.ndarray
    taps_start: list
    taps_final: list
    adapted: int
    phase: int
    saturations: dict = field(default_factory=dict)


def symbols(bits, length):
    # padded +-1 symbols, zero outside the sector whatever the array holds there
    padded = [0] * (length + 2 * DECISION_PAD)
    for i in range(length):
        padded[i + DECISION_PAD] = 2 * bits[i] - 1
    return padded


def targets(a, taps, length):
    p0, p1, p2 = taps.p
    base = DECISION_PAD
    return [32 * (p0 * a[base + k] + p1 * a[base + k - 1] + p2 * a[base + k - 2]) for k in range(length)]


def first_pass(xa, dn, target, taps, eq_taps, length, saturations):
    pairs = length // 2
    x = [0] * WINDOW_PAD + list(xa)
    g0, g1, g2 = taps.g
    wf = taps.wf[:eq_taps]
    kp, ki = taps.kp, taps.ki
    base = DECISION_PAD
    interference = [g0 * dn[base + k + 1] + g1 * dn[base + k] + g2 * dn[base + k - 1] for k in range(length)]

    z = [0] * MAX_TAPS
    tau = [0] * (pairs + LOOP_DELAY)
    v = 0
    err_last = 0
    target_last = 0
    hits = dict.fromkeys(("e", "q", "v", "u", "tau"), 0)

    for j in range(pairs):
        offset = tau[j]
        n = 2 * j + (offset >> 10) + WINDOW_PAD
        mu = offset & 1023
        xm, x0, x1, x2, x3 = x[n - 1], x[n], x[n + 1], x[n + 2], x[n + 3]

        # interpolation and interference
        k = 2 * j
        z.append(farrow(xm, x0, x1, x2, mu) - interference[k])
        z.append(farrow(x0, x1, x2, x3, mu) - interference[k + 1])

        # equalizer, both lanes
        top = len(z) - 2
        acc0 = 0
        acc1 = 0
        for t in range(eq_taps):
            acc0 += wf[t] * z[top - t]
            acc1 += wf[t] * z[top + 1 - t]
        e0 = saturate(acc0 >> 8, 12)
        e1 = saturate(acc1 >> 8, 12)
        hits["e"] += (e0 != acc0 >> 8) + (e1 != acc1 >> 8)

        # error and timing detector
        p0 = target[k]
        p1 = target[k + 1]
        err0 = e0 - p0
        err1 = e1 - p1
        m = err0 * target_last - err_last * p0 + err1 * p0 - err0 * p1
        raw = round_shift(m, 6)
        q = saturate(raw, 16)
        hits["q"] += q != raw
        err_last = err1
        target_last = p1

        # loop filter and accumulator
        # the proportional path adds to the integrator as already updated by this pair
        raw = v + round_shift(q, ki)
        v = saturate(raw, 24)
        hits["v"] += v != raw
        raw = round_shift(q, kp) + round_shift(v, 8)
        u = saturate(raw, 10)
        hits["u"] += u != raw
        raw = tau[j + LOOP_DELAY - 1] + u
        tau[j + LOOP_DELAY] = saturate(raw, 16)
        hits["tau"] += tau[j + LOOP_DELAY] != raw

    for name, count in hits.items():
        saturations["first_" + name] = count
    return tau[:pairs]


def smoothed_offsets(tau, length):
    last_point = (length // 2 - 1) >> 3
    points = [tau[8 * pt] for pt in range(last_point + 1)]

    def point(i):
        return points[min(max(i, 0), last_point)]

    sums = [sum(point(i) for i in range(-SMOOTHER_HALF, SMOOTHER_HALF))]
    for pt in range(last_point + 1):
        sums.append(sums[-1] + point(pt + SMOOTHER_HALF) - point(pt - SMOOTHER_HALF))

    sums = np.array(sums, dtype=np.int64)
    k = np.arange(length, dtype=np.int64)
    pt = k >> 4
    f = k & 15
    return (16 * sums[pt] + f * (sums[pt + 1] - sums[pt])) >> 11


def interpolate(samples, ts, length):
    x = np.concatenate([np.zeros(WINDOW_PAD, dtype=np.int64), np.asarray(samples, dtype=np.int64)])
    position = 1024 * np.arange(length, dtype=np.int64) + ts
    n = (position >> 10) + WINDOW_PAD
    mu = position & 1023
    assert n.min() >= 1 and n.max() + 2 < len(x)
    return farrow(x[n - 1], x[n], x[n + 1], x[n + 2], mu)


def equalize_2d(ya, yb, taps, eq_taps, length, saturations):
    acc = np.zeros(length, dtype=np.int64)
    for t in range(eq_taps):
        acc[t:] += taps.wa[t] * ya[:length - t] + taps.wb[t] * yb[:length - t]
    raw = acc >> 8
    s = np.clip(raw, -2048, 2047)
    saturations["second_s"] = int(np.count_nonzero(s != raw))
    return s


def cancel_and_adapt(s, dn, target, taps, length, saturations):
    pairs = length // 2
    lms = taps.lms
    base = DECISION_PAD
    s = s.tolist()
    start = [256 * g for g in taps.g]
    adapted = list(start)
    history = [tuple(start)] * LMS_DELAY
    out = [0] * length
    hits = {"out": 0, "Ht": 0}

    for j in range(pairs):
        # taps hold the updates of pairs 0 to j - 4
        h0, h1, h2 = (value >> 8 for value in history[j % LMS_DELAY])

        k = 2 * j
        d = base + k
        c0 = s[k] - (h0 * dn[d + 1] + h1 * dn[d] + h2 * dn[d - 1])
        c1 = s[k + 1] - (h0 * dn[d + 2] + h1 * dn[d + 1] + h2 * dn[d])
        raw0 = (c0 + 1) >> 1
        raw1 = (c1 + 1) >> 1
        out[k] = saturate(raw0, 8)
        out[k + 1] = saturate(raw1, 8)
        hits["out"] += (out[k] != raw0) + (out[k + 1] != raw1)

        eps0 = c0 - target[k]
        eps1 = c1 - target[k + 1]
        for t in range(3):
            raw = adapted[t] + round_shift(eps0 * dn[d + 1 - t] + eps1 * dn[d + 2 - t], lms)
            adapted[t] = saturate(raw, 18)
            hits["Ht"] += adapted[t] != raw
        history[j % LMS_DELAY] = tuple(adapted)

    saturations["second_out"] = hits["out"]
    saturations["second_Ht"] = hits["Ht"]
    return out, start, adapted


def pack_taps(adapted):
    packed = 0
    for t, value in enumerate(adapted):
        packed |= (saturate(value >> 8, 10) & 1023) << (10 * t)
    return packed


def run_sector(samples_a, samples_b, neighbor_bits, previous_bits, entry, eq_taps, length):
    assert length % 2 == 0 and 64 <= length <= 65536
    assert 3 <= eq_taps <= MAX_TAPS
    assert len(samples_a) == len(samples_b) == length + CAPTURE_MARGIN
    taps = TapSet.unpack(entry)
    dn = symbols(neighbor_bits, length)
    a = symbols(previous_bits, length)
    target = targets(a, taps, length)
    saturations = {}

    tau = first_pass(samples_a, dn, target, taps, eq_taps, length, saturations)
    ts = smoothed_offsets(tau, length)
    ya = interpolate(samples_a, ts, length)
    yb = interpolate(samples_b, ts, length)
    s = equalize_2d(ya, yb, taps, eq_taps, length, saturations)
    out, start, adapted = cancel_and_adapt(s, dn, target, taps, length, saturations)

    beats = [((out[2 * j + 1] & 255) << 8) | (out[2 * j] & 255) for j in range(length // 2)]
    return SectorResult(
        length=length,
        eq_taps=eq_taps,
        out=out,
        beats=beats,
        tau=tau,
        ts=ts,
        s=s,
        taps_start=start,
        taps_final=adapted,
        adapted=pack_taps(adapted),
        phase=tau[-1],
        saturations=saturations,
    )


def written_back(entry, adapted):
    mask = ((1 << 30) - 1) << 180
    return (entry & ~mask) | (adapted << 180)


def sector_registers(result, entry, writeback, cause=CAUSE_COMPLETE, beats_taken=None):
    # an aborted sector writes nothing back, and its PHASE depends on how far the first pass had run, so it is None
    if cause == CAUSE_COMPLETE:
        return {
            "BEATS": len(result.beats),
            "PHASE": result.phase & 0xFFFFFFFF,
            "CAUSE": cause,
            "entry": written_back(entry, result.adapted) if writeback else entry,
        }
    assert beats_taken is not None and 0 <= beats_taken <= len(result.beats)
    return {"BEATS": beats_taken, "PHASE": None, "CAUSE": cause, "entry": entry}
