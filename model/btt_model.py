#!/usr/bin/env python3

import bisect
import contextlib
import io
import math
import os
import sys

import numpy as np

# FORMATS
SAMPLE_MAX = 1023
TIME_MOD = 1 << 48
REL_MOD = 1 << 31
TURN = 1 << 16         # blade angles and the indexer's phase
PROBE_TURN = 1 << 24   # probe angles
ORDERS = 32
PROBES = 8
LANES = 4
WEIGHT_ONE = 1 << 14
WEIGHT_SHIFT_MAX = 3
SHIFT_WORD = 6         # the coefficient word whose top field holds the order's weight shift
GRAM_ONE = 1 << 11
FREQUENCY_MAX = (1 << 17) - 1
FREQUENCY_NUMERATOR = 79_360_000_000
ENERGY_MAX = (1 << 48) - 1
OPR_CHANNELS = (8, 17)

# REGISTER MAP
REG_TABLES_VALID = 0x002
REG_CONTROL = 0x001
REG_CFD = 0x004
REG_PERIOD_MIN = 0x005
REG_PERIOD_MAX = 0x006
REG_LOCK_TOLERANCE = 0x007
LOCK_TOLERANCE_RESET = 0x03_0000   # RELATIVE 3, ABSOLUTE 0
REG_GUARD_SHIFT = 0x008
REG_BLADE_COUNT = 0x009
REG_HALF_PITCH = 0x00A
REG_PROBE_ANGLE = 0x010
REG_THRESHOLD = 0x020
REG_COEFFICIENT = 0x400
REG_BLADE_ANGLE = 0x800

# COUNTERS
OPR_REJECT = (0, 1)
LOCK_LOSS = (2, 3)
DUPLICATE = 4
UNMATCHED = 5
OVERRUN = 7
REVOLUTION = (8, 9)
COUNTERS = 10

# BENCH ACTIONS
ACTION_READY = 1
ACTION_CORE_RESET = 2
ACTION_MBIST = 3
ACTION_WRITE = 4       # a register write from the case's late writes, by its index

# CASE FILES
HEADER_WORDS = 48
TAIL_SAMPLES = 1500    # the bench runs on this long after the last sample
ATTR_OPTIONAL = 1      # the record may be missing
ATTR_TRUNCATE = 2      # the stream may end before this record
ATTR_QUIET = 4         # a blade that does not vibrate: amplitude at most QUIET_FLOOR
ATTR_SCALE_SHIFT = 8   # the sweep's deflection scale k sits in bits 11:8
QUIET_FLOOR = 32

# Probe angles of the two stages in 2^24 a turn, spread around the circle and none on a 16-bit step.
# Every order's weights stay below 0.51.
PROBE_ANGLES = (
    (16475, 2907074, 4753431, 6445993, 7812670, 10213364, 12287361, 15391085),
    (1014057, 2562008, 3688851, 6887239, 9165494, 11426060, 12655989, 15168225),
)
RATE_MAX = (1 << 30) - 1
STREAM_LEAD = 2 * 256 // LANES + 64   # bound from a sweep's start to its first record

