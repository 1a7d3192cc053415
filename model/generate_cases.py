#!/usr/bin/env python3
import linecache
import re
import sys
import time
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import limequat_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
DEFAULT_EQ_TAPS = 3
FULL_SCALE = 16.0
SINC_SPAN = 512
MAIN_PULSE = {0: 1.0, 1: 2.0, 2: 1.0}
NEIGHBOR_PULSE = {-1: 0.5, 0: 1.0, 1: -0.5}
PHASE_LIMIT = 102
TAP_LIMIT = 3
SWEEP_TAP_LIMIT = 1


@dataclass
class Channel:
    drift_ppm: float
    phase: float
    coupling_a: float
    coupling_b: float
    noise: float
    seed: int
    gain_a: float = 1.0
    gain_b: float = 1.0
    main_pattern: int = 0
    neighbor_pattern: int = 0


@dataclass
class SincChannel:
    offset: float
    coupling: float
    noise: float
    seed: int
    drift_ppm: float = 0.0


@dataclass
class Case:
    name: str
    length: int
    entry_index: int
    taps: model.TapSet
    channel: Channel
    writeback: bool = False
    extra_words: int = 0
    eq_variants: bool = False
    track_check: bool = False
    phase_check: bool = False
    tap_check: bool = False


def booth_digits(value):
    # radix-4 digits of a 10-bit tap, lowest first, with bit -1 at zero
    bits = [0] + [(value >> i) & 1 for i in range(10)]
    return [-2 * bits[2 * d + 2] + bits[2 * d + 1] + bits[2 * d] for d in range(5)]


class RailTally:
    # counts clipped values per name and rail by wrapping the model's saturate, and names each one after the
    # variable that the model assigns on the calling line
    def __init__(self):
        self.counts = {}
        self.names = {}
        self.plain_saturate = model.saturate
        self.plain_equalize = model.equalize_2d

    def saturate(self, value, bits):
        result = self.plain_saturate(value, bits)
        if result != value:
            caller = sys._getframe(1)
            where = (caller.f_code.co_filename, caller.f_lineno)
            if where not in self.names:
                self.names[where] = re.match(r"\s*(\w+)", linecache.getline(*where)).group(1)
            self.add(self.names[where], "low" if result > value else "high")
        return result

    def equalize(self, ya, yb, taps, eq_taps, length, saturations):
        # the model clips s with numpy, so its raw sum is formed again to tell the rails apart
        s = self.plain_equalize(ya, yb, taps, eq_taps, length, saturations)
        raw = np.zeros(length, dtype=np.int64)
        for t in range(eq_taps):
            raw[t:] += taps.wa[t] * ya[:length - t] + taps.wb[t] * yb[:length - t]
        raw >>= 8
        self.add("s", "low", int(np.count_nonzero(raw < -2048)))
        self.add("s", "high", int(np.count_nonzero(raw > 2047)))
        return s

    def add(self, name, rail, count=1):
        name = {"e0": "e", "e1": "e", "adapted": "Ht"}.get(name, name)
        self.counts[name, rail] = self.counts.get((name, rail), 0) + count

    def install(self):
        model.saturate = self.saturate
        model.equalize_2d = self.equalize


def pulse(t):
    # raised-cosine pulse that samples to 1, 2, 1 at t = -1, 0, 1
    return np.where(np.abs(t) < 2.0, 1.0 + np.cos(np.pi * t / 2.0), 0.0)


def track_response(bits, first_bit, t, delay):
    base = np.floor(t).astype(np.int64)
    total = np.zeros_like(t)
    for step in range(-2, 4):
        index = base - step - delay
        total += (2.0 * bits[index - first_bit] - 1.0) * pulse(t - index - delay)
    return total