# SRAM sizes in BIST order: D0..D7, result, blade angles, then one coefficient SRAM a lane
BIST_SRAMS = [(256, 64)] * 8 + [(256, 64), (256, 16)] + [(64 if LANES == 8 else 256, 64)] * LANES

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def saturate(value, bits, signed=True):
    if signed:
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
    else:
        low = 0
        high = (1 << bits) - 1
    return min(high, max(low, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Deflections of a sweep are in 2^k / 256 sample, k from the highest set bit of the sweep's period.
def deflection_scale(period256):
    return max(0, (period256 >> 8).bit_length() - 1 - 16)


# MEMORY BIST SIGNATURES

def signature_step(state, slice_value):
    feedback = ((state >> 15) ^ (state >> 11) ^ (state >> 8) ^ (state >> 6)) & 1
    return (((state << 1) & 0xFFFF) | feedback) ^ slice_value


def march_signature(words, width):
    ones = (1 << width) - 1
    state = 0
    # M1 to M5 read 0, 1, 0, 1, 0 over every word. Solid data makes the address order irrelevant.
    for data in (0, ones, 0, ones, 0):
        for _ in range(words):
            for low in range(0, width, 16):
                state = signature_step(state, (data >> low) & 0xFFFF)
    return state


def mbist_signatures():
    return [march_signature(words, width) for words, width in BIST_SRAMS]


# FIT COEFFICIENTS

def round_half_up(value):
    return int(math.floor(value + 0.5))


# The order's weights are at 2^(s - 14), with the smallest shift s at which all of them fit 16 bits.
def weight_shift(weights):
    for shift in range(WEIGHT_SHIFT_MAX + 1):
        scaled = [round_half_up(value * (WEIGHT_ONE >> shift)) for value in weights.flat]
        if all(saturate(value, 16) == value for value in scaled):
            return shift
    return WEIGHT_SHIFT_MAX


def coefficient_words(stage, probe_angles=PROBE_ANGLES):
    theta = 2.0 * math.pi * np.array(probe_angles[stage], dtype=float) / PROBE_TURN
    words = np.zeros((ORDERS, PROBES, 4), dtype=np.int64)
    for order in range(1, ORDERS + 1):
        regressors = np.stack([np.sin(order * theta), np.cos(order * theta), np.ones(PROBES)], axis=1)
        gram = regressors.T @ regressors
        # An order whose sine or cosine nearly vanishes at these angles gets the minimum-norm fit, which
        # leaves that regressor's weights near 0 instead of beyond any shift.
        if np.linalg.cond(regressors) > 1000:
            weights = np.linalg.pinv(regressors, rcond=1e-3)
        else:
            weights = np.linalg.solve(gram, regressors.T)
        shift = weight_shift(weights)
        gram_terms = [gram[0, 0], gram[1, 1], gram[2, 2], gram[0, 1], gram[0, 2], gram[1, 2], 0.0, 0.0]
        for probe in range(PROBES):
            for row in range(3):
                words[order - 1, probe, row] = saturate(round_half_up(weights[row, probe] * (WEIGHT_ONE >> shift)),
                                                        16)
            words[order - 1, probe, 3] = saturate(round_half_up(gram_terms[probe] * GRAM_ONE), 16)
        words[order - 1, SHIFT_WORD, 3] = shift
    return words


def pack_coefficient(fields):
    word = 0
    for position, value in enumerate(fields):
        word |= (int(value) & 0xFFFF) << (16 * position)
    return word


# WAVEFORM

# Galois LFSR for x^16 + x^14 + x^13 + x^11 + 1, one step a sample. Channel k takes its noise from the
# state shifted right by k mod 8, so the bench needs one register for all 18 channels.
def lfsr_states(seed, count):
    states = np.zeros(count, dtype=np.int64)
    state = seed
    for index in range(count):
        states[index] = state
        carry = state & 1
        state >>= 1
        if carry:
            state ^= 0xB400
    return states


def waveform(case):
    samples = case["samples"]
    rise = case["rise"] * 256
    fall = case["fall"] * 256
    noise = lfsr_states(case["seed"], samples)
    adc = np.zeros((18, samples), dtype=np.int64)
    for channel in range(18):
        adc[channel] = case["baseline"] + ((noise >> (channel % 8)) & case["noise_mask"])
    for channel, pulses in enumerate(case["pulses"]):
        for peak, amplitude in pulses:
            first = max(0, (peak - rise) // 256 + 1)
            last = min(samples - 1, (peak + fall - 1) // 256)
            if last < first:
                continue
            index = np.arange(first, last + 1, dtype=np.int64)
            offset = index * 256 - peak
            rising = offset <= 0
            value = np.where(rising,
                             (amplitude * (rise + offset)) // rise,
                             (amplitude * (fall - offset)) // fall)
            adc[channel, first:last + 1] += value
    return np.minimum(adc, SAMPLE_MAX)


# PULSE DETECTOR

def detect(samples, threshold, fraction, delay, holdoff, before=0):
    holdoff = max(16, holdoff)
    count = len(samples)
    padded = np.concatenate([np.full(delay, before, dtype=np.int64), samples])
    cfd = fraction * samples - 8 * padded[:count]
    previous = np.concatenate([[0], cfd[:-1]])
    crossing = np.flatnonzero((previous > 0) & (cfd <= 0))
    above = np.flatnonzero(samples > threshold)
    arrivals = []
    position = 0
    while True:
        pick = np.searchsorted(above, position)
        if pick >= len(above):
            break
        armed = above[pick]
        found = np.searchsorted(crossing, armed)
        if found >= len(crossing):
            break
        sample = int(crossing[found])
        before = int(previous[sample])
        after = int(cfd[sample])
        frac = min(255, (256 * before) // (before - after))
        arrivals.append((sample, 256 * (sample - 1) + frac))
        position = sample + holdoff + 1
    return arrivals


# SPOOL MOTION

# A profile is a list of segments (turns, period at the start, period at the end), in which the period changes
# linearly with the turns, or (turns, period at the start, period at the end, "rpm") for a steady acceleration in
# rpm/s, where the period's change a turn shrinks as the spool speeds up.
def segment_time(segment, turns):
    length, period_start, period_end = segment[:3]
    if len(segment) > 3 and period_start != period_end:
        frequency_start = 1.0 / period_start
        frequency_end = 1.0 / period_end
        rate = (frequency_end ** 2 - frequency_start ** 2) / (2.0 * length)
        return 2.0 * turns / (frequency_start + math.sqrt(frequency_start ** 2 + 2.0 * rate * turns))
    slope = (period_end - period_start) / length
    return period_start * turns + 0.5 * slope * turns * turns


def turn_time(profile, start, turns):
    time = float(start)
    remaining = turns
    for segment in profile:
        step = min(remaining, segment[0])
        time += segment_time(segment, step)
        remaining -= step
        if remaining <= 0:
            return time
    raise ValueError("profile too short")


def profile_turns(profile):
    return sum(segment[0] for segment in profile)


# INDEXER AND FIT

def blade_count(field):
    field &= 0xFF
    return 128 if field == 0 or field > 128 else field


def lock_window(register, period):
    relative = (register >> 16) & 0xFF
    absolute = register & 0xFFFF
    return relative * (period >> 8) + absolute


class Spool:
    def __init__(self):
        self.seeded = False
        self.locked = False
        self.last = 0
        self.previous = 0
        self.period = 0
        self.period256 = 0
        self.rate = 0
        self.parity = 0
        self.previous_valid = False
        self.closes = 0
        self.held = {}
        self.phase_error = 0


class UndecidedArrival(Exception):
    pass


class Core:
    # One core from a reset on. Its samples count from that reset, and sweeps keep the bench's samples.
    def __init__(self, config, coefficients, blade_angles, sample_offset, late_writes=(), sparse=False):
        self.config = dict(config)
        self.sparse = sparse
        self.late_writes = sorted(late_writes)
        self.coefficients = coefficients
        self.blade_angles = blade_angles
        self.sample_offset = sample_offset
        self.spools = [Spool(), Spool()]
        self.store = {}
        self.writes = {}
        self.counters = [0] * COUNTERS
        self.queue = []
        self.reads = []
        self.busy_until = 0
        self.sweeps = []
        self.numbered = []
        self.paths = {"held": 0, "previous to last": 0, "previous": 0, "updates": 0, "far": 0,
                      "one unit past the half pitch": 0}
        self.decisions = []
        self.late_arrivals = []

    def count(self, index):
        self.counters[index] = min(0xFFFF, self.counters[index] + 1)

    def check_timeout(self, sample):
        for stage, spool in enumerate(self.spools):
            if spool.locked and abs(sample - (spool.last >> 8) - self.config["period_max"]) < 10:
                print(f"  warning: stage {stage} event at {sample + self.sample_offset} next to the lock timeout")
            if spool.locked and sample - (spool.last >> 8) > self.config["period_max"]:
                self.count(LOCK_LOSS[stage])
                self.discard(stage, spool)
                spool.seeded = False
                spool.locked = False
                spool.phase_error = 0

    def discard(self, stage, spool):
        self.clear(stage, spool.parity)
        spool.held = {}

    def clear(self, stage, parity, blade=None):
        for key in [key for key in self.store if key[:2] == (stage, parity) and blade in (None, key[2])]:
            del self.store[key]

    def opr(self, stage, time, sample):
        config = self.config
        spool = self.spools[stage]
        if not spool.seeded:
            spool.seeded = True
            spool.locked = False
            spool.last = time
            spool.phase_error = 0
            self.decisions.append({"stage": stage, "time": time, "outcome": "seed"})
            return
        distance = min((time - spool.last) % TIME_MOD, (1 << 32) - 1)
        period = distance >> 8
        window = lock_window(config["lock_tolerance"], spool.period)
        in_window = config["period_min"] <= period <= config["period_max"]
        decision = {"stage": stage, "time": time, "distance": distance, "period": period,
                    "last_period": spool.period, "window": window, "locked": spool.locked}
        self.decisions.append(decision)
        if in_window and (not spool.locked or abs(period - spool.period) <= window):
            decision["outcome"] = "accept"
            self.count(REVOLUTION[stage])
            spool.previous_valid = spool.locked
            spool.closes = (time >> 8) + (period >> config["guard_shift"])
            for other in self.queue + self.sweeps[-2:]:
                if 0 < abs(other["ready"] - spool.closes) < 40:
                    print(f"  warning: sweeps of both stages due at {spool.closes + self.sample_offset}")
            if spool.locked:
                change = saturate(distance - spool.period256, 32)
                self.queue.append({"stage": stage, "parity": spool.parity, "period256": distance,
                                   "change256": change, "scale": deflection_scale(distance),
                                   "ready": (time >> 8) + (period >> config["guard_shift"]), "reads": {},
                                   "opened": (spool.last >> 8) + self.sample_offset})
            spool.period = period
            spool.period256 = distance
            spool.rate = min(RATE_MAX, (1 << 48) // distance)
            spool.previous = spool.last
            spool.last = time
            spool.parity ^= 1
            spool.locked = True
            spool.phase_error = 0
            for probe, (value_time, blade) in spool.held.items():
                if self.write(stage, spool.parity, blade, probe, value_time, time, sample):
                    self.paths["held"] += 1
            spool.held = {}
            return
        self.count(OPR_REJECT[stage])
        if spool.locked and (period < config["period_min"] or period < spool.period - window):
            decision["outcome"] = "glitch"
            return
        decision["outcome"] = "long"
        self.discard(stage, spool)
        spool.locked = False
        spool.last = time
        spool.phase_error = 0

    def write(self, stage, parity, blade, probe, time, base, sample):
        key = (stage, parity, blade, probe)
        self.writes[(stage, parity, blade)] = sample
        if key in self.store:
            self.count(DUPLICATE)
            return False
        self.store[key] = (time - base) % REL_MOD
        self.numbered.append((stage, probe, blade, time, base))
        return True

    def arrival(self, probe_number, time, sample):
        config = self.config
        stage = probe_number // PROBES
        probe = probe_number % PROBES
        spool = self.spools[stage]
        if not spool.locked:
            return
        current = time >= spool.last
        base = spool.last if current else spool.previous
        delta = min((time - base) % TIME_MOD, REL_MOD - 1)
        phase = min((delta * spool.rate) >> 32, (1 << 18) - 1)
        # Arrivals after O_last are corrected by the spool's running phase error.
        corrected = phase - spool.phase_error if current else phase
        probe_phase = config["probe_angles"][probe_number] >> 8
        wrapped = (corrected - probe_phase) % TURN
        blades = config["blades"][stage]
        angles = self.blade_angles[stage]
        guess = ((wrapped * blades + (1 << 15)) >> 16) % blades
        best = None
        for candidate in sorted({(guess - 1) % blades, guess, (guess + 1) % blades}):
            gap = (wrapped - angles[candidate]) % TURN
            gap = min(gap, TURN - gap)
            if best is None or gap < best[0]:
                best = (gap, candidate)
        gap, blade = best
        # With psi odd, its lowest bit alone keeps such an arrival unmatched.
        if gap == config["half_pitch"][stage] + 1 and corrected % 2:
            self.paths["one unit past the half pitch"] += 1
        if gap > config["half_pitch"][stage]:
            self.count(UNMATCHED)
            return
        passage = (angles[blade] + probe_phase) % TURN
        error = corrected - passage
        if error >= (1 << 15):
            if not current:
                if self.write(stage, spool.parity, blade, probe, time, spool.last, sample):
                    self.paths["previous to last"] += 1
            elif probe not in spool.held:
                spool.held[probe] = (time, blade)
            else:
                self.count(DUPLICATE if spool.held[probe][1] == blade else UNMATCHED)
            return
        previous = error < -(1 << 15) or not current
        if error < -(1 << 15) and not current:
            self.count(UNMATCHED)
            return
        if previous:
            # The previous revolution takes writes only while it is valid and its sweep has not started.
            if not spool.previous_valid:
                return
            # The lead counts back from the closing OPR's crossing sample plus the guard. The OPR's time stamp
            # lies one sample before its crossing, so that end is closes + 1.
            lead = spool.closes + 1 - sample
            undecided = range(3, 17) if self.sparse else (16,)
            if lead in undecided:
                raise UndecidedArrival(f"stage {stage} probe {probe} arrival at sample {sample + self.sample_offset} "
                                       f"lies {lead} samples before the guard end, where either outcome is allowed")
            self.late_arrivals.append((stage, lead))
            if lead <= (2 if self.sparse else 15):
                self.count(UNMATCHED)
                return
            if self.write(stage, spool.parity ^ 1, blade, probe, time, spool.previous, sample) and current:
                self.paths["previous"] += 1
            return
        # Only close arrivals move the phase error, and by a quarter, so a matched noise pulse cannot drag
        # the rest of the revolution a blade off.
        if self.write(stage, spool.parity, blade, probe, time, base, sample):
            if abs(error) <= self.config["half_pitch"][stage] >> 2:
                spool.phase_error = to_signed(spool.phase_error + (error >> 2), 16)
                self.paths["updates"] += 1
            else:
                self.paths["far"] += 1

    def sweep_until(self, sample, last_start=None):
        # Start queued sweeps and take their blade reads, in time order, up to a sample. The guard counts
        # samples, so no sweep starts after the last sample the core was given.
        if last_start is None:
            last_start = sample
        while True:
            start = None
            if self.queue:
                self.queue.sort(key=lambda item: (item["ready"], item["stage"]))
                start = max(self.queue[0]["ready"], self.busy_until)
            read = self.reads[0][0] if self.reads else None
            if read is not None and read <= sample and (start is None or read <= start):
                _, sweep, blade = self.reads.pop(0)
                self.read_blade(sweep, blade)
                continue
            if start is not None and start <= min(sample, last_start) and not self.reads:
                sweep = self.queue.pop(0)
                blades = self.config["blades"][sweep["stage"]]
                sweep["blades"] = blades
                sweep["start"] = start + self.sample_offset
                sweep["finish"] = start + (blades * 256 // LANES + STREAM_LEAD) // 2 + self.sample_offset
                self.busy_until = sweep["finish"] - self.sample_offset
                self.reads = [(start + blade * 128 // LANES, sweep, blade) for blade in range(blades)]
                self.sweeps.append(sweep)
                continue
            return

    def read_blade(self, sweep, blade):
        stage = sweep["stage"]
        written = self.writes.get((stage, sweep["parity"], blade))
        read_sample = sweep["start"] - self.sample_offset + blade * 128 // LANES
        if written is not None and -45 <= written - read_sample <= 20:
            print(f"  warning: stage {stage} blade {blade} written at {written}, read at {read_sample}")
        sweep["reads"][blade] = [self.store.get((stage, sweep["parity"], blade, probe)) for probe in range(PROBES)]
        self.clear(stage, sweep["parity"], blade)
        # The sweep clears the words past its blade count too, left there while BLADE_COUNT was higher.
        if blade == sweep["blades"] - 1:
            self.clear(stage, sweep["parity"])

    def register_write(self, address, data):
        if address == REG_BLADE_COUNT:
            self.config["blades"] = [blade_count(data >> (8 * stage)) for stage in range(2)]
        else:
            raise ValueError(f"no model of a late write to 0x{address:03x}")

    def run(self, arrivals, last, end):
        for sample, channel, time in arrivals:
            while self.late_writes and self.late_writes[0][0] < sample:
                write_sample, address, data = self.late_writes.pop(0)
                self.sweep_until(write_sample)
                self.register_write(address, data)
            self.sweep_until(sample - 1)
            self.check_timeout(sample)
            if channel in OPR_CHANNELS:
                self.opr(OPR_CHANNELS.index(channel), time, sample)
            else:
                self.arrival(channel if channel < 8 else channel - 1, time, sample)
        for sweep in self.queue:
            if abs(sweep["ready"] + self.sample_offset - last) < 40:
                print(f"  warning: stage {sweep['stage']} sweep due at the last sample")
        self.sweep_until(end - self.sample_offset, last - self.sample_offset)

    def deflections(self, sweep, blade):
        stage = sweep["stage"]
        scale = sweep["scale"]
        values = []
        flags = []
        for probe, stored in enumerate(sweep["reads"][blade]):
            probe_angle = self.config["probe_angles"][stage * PROBES + probe]
            passage = (self.blade_angles[stage][blade] * 256 + probe_angle) % PROBE_TURN
            curvature = (passage * (PROBE_TURN - passage)) >> 24
            expected = ((sweep["period256"] * passage) >> 24) - ((sweep["change256"] * curvature) >> 25)
            raw = to_signed(((stored or 0) - expected) % REL_MOD, 31)
            if scale:
                raw = (raw + (1 << (scale - 1))) >> scale
            clipped = saturate(raw, 16)
            valid = stored is not None and clipped == raw
            values.append(clipped if valid else 0)
            flags.append(valid)
        return values, flags

    def fit(self, stage, values):
        words = self.coefficients[stage]
        deflection = np.array(values, dtype=np.int64)
        sums = np.einsum("opr,p->or", words[:, :, 0:3], deflection)
        shifts = 14 - (words[:, SHIFT_WORD, 3:4] & 3)
        fitted = np.clip((sums + (1 << (shifts - 1))) >> shifts, -(1 << 19), (1 << 19) - 1)
        best = (-1, 0, 0, 0)
        for order in range(ORDERS):
            a, b, c = (int(value) for value in fitted[order])
            gram = [int(value) for value in words[order, :, 3]]
            energy = (gram[0] * a * a + gram[1] * b * b + gram[2] * c * c
                      + 2 * gram[3] * a * b + 2 * gram[4] * a * c + 2 * gram[5] * b * c) >> 11
            energy = min(max(energy, 0), ENERGY_MAX)
            if energy > best[0]:
                best = (energy, order, a, b)
        return best

    def record(self, sweep, blade):
        values, flags = self.deflections(sweep, blade)
        _, order, a, b = self.fit(sweep["stage"], values)
        amplitude = min(0xFFFF, round_half_up(math.sqrt(a * a + b * b)) << sweep["scale"])
        phase = round_half_up(math.atan2(b, a) * 65536.0 / (2.0 * math.pi)) % 65536
        frequency = min(FREQUENCY_MAX, (order + 1) * (FREQUENCY_NUMERATOR // sweep["period256"]))
        word = (0 if all(flags) else 1) << 63
        word |= sweep["stage"] << 61
        word |= blade << 54
        word |= order << 49
        word |= amplitude << 33
        word |= phase << 17
        word |= frequency
        return word


# CASES

def blade_angle_table(blades, jitter, seed, fixed=None):
    generator = np.random.default_rng(seed)
    pitch = 65536 / blades
    angles = []
    for blade in range(blades):
        shift = int(generator.integers(-jitter, jitter + 1)) if jitter else 0
        angles.append(int(round(blade * pitch)) + shift)
    for blade, angle in (fixed or {}).items():
        angles[blade] = angle
    return [angle % 65536 for angle in angles]


def base_config(case):
    config = {
        "cfd_delay": 2, "cfd_fraction": 4, "holdoff": 32,
        "period_min": 64_000, "period_max": 8_200_000, "lock_tolerance": LOCK_TOLERANCE_RESET, "guard_shift": 8,
        "threshold": 200, "half_pitch": None,
    }
    config.update(case.get("registers", {}))
    config["blades"] = case["blades"]
    config["probe_angles"] = list(case_probes(case)[0]) + list(case_probes(case)[1])
    if config["half_pitch"] is None:
        config["half_pitch"] = [(3 * 65536) // (8 * blades) for blades in case["blades"]]
    return config


def register_writes(config, blade_angles, load_tables, unwritten=()):
    writes = [
        (REG_CFD, config["cfd_delay"] | (config["cfd_fraction"] << 4) | (config["holdoff"] << 8)),
        (REG_PERIOD_MIN, config["period_min"]),
    ]
    writes += [] if "period_max" in unwritten else [(REG_PERIOD_MAX, config["period_max"])]
    writes += [
        (REG_LOCK_TOLERANCE, config["lock_tolerance"]),
        (REG_GUARD_SHIFT, config["guard_shift"]),
        (REG_BLADE_COUNT, config.get("blade_count", config["blades"][0] | (config["blades"][1] << 8))),
        (REG_HALF_PITCH, config["half_pitch"][0]),
        (REG_HALF_PITCH + 1, config["half_pitch"][1]),
    ]
    writes += [(REG_PROBE_ANGLE + g, angle) for g, angle in enumerate(config["probe_angles"])]
    writes += [(REG_THRESHOLD + k, config["threshold"]) for k in range(18)]
    for stage in range(2 if load_tables else 0):
        writes += [(REG_BLADE_ANGLE + 128 * stage + blade, angle) for blade, angle in enumerate(blade_angles[stage])]
    writes += [(REG_TABLES_VALID, 1), (REG_CONTROL, 3)]
    return writes


def case_probes(case):
    return case.get("probe_angles", PROBE_ANGLES)


def vibration(case, stage, blade, probe, revolution):
    amplitude, order, phase, step = case["vibration"](stage, blade)
    theta = 2.0 * math.pi * case_probes(case)[stage][probe] / PROBE_TURN
    return amplitude * math.sin(order * theta + phase + step * revolution)


def ideal_fit(case, stage, blade, revolution):
    amplitude, order, phase, step = case["vibration"](stage, blade)
    return order, amplitude * 256.0, (phase + step * revolution) % (2.0 * math.pi) * 65536.0 / (2.0 * math.pi)


def build_pulses(case, blade_angles):
    # The pulses of every channel, and for the numbering check the turn and blade of each blade pulse and
    # the turn of each reference pulse.
    pulses = [[] for _ in range(18)]
    limit = case["samples"] * 256
    case["truth"] = [[] for _ in range(18)]
    case["opr_truth"] = [[], []]
    height = case.get("pulse_height", lambda stage, blade: 560 + 16 * (blade % 12))
    if case.get("no_pulses"):
        return pulses
    for stage in range(2):
        profile = case["profiles"][stage]
        start = case["spool_start"][stage]
        total = profile_turns(profile)
        for turn in range(int(math.floor(total)) + 1):
            opr_time = int(round(turn_time(profile, start, turn) * 256))
            if (stage, turn) not in case.get("missing_opr", ()):
                pulses[OPR_CHANNELS[stage]].append((opr_time, 700))
                case["opr_truth"][stage].append((opr_time, turn))
            for blade, angle in enumerate(blade_angles[stage]):
                angle += case.get("angle_error", (0, 0))[stage]
                if "angle_fraction" in case:
                    angle += case["angle_fraction"](stage, blade)
                for probe in range(PROBES):
                    if (stage, turn, blade, probe) in case.get("missing", ()):
                        continue
                    turns = turn + ((angle * 256 + case_probes(case)[stage][probe]) % PROBE_TURN) / PROBE_TURN
                    if turns > total:
                        continue
                    peak = int(round((turn_time(profile, start, turns)
                                      + vibration(case, stage, blade, probe, turn)) * 256))
                    pulses[probe + 9 * stage].append((peak, height(stage, blade)))
                    case["truth"][probe + 9 * stage].append((peak, turn, blade))

    # extra pulses and reference glitches
    for stage, probe, turn, blade, pitches in case.get("extra", ()):
        blades = len(blade_angles[stage])
        angle = blade_angles[stage][blade] * 256 + case_probes(case)[stage][probe] + pitches * PROBE_TURN / blades
        peak = turn_time(case["profiles"][stage], case["spool_start"][stage], turn + angle / PROBE_TURN)
        pulses[probe + 9 * stage].append((int(round(peak * 256)), 640))
    for stage, turn in case.get("opr_glitch", ()):
        peak = turn_time(case["profiles"][stage], case["spool_start"][stage], turn)
        pulses[OPR_CHANNELS[stage]].append((int(round(peak * 256)), 700))
    for channel in case["truth"]:
        channel.sort()
    return [sorted(pulse for pulse in channel if 0 < pulse[0] < limit) for channel in pulses]


def channel_samples(case, pulses, first, last):
    # Samples first to last of one channel with a flat input between pulses, as the bench forms them
    rise = case["rise"] * 256
    fall = case["fall"] * 256
    values = np.full(last - first, case["baseline"], dtype=np.int64)
    for peak, amplitude in pulses:
        low = max(first, (peak - rise) // 256 + 1)
        high = min(last - 1, (peak + fall - 1) // 256)
        if high < low:
            continue
        offset = np.arange(low, high + 1, dtype=np.int64) * 256 - peak
        values[low - first:high - first + 1] += np.where(offset <= 0, (amplitude * (rise + offset)) // rise,
                                                         (amplitude * (fall - offset)) // fall)
    return np.minimum(values, SAMPLE_MAX)


def sparse_arrivals(case, config, first, last):
    # Long cases have a flat input between pulses, so only the stretches around pulses are detected.
    # Each stretch starts and ends far enough from a pulse to cover the CFD delay and the hold-off.
    if case["noise_mask"]:
        raise ValueError("a sparse case needs a flat input between pulses")
    margin = config["cfd_delay"] + max(16, config["holdoff"]) + 16
    arrivals = []
    for channel, pulses in enumerate(case["pulses"]):
        stretches = []
        for peak, amplitude in pulses:
            low = max(first, peak // 256 - case["rise"] - margin)
            high = min(last, peak // 256 + case["fall"] + margin)
            if high <= low:
                continue
            if stretches and low <= stretches[-1][1]:
                stretches[-1][1] = max(stretches[-1][1], high)
                stretches[-1][2].append((peak, amplitude))
            else:
                stretches.append([low, high, [(peak, amplitude)]])
        for low, high, group in stretches:
            samples = channel_samples(case, group, low, high)
            before = case["baseline"] if low > first else 0
            for sample, time in detect(samples, config["threshold"], config["cfd_fraction"], config["cfd_delay"],
                                       config["holdoff"], before):
                arrivals.append((sample + low - first, channel, time + 256 * (low - first)))
    return arrivals


def numbering_errors(case, cores):
    # Compare every written arrival with the blade and turn of the pulse that made it. Pulses that no blade
    # made (extra pulses) are left out.
    errors = []
    for core in cores:
        offset = 256 * core.sample_offset
        for stage, probe, blade, time, base in core.numbered:
            truth = case["truth"][probe + 9 * stage]
            index = bisect.bisect_left(truth, (time + offset,))
            nearby = [item for item in truth[max(0, index - 1):index + 1] if abs(item[0] - time - offset) < 8192]
            if not nearby:
                continue
            _, turn, true_blade = min(nearby, key=lambda item: abs(item[0] - time - offset))
            oprs = [item for item in case["opr_truth"][stage] if abs(item[0] - base - offset) < 8192]
            base_turn = oprs[0][1] if oprs else None
            if true_blade != blade or base_turn != turn:
                errors.append((stage, probe, turn, true_blade, blade, base_turn))
    return errors


def simulate(case):
    config = base_config(case)
    blade_angles = case["blade_angles"]
    if "weights" in case:
        coefficients = [case["weights"](stage) for stage in range(2)]
    else:
        coefficients = [coefficient_words(stage) for stage in range(2)]
    case["pulses"] = build_pulses(case, blade_angles)
    adc = None if case.get("sparse") else waveform(case)

    # segments between core resets
    resets = [sample for sample, code, _ in case["actions"] if code == ACTION_CORE_RESET]
    bounds = [0] + resets + [case["samples"]]
    sweeps = []
    core = None
    for first, last in zip(bounds[:-1], bounds[1:]):
        end = last if last in resets else last + TAIL_SAMPLES
        late_writes = [(sample - first, address, data) for sample, address, data in case.get("late_writes", ())
                       if first <= sample < last]
        core = Core(config, coefficients, blade_angles, first, late_writes, case.get("sparse", False))
        if adc is None:
            arrivals = sparse_arrivals(case, config, first, last)
        else:
            arrivals = []
            for channel in range(18):
                for sample, time in detect(adc[channel, first:last], config["threshold"], config["cfd_fraction"],
                                           config["cfd_delay"], config["holdoff"]):
                    arrivals.append((sample, channel, time))
        arrivals.sort(key=lambda item: (item[0], item[1] not in OPR_CHANNELS, item[1]))
        core.run(arrivals, last, end)
        for sweep in core.sweeps:
            sweep["core"] = core
            sweep["end"] = end
        sweeps += core.sweeps
    return config, blade_angles, coefficients, sweeps, core


def expected_stream(case, sweeps, limit):
    # Records leave one a cycle (half a sample) while res_ready is high. Ready changes lie far from sweeps.
    changes = sorted((sample, arg) for sample, code, arg in case["actions"] if code == ACTION_READY)
    mbist = [sample for sample, code, _ in case["actions"] if code == ACTION_MBIST]

    def ready_from(sample):
        level = 1
        for when, value in changes:
            if when <= sample:
                level = value
        if level:
            return sample
        later = [when for when, value in changes if when > sample and value]
        return later[0] if later else math.inf

    queue = []
    pending = {}
    stream_free = 0
    for sweep in sweeps:
        if sweep["finish"] >= sweep["end"] or sweep["finish"] >= limit:
            continue
        if mbist and sweep["start"] >= mbist[0]:
            continue
        stage = sweep["stage"]
        sweep["overrun"] = False
        sweep["skipped"] = False
        for when, _ in changes:
            if sweep["start"] - 20 <= when <= sweep["finish"] + 20:
                print(f"  warning: res_ready changes at {when} during the sweep from {sweep['start']}")
        earlier = pending.get(stage)
        if earlier is not None and abs(earlier["drained"] - sweep["start"]) < 100:
            print(f"  warning: overrun test of the sweep from {sweep['start']} is close")
        if earlier is not None and earlier["drained"] > sweep["start"]:
            sweep["overrun"] = True
            earlier["skipped"] = True
            sweep["core"].count(OVERRUN)
        blades = sweep["blades"]
        sweep["drained"] = ready_from(max(sweep["finish"], stream_free)) + blades // 2 + 1
        stream_free = sweep["drained"]
        pending[stage] = sweep
        queue.append(sweep)

    records = []
    quiet = case.get("quiet", lambda stage, blade: False)
    for sweep in queue:
        core = sweep["core"]
        attribute = sweep["scale"] << ATTR_SCALE_SHIFT
        if mbist and sweep["finish"] >= mbist[0]:
            attribute |= ATTR_TRUNCATE
        for blade in range(sweep["blades"]):
            word = core.record(sweep, blade) | (int(sweep["overrun"]) << 62)
            if sweep["skipped"]:
                # The record on offer when the overrun came may still be taken.
                if blade == 0:
                    records.append((word, attribute | ATTR_OPTIONAL))
                continue
            records.append((word, attribute | (ATTR_QUIET if quiet(sweep["stage"], blade) else 0)))
    return records


def sweep_turn(case, sweep):
    profile = case["profiles"][sweep["stage"]]
    start = case["spool_start"][sweep["stage"]]
    return min(range(int(profile_turns(profile)) + 1),
               key=lambda index: abs(turn_time(profile, start, index) - sweep["opened"]))


def check_case(name, case, records, cores, sweeps):
    # A case is written only if the model's own results show what the case is for.
    problems = []
    for word, attribute in records:
        amplitude = (word >> 33) & 0xFFFF
        if attribute & ATTR_QUIET and amplitude > QUIET_FLOOR:
            problems.append(f"quiet blade {(word >> 54) & 127} of stage {(word >> 61) & 1} has amplitude {amplitude}")
    if case.get("numbering"):
        errors = numbering_errors(case, cores)
        # Where a case lets arrivals go to a neighbouring blade, every record that takes one must be flagged.
        neighbours = case.get("neighbours", ())
        allowed = [error for error in errors if (error[0], error[5]) in neighbours]
        problems += [f"stage {stage} probe {probe} turn {turn}: blade {true_blade} numbered {blade} "
                     f"against the reference pulse of turn {base_turn}"
                     for stage, probe, turn, true_blade, blade, base_turn in
                     [error for error in errors if error not in allowed][:10]]
        if neighbours and not allowed:
            problems.append("no arrival went to a neighbouring blade")
        by_turn = {(sweep["stage"], sweep_turn(case, sweep)): sweep for sweep in sweeps}
        for stage, probe, _, _, blade, base_turn in allowed:
            sweep = by_turn.get((stage, base_turn))
            if sweep is not None and not sweep["core"].record(sweep, blade) >> 63:
                problems.append(f"stage {stage} blade {blade} of turn {base_turn} took a neighbour's arrival "
                                f"on probe {probe} and is not flagged")
        counters = cores[-1].counters
        if not neighbours and (counters[DUPLICATE] != case.get("duplicates", 0) or counters[UNMATCHED]):
            problems.append(f"{counters[DUPLICATE]} duplicate and {counters[UNMATCHED]} unmatched arrivals")
    for path in case.get("paths", ()):
        if not sum(core.paths[path] for core in cores):
            problems.append(f"no arrival took the {path} path")
    locked = [decision for core in cores for decision in core.decisions if decision.get("locked")]
    for stage, sign, extra, outcome in case.get("window_edges", ()):
        if not any(decision["stage"] == stage and decision["outcome"] == outcome
                   and decision["period"] - decision["last_period"] == sign * decision["window"] + extra
                   for decision in locked):
            problems.append(f"stage {stage} has no {outcome} at a period change of {sign:+d} W {extra:+d}")
    for stage in case.get("wide_window", ()):
        if not any(decision["stage"] == stage and decision["outcome"] == "accept"
                   and decision["period"] < decision["last_period"] < decision["window"] for decision in locked):
            problems.append(f"stage {stage} accepts no shorter turn while the window exceeds the period")
    unmatched = cores[-1].counters[UNMATCHED]
    if "unmatched" in case and unmatched != case["unmatched"]:
        problems.append(f"{unmatched} unmatched arrivals")
    leads = {late for core in cores for late in core.late_arrivals}
    for stage, lead in case.get("late_leads", ()):
        if (stage, lead) not in leads:
            problems.append(f"stage {stage} has no late arrival {lead} samples before the guard end")
    flagged = sum(word >> 63 for word, _ in records)
    if "flagged" in case and flagged != case["flagged"]:
        problems.append(f"{flagged} of {len(records)} records flagged")
    if problems:
        raise SystemExit(f"{name}: " + "; ".join(problems))


def report_fit(case, sweeps):
    fits = []
    for sweep in sweeps:
        core = sweep["core"]
        amplitude_error = []
        relative_error = []
        deflection_error = 0.0
        order_hits = 0
        flagged = 0
        blades = sweep["blades"]
        turn = sweep_turn(case, sweep)
        for blade in range(blades):
            word = core.record(sweep, blade)
            if word >> 63:
                flagged += 1
                continue
            order, amplitude, _ = ideal_fit(case, sweep["stage"], blade, turn)
            if ((word >> 49) & 31) + 1 in (order,) + case.get("aliases", {}).get(order, ()):
                order_hits += 1
            amplitude_error.append(abs(((word >> 33) & 0xFFFF) - amplitude))
            relative_error.append(amplitude_error[-1] / max(amplitude, 1.0))
            values, _ = core.deflections(sweep, blade)
            for probe, value in enumerate(values):
                seen = value * (1 << sweep["scale"]) / 256.0
                put_in = vibration(case, sweep["stage"], blade, probe, turn)
                deflection_error = max(deflection_error, abs(seen - put_in) * 360.0 / (sweep["period256"] / 256.0))
        print(f"  sweep stage {sweep['stage']} start {sweep['start']} scale {sweep['scale']}: order found on "
              f"{order_hits}/{blades - flagged}, amplitude error mean {np.mean(amplitude_error or [0]):.1f} "
              f"max {np.max(amplitude_error or [0]):.1f}/256 sample, deflection error up to {deflection_error:.5f} "
              f"degree, {flagged} flagged")
        # A case may bound the amplitude error as a share of the amplitude put in.
        if "amplitude_share" in case:
            amplitude_error = [error / case["amplitude_share"] for error in relative_error]
        fits.append((sweep, order_hits, blades - flagged, np.max(amplitude_error or [0]), deflection_error))
        for stage, missed_turn, blade, probe in sorted(case.get("missing", ()) if len(case.get("missing", ())) < 20 else ()):
            if stage == sweep["stage"] and missed_turn == turn:
                flagged = core.record(sweep, blade) >> 63
                print(f"  missed pulse stage {stage} turn {turn} blade {blade} probe {probe}: flagged {flagged}")
    return fits


def write_hex(path, generator, header, sections):
    lines = [f"// generated by {generator}"]
    lines += [f"{value & ((1 << 64) - 1):016x}" for value in header]
    for title, words in sections:
        lines.append(f"// {title}")
        lines += [f"{value & ((1 << 64) - 1):016x}" for value in words]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(name):
    try:
        case = CASES_BY_NAME[name]()
        config, blade_angles, coefficients, sweeps, core = simulate(case)
    except UndecidedArrival as error:
        raise SystemExit(f"{name}: {error}")
    records = expected_stream(case, sweeps, case["samples"] + TAIL_SAMPLES)
    check_case(name, case, records, list({id(sweep["core"]): sweep["core"] for sweep in sweeps}.values()) or [core],
               [sweep for sweep in sweeps if sweep["finish"] < sweep["end"]])
    writes = register_writes(config, blade_angles, case.get("load_tables", True), case.get("unwritten", ()))
    if "weights" in case:
        writes = [(word >> 32, word & 0xFFFFFFFF) for word in coefficient_writes(coefficients)] + writes
    late_writes = case.get("late_writes", [])
    actions = case["actions"] + [(sample, ACTION_WRITE, index) for index, (sample, _, _) in enumerate(late_writes)]
    actions = [(code << 56) | ((arg & 0xFFFF) << 40) | sample for sample, code, arg in sorted(actions)]
    pulse_words = []
    channel_start = []
    for pulses in case["pulses"]:
        channel_start.append(len(pulse_words))
        pulse_words += [(amplitude << 48) | time for time, amplitude in pulses]
    channel_start.append(len(pulse_words))
    record_words = []
    for word, attribute in records:
        record_words += [word, attribute]
    counters = core.counters if case.get("check_counters", True) else []

    header = [len(writes), len(actions), len(pulse_words), len(records), case["baseline"], case["noise_mask"],
              case["seed"], case["rise"], case["fall"], case["samples"], len(counters),
              int(case.get("load_tables", True) and "weights" not in case), int(case.get("host_traffic", False)),
              int(case.get("sparse", False)), len(late_writes)]
    header += [0] * (16 - len(header))
    header += channel_start
    header += [0] * (HEADER_WORDS - len(header))
    sections = [
        ("register writes {addr, data}", [(address << 32) | data for address, data in writes]),
        ("actions {code, arg, sample}", actions),
        ("pulses per channel {amplitude, peak time}", pulse_words),
        ("expected records {record, attribute}", record_words),
        ("expected counters", counters),
    ]
    if late_writes:
        sections.append(("late register writes {addr, data}",
                         [(address << 32) | data for _, address, data in late_writes]))
    os.makedirs(CASES, exist_ok=True)
    write_hex(os.path.join(CASES, f"{name}.hex"), f"model/btt_model.py {name}", header, sections)
    print(f"{name}: {len(pulse_words)} pulses, {len(sweeps)} sweeps, {len(records)} records, counters {counters}")
    fits = report_fit(case, [sweep for sweep in sweeps if sweep["finish"] < sweep["end"]])
    if "paths" in case:
        print("  arrivals by path: " + ", ".join(f"{path} {count}" for path, count in core.paths.items()))
    if "window_edges" in case:
        for decision in core.decisions:
            change = decision.get("period", 0) - decision.get("last_period", 0)
            if decision.get("locked") and (decision["outcome"] != "accept" or abs(change) > 1):
                print(f"  stage {decision['stage']} OPR at {decision['time'] >> 8}: period {decision['period']}, "
                      f"last {decision['last_period']}, change {change:+d}, W {decision['window']}, "
                      f"{decision['outcome']}")
    # The model must find the order put in, with the amplitude within four units of its scale, or within the
    # case's deflection limit where that is wider, or within the case's share of the amplitude.
    limit = case.get("deflection_limit")
    for sweep, hits, blades, error, deflection_error in fits:
        tolerance = max(4 << sweep["scale"], (limit or 0) / 360.0 * sweep["period256"])
        tolerance = 1 if "amplitude_share" in case else tolerance
        if case.get("fit_check") and (hits != blades or error > tolerance):
            raise SystemExit(f"{name}: stage {sweep['stage']} order found on {hits}/{blades}, "
                             f"amplitude off by up to {error:.0f}")
        if limit is not None and deflection_error > limit:
            raise SystemExit(f"{name}: stage {sweep['stage']} deflection off by {deflection_error:.5f} degree")


def coefficient_writes(tables):
    writes = []
    for stage in range(2):
        words = tables[stage]
        for order in range(ORDERS):
            for probe in range(PROBES):
                index = stage * 256 + order * 8 + probe
                value = pack_coefficient(words[order, probe])
                writes.append(((REG_COEFFICIENT + 2 * index) << 32) | (value & 0xFFFFFFFF))
                writes.append(((REG_COEFFICIENT + 2 * index + 1) << 32) | (value >> 32))
    return writes


def write_coefficients():
    writes = coefficient_writes([coefficient_words(stage) for stage in range(2)])
    os.makedirs(CASES, exist_ok=True)
    write_hex(os.path.join(CASES, "coefficients.hex"), "model/btt_model.py coefficients", [len(writes)],
              [("register writes {addr, data}", writes)])


def write_signatures():
    signatures = mbist_signatures()
    for number, value in enumerate(signatures):
        print(f"SRAM {number:2d} {BIST_SRAMS[number][0]}x{BIST_SRAMS[number][1]} signature 0x{value:04x}")
    os.makedirs(CASES, exist_ok=True)
    write_hex(os.path.join(CASES, "mbist_signatures.hex"), "model/btt_model.py signatures", [],
              [(f"SRAM 0 to {len(signatures) - 1}", signatures)])


# SCENARIOS

def quiet_blade(stage, blade):
    return blade % 16 == 9 - stage


def full_load():
    # Both spools at 60,000 rpm. The stage 1 sweep is queued behind the stage 0 sweep. Eight blades of each
    # stage do not vibrate, and every blade lies up to half an angle unit off its table angle, so with the
    # probes off the 16-bit steps those blades show what angle rounding leaves in the amplitude. ADC noise
    # is no part of the specified floor, so the quiet blades give full-height pulses, which keeps the noise's
    # share of their amplitude near 20 units.
    # LOCK_TOLERANCE is written with its reset value, a window of 906 samples here, and spool 1 gives a
    # reference glitch 1,000 samples ahead of its third pulse (window_glitch_60k). The glitch must be counted
    # and ignored, so the swept revolution keeps its period and every blade its number. The value is written
    # because in a two-state simulation the registers behind the configuration clock gate can miss the first
    # reset and keep their start values. The glitch is on spool 1 because the bench times the stage 0 sweep
    # from the reference pulses it sees, and it takes every crossing for one.
    blades = 128
    period = 77_500                     # 60,000 rpm at 77.5 MS/s
    return {
        "blades": [blades, blades],
        "blade_angles": [blade_angle_table(blades, 40, 11), blade_angle_table(blades, 40, 15)],
        "angle_fraction": lambda stage, blade: ((37 * blade + 11 * stage) % 64) / 64 - 0.5,
        "profiles": [[(2.9, period, period)], [(2.9, period, period)]],
        "spool_start": [400, 1300],
        "vibration": lambda stage, blade: (0.0 if quiet_blade(stage, blade) else 0.4 + 0.02 * (blade % 50),
                                           3 + (blade * 7 + stage) % 26, 0.05 * blade, 0.0),
        "quiet": quiet_blade,
        "pulse_height": lambda stage, blade: 900 if quiet_blade(stage, blade) else 560 + 16 * (blade % 12),
        "opr_glitch": [(1, 2 - 1000 / period)],
        "numbering": True,
        "samples": 2 * period + 1300 + 2 * (blades * 128 // LANES) + 1500,
        "baseline": 64, "noise_mask": 7, "seed": 0xACE1, "rise": 8, "fall": 12,
        "actions": [],
    }


def idle():
    # ADC noise below the threshold and no reference pulses. The tables are left unloaded.
    return {
        "blades": [128, 128],
        "blade_angles": [blade_angle_table(128, 0, 0), blade_angle_table(128, 0, 0)],
        "profiles": [[(1, 1, 1)], [(1, 1, 1)]],
        "spool_start": [0, 0],
        "vibration": lambda stage, blade: (0.0, 1, 0.0, 0.0),
        "samples": 6000,
        "baseline": 64, "noise_mask": 127, "seed": 0x1D2B, "rise": 8, "fall": 12,
        "actions": [], "no_pulses": True, "load_tables": False,
    }


# At these short periods P >> 8 samples is no longer than the detector and indexer latency, so the guard is
# P >> 5 instead.
FAST_REGISTERS = {"period_min": 1500, "period_max": 6000, "lock_tolerance": 300, "guard_shift": 5}


def near_opr(stage, blades, probe, offset):
    # Blade number and angle that put a blade's passage under a probe this many angle units after the OPR.
    angle = (offset - (PROBE_ANGLES[stage][probe] >> 8)) % 65536
    return {round(angle * blades / 65536) % blades: angle}


# Blades of dr_indexing that pass a probe next to the OPR
OPR_BLADES = ((0, 13), (4,))


def dr_indexing():
    # Both spools at constant speed. Blade 0 of stage 0 passes probe 0 three units after the OPR and blade
    # 4 of stage 1 passes probe 5 four units before it, and their vibration moves the passage to either
    # side of the OPR from one revolution to the next. Blade 13 of stage 0 also passes probe 1 three units
    # after the OPR, but its table angle lies 0.4 of a pitch above blade 12, so the first guess is blade 12
    # and the match is the guess's upper neighbour, whose passage is on the other side of the OPR.
    # Pulses are missed in the third revolution of the parity of the first sweep, and blade 9 of stage 1
    # gives no pulse at all in one revolution, which fits to A = B = 0. Two extra pulses give an unmatched
    # and a duplicate arrival, and two more pulses and two reference pulses follow 24 samples after real
    # ones, inside the hold-off. Two more extra pulses lie one angle unit past HALF_PITCH, at an odd psi, and
    # must count as unmatched. Their places were chosen where a psi without its lowest bit also changes the
    # running phase error enough to match them.
    missing = {(0, 3, 6, 3), (1, 3, 2, 0), (0, 5, 11, 7), (1, 6, 4, 5)} | {(1, 4, 9, probe) for probe in range(8)}
    return {
        "blades": [15, 13],
        "blade_angles": [blade_angle_table(15, 60, 21, {**near_opr(0, 15, 0, 3), 13: 54184}),
                         blade_angle_table(13, 60, 22, near_opr(1, 13, 5, -4))],
        "profiles": [[(9.5, 3600, 3600)], [(11.5, 2700, 2700)]],
        "spool_start": [200, 700],
        "registers": FAST_REGISTERS,
        "vibration": lambda stage, blade: (1.5 if blade in OPR_BLADES[stage] else 0.6 + 0.1 * (blade % 5),
                                           2 + (3 * blade + 5 * stage) % 20, 0.3 * blade,
                                           1.9 if blade in OPR_BLADES[stage] else 0.2),
        "missing": missing,
        "extra": [(0, 2, 5, 4, 0.5), (1, 4, 6, 3, 0.25), (0, 3, 2, 7, 0.1), (1, 7, 3, 5, 0.116),
                  (0, 3, 4, 6, 0.37522), (0, 1, 4, 0, 0.37522)],
        "opr_glitch": [(0, 4 + 24 / 3600), (1, 5 + 24 / 2700)],
        "paths": ("held", "previous to last", "previous", "one unit past the half pitch"),
        "samples": 30_000,
        "baseline": 80, "noise_mask": 15, "seed": 0x5EED, "rise": 8, "fall": 12,
        "actions": [],
    }


def dr_speed():
    # Spool 0 accelerates by 8 samples a revolution and spool 1 decelerates by 6. The detectors run with
    # another delay, fraction and threshold, and the host reads the tables all along.
    # LOCK_TOLERANCE is RELATIVE 5 (W = 45 samples at spool 1's speed), and spool 1's sixth turn is 41 samples
    # longer than its fifth. That turn must be accepted, which it is only if every RELATIVE bit is summed at
    # its own weight: 4 * floor(P / 256) is 36.
    return {
        "blades": [16, 11],
        "blade_angles": [blade_angle_table(16, 60, 23), blade_angle_table(11, 60, 24)],
        "profiles": [[(9.5, 3600, 3520)], [(5, 2500, 2530), (1, 2568, 2568), (4.5, 2535, 2560)]],
        "spool_start": [300, 900],
        "registers": dict(FAST_REGISTERS, lock_tolerance=5 << 16, cfd_delay=3, cfd_fraction=6, holdoff=20,
                          threshold=160),
        "vibration": lambda stage, blade: (0.6 + 0.1 * (blade % 5), 2 + (5 * blade + 3 * stage) % 24,
                                           0.4 * blade, 0.3),
        "samples": 30_000,
        "baseline": 72, "noise_mask": 15, "seed": 0x51D3, "rise": 8, "fall": 12,
        "actions": [], "host_traffic": True,
    }


def dr_scale():
    # Spool 0 turns at about 134,000 samples, where the scale k is 1, and speeds up by P / 256 a revolution,
    # so its sweep also carries a curvature term. Spool 1 turns at 66,000 samples (k = 0) and closes its
    # third revolution just after spool 0, so its sweep starts as soon as spool 0's has read its last blade
    # and the two sweeps overlap in the lanes and the result unit.
    return {
        "blades": [24, 20],
        "blade_angles": [blade_angle_table(24, 60, 71), blade_angle_table(20, 60, 72)],
        "profiles": [[(2.2, 134_500, 134_500 - 2.2 * 525)], [(4.2, 66_000, 66_000)]],
        "spool_start": [300, 4_600],
        "vibration": lambda stage, blade: (1.2 + 0.2 * (blade % 5), 2 + (7 * blade + 5 * stage) % 26,
                                           0.3 * blade, 0.4),
        "flagged": 0,
        "samples": 274_000,
        "baseline": 64, "noise_mask": 7, "seed": 0x4C1B, "rise": 8, "fall": 12,
        "actions": [],
    }


def lane_weights(stage):
    # Sine and cosine weights of -2 on every probe, no offset weight, and Gram terms that let the last order
    # of one lane win: lane 1 for stage 0 and lane 3 for stage 1.
    words = np.zeros((ORDERS, PROBES, 4), dtype=np.int64)
    words[:, :, 0] = -32768
    words[:, :, 1] = -32768
    for order in range(ORDERS):
        gram = 1000 + order if order // (ORDERS // LANES) == (1, 3)[stage] else 100
        words[order, 0, 3] = gram
        words[order, 1, 3] = gram
    return words


def dr_limits():
    # One blade a stage passes every probe almost 128 samples after its table angle, so the deflections sit
    # just inside their 16-bit range, and with weights of -2 the sine and cosine sums come within 0.3% of
    # their 20-bit limit without reaching it.
    return {
        "blades": [1, 1],
        "blade_angles": [[20000], [40000]],
        "angle_error": (2796, 2796),
        "profiles": [[(4.6, 3000, 3000)], [(4.6, 3000, 3000)]],
        "spool_start": [200, 1700],
        "registers": dict(FAST_REGISTERS, half_pitch=[8000, 8000]),
        "vibration": lambda stage, blade: (0.0, 1, 0.0, 0.0),
        "weights": lane_weights,
        "samples": 15_000,
        "baseline": 64, "noise_mask": 7, "seed": 0x6A55, "rise": 8, "fall": 12,
        "actions": [],
    }


def dr_stream():
    # Spool 1 turns 1.5 times as fast as spool 0. The stream stalls across two stage 1 sweeps and one of
    # stage 0, so the second stage 1 sweep overruns the first. The host reads the tables all along.
    return {
        "blades": [12, 10],
        "blade_angles": [blade_angle_table(12, 50, 31), blade_angle_table(10, 50, 32)],
        "profiles": [[(10.2, 3000, 3000)], [(15.2, 2000, 2000)]],
        "spool_start": [300, 1800],
        "registers": FAST_REGISTERS,
        "vibration": lambda stage, blade: (0.8 + 0.1 * (blade % 4), 1 + (5 * blade + 3 * stage) % 24,
                                           0.4 * blade, 0.3),
        "samples": 31_000,
        "baseline": 64, "noise_mask": 7, "seed": 0x3C1A, "rise": 8, "fall": 12,
        "actions": [(16_300, ACTION_READY, 0), (20_500, ACTION_READY, 1)], "host_traffic": True,
    }


def dr_opr():
    # A core reset in mid-revolution, two reference glitches and a missing reference pulse on spool 0,
    # and spool 1 slowed below the minimum speed for about three turns. A hold-off of 10 acts as 16.
    # A third glitch on spool 0 comes 0.45 turn after the first reference pulse after the reset, while the
    # spool is seeded but not locked. It is shorter than PERIOD_MIN, so it re-seeds the spool, which then
    # locks onto a period of 0.55 turn and loses the lock at the next pulse. The sweeps of turns 5 and 6 are
    # therefore lost, where ignoring the glitch would have kept them.
    registers = dict(FAST_REGISTERS, period_max=4890, cfd_delay=4, cfd_fraction=7, holdoff=10)
    return {
        "blades": [12, 10],
        "blade_angles": [blade_angle_table(12, 50, 41), blade_angle_table(10, 50, 42)],
        "profiles": [[(15.6, 3000, 3000)], [(8.1, 2600, 2600), (2.9, 5600, 5600), (6, 2600, 2600)]],
        "spool_start": [300, 800],
        "registers": registers,
        "vibration": lambda stage, blade: (0.8 + 0.1 * (blade % 4), 1 + (7 * blade + stage) % 30,
                                           0.5 * blade, 0.0),
        "missing_opr": {(0, 10)},
        "opr_glitch": [(0, 4.45), (0, 7.4), (0, 8.7)],
        "samples": 47_000,
        "baseline": 64, "noise_mask": 7, "seed": 0x7A11, "rise": 8, "fall": 12,
        "actions": [(10_800, ACTION_CORE_RESET, 0)],
    }


def dr_mbist():
    # BIST started through the TAP while a 64-blade sweep of stage 0 is in progress and a stage 1 sweep
    # waits. The stream stalls just before, so written records are still unsent when the hold comes.
    return {
        "blades": [64, 10],
        "blade_angles": [blade_angle_table(64, 20, 51), blade_angle_table(10, 50, 52)],
        "profiles": [[(3.3, 9000, 9000)], [(11.5, 2600, 2600)]],
        "spool_start": [300, 800],
        "registers": dict(FAST_REGISTERS, period_max=12_000, lock_tolerance=900),
        "vibration": lambda stage, blade: (0.7 + 0.1 * (blade % 4), 1 + (3 * blade + stage) % 30,
                                           0.2 * blade, 0.0),
        "samples": 23_000,
        "baseline": 64, "noise_mask": 7, "seed": 0x2B2B, "rise": 8, "fall": 12,
        "actions": [(19_000, ACTION_READY, 0), (19_300, ACTION_MBIST, 0), (21_500, ACTION_READY, 1)],
        "check_counters": False,
    }


# SLOW SPOOLS
# These cases run for tens of millions of samples with a flat input between pulses. The bench plays the
# stretches around pulses and sweeps and moves the core's sample count over the rest.
SLOW_PERIOD = 8_000_000                 # 581 rpm, the lowest specified speed


def degrees(period, angle):
    return period * angle / 360.0


def slow_case(profiles, spool_start, vibration, registers):
    # The run ends once the last sweep has had time to finish, well before any lock timeout.
    last_opr = max(turn_time(profile, start, math.floor(profile_turns(profile)))
                   for profile, start in zip(profiles, spool_start))
    return {
        "blades": [128, 128],
        "blade_angles": [blade_angle_table(128, 40, 61), blade_angle_table(128, 40, 62)],
        "profiles": profiles,
        "spool_start": spool_start,
        "registers": registers,
        "vibration": vibration,
        "samples": int(last_opr) + SLOW_PERIOD // 256 + 128 * 256 // LANES + 4000,
        "baseline": 64, "noise_mask": 0, "seed": 0x1, "rise": 8, "fall": 12,
        "actions": [], "sparse": True, "numbering": True,
    }


def dr_slow_spool():
    # Spool 0 at the lowest speed, where the scale k is 6, and spool 1 at twice that speed, where it is 5.
    # Every blade vibrates by 0.01 degree, at engine order 5 on stage 0 and order 3 on stage 1. PERIOD_MAX
    # keeps its reset value. Spool 1 closes its last revolution 2,000 samples after spool 0, so its k = 5
    # sweep queues behind the k = 6 sweep and the two overlap in the lanes and the result unit.
    case = slow_case(
        [[(2.01, SLOW_PERIOD, SLOW_PERIOD)], [(4.01, SLOW_PERIOD // 2, SLOW_PERIOD // 2)]], [500, 18_125],
        lambda stage, blade: (degrees(SLOW_PERIOD >> stage, 0.01), 5 - 2 * stage, 0.05 * blade, 0.3), {})
    case["unwritten"] = {"period_max"}
    case["fit_check"] = True
    case["flagged"] = 0
    return case


# Largest deflection error left by the curvature term at P / 256 a revolution
RAMP_ERROR = 0.0011


def slow_blade_angles(stage, near):
    return blade_angle_table(128, 40, 61 + stage, {blade: angle for probe, offset in near
                                                   for blade, angle in near_opr(stage, 128, probe, offset).items()})


def dr_slow_ramp():
    # Spool 0 speeds up and spool 1 slows down near the lowest speed, each at a steady rpm/s that changes the
    # period by P / 257 to P / 262 a revolution, just inside the largest tracked acceleration. LOCK_TOLERANCE
    # holds its reset value, whose window of 3P / 256 covers that. On each spool three blades have their slots
    # less than one unit from the reference pulse on one probe each, and the vibration puts their pulses on the
    # other side of it: early arrivals are held for the next revolution, and late ones go back to the previous
    # revolution after its reference pulse. The held blades are flagged in the first sweep, because their
    # early pulse came before the spool locked.
    # In the third revolution one noise pulse a spool comes 240 units ahead of a blade. HALF_PITCH keeps its
    # reset value of 256, so the pulse is matched to that blade, whose record is flagged because the deflection
    # saturates, and the blade's own pulse on that probe counts as a duplicate. Had the pulse moved the phase
    # error by its whole error, the next blades of stage 0 would be numbered one high.
    case = slow_case(
        [[(4.01, 7_995_000, 7_995_000 - 4.01 * 30_600, "rpm")],
         [(4.01, 7_850_000, 7_850_000 + 4.01 * 30_500, "rpm")]],
        [500, 300_000],
        lambda stage, blade: (degrees(SLOW_PERIOD, 0.005), 7 - 3 * stage, 0.05 * blade, 0.2),
        {"half_pitch": [256, 256]})
    case["blade_angles"] = [slow_blade_angles(0, ((2, 0), (7, 0), (1, -1))),
                            slow_blade_angles(1, ((4, 0), (7, 0), (0, -1)))]
    case["extra"] = [(0, 3, 2, 70, -240 / 512), (1, 6, 2, 41, -240 / 512)]
    case["duplicates"] = 2
    case["flagged"] = 5
    case["paths"] = ("held", "previous")
    case["fit_check"] = True
    case["deflection_limit"] = RAMP_ERROR
    return case


def dr_slow_surge():
    # Spool 0 speeds up at a steady rpm/s that changes the period by about P / 64 a revolution, four times the
    # tracked limit. Every blade keeps its number and no deflection saturates, but the curvature left over
    # grows to about 0.02 degree and swamps the blades' 0.003 degree. Spool 1 slows down by P / 64 for three
    # revolutions and then by about P / 37, so that the fourth reference pulse is rejected and the spool seeded
    # again. The lock window is 5P / 256 (RELATIVE 5), which takes the changes of up to 4.2P / 256 and rejects
    # the one of 7P / 256.
    # In spool 1's third revolution no pulse comes from 0.30 to 0.36 of the turn. The drift then outgrows the
    # update window, the phase error stays behind, and from about 0.6 of the turn arrivals go to the next
    # blade up. Every record of that sweep must be flagged, including the 66 blades that lost no pulse.
    case = slow_case(
        [[(4.01, 7_990_000, 7_990_000 - 4.01 * 124_000, "rpm")],
         [(3, 7_450_000, 7_450_000 + 3 * 117_000, "rpm"), (1.01, 7_950_000, 7_950_000)]],
        [500, 300_000],
        lambda stage, blade: (degrees(SLOW_PERIOD, 0.003), 6, 0.05 * blade, 0.2),
        {"lock_tolerance": 5 << 16})
    case["missing"] = {(1, 2, blade, probe) for blade, angle in enumerate(case["blade_angles"][1]) for probe in range(PROBES)
                       if 0.30 <= ((angle * 256 + PROBE_ANGLES[1][probe]) % PROBE_TURN) / PROBE_TURN < 0.36}
    case["neighbours"] = {(1, 2), (1, 3)}
    case["flagged"] = 128
    case["deflection_limit"] = 0.025
    return case


def period_shift(case, core, stage, place, target):
    # Samples by which the OPR at this place (in turns) must move for the model to measure the target period
    # in the middle of its sample, or 0 where it already does
    peak = turn_time(case["profiles"][stage], case["spool_start"][stage], place) * 256
    decision = min((decision for decision in core.decisions if decision["stage"] == stage),
                   key=lambda decision: abs(decision["time"] - peak))
    if "distance" not in decision:
        raise SystemExit(f"dr_window: no period measured at turn {place:.2f} of stage {stage}")
    if callable(target):
        target = target(decision["last_period"], decision["window"])
    error = target * 256 + 128 - decision["distance"]
    return error / 256 if abs(error) > 64 else 0


def settle_window_turns(case, plans):
    # A plan lists the turns of one spool as (target, glitch). The target is the period that the model must
    # measure at the OPR closing the turn, in samples or as a function of the last accepted period and its
    # window, and a glitch within the turn is given the same way. Turns and glitches move until the model's
    # own arrival times give exactly those periods. A turn whose closing OPR is missing keeps its length.
    lengths = [[float(3000 if callable(target) else target) for target, _ in plan] for plan in plans]
    glitches = {(stage, turn): 1000.0 for stage, plan in enumerate(plans) for turn, (_, glitch) in enumerate(plan)
                if glitch}
    for _ in range(12):
        case["profiles"] = [[(1, length, length) for length in stage_lengths] for stage_lengths in lengths]
        case["opr_glitch"] = [(stage, turn + offset / lengths[stage][turn])
                              for (stage, turn), offset in sorted(glitches.items())]
        with contextlib.redirect_stdout(io.StringIO()):
            core = simulate(case)[4]
        moved = False
        for stage, plan in enumerate(plans):
            for turn, (target, glitch) in enumerate(plan):
                if (stage, turn + 1) not in case.get("missing_opr", ()):
                    shift = period_shift(case, core, stage, turn + 1, target)
                    lengths[stage][turn] += shift
                    moved = moved or shift != 0
                if glitch:
                    offset = glitches[(stage, turn)]
                    shift = period_shift(case, core, stage, turn + offset / lengths[stage][turn], glitch)
                    glitches[(stage, turn)] += shift
                    moved = moved or shift != 0
        if not moved:
            case["samples"] = int(max(turn_time(profile, start, len(profile))
                                      for profile, start in zip(case["profiles"], case["spool_start"]))) + 800
            return
    raise SystemExit("dr_window: the OPR times did not settle on their periods")


def dr_window():
    # LOCK_TOLERANCE is RELATIVE 133 and ABSOLUTE 801, so every window takes RELATIVE bit 7 and ABSOLUTE's
    # high byte. No probe gives a pulse, and every record is flagged.
    # Spool 0 turns at 5,000 samples (W = 3,328). A reference glitch 1,671 samples after an OPR (P - W - 1)
    # is counted and ignored, and the OPR of the same turn is accepted. The next turn is P - W long and is
    # accepted, so P is 1,672 and W 1,599. The turn after it is P + W + 1 long, which is rejected and seeds
    # the spool again. A turn of 3,000 samples locks the spool, and the next one, P + W long (5,264), is
    # accepted and swept.
    # Spool 1 turns at 1,560 samples, where W = 1,599 exceeds P, so P - W is negative and only PERIOD_MIN
    # rejects a short turn. A turn of 1,540 samples is accepted, a glitch at PERIOD_MIN - 1 is ignored, and
    # a missing OPR gives one accepted revolution of twice the period.
    registers = dict(FAST_REGISTERS, lock_tolerance=0x85_0321)
    shortest = registers["period_min"]
    plans = [
        [(5000, None), (5000, lambda period, window: period - window - 1),
         (lambda period, window: period - window, None), (lambda period, window: period + window + 1, None),
         (3000, None), (lambda period, window: period + window, None)],
        [(1560, None), (1540, None), (1560, lambda period, window: shortest - 1), (1560, None), (3120, None)]
        + [(1560, None)] * 10,
    ]
    case = {
        "blades": [2, 2],
        "blade_angles": [blade_angle_table(2, 0, 0), blade_angle_table(2, 0, 0)],
        "spool_start": [300, 900],
        "registers": registers,
        "vibration": lambda stage, blade: (0.0, 1, 0.0, 0.0),
        "missing": {(stage, turn, blade, probe) for stage in range(2) for turn in range(len(plans[stage]) + 1)
                    for blade in range(2) for probe in range(PROBES)},
        "missing_opr": {(1, 4)},
        "window_edges": [(0, -1, -1, "glitch"), (0, -1, 0, "accept"), (0, 1, 1, "long"), (0, 1, 0, "accept")],
        "wide_window": [1],
        "samples": 30_000,
        "baseline": 64, "noise_mask": 7, "seed": 0x3D5B, "rise": 8, "fall": 12,
        "actions": [],
    }
    settle_window_turns(case, plans)
    return case


def dr_sweep_order():
    # Both spools turn at 5,000 samples from the same start, and with a flat input between pulses the two OPR
    # channels carry identical samples. Their closing OPRs fall in one sample with one fraction, so both guards
    # end in the same sample, and stage 0 must be swept first.
    return {
        "blades": [5, 4],
        "blade_angles": [blade_angle_table(5, 60, 81), blade_angle_table(4, 60, 82)],
        "profiles": [[(3.2, 5000, 5000)], [(3.2, 5000, 5000)]],
        "spool_start": [300, 300],
        "registers": dict(FAST_REGISTERS, guard_shift=4),
        "vibration": lambda stage, blade: (0.8 + 0.2 * (blade % 4), 2 + (5 * blade + 7 * stage) % 20,
                                           0.4 * blade, 0.3),
        "samples": 17_000,
        "baseline": 64, "noise_mask": 0, "seed": 0x1, "rise": 8, "fall": 12,
        "actions": [],
    }


def dr_late_arrival():
    # Blade 2 of stage 0 (probe 4) and blade 3 of stage 1 (probe 2) are due about six samples before each OPR
    # but pass late, so these arrivals come after the OPR and belong to the revolution it closes. Stage 0's
    # crosses 17 samples before the OPR's crossing sample plus the guard and must be written, and stage 1's
    # crosses 15 samples before it and must be dropped, counted as unmatched and flag the blade's record.
    # Nothing else arrives in the 60 samples before either, and each late blade is late on every probe, so
    # its other deflections stay valid.
    periods = (3000, 3200)
    late = ((4, 83.5), (2, 91.0))       # probe and delay in samples of each stage's late blade
    fixed = [near_opr(stage, 4, probe, -128) for stage, (probe, _) in enumerate(late)]
    return {
        "blades": [4, 4],
        "blade_angles": [blade_angle_table(4, 60, 121, fixed[0]), blade_angle_table(4, 60, 122, fixed[1])],
        "angle_fraction": lambda stage, blade: (late[stage][1] * TURN / periods[stage]
                                                if blade in fixed[stage] else 0),
        "profiles": [[(3.4, periods[0], periods[0])], [(3.4, periods[1], periods[1])]],
        "spool_start": [300, 1900],
        "registers": FAST_REGISTERS,
        "vibration": lambda stage, blade: (0.8 + 0.2 * (blade % 4), 2 + (5 * blade + 7 * stage) % 20,
                                           0.4 * blade, 0.0),
        "late_leads": [(0, 17), (1, 15)], "unmatched": 2, "flagged": 2,
        "samples": 13_000,
        "baseline": 64, "noise_mask": 0, "seed": 0x1, "rise": 8, "fall": 12,
        "actions": [],
    }


def dr_blade_count():
    # 128 evenly spaced blades a stage with BLADE_COUNT fields of 0 and 220, which both act as 128. Spool 1
    # trails spool 0 by 4.3 blade pitches, so the arrivals of the two stages interleave.
    period = 24_000
    registers = {"period_min": 20_000, "period_max": 40_000, "half_pitch": [256, 256], "blade_count": 0xDC00}
    return {
        "blades": [128, 128],
        "blade_angles": [blade_angle_table(128, 0, 0), blade_angle_table(128, 0, 0)],
        "profiles": [[(2.05, period, period)], [(2.05, period, period)]],
        "spool_start": [300, 300 + 4.3 * period / 128],
        "registers": registers,
        "vibration": lambda stage, blade: (0.3 + 0.02 * (blade % 20), 2 + (3 * blade + stage) % 28,
                                           0.05 * blade, 0.0),
        "samples": 2 * period + 300 + 2 * (128 * 128 // LANES) + 1000,
        "baseline": 64, "noise_mask": 7, "seed": 0x2C5D, "rise": 8, "fall": 12,
        "actions": [],
    }


# Samples after an OPR of dr_count_change by which the sweep of the revolution before has read its last blade,
# and the gap after each BLADE_COUNT write in which no pulse comes. The gap covers a clear of both parities
# of the stage, 512 samples each.
COUNT_WRITE_DELAY = 800
COUNT_WRITE_GAP = 1150


def dr_count_change():
    # Stage 0 has 8 blades at 3,000 samples a turn, and spool 1 stands still. BLADE_COUNT goes from 8 to 4
    # in revolution 2 and back to 8 in revolution 5, each write after the previous revolution's sweep. Blades 4
    # to 7 arrive in revolution 2 before the first write and then go unmatched until the second. Revolution 6
    # has the parity of revolution 2, and its records must carry its own arrivals, with the missed ones of
    # blade 5 invalid.
    # The pulses of blades 0 to 3 before each write, and of every blade in the gap after it, are missed. The
    # records then do not depend on whether a write clears the stage's words, nor on arrivals dropped meanwhile.
    period = 3000
    start = 300
    angles = blade_angle_table(8, 0, 0, {blade: 8192 * blade + 4000 for blade in range(8)})
    case = {
        "blades": [8, 4],
        "blade_angles": [angles, blade_angle_table(4, 0, 0)],
        "profiles": [[(7.3, period, period)], [(1, period, period)]],
        "spool_start": [start, 10_000_000],
        "registers": dict(FAST_REGISTERS, guard_shift=4, blade_count=0x0408),
        "vibration": lambda stage, blade: (0.8 + 0.15 * (blade % 4), 2 + (5 * blade) % 20, 0.5 * blade, 0.7),
        "samples": start + 7 * period + 800,
        "baseline": 64, "noise_mask": 7, "seed": 0x4D31, "rise": 8, "fall": 12,
        "actions": [],
    }
    writes = {2: 0x0404, 5: 0x0408}
    case["late_writes"] = [(start + turn * period + COUNT_WRITE_DELAY, REG_BLADE_COUNT, value)
                           for turn, value in writes.items()]
    missing = set()
    for blade in range(8):
        for probe in range(PROBES):
            offset = ((angles[blade] * 256 + PROBE_ANGLES[0][probe]) % PROBE_TURN) / PROBE_TURN * period
            if offset < COUNT_WRITE_DELAY + COUNT_WRITE_GAP and (blade < 4 or offset > COUNT_WRITE_DELAY - 20):
                missing |= {(0, turn, blade, probe) for turn in writes}
            if blade == 5 and offset < COUNT_WRITE_DELAY - 20:
                missing.add((0, 6, blade, probe))
    case["missing"] = missing
    return case


def dr_merge_burst():
    # 60,000 rpm with 128 blades a stage and the eight probes of a stage 45 degrees apart, so each probe sees a
    # blade in the same few samples. Spool 1 turns 0.4% slower, and its bursts drift across spool 0's. Every
    # register not listed keeps its reset value. No arrival may be lost, and no record is flagged.
    period = 77_500
    probes = tuple(tuple(probe << 21 for probe in range(PROBES)) for _ in range(2))
    case = {
        "blades": [128, 128],
        "blade_angles": [blade_angle_table(128, 2, 101), blade_angle_table(128, 2, 102)],
        "probe_angles": probes,
        "weights": lambda stage: coefficient_words(stage, probes),
        "profiles": [[(2.02, period, period)], [(2.02, period * 1.004, period * 1.004)]],
        "spool_start": [300, 300 + 0.2 * period / 128],
        "registers": {"half_pitch": [256, 256]},
        "vibration": lambda stage, blade: (0.5 + 2.0 * ((7 * blade + stage) % 16) / 15, 1 + (blade + stage) % 3,
                                           0.05 * blade, 0.0),
        "samples": int(2 * period * 1.004) + 300 + 2 * (128 * 128 // LANES) + 1000,
        "baseline": 64, "noise_mask": 0, "seed": 0x1, "rise": 8, "fall": 12,
        "actions": [], "sparse": True, "numbering": True, "flagged": 0,
    }
    return case


# Probes at 0, 10, ... 70 degrees, where the order 1 weights reach 2.72 and take a weight shift of 1
NARROW_PROBES = tuple(tuple(round(probe * PROBE_TURN / 36) for probe in range(PROBES)) for _ in range(2))


def dr_probe_span():
    # Blades 0 to 3 of each stage vibrate at engine order 9, which must be found (or its alias 27) at its
    # amplitude, where weights saturated at +-2 gave order 1 at almost twice the amplitude. Blades 4 and 5
    # vibrate at order 1, whose fit needs the shift.
    return {
        "blades": [6, 6],
        "blade_angles": [blade_angle_table(6, 40, 111, {blade: round((blade + 0.25) * 65536 / 6) for blade in range(6)}),
                         blade_angle_table(6, 40, 112, {blade: round((blade + 0.3) * 65536 / 6) for blade in range(6)})],
        "probe_angles": NARROW_PROBES,
        "weights": lambda stage: coefficient_words(stage, NARROW_PROBES),
        "profiles": [[(2.2, 6000, 6000)], [(2.2, 6200, 6200)]],
        "spool_start": [300, 1100],
        "registers": dict(FAST_REGISTERS, period_max=8000),
        "vibration": lambda stage, blade: ((1.5 + blade, 9) if blade < 4 else (8.0 + 3 * blade - 12, 1))
                                          + (0.7 * blade + stage, 0.4),
        "fit_check": True, "aliases": {9: (27,)}, "amplitude_share": 0.05,
        "flagged": 0,
        "samples": 15_000,
        "baseline": 64, "noise_mask": 3, "seed": 0x6E0B, "rise": 8, "fall": 12,
        "actions": [],
    }


CASES_BY_NAME = {"full_load": full_load, "idle": idle, "dr_indexing": dr_indexing, "dr_speed": dr_speed,
                 "dr_stream": dr_stream, "dr_opr": dr_opr, "dr_mbist": dr_mbist,
                 "dr_limits": dr_limits, "dr_scale": dr_scale, "dr_slow_spool": dr_slow_spool, "dr_slow_ramp": dr_slow_ramp,
                 "dr_slow_surge": dr_slow_surge, "dr_window": dr_window, "dr_sweep_order": dr_sweep_order,
                 "dr_late_arrival": dr_late_arrival, "dr_blade_count": dr_blade_count,
                 "dr_count_change": dr_count_change,
                 "dr_merge_burst": dr_merge_burst, "dr_probe_span": dr_probe_span}


def main(argv):
    if len(argv) != 2:
        print("usage: btt_model.py SCENARIO | coefficients | signatures | all")
        print("scenarios: " + " ".join(CASES_BY_NAME))
        return 2
    target = argv[1]
    if target in ("coefficients", "all"):
        write_coefficients()
    if target in ("signatures", "all"):
        write_signatures()
    for name in CASES_BY_NAME:
        if target in (name, "all"):
            write_case(name)
    if target not in CASES_BY_NAME and target not in ("coefficients", "signatures", "all"):
        print(f"unknown scenario {target}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