def read_back(length, words, channel):
    # bit k sits at sample position k * (1 + drift) + phase, and the tracks run past both ends of the sector
    rng = np.random.default_rng(channel.seed)
    count = length + model.CAPTURE_MARGIN
    first_bit = -16
    last_bit = max(count, 128 * words) + 64
    main = rng.integers(0, 2, last_bit - first_bit)
    neighbor = rng.integers(0, 2, last_bit - first_bit)
    for bits, pattern in ((main, channel.main_pattern), (neighbor, channel.neighbor_pattern)):
        if pattern:
            index = np.arange(first_bit, last_bit) & 7
            bits[:] = (pattern >> index) & 1

    drift = channel.drift_ppm * 1e-6
    t = (np.arange(count) - channel.phase) / (1.0 + drift)
    signal = FULL_SCALE * track_response(main, first_bit, t, 1)
    leakage = FULL_SCALE * track_response(neighbor, first_bit, t, 0)

    readers = []
    for gain, coupling in ((channel.gain_a, channel.coupling_a), (channel.gain_b, channel.coupling_b)):
        analog = gain * (signal + coupling * leakage) + rng.normal(0.0, channel.noise, count)
        readers.append(np.clip(np.rint(analog), -128, 127).astype(np.int64).tolist())

    previous = main[-first_bit:-first_bit + 128 * words].tolist()
    neighbor_bits = neighbor[-first_bit:-first_bit + 128 * words].tolist()
    return readers[0], readers[1], neighbor_bits, previous


def sinc_track(bits, pulse, offset, count):
    # sample n sums (2 b[i] - 1) * weight[m] * sinc(n + offset - i - m) over bits i and pulse terms m, and the
    # array starts at bit -SINC_SPAN
    lag = np.arange(-SINC_SPAN, SINC_SPAN + 1)
    kernel = sum(weight * np.sinc(lag + offset - m) for m, weight in pulse.items())
    return np.convolve(2.0 * bits[:count + 2 * SINC_SPAN] - 1.0, kernel, mode="valid")


def sinc_read_back(length, words, channel):
    rng = np.random.default_rng(channel.seed)
    count = length + model.CAPTURE_MARGIN
    total = max(count, 128 * words) + 2 * SINC_SPAN
    main = rng.integers(0, 2, total)
    neighbor = rng.integers(0, 2, total)
    signal = FULL_SCALE * sinc_track(main, MAIN_PULSE, channel.offset, count)
    signal += FULL_SCALE * channel.coupling * sinc_track(neighbor, NEIGHBOR_PULSE, channel.offset, count)

    readers = []
    for _ in range(2):
        analog = signal + rng.normal(0.0, channel.noise, count)
        readers.append(np.clip(np.rint(analog), -128, 127).astype(np.int64).tolist())

    previous = main[SINC_SPAN:SINC_SPAN + 128 * words].tolist()
    neighbor_bits = neighbor[SINC_SPAN:SINC_SPAN + 128 * words].tolist()
    return readers[0], readers[1], neighbor_bits, previous


def sinc_interference(channel):
    # h0, h1 and h2 multiply the neighbor symbols k + 1, k and k - 1, and the interpolator doubles the samples
    return [round(2 * FULL_SCALE * channel.coupling * NEIGHBOR_PULSE[m]) for m in (-1, 0, 1)]


def first_pass_errors(samples, neighbor_bits, previous_bits, taps, eq_taps, length, offsets):
    # the first pass held at each fixed tau, on whole arrays
    base = model.DECISION_PAD
    k = np.arange(length)
    dn = np.array(model.symbols(neighbor_bits, length))
    g0, g1, g2 = taps.g
    interference = g0 * dn[base + k + 1] + g1 * dn[base + k] + g2 * dn[base + k - 1]
    target = np.array(model.targets(model.symbols(previous_bits, length), taps, length))

    x = np.concatenate([np.zeros(model.WINDOW_PAD, dtype=np.int64), np.asarray(samples, dtype=np.int64)])
    position = 1024 * k + offsets[:, None]
    n = (position >> 10) + model.WINDOW_PAD
    mu = position & 1023
    z = model.farrow(x[n - 1], x[n], x[n + 1], x[n + 2], mu) - interference

    acc = np.zeros_like(z)
    for t in range(eq_taps):
        acc[:, t:] += taps.wf[t] * z[:, :length - t]
    e = np.clip(acc >> 8, -2048, 2047)
    return np.sqrt(np.mean((e - target) ** 2.0, axis=1))


def least_error_offset(samples, neighbor_bits, previous_bits, taps, eq_taps, length):
    coarse = np.arange(-1024, 1025, 32)
    errors = first_pass_errors(samples, neighbor_bits, previous_bits, taps, eq_taps, length, coarse)
    centre = int(coarse[np.argmin(errors)])
    fine = np.arange(centre - 32, centre + 33)
    errors = first_pass_errors(samples, neighbor_bits, previous_bits, taps, eq_taps, length, fine)
    best = int(np.argmin(errors))
    return int(fine[best]), float(errors[best])


def output_error(result, previous_bits, taps):
    # rms of the output against half the target, over the second half of the sector
    length = result.length
    target = np.array(model.targets(model.symbols(previous_bits, length), taps, length))
    settled = slice(length // 2, length)
    return float(np.sqrt(np.mean((np.array(result.out[settled]) - target[settled] / 2) ** 2)))


def written_taps(result):
    return [model.signed(result.adapted >> (10 * t), 10) for t in range(3)]


def true_offset(channel, pairs):
    j = np.arange(pairs)
    return 1024.0 * (channel.phase + 2.0 * j * channel.drift_ppm * 1e-6)


def wiener_taps(result, neighbor_bits, previous_bits, taps):
    length = result.length
    dn = model.symbols(neighbor_bits, length)
    a = model.symbols(previous_bits, length)
    target = np.array(model.targets(a, taps, length), dtype=np.float64)
    base = model.DECISION_PAD
    dn = np.array(dn, dtype=np.float64)
    k = np.arange(length // 4, length)
    basis = np.stack([dn[base + k + 1], dn[base + k], dn[base + k - 1]], axis=1)
    solution, *_ = np.linalg.lstsq(basis, result.s[k] - target[k], rcond=None)
    return solution


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def word_lines(bits, width):
    words = []
    for start in range(0, len(bits), width):
        word = 0
        for i, bit in enumerate(bits[start:start + width]):
            word |= bit << i
        words.append(word)
    return words


def decision_words(case):
    return -(-case.length // 128) + case.extra_words


def case_lines(case, result):
    length = case.length
    words = decision_words(case)
    return [
        length,
        case.entry_index,
        int(case.writeback),
        (length + model.CAPTURE_MARGIN) // 2,
        words,
        words,
        length // 2,
        result.phase & 0xFFFFFFFF,
        result.adapted if case.writeback else 0,
        model.CAUSE_COMPLETE,
    ]


def check_tracking(case, result):
    pairs = case.length // 2
    truth = true_offset(case.channel, pairs)
    error = np.array(result.tau) - truth
    settled = error[pairs // 2:]
    final = result.tau[-1] - truth[-1]
    rms = float(np.sqrt(np.mean(settled ** 2)))
    print(
        f"  track {case.name} eq{result.eq_taps}: final tau {result.tau[-1]} true {truth[-1]:.0f} "
        f"error {final:+.0f}, settled rms {rms:.1f} max {np.abs(settled).max():.0f} (1/1024 sample)"
    )
    assert abs(final) <= 64, "timing loop does not reach the true offset"
    assert rms <= 48 and np.abs(settled).max() <= 160, "timing loop does not settle"
    assert abs(result.tau[-1]) > abs(truth[-1]) / 2, "timing loop does not follow the drift"


def check_adaptation(case, result, wiener):
    # the canceller uses Ht >> 8, on average half an LSB below Ht / 256 once Ht moves
    start = [value / 256 for value in result.taps_start]
    final = [value / 256 - 0.5 for value in result.taps_final]
    start_distance = max(abs(s - w) for s, w in zip(start, wiener))
    final_distance = max(abs(f - w) for f, w in zip(final, wiener))
    print(
        f"  lms {case.name} eq{result.eq_taps}: start {listing(start)} adapted {listing(final)} "
        f"wiener {listing(wiener)} distance {start_distance:.2f} -> {final_distance:.2f}"
    )
    assert final_distance < start_distance / 3, "LMS taps do not move toward the coupling"
    assert final_distance <= 1.5, "LMS taps do not settle near the coupling"


def check_phase(case, result, previous_bits, best, best_error):
    miss = result.phase - best
    print(
        f"  phase {case.name}: offset {case.channel.offset} kp {case.taps.kp} ki {case.taps.ki}: PHASE {result.phase}, "
        f"least error {best_error:.2f} at tau {best}, miss {miss:+d} ({miss / 1024:+.3f} sample), "
        f"output error rms {output_error(result, previous_bits, case.taps):.2f}"
    )
    assert abs(miss) <= PHASE_LIMIT, "timing loop settles off the least-error phase"


def check_taps(case, result, previous_bits):
    truth = sinc_interference(case.channel)
    taps = written_taps(result)
    miss = max(abs(value - answer) for value, answer in zip(taps, truth))
    print(
        f"  taps {case.name}: lms {case.taps.lms}: written back {taps}, true {truth}, miss {miss}, "
        f"output error rms {output_error(result, previous_bits, case.taps):.2f}"
    )
    assert miss <= TAP_LIMIT, "LMS taps drift away from the interference"


def listing(values):
    return "[" + " ".join(f"{value:.2f}" for value in values) + "]"


def write_case(case, xa, xb, neighbor_bits, previous_bits, results):
    directory = CASES / case.name
    directory.mkdir(parents=True, exist_ok=True)
    for stale in directory.glob("*.hex"):
        stale.unlink()

    cycles = [
        ((xb[2 * i + 1] & 255) << 24) | ((xb[2 * i] & 255) << 16) | ((xa[2 * i + 1] & 255) << 8) | (xa[2 * i] & 255)
        for i in range(len(xa) // 2)
    ]
    write_lines(directory / "samples.hex", cycles, 8)
    write_lines(directory / "neighbor.hex", word_lines(neighbor_bits, 128), 32)
    write_lines(directory / "previous.hex", word_lines(previous_bits, 128), 32)
    write_lines(directory / "taps.hex", [case.taps.pack()], 64)

    for eq_taps, result in results.items():
        suffix = "" if eq_taps == DEFAULT_EQ_TAPS else f"_eq{eq_taps}"
        write_lines(directory / f"case{suffix}.hex", case_lines(case, result), 8)
        write_lines(directory / f"expected{suffix}.hex", result.beats, 4)


def run_case(case, coverage):
    source = sinc_read_back if isinstance(case.channel, SincChannel) else read_back
    xa, xb, neighbor_bits, previous_bits = source(case.length, decision_words(case), case.channel)
    entry = case.taps.pack()
    variants = (3, 4, 6) if case.eq_variants else (DEFAULT_EQ_TAPS,)
    results = {}
    for eq_taps in variants:
        began = time.perf_counter()
        result = model.run_sector(xa, xb, neighbor_bits, previous_bits, entry, eq_taps, case.length)
        elapsed = time.perf_counter() - began
        results[eq_taps] = result
        for name, count in result.saturations.items():
            coverage[name] = coverage.get(name, 0) + count

        peak = max(max(map(abs, xa)), max(map(abs, xb)))
        taps = [value >> 8 for value in result.taps_final]
        print(
            f"{case.name} eq{eq_taps}: L {case.length}, drift {case.channel.drift_ppm:+.0f} ppm, "
            f"phase {result.phase}, taps {taps}, peak sample {peak}, model {elapsed:.2f} s"
        )
        if case.track_check:
            check_tracking(case, result)
            check_adaptation(case, result, wiener_taps(result, neighbor_bits, previous_bits, case.taps))
        if case.phase_check:
            best, best_error = least_error_offset(xa, neighbor_bits, previous_bits, case.taps, eq_taps, case.length)
            check_phase(case, result, previous_bits, best, best_error)
        if case.tap_check:
            check_taps(case, result, previous_bits)

    write_case(case, xa, xb, neighbor_bits, previous_bits, results)


def tap_set(**changes):
    fields = dict(
        wf=[256, 8, -5, 4, -3, 2],
        wa=[384, 6, -4, 3, 5, -2],
        wb=[-128, -5, 3, -2, -4, 3],
        g=[6, 13, 6],
        kp=4,
        ki=4,
        p=[1, 2, 1],
        lms=2,
        reserved=0,
    )
    fields.update(changes)
    return model.TapSet(**fields)


def cases():
    tracking = Channel(drift_ppm=500, phase=0.30, coupling_a=0.20, coupling_b=0.50, noise=1.5, seed=101)
    return [
        Case("workload", 37000, 0, tap_set(), tracking, eq_variants=True, track_check=True),
        Case(
            "drift_negative", 4000, 1, tap_set(reserved=0x2A5A5A),
            Channel(-500, -0.20, 0.20, 0.50, 1.5, 102), track_check=True,
        ),
        Case("backpressure", 8192, 2, tap_set(), Channel(500, 0.10, 0.20, 0.50, 1.5, 103), eq_variants=True),
        Case("short64", 64, 3, tap_set(), Channel(500, 0.05, 0.20, 0.50, 1.5, 104)),
        Case("odd_aligned_1002", 1002, 4, tap_set(), Channel(300, 0.40, 0.20, 0.50, 1.5, 105)),
        Case("odd_aligned_1000", 1000, 5, tap_set(), Channel(-300, -0.40, 0.20, 0.50, 1.5, 106), extra_words=2),
        Case("b2b_0", 512, 10, tap_set(g=[0, 0, 0], lms=1), Channel(200, 0.15, 0.20, 0.50, 1.5, 107)),
        Case(
            "b2b_1", 770, 11,
            tap_set(wa=[511, 100, -60, 40, 30, -20], wb=[200, -90, 50, -30, 20, 10], g=[-20, 45, -15], lms=0),
            Channel(-100, 0.25, 0.20, 0.50, 2.5, 108),
        ),
        Case(
            "b2b_2", 640, 12,
            tap_set(wf=[240, 20, -12, 6, -40, 30], kp=2, ki=3, p=[2, 3, 1], g=[3, 9, 4], lms=3),
            Channel(800, -0.35, 0.25, 0.45, 2.0, 109),
        ),
        Case(
            "writeback", 3000, 20, tap_set(g=[0, 4, 0], lms=1, reserved=0x15A5A5),
            Channel(500, 0.20, 0.20, 0.50, 1.5, 110), writeback=True, track_check=True,
        ),
        Case(
            "writeback_short", 128, 21, tap_set(g=[2, 5, -1], lms=1, reserved=0x0C3C3C),
            Channel(-200, 0.35, 0.20, 0.50, 1.5, 112), writeback=True,
        ),
        # periodic bits on an overdriven channel pin every saturation in both passes, and the target's sign
        # chooses the rail of the timing loop and of the canceller taps
        Case(
            "saturation", 768, 30,
            tap_set(
                wf=[511, 0, 0, 0, 9, -9], wa=[511, 511, 511, 511, 5, 5], wb=[511, 511, 511, 511, -7, 7],
                g=[511, 511, 511], p=[-8, -8, -8], kp=0, ki=0, lms=1,
            ),
            Channel(0, 0.0, 0.20, 0.50, 1.0, 111, gain_b=4.0, main_pattern=0x0F, neighbor_pattern=0x78),
        ),
        Case(
            "saturation_negative", 768, 31,
            tap_set(
                wf=[511, 0, 0, 0, 9, -9], wa=[511, 511, 511, 511, 5, 5], wb=[511, 511, 511, 511, -7, 7],
                g=[511, 511, 511], p=[7, 7, 7], kp=0, ki=0, lms=0,
            ),
            Channel(0, 0.0, 0.20, 0.50, 1.0, 111, gain_b=4.0, main_pattern=0x0F, neighbor_pattern=0x78),
        ),
        # the largest gains, where only the last bit shifted out moves the loop
        Case(
            "saturation_gain_limits", 768, 32,
            tap_set(
                wf=[511, 0, 0, 0, 9, -9], wa=[511, 511, 511, 511, 5, 5], wb=[511, 511, 511, 511, -7, 7],
                g=[511, 511, 511], p=[-8, -8, -8], kp=15, ki=15, lms=15,
            ),
            Channel(0, 0.0, 0.20, 0.50, 1.0, 113, gain_b=4.0, main_pattern=0x0F, neighbor_pattern=0x78),
        ),
    ] + booth_cases() + fixed_offset_cases() + taps_at_answer_cases()


def sinc_tap_set(channel, kp, lms):
    # plain equalizers, with the default taps kept beyond EQ_TAPS
    plain = tap_set()
    unused = slice(DEFAULT_EQ_TAPS, model.MAX_TAPS)
    zeros = [0] * (DEFAULT_EQ_TAPS - 1)
    return tap_set(
        wf=[256] + zeros + plain.wf[unused], wa=[128] + zeros + plain.wa[unused], wb=[128] + zeros + plain.wb[unused],
        g=sinc_interference(channel), kp=kp, ki=10, lms=lms,
    )


def fixed_offset_cases():
    cases = []
    for index, (kp, offset) in enumerate(((4, 0.215), (5, 0.3), (6, 0.37))):
        channel = SincChannel(offset, 0.0, 0.0, 130 + index)
        cases.append(Case(
            f"fixed_offset_kp{kp}", 8192, 50 + index, sinc_tap_set(channel, kp, 4), channel, phase_check=True,
        ))
    return cases


def taps_at_answer_cases():
    channel = SincChannel(0.0, 1.0, 1.5, 140)
    return [
        Case(
            f"taps_at_answer_lms{lms}", 12000, 53 + index, sinc_tap_set(channel, 2, lms), channel,
            writeback=True, tap_check=True,
        )
        for index, lms in enumerate((4, 5, 6))
    ]


def booth_cases():
    # every equalizer tap takes each of these values in one of the five entries, which covers each Booth digit
    # value at every digit. The weak channel keeps the output off its rails, so a wrong digit shows.
    values = [426, -413, -233, -128, 345]
    cases = []
    for index in range(len(values)):
        def taps(start):
            return [values[(index + start + t) % len(values)] for t in range(model.MAX_TAPS)]

        cases.append(Case(
            f"booth_{index}", 512, 40 + index,
            tap_set(wf=taps(0), wa=taps(1), wb=taps(3), g=[7, -11, 5], kp=2, ki=6, lms=3),
            Channel(300 * (index - 2), 0.1 * index, 0.20, 0.50, 1.0, 120 + index, gain_a=0.25, gain_b=0.25),
        ))
    return cases


def sweep_loop_gains(case_list):
    # the model alone, on the signals of the fixed-offset cases
    worst = 0
    for case in case_list:
        if not case.phase_check:
            continue
        xa, xb, neighbor_bits, previous_bits = sinc_read_back(case.length, decision_words(case), case.channel)
        best, _ = least_error_offset(xa, neighbor_bits, previous_bits, case.taps, DEFAULT_EQ_TAPS, case.length)
        misses = {}
        for kp in range(2, 7):
            for ki in range(4, 11):
                entry = replace(case.taps, kp=kp, ki=ki).pack()
                result = model.run_sector(xa, xb, neighbor_bits, previous_bits, entry, DEFAULT_EQ_TAPS, case.length)
                misses[kp, ki] = result.phase - best
        kp, ki = max(misses, key=lambda gains: abs(misses[gains]))
        worst = max(worst, abs(misses[kp, ki]))
        print(
            f"  gain sweep at offset {case.channel.offset}: least error at tau {best}, worst miss "
            f"{misses[kp, ki]:+d} ({misses[kp, ki] / 1024:+.3f} sample) at kp {kp} ki {ki}"
        )
    assert worst <= PHASE_LIMIT, "timing loop settles off the least-error phase for some kp and ki"


def sweep_lms_steps(case_list):
    case = next(case for case in case_list if case.tap_check)
    xa, xb, neighbor_bits, previous_bits = sinc_read_back(case.length, decision_words(case), case.channel)
    truth = sinc_interference(case.channel)
    worst = 0
    for lms in range(9):
        entry = replace(case.taps, lms=lms).pack()
        result = model.run_sector(xa, xb, neighbor_bits, previous_bits, entry, DEFAULT_EQ_TAPS, case.length)
        taps = written_taps(result)
        miss = max(abs(value - answer) for value, answer in zip(taps, truth))
        worst = max(worst, miss)
        print(
            f"  lms sweep: lms {lms}: written back {taps}, miss {miss}, "
            f"output error rms {output_error(result, previous_bits, case.taps):.2f}"
        )
    assert worst <= SWEEP_TAP_LIMIT, "LMS taps leave the interference for some lms"


def check_booth_digits(case_list):
    entries = [case.taps for case in case_list if case.name.startswith("booth_")]
    for field in ("wf", "wa", "wb"):
        for t in range(model.MAX_TAPS):
            seen = [set() for _ in range(5)]
            for taps in entries:
                for d, digit in enumerate(booth_digits(getattr(taps, field)[t])):
                    seen[d].add(digit)
            # the lowest digit has bit -1 at zero, so it is never +2
            assert seen[0] == {-2, -1, 0, 1} and all(digits == {-2, -1, 0, 1, 2} for digits in seen[1:]), (
                f"{field}[{t}] misses a Booth digit value: {seen}")


def write_readme(case_list):
    rows = "".join(
        f"   * - ``{case.name}``\n"
        f"     - {case.length}\n"
        f"     - {case.entry_index}\n"
        f"     - {case.channel.drift_ppm:+.0f}\n"
        f"     - {'yes' if case.writeback else 'no'}\n"
        f"     - {'3, 4, 6' if case.eq_variants else DEFAULT_EQ_TAPS}\n"
        for case in case_list
    )
    (CASES / "README.rst").write_text(
        "Test cases\n"
        "==========\n"
        "\n"
        "The sector cases in this directory are generated by\n"
        "``python3 model/generate_cases.py`` from fixed seeds and must not be edited by\n"
        "hand. Change the generator or the reference model and run it again instead.\n"
        "The bad inputs of the project's own checks are written by hand:\n"
        "``eq_taps_moved``, ``scan_shift_wrong_length``, ``scan_shift_enable_low``,\n"
        "``reset_check_det_last_no_reset``, ``skew_missing_sink``,\n"
        "``skew_offset_unreachable``, ``skew_unparsed``, ``skew_clock_slew``, ``idle_gate_open``,\n"
        "``idle_sim_workload_window``, ``skew_schedule_missing_corner``,\n"
        "``skew_schedule_unparsed``, ``eco_report_unparsed``,\n"
        "``eco_report_truncated``, ``abstract_pin_wrong_edge``,\n"
        "``abstract_obstruction_missing``, ``abstract_supply_on_m8``,\n"
        "``abstract_timing_pin_renamed``, ``reset_phase_async_units``,\n"
        "``floorplan_scan_input_tied``, ``floorplan_spare_cluster_removed`` and\n"
        "``floorplan_spare_input_floating``. Each is\n"
        "run by a make target that passes only when its check fails.\n"
        "``skew_clock_slew`` holds settings in place of a skew schedule: it runs the\n"
        "clock skew check at TT against a clock slew limit of 20 ps, which every\n"
        "clock tree of the design exceeds.\n"
        "\n"
        "Each case directory holds one sector. The samples are a synthetic two-reader\n"
        "read-back made by the generator: a partial-response channel on random track\n"
        "bits, neighbor-track leakage that is stronger on reader B, a sampling-clock\n"
        "frequency offset and start phase, and small noise, quantized to 8 bits.\n"
        "\n"
        "Files\n"
        "-----\n"
        "\n"
        "Every file is read with ``$readmemh`` and holds one hexadecimal value per line.\n"
        "\n"
        ".. list-table::\n"
        "   :header-rows: 1\n"
        "   :widths: 22 78\n"
        "\n"
        "   * - File\n"
        "     - Contents\n"
        "   * - ``case.hex``\n"
        "     - ten 32-bit values: ``L``, tap-set entry, write-back enable, capture cycles\n"
        "       ``C / 2``, neighbor words, previous-attempt words, expected beats,\n"
        "       expected PHASE, expected adapted taps ``{h2, h1, h0}`` (0 without\n"
        "       write-back) and expected STATUS.CAUSE\n"
        "   * - ``samples.hex``\n"
        "     - one ``adc_clk`` cycle per line, ``{adc_data_b, adc_data_a}``\n"
        "   * - ``neighbor.hex``, ``previous.hex``\n"
        "     - 128-bit decision words, bit ``i`` of word ``w`` is sector bit ``128w + i``\n"
        "   * - ``taps.hex``\n"
        "     - the 256-bit tap-set entry on one line\n"
        "   * - ``expected.hex``\n"
        "     - one ``det_data`` beat per line\n"
        "   * - ``case_eqN.hex``, ``expected_eqN.hex``\n"
        f"     - the same for ``EQ_TAPS = N``, where the plain files are for ``EQ_TAPS = {DEFAULT_EQ_TAPS}``, the design's default\n"
        "\n"
        "Every entry has nonzero taps beyond ``EQ_TAPS``, and where ``L`` is not a\n"
        "multiple of 128 the last decision word carries track bits beyond ``L``, so a\n"
        "design that uses either fails. ``odd_aligned_1000`` loads two more decision\n"
        "words than it needs. An aborted sector is checked against the leading beats\n"
        "of ``expected.hex``.\n"
        "\n"
        "Cases\n"
        "-----\n"
        "\n"
        ".. list-table::\n"
        "   :header-rows: 1\n"
        "\n"
        "   * - Case\n"
        "     - ``L``\n"
        "     - Entry\n"
        "     - Drift (ppm)\n"
        "     - Write-back\n"
        "     - ``EQ_TAPS``\n"
        + rows
        + "\n"
        "The ``saturation`` and ``saturation_negative`` cases drive periodic bits through\n"
        "an overdriven channel with extreme coefficients. Between them every saturation\n"
        "of both passes (``e``, ``q``, ``v``, ``u``, ``tau``, ``s``, ``out`` and ``Ht``) is\n"
        "reached at both of its limits. The sign of the target selects the limit of the\n"
        "timing loop and of the canceller taps.\n"
        "\n"
        "The five ``booth_`` entries give each equalizer tap of both passes one of five\n"
        "large values, most of them odd and some negative, so that every radix-4 Booth\n"
        "digit of every tap takes each value that it can hold (the lowest digit is never\n"
        "+2). Their channel is weak, which keeps the output away from its limits so that\n"
        "a wrong partial product changes it. ``writeback_short`` is a short sector with\n"
        "write-back for the tests that end a sector many times.\n"
        "\n"
        "The ``fixed_offset_`` and ``taps_at_answer_`` cases read a partial-response\n"
        "(1, 2, 1) signal built from sinc pulses, with no drift and one equalizer tap\n"
        "in use (``wf`` 256, ``wa`` and ``wb`` 128). In ``fixed_offset_kpN`` the signal is\n"
        "noise-free and the same on both readers, the sampling offset is fixed and\n"
        "``ki`` is 10, and the generator checks that PHASE ends within\n"
        f"{PHASE_LIMIT / 1024:.1f} sample of the fixed tau with the least first-pass error.\n"
        "In ``taps_at_answer_lmsN`` the offset is zero, neighbor-track interference\n"
        "and 1.5 LSB rms of noise on each reader are added, the canceller starts at\n"
        "the true interference taps (16, 32, -16), and the generator checks\n"
        f"that the taps written back stay within {TAP_LIMIT} LSB of them.\n"
    )


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    coverage = {}
    rails = RailTally()
    rails.install()
    began = time.perf_counter()
    case_list = cases()
    check_booth_digits(case_list)
    for case in case_list:
        run_case(case, coverage)
    write_readme(case_list)

    print("saturations hit: " + ", ".join(f"{name} {count}" for name, count in sorted(coverage.items())))
    missed = [name for name, count in coverage.items() if count == 0]
    assert not missed, f"no case reaches the saturation of {missed}"
    print("rails hit: " + ", ".join(f"{name} {rail} {count}" for (name, rail), count in sorted(rails.counts.items())))
    missed = [
        f"{name} {rail}" for name in ("e", "q", "v", "u", "tau", "s", "out", "Ht") for rail in ("low", "high")
        if not rails.counts.get((name, rail))
    ]
    assert not missed, f"no case reaches the rail of {missed}"

    sweep_loop_gains(case_list)
    sweep_lms_steps(case_list)
    print(f"total {time.perf_counter() - began:.1f} s")


if __name__ == "__main__":
    main()
