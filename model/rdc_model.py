#!/usr/bin/env python3
# Holmium-RDC channel and receiver model

import math
import sys

import numpy as np

ADC_RATE = 200e6
TAPS = 5
MAIN = TAPS - 3
ZONES = 16
NOMINAL_LEVELS = [-96, -72, -48, -24, 0, 24, 48, 72, 96]
STEP_FRACTION = 22

# The NCO clamps the step to one to two input samples per bit, and the
# proportional kick to under one sample.
STEP_LOW = 1 << STEP_FRACTION
STEP_HIGH = 2 << STEP_FRACTION
KICK_LIMIT = (1 << STEP_FRACTION) - 1

# Loop scaling of this model. The timing error is shifted left by
# TIMING_ERROR_SHIFT into NCO step units before the kp and ki shifts, and one
# gain code is 2**AGC_CODE_SHIFT accumulator units.
TIMING_ERROR_SHIFT = 12
AGC_CODE_SHIFT = 16
LMS_EXTRA_BITS = 8
# LMS pipeline depth in updates, and the largest mu_shift that acts
LMS_PENDING = 3
LMS_MU_LIMIT = 7

# Loop settings shared by every zone
KP_SHIFT = 5
KI_SHIFT = 13
AGC_STEP_SHIFT = 4
# The preamble has a stable false lock near half a bit when the amplitude
# reads low, so a read starts 9 codes (0.84 dB) above nominal gain.
AGC_INITIAL_GAIN = 137
# A read starts with a fast AGC toward the preamble's own median for
# AGC_ACQUIRE_WORDS ADC words, then tracks the data with the slower step.
# The preamble of 1,024 bits lasts at least 539 words (190 Mb/s).
AGC_ACQUIRE_SHIFT = 0
AGC_ACQUIRE_WORDS = 512
AGC_ACQUIRE_SCALE = 1.0
# The estimate's arithmetic shift rounds down, which biases it by about
# 2**(shift-7) LSB. The AGC targets and levels are fitted behind the loop, so
# they carry that offset. At a shift of 7 the estimate follows the data's own
# low frequencies and swings by about 10 LSB.
BASELINE_SHIFT = 8
BASELINE_INITIAL = 0
MU_SHIFT = 4

# Gain round trip, in ADC words. The chip takes up to ROUND_TRIP_WORDS from
# the gain code's port register to the first ADC word converted at the new
# gain, and AGC_INTERNAL_WORDS from an ADC word at its pad to the gain code
# that it moves at the port register.
ROUND_TRIP_WORDS = 12
AGC_INTERNAL_WORDS = 8

# Windowed AGC. With AGC_WINDOW_WORDS above 0 each zone's window holds a
# whole number of preamble periods and at least that many ADC words. The AGC
# sums target - |x| over the window, moves the gain once by the sum shifted
# right by the step shift, and skips AGC_HOLD_WORDS words while the new gain
# travels round, which must be at least ROUND_TRIP_WORDS + AGC_INTERNAL_WORDS.
# The acquisition's shift gives a loop gain of at most AGC_WINDOW_GAIN per
# window on the preamble's mean magnitude and lasts AGC_ACQUIRE_BLOCKS
# windows; tracking on the data's mean magnitude shifts AGC_TRACK_SHIFT more.
# 0 keeps release 1.0's sign loop on each word.
AGC_WINDOW_WORDS = 48
AGC_HOLD_WORDS = 22
AGC_WINDOW_GAIN = 0.8
AGC_ACQUIRE_BLOCKS = 3
AGC_TRACK_SHIFT = 5

# Hang-up detector. After the AGC acquisition, for HANGUP_BLOCKS blocks of
# 2**HANGUP_BLOCK_SHIFT bit samples, a block in which more than
# HANGUP_THRESHOLD decisions take level L2 or L6 and at most HANGUP_INNER take
# L3 or L5 moves the sampling phase by half a bit, and the block after a move
# is not judged. On the preamble L2 and L6 appear only when the phase sits near
# half a bit, where L3 and L5 nearly vanish. At the right phase a third of the
# preamble's decisions and about a third of the data's are L3 or L5, also with
# the gain well off, so neither a low gain nor data after a restart in the
# middle of a sector moves a correct lock. 0 blocks turns it off.
HANGUP_BLOCKS = 8
HANGUP_BLOCK_SHIFT = 6
HANGUP_THRESHOLD = 16
HANGUP_INNER = 12

# Timing loop. "model" keeps this model's own loop at the bit rate, with the
# correction reaching the NCO ten bit samples late and no hold of the phase,
# which is what release 1.1's envelope checks and bench cases read. "rtl11"
# runs release 1.1's loop cycle by cycle: the NCO on input pairs with its
# 24-bit phase and hold in [-1, 2) samples, the interpolator's 6-bit fraction
# and 1/128 weights, the pipeline's cycles, the error summed over both lanes,
# and the half step added to the proportional kick ahead of its clamp. "rtl12"
# is "rtl11" with the half step applied in the NCO past the clamp, forward, or
# backward where forward would reach 2.0 samples (review row B4).
TIMING_LOOP = "model"
TIMING_LOOPS = ("model", "rtl11", "rtl12")

# Start of a read on the testbench. Its ADC model sends 3 words before the
# capture takes its first, converts at code 128 until the initial code has
# travelled round (12 words into the capture), and each move of the AGC
# reaches the ADC 19 words after the word that made it. With bench_start the
# model reads the case file's samples (1/64 LSB) from that word on, as the
# bench's standalone hangup test does.
BENCH_SKIP_WORDS = 3
BENCH_PRIOR_GAIN = 128
BENCH_INITIAL_WORDS = 12
BENCH_MOVE_WORDS = 19

# Clocks of the cycle loop, and the ADC clock's offset against clk
CLOCK_NS = 7.5
ADC_WORD_NS = 10.0
ADC_PHASE_NS = 3.4

# Channel
SIGNAL_PEAK = 96.0
NOISE_RMS = 1.0
RUN_MIN = 2
RUN_MAX = 8


def zone_rate(zone):
    """Channel bit rate of a zone in Mb/s.

    Zone 0 stays 3% above 100 Mb/s, where the NCO clamps the step at 2.0, so
    the loop can follow a disc that runs slow.
    """
    return 103.0 + 5.8 * zone


def zone_width(zone):
    """Optical spot width (Gaussian sigma) in bit periods of a zone."""
    return 1.36 + 0.02 * (zone % 5)


def nominal_step(rate_mbps):
    return int(round(ADC_RATE / (rate_mbps * 1e6) * (1 << STEP_FRACTION)))


# d=1 run-length-limited NRZ source with running digital sum control
def rll_bits(count, rng, dsv_limit=10):
    runs = np.arange(RUN_MIN, RUN_MAX + 1)
    weights = 0.62 ** (runs - RUN_MIN)
    weights /= weights.sum()
    bits = []
    level = int(rng.integers(0, 2))
    dsv = 0
    while len(bits) < count:
        run = int(rng.choice(runs, p=weights))
        sign = 1 if level else -1

        # Shorten a run that would push the sum past its limit
        if abs(dsv + sign * run) > dsv_limit:
            run = RUN_MIN
        dsv += sign * run
        bits.extend([level] * run)
        level ^= 1
    return np.array(bits[:count], dtype=np.int8)


# Acquisition pattern: 2T 2T 4T 4T repeated. Decision-directed timing
# recovery on random data has a stable false lock near half a bit, and this
# pattern has none, while its median magnitude is close to that of data.
PREAMBLE_RUNS = [2, 2, 4, 4]


def preamble_bits(count):
    bits = []
    level = 1
    index = 0
    while len(bits) < count:
        bits.extend([level] * PREAMBLE_RUNS[index % len(PREAMBLE_RUNS)])
        level ^= 1
        index += 1
    return np.array(bits[:count], dtype=np.int8)


def sector_bits(preamble, data, rng):
    """Preamble, then data starting with the opposite level of its last run."""
    head = preamble_bits(preamble)
    body = rll_bits(data + 16, rng)
    if head[-1] == body[0]:
        body = 1 - body
    # Keep the junction free of an isolated bit
    joined = np.concatenate([head, body])
    for k in range(1, len(joined) - 1):
        if joined[k] != joined[k - 1] and joined[k] != joined[k + 1]:
            joined[k] = joined[k - 1]
    return joined[:preamble + data].astype(np.int8)


def check_rll(bits):
    """Return the number of isolated bits (runs shorter than two)."""
    b = np.asarray(bits, dtype=np.int8)
    isolated = (b[1:-1] != b[:-2]) & (b[1:-1] != b[2:])
    return int(isolated.sum())


# Read-back pulse: a mark of one bit period seen through a Gaussian spot
class Pulse:
    def __init__(self, width):
        self.span = 8.0
        self.grid = np.arange(-self.span, self.span, 1.0 / 512.0)
        erf = np.frompyfunc(math.erf, 1, 1)
        scale = math.sqrt(2.0) * width
        upper = erf((self.grid + 0.5) / scale).astype(float)
        lower = erf((self.grid - 0.5) / scale).astype(float)
        self.table = 0.5 * (upper - lower)

    def __call__(self, t):
        return np.interp(t, self.grid, self.table, left=0.0, right=0.0)


def dc_gain(pulse):
    return float(sum(pulse(np.array([float(k)]))[0] for k in range(-8, 9)))


def analog_samples(bits, rate_mbps, pulse, count, rng, amplitude=1.0,
                   frequency_ppm=0.0, phase_bits=0.0, noise=NOISE_RMS):
    """ADC-rate samples before the VGA, in ADC LSBs at gain code 128."""
    nrz = 2.0 * np.asarray(bits, dtype=float) - 1.0
    bits_per_sample = rate_mbps * 1e6 * (1.0 + frequency_ppm * 1e-6) / ADC_RATE
    position = np.arange(count) * bits_per_sample - phase_bits
    scale = SIGNAL_PEAK / dc_gain(pulse)
    out = np.zeros(count)
    reach = int(pulse.span)
    centre = np.floor(position).astype(int)
    for offset in range(-reach, reach + 1):
        index = centre + offset
        valid = (index >= 0) & (index < len(nrz))
        symbol = np.where(valid, nrz[np.clip(index, 0, len(nrz) - 1)], -1.0)
        out += symbol * pulse(position - index)
    out = amplitude * (scale * out + rng.normal(0.0, noise, count))
    return out


def quantize(value):
    return int(max(-128, min(127, math.floor(value + 0.5))))


def saturate8(value):
    return max(-128, min(127, value))


# Equalizer preset fit
def target_response():
    return np.array([1.0, 2.0, 2.0, 2.0, 1.0]) * 12.0


def fit_taps(pulse, rate_mbps, phase_bits=0.0):
    """Least-squares FIR toward PR(1,2,2,2,1), quantized to 6 fraction bits.

    With phase_bits the taps suit bit samples taken that far after the bit
    centres.
    """
    rng = np.random.default_rng(7)
    bits = rll_bits(6000, rng)
    step = ADC_RATE / (rate_mbps * 1e6)
    samples = analog_samples(bits, rate_mbps, pulse, int(len(bits) * step) - 20,
                             rng, noise=0.0)
    nrz = 2.0 * bits - 1.0
    ideal = np.convolve(nrz, target_response())[2:2 + len(bits)]
    positions = (np.arange(len(bits)) + phase_bits) * step
    count = int((len(samples) - 4) / step) - 1
    bit_samples = np.array([interpolate(samples, positions[k]) for k in range(count)])
    rows = []
    goals = []
    for k in range(20, count - 20):
        rows.append(bit_samples[k - MAIN:k - MAIN + TAPS])
        goals.append(ideal[k])
    rows = np.array(rows)
    goals = np.array(goals)
    taps, *_ = np.linalg.lstsq(rows, goals, rcond=None)
    quantized = np.clip(np.round(taps * 64.0), -128, 127).astype(int)
    return quantized, bit_samples


def baseline_corrected(samples, shift=None):
    """ADC samples after the capture's baseline loop, at gain code 128."""
    shift = BASELINE_SHIFT if shift is None else shift
    estimate = BASELINE_INITIAL << 6
    out = np.zeros(len(samples))
    for n, value in enumerate(samples):
        x = quantize(value)
        out[n] = saturate8(x - (estimate >> 6))
        estimate += ((x << 6) - estimate) >> shift
    return out


def level_samples(pulse, rate_mbps):
    """Bit samples for the level fit, taken after the baseline loop.

    The loop's estimate rounds down and sits about 2**(shift-7) LSB below the
    mean, so levels fitted behind it carry that offset.
    """
    rng = np.random.default_rng(7)
    bits = rll_bits(6000, rng)
    step = ADC_RATE / (rate_mbps * 1e6)
    samples = analog_samples(bits, rate_mbps, pulse, int(len(bits) * step) - 20, rng, noise=0.0)
    samples = baseline_corrected(samples)
    positions = np.arange(len(bits)) * step
    count = int((len(samples) - 4) / step) - 1
    return np.array([interpolate(samples, positions[k]) for k in range(count)])


def fit_levels(taps, bit_samples, bits):
    """Mean equalizer output for each of the nine level indices."""
    count = len(bit_samples)
    sums = np.zeros(9)
    counts = np.zeros(9)
    for k in range(20, count - 20):
        window = bit_samples[k - MAIN:k - MAIN + TAPS]
        y = saturate8(int(np.floor(np.dot(taps, np.round(window)) / 64.0)))
        index = level_index(bits, k)
        sums[index] += y
        counts[index] += 1
    levels = list(NOMINAL_LEVELS)
    for index in range(9):
        if counts[index] > 50:
            levels[index] = int(round(sums[index] / counts[index]))
    return levels


def level_index(bits, k):
    return int(bits[k - 2] + 2 * bits[k - 1] + 2 * bits[k] + 2 * bits[k + 1] + bits[k + 2])


def interpolate(samples, position):
    m = int(math.floor(position))
    mu = position - m
    x = samples[m - 1:m + 3]
    if m < 1 or len(x) < 4:
        return 0.0
    c0 = -mu * (mu - 1.0) * (mu - 2.0) / 6.0
    c1 = (mu + 1.0) * (mu - 1.0) * (mu - 2.0) / 2.0
    c2 = -(mu + 1.0) * mu * (mu - 2.0) / 2.0
    c3 = (mu + 1.0) * mu * (mu - 1.0) / 6.0
    return c0 * x[0] + c1 * x[1] + c2 * x[2] + c3 * x[3]


def agc_target(pulse, rate_mbps, preamble=False, scale=1.0):
    """Median sample magnitude at the ADC rate, used as the AGC target."""
    rng = np.random.default_rng(11)
    bits = preamble_bits(8000) if preamble else rll_bits(8000, rng)
    step = ADC_RATE / (rate_mbps * 1e6)
    samples = analog_samples(bits, rate_mbps, pulse, int(len(bits) * step) - 20, rng)
    samples = baseline_corrected(samples)
    return int(round(scale * np.median(np.abs(samples[2000:]))))


def agc_mean(pulse, rate_mbps, preamble=True):
    """Mean sample magnitude at the ADC rate, the windowed AGC's target."""
    rng = np.random.default_rng(11)
    bits = preamble_bits(8000) if preamble else rll_bits(8000, rng)
    step = ADC_RATE / (rate_mbps * 1e6)
    samples = analog_samples(bits, rate_mbps, pulse, int(len(bits) * step) - 20, rng)
    samples = baseline_corrected(samples)
    return int(round(np.mean(np.abs(samples[2000:]))))


def preamble_window(rate_mbps):
    """AGC window in ADC words that holds a whole number of preamble periods."""
    period = sum(PREAMBLE_RUNS) * ADC_RATE / (rate_mbps * 1e6) / 2.0
    best = None
    for periods in range(1, 40):
        words = int(round(periods * period))
        if AGC_WINDOW_WORDS <= words <= AGC_WINDOW_WORDS + period:
            residue = abs(words - periods * period)
            if best is None or residue < best[0]:
                best = (residue, words)
    return best[1]


# Preset records
class Zone:
    def __init__(self, zone):
        self.zone = zone
        self.rate = zone_rate(zone)
        self.pulse = Pulse(zone_width(zone))
        self.step = nominal_step(self.rate)
        self.taps, bit_samples = fit_taps(self.pulse, self.rate)
        rng = np.random.default_rng(7)
        bits = rll_bits(6000, rng)
        self.levels = fit_levels(self.taps, level_samples(self.pulse, self.rate), bits)
        self.agc_target = agc_target(self.pulse, self.rate)
        self.agc_acquire_target = agc_target(self.pulse, self.rate, preamble=True, scale=AGC_ACQUIRE_SCALE)
        self.agc_window = AGC_WINDOW_WORDS
        self.agc_shift = AGC_STEP_SHIFT
        self.agc_acquire_shift = AGC_ACQUIRE_SHIFT
        self.agc_acquire_words = AGC_ACQUIRE_WORDS
        self.hangup_start = 0
        if AGC_WINDOW_WORDS:
            self.agc_acquire_target = agc_mean(self.pulse, self.rate)
            self.agc_target = agc_mean(self.pulse, self.rate, preamble=False)
            self.agc_window = preamble_window(self.rate)
            self.agc_acquire_words = AGC_ACQUIRE_BLOCKS * (self.agc_window + AGC_HOLD_WORDS) + AGC_HOLD_WORDS
            # The hang-up tests start with the bit sample that the acquisition's last word holds
            self.hangup_start = int(round(2 * self.agc_acquire_words * self.rate * 1e6 / ADC_RATE))
            self.agc_acquire_shift = int(math.ceil(math.log2(
                2 * self.agc_window * self.agc_acquire_target * math.log(2) / 64 / AGC_WINDOW_GAIN)))
            self.agc_shift = self.agc_acquire_shift + AGC_TRACK_SHIFT

    def record(self):
        words = [0] * 32
        for i in range(11):
            words[i] = (int(self.taps[i]) & 0xFF) if i < TAPS else 0
        for i in range(9):
            words[11 + i] = self.levels[i] & 0xFF
        words[20] = self.step & 0xFFFFFF
        words[21] = (KP_SHIFT & 0x1F) | ((KI_SHIFT & 0x1F) << 8)
        words[22] = (self.agc_target & 0xFF) | ((self.agc_shift & 0xF) << 8) | ((AGC_INITIAL_GAIN & 0xFF) << 16)
        words[23] = (BASELINE_SHIFT & 0xF) | ((BASELINE_INITIAL & 0xFF) << 8)
        words[24] = MU_SHIFT & 0xF
        words[25] = ((self.agc_acquire_target & 0xFF) | ((self.agc_acquire_shift & 0xF) << 8)
                     | ((self.agc_acquire_words & 0xFFF) << 16))
        words[26] = (self.agc_window & 0xFF) | ((AGC_HOLD_WORDS & 0xFF) << 8)
        words[27] = ((HANGUP_THRESHOLD & 0xFF) | ((HANGUP_BLOCK_SHIFT & 0xF) << 8)
                     | ((HANGUP_BLOCKS & 0xF) << 12) | ((self.hangup_start & 0xFFF) << 16)
                     | ((HANGUP_INNER & 0xF) << 28))
        return words


def preset_image():
    zones = [Zone(z) for z in range(ZONES)]
    image = []
    for zone in zones:
        image.extend(zone.record())
    return zones, image


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def decode_record(words):
    return {
        "taps": [signed8(words[i]) for i in range(TAPS)],
        "levels": [signed8(words[11 + i]) for i in range(9)],
        "step": words[20] & 0xFFFFFF,
        "kp": words[21] & 0x1F,
        "ki": (words[21] >> 8) & 0x1F,
        "agc_target": words[22] & 0xFF,
        "agc_shift": (words[22] >> 8) & 0xF,
        "agc_initial": (words[22] >> 16) & 0xFF,
        "baseline_shift": words[23] & 0xF,
        "baseline_initial": signed8(words[23] >> 8),
        "mu": words[24] & 0xF,
        "acquire_target": words[25] & 0xFF,
        "acquire_shift": (words[25] >> 8) & 0xF,
        "acquire_words": (words[25] >> 16) & 0xFFF,
        "agc_window": words[26] & 0xFF,
        "agc_hold": (words[26] >> 8) & 0xFF,
        "hangup_threshold": words[27] & 0xFF,
        "hangup_shift": (words[27] >> 8) & 0xF,
        "hangup_blocks": (words[27] >> 12) & 0xF,
        "hangup_start": (words[27] >> 16) & 0xFFF,
        "hangup_inner": (words[27] >> 28) & 0xF,
    }


def lms_update(taps, pending, window, level, mu):
    """One sign-error LMS update on accumulators of LMS_EXTRA_BITS fraction bits.

    Each update waits in pending and is applied at the update LMS_PENDING
    later, so the replica output misses the last LMS_PENDING - 1 updates.
    Samples are rounded to the step size with halves away from zero, so an
    update moves a tap by the same amount either way. Updates still pending
    when the read ends are dropped.
    """
    if len(pending) == LMS_PENDING:
        taps = taps - pending.pop(0)
    replica = int(np.dot(taps >> LMS_EXTRA_BITS, window)) >> 6
    sign = int(np.sign(replica - level))
    shift = min(mu, LMS_MU_LIMIT)
    rounded = np.sign(window) * ((np.abs(window) + ((1 << shift) >> 1)) >> shift)
    update = sign * rounded
    update[MAIN + 1] = 0
    pending.append(update)
    return taps


# Behavioural receiver
class Receiver:
    """Capture, interpolator, FIR, slicer, timing loop, LMS and Viterbi.

    The loop delays stand for the pipeline: the timing correction reaches the
    NCO ten bit samples late and the LMS update uses decisions 800 bit samples
    old, as the detector's traceback latency is about that long.
    """

    def __init__(self, words, adapt=True, agc=True, baseline=True, timing=True,
                 tap_override=None, round_trip=None, prior_gain=None, timing_loop=None, bench_start=False):
        self.preset = decode_record(words)
        if tap_override is not None:
            self.preset["taps"] = list(tap_override)
        self.adapt = adapt
        self.agc = agc
        self.baseline = baseline
        self.timing = timing
        self.timing_delay = 10
        self.lms_delay = 800
        self.round_trip = ROUND_TRIP_WORDS if round_trip is None else round_trip
        self.prior_gain = prior_gain
        self.bench_start = bench_start
        self.timing_loop = TIMING_LOOP if timing_loop is None else timing_loop
        if self.timing_loop not in TIMING_LOOPS:
            raise ValueError(f"timing loop {self.timing_loop} is not one of {TIMING_LOOPS}")

    def capture(self, analog, offset):
        """Baseline and AGC loops, a word (two samples) at a time as in the RTL.

        The gain that converts word w is the accumulator's code after word
        w - delay, where delay is the round trip plus the internal path.
        """
        p = self.preset
        delay = self.round_trip + AGC_INTERNAL_WORDS
        gain_acc = p["agc_initial"] << AGC_CODE_SHIFT
        estimate = p["baseline_initial"] << 6
        count = len(analog) - len(analog) % 2
        out = np.zeros(count, dtype=int)
        gains = np.zeros(count, dtype=int)
        self.baseline_trace = np.zeros(count // 2)
        codes = []
        prior = p["agc_initial"] if self.prior_gain is None else self.prior_gain
        initial_words = delay
        if self.bench_start:
            prior, initial_words, delay = BENCH_PRIOR_GAIN, BENCH_INITIAL_WORDS, BENCH_MOVE_WORDS
        # A read starts with a hold, so the first window sums only words converted at the initial gain
        position = p["agc_window"]
        net = 0
        for w in range(count // 2):
            code = codes[w - delay] if w >= delay else (p["agc_initial"] if w >= initial_words else prior)
            xs = [quantize(analog[2 * w + i] * 2.0 ** ((code - 128) / 64.0) + offset) for i in (0, 1)]
            corrected = [saturate8(x - (estimate >> 6)) for x in xs]
            out[2 * w:2 * w + 2] = corrected
            gains[2 * w:2 * w + 2] = code
            self.baseline_trace[w] = estimate / 64.0
            if self.baseline:
                estimate += sum(((x << 6) - estimate) >> p["baseline_shift"] for x in xs)
                estimate = max(-8192, min(8191, estimate))
            if self.agc:
                acquiring = w < p["acquire_words"]
                target = p["acquire_target"] if acquiring else p["agc_target"]
                shift = p["acquire_shift"] if acquiring else p["agc_shift"]
                signs = sum((1 if target > abs(c) else (-1 if target < abs(c) else 0)) for c in corrected)
                increment = (1 << AGC_CODE_SHIFT) >> shift
                if p["agc_window"] == 0:
                    gain_acc += signs * increment
                else:
                    # Sum the magnitude error over the window, move once, and wait for the round trip
                    if position < p["agc_window"]:
                        net += sum(target - abs(c) for c in corrected)
                    if position == p["agc_window"] - 1:
                        gain_acc += (net << AGC_CODE_SHIFT) >> shift
                        net = 0
                    position = 0 if position + 1 >= p["agc_window"] + p["agc_hold"] else position + 1
                gain_acc = max(0, min((256 << AGC_CODE_SHIFT) - 1, gain_acc))
            codes.append(gain_acc >> AGC_CODE_SHIFT)
        return out, gains

    def equalize(self, samples, start_phase=1.5):
        p = self.preset
        taps = np.array(p["taps"], dtype=np.int64) << LMS_EXTRA_BITS
        levels = np.array(p["levels"])
        position = start_phase
        frequency = 0
        pending = [(0, 0)] * self.timing_delay
        z = []
        y = []
        decisions = []
        frequency_trace = []
        self.positions = []
        self.slicer_error = []
        self.middle_levels = []
        self.inner_levels = []
        self.outer_levels = []
        self.hangups = []
        hangup_tests = 0
        hangup_sum = 0
        hangup_count = 0
        hangup_inner = 0
        hangup_skip = False
        lms_queue = []
        lms_pending = []
        while position + 3 < len(samples):
            value = interpolate(samples.astype(float), position)
            z.append(saturate8(int(math.floor(value + 0.5))))
            self.positions.append(position)
            kick, step_frequency = pending.pop(0)
            step = min(STEP_HIGH, max(STEP_LOW, p["step"] + step_frequency))
            position += (step + kick) / float(1 << STEP_FRACTION)
            k = len(z) - 3
            if k < MAIN:
                pending.append((0, 0))
                continue
            window = np.array(z[k - MAIN:k - MAIN + TAPS], dtype=np.int64)
            active = taps >> LMS_EXTRA_BITS
            out = saturate8(int(np.dot(active, window)) >> 6)
            decision = int(levels[np.argmin(np.abs(levels - out))])
            if y and self.timing:
                error = out * decisions[-1] - y[-1] * decision
                scaled = error << TIMING_ERROR_SHIFT
                frequency += scaled >> p["ki"]
                proportional = scaled >> p["kp"]

                # Test each block of the loop's first ones for a half-bit lock
                if hangup_tests < p["hangup_blocks"] and len(y) >= p["hangup_start"]:
                    hangup_sum += int(decision in (levels[2], levels[6]))
                    hangup_inner += int(decision in (levels[3], levels[5]))
                    hangup_count += 1
                    if hangup_count == 1 << p["hangup_shift"]:
                        preamble = hangup_inner <= p["hangup_inner"]
                        if hangup_sum > p["hangup_threshold"] and preamble and not hangup_skip:
                            proportional += p["step"] >> 1
                            self.hangups.append(len(y))
                            hangup_skip = True
                        else:
                            hangup_skip = False
                        hangup_tests += 1
                        hangup_sum = 0
                        hangup_inner = 0
                        hangup_count = 0
                kick = max(-KICK_LIMIT - 1, min(KICK_LIMIT, proportional))
                pending.append((kick, frequency))
            else:
                pending.append((0, frequency))
            y.append(out)
            decisions.append(decision)
            self.slicer_error.append(abs(out - decision))
            self.middle_levels.append(decision in (levels[2], levels[6]))
            self.inner_levels.append(decision in (levels[3], levels[5]))
            self.outer_levels.append(decision in (levels[0], levels[8]))
            frequency_trace.append(frequency)
            if self.adapt:
                lms_queue.append((window, out, decision, len(y) % 2 == 1))
                if len(lms_queue) > self.lms_delay:
                    window_old, _, decision_old, lane0 = lms_queue.pop(0)
                    if lane0:
                        taps = lms_update(taps, lms_pending, window_old, decision_old, p["mu"])
        self.final_taps = taps >> LMS_EXTRA_BITS
        self.frequency = frequency_trace
        self.equalized = y
        self.decisions = decisions
        return np.array(y)

    def equalize_cycles(self, samples, schedule=None, tap_trace=None):
        """Timing loop, equalizer and slicer of the RTL, one clk cycle at a time.

        samples are the capture's output from the read's first word on, and
        schedule gives the cycle in which each word is the capture's output
        (by default the FIFO's pattern at 100 MHz into 133.33 MHz). A
        tap_trace of (cycle, taps) pairs replaces the model's adaptation.
        """
        p = self.preset
        b4_fix = self.timing_loop == "rtl12"
        words = len(samples) // 2
        if schedule is None:
            schedule = capture_schedule(words)
        schedule = list(schedule)[:words]
        nominal = p["step"]
        half = nominal >> 1
        levels = np.array(p["levels"])
        level2, level3, level5, level6 = levels[2], levels[3], levels[5], levels[6]
        taps = np.array(p["taps"], dtype=np.int64) << LMS_EXTRA_BITS

        # Registers, as the RTL holds them after the restart
        phase = 0
        step = min(STEP_HIGH, max(STEP_LOW, nominal))
        kick = 0
        kick_back = 0
        half_kick = False
        frequency = 0
        error = 0
        error_valid = False
        half_step = False
        half_pending = False
        previous = (0, 0)
        seen = 0
        sample_count = 0
        tests = 0
        block_count = middle_count = inner_count = 0
        skip = False

        interpolated = {}
        sliced = {}
        history = [0] * (TAPS - 1)
        z = []
        y = []
        decisions = []
        frequency_trace = []
        lms_queue = []
        lms_pending = []
        outputs = 0
        self.positions = []
        self.slicer_error = []
        self.middle_levels = []
        self.inner_levels = []
        self.outer_levels = []
        self.hangups = []
        self.false_lock = False
        self.backward_moves = []
        self.kicks = []

        def window_sample(index):
            return int(samples[index]) if 0 <= index < len(samples) else 0

        word = 0
        last_cycle = schedule[-1] + 12 if schedule else 0
        tap_changes = list(tap_trace or [])
        for cycle in range(last_cycle):
            capture_valid = word < words and schedule[word] == cycle
            while tap_changes and tap_changes[0][0] <= cycle:
                taps = np.array(tap_changes.pop(0)[1], dtype=np.int64) << LMS_EXTRA_BITS

            # Kick the phase, hold it in [-1, 2) and step on by one and two bits
            # A word that skips a cycle still takes the kick, as the RTL's phase does.
            kicked = phase + kick
            if half_kick and b4_fix and kicked >= STEP_HIGH:
                kicked = phase + kick_back
                self.backward_moves.append(len(y))
            step_minus_two = step - STEP_HIGH
            after_one = kicked + step_minus_two
            after_two = kicked + 2 * step - STEP_HIGH
            if kicked < -STEP_LOW:
                first, second_valid, second = -STEP_LOW, True, step - STEP_LOW
                phase_next = 2 * step - STEP_HIGH - STEP_LOW
            elif kicked >= STEP_HIGH:
                first, second_valid, second = STEP_HIGH - 1, False, STEP_HIGH
                phase_next = step - 1
            else:
                first, second_valid, second = kicked, after_one < 0, after_one + STEP_HIGH
                phase_next = after_two if second_valid else after_one
            if not capture_valid:
                phase_next = first
            phase_next = wrap(phase_next, 24)

            # Interpolate from the window that holds input samples 2w-4 .. 2w+1
            if capture_valid:
                lanes = [first] + ([second] if second_valid else [])
                arrivals = interpolated.setdefault(cycle + 4, [])
                for position in lanes:
                    select = (position >> STEP_FRACTION) + 1
                    fraction = (position >> (STEP_FRACTION - 6)) & 63
                    points = [window_sample(2 * word - 4 + select + i) for i in range(4)]
                    arrivals.append((interpolate_rtl(points, fraction),
                                     2 * word - 2 + position / float(1 << STEP_FRACTION)))
                word += 1

            # Filter the samples in the interpolator output register
            # Each sample ends a window whose centre lies two samples back, and that centre's
            # output reaches the slicer register three cycles later.
            for value, position in interpolated.pop(cycle, []):
                z.append(value)
                self.positions.append(position)
                window = np.array(history + [value], dtype=np.int64)
                history = history[1:] + [value]
                active = taps >> LMS_EXTRA_BITS
                out = saturate8(int(np.dot(active, window)) >> 6)
                decision = int(levels[np.argmin(np.abs(levels - out))])
                sliced.setdefault(cycle + 3, []).append((out, decision, window))

            # Sum the Mueller-Muller error of both lanes and count the hang-up levels
            lanes = sliced.pop(cycle, [])
            error_next = 0
            error_valid_next = False
            half_step_next = False
            if lanes:
                if seen == 3:
                    error_valid_next = True
                    previous_out, previous_level = previous
                    for out, decision, _ in lanes:
                        error_next += out * previous_level - previous_out * decision
                        previous_out, previous_level = out, decision
                previous = (lanes[-1][0], lanes[-1][1])
                if seen != 3:
                    seen += 1

                # Close a block on the cycle that brings its count to the block size
                testing = sample_count >= p["hangup_start"] and tests < p["hangup_blocks"]
                if sample_count < p["hangup_start"]:
                    sample_count += len(lanes)
                if testing:
                    middles = sum(1 for _, decision, _ in lanes if decision in (level2, level6))
                    inners = sum(1 for _, decision, _ in lanes if decision in (level3, level5))
                    block_total = block_count + len(lanes)
                    if block_total >= 1 << p["hangup_shift"]:
                        hangup = (middle_count + middles > p["hangup_threshold"]
                                  and inner_count + inners <= p["hangup_inner"])
                        half_step_next = hangup and not skip
                        if half_step_next:
                            self.hangups.append(len(y) + len(lanes))
                        if not skip:
                            self.false_lock = hangup
                        skip = hangup and not skip
                        tests += 1
                        block_count = middle_count = inner_count = 0
                    else:
                        block_count = block_total
                        middle_count += middles
                        inner_count += inners

                # Keep the outputs from the model's first centre on, and adapt
                for out, decision, window in lanes:
                    outputs += 1
                    if outputs <= MAIN + 2:
                        continue
                    y.append(out)
                    decisions.append(decision)
                    self.slicer_error.append(abs(out - decision))
                    self.middle_levels.append(decision in (level2, level6))
                    self.inner_levels.append(decision in (level3, level5))
                    self.outer_levels.append(decision in (levels[0], levels[8]))
                    frequency_trace.append(frequency)
                    if self.adapt and tap_trace is None:
                        lms_queue.append((window, out, decision, len(y) % 2 == 1))
                        if len(lms_queue) > self.lms_delay:
                            window_old, _, decision_old, lane0 = lms_queue.pop(0)
                            if lane0:
                                taps = lms_update(taps, lms_pending, window_old, decision_old, p["mu"])

            # Loop filter: integrate, and clamp the kick to under one sample
            kick_next = 0
            kick_back_next = 0
            half_kick_next = False
            frequency_next = frequency
            if error_valid and self.timing:
                scaled = error << TIMING_ERROR_SHIFT
                frequency_next = max(-(1 << 23), min((1 << 23) - 1, frequency + (scaled >> p["ki"])))
                proportional = scaled >> p["kp"]
                clamped = max(-KICK_LIMIT - 1, min(KICK_LIMIT, proportional))
                if b4_fix:
                    kick_next = clamped + (half if half_pending else 0)
                    kick_back_next = clamped - half
                    half_kick_next = half_pending
                else:
                    kick_next = max(-KICK_LIMIT - 1, min(KICK_LIMIT, proportional + (half if half_pending else 0)))
                if half_pending:
                    self.kicks.append((len(y), proportional, kick_next))
            if half_step:
                half_pending = True
            elif error_valid:
                half_pending = False

            # Clock the registers
            phase = phase_next
            step = min(STEP_HIGH, max(STEP_LOW, nominal + frequency))
            frequency = frequency_next
            kick, kick_back, half_kick = kick_next, kick_back_next, half_kick_next
            error, error_valid = error_next, error_valid_next
            half_step = half_step_next

        self.final_taps = taps >> LMS_EXTRA_BITS
        self.frequency = frequency_trace
        self.equalized = y
        self.decisions = decisions
        return np.array(y)

    def run(self, analog, offset=0.0, start_phase=1.5):
        skip = 0
        if self.bench_start:
            skip = 2 * BENCH_SKIP_WORDS
            analog = np.round(np.asarray(analog)[skip:] * 64.0) / 64.0
            offset = float(round(offset))
        samples, self.gains = self.capture(analog, offset)
        if self.timing_loop == "model":
            y = self.equalize(samples, start_phase)
        else:
            y = self.equalize_cycles(samples)
        self.positions = [position + skip for position in self.positions]
        return viterbi(y, self.preset["levels"])


# Cycle loop helpers
def wrap(value, width):
    """Two's complement value of the low width bits."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def interpolator_weight(point, position):
    """The RTL's interpolator weight in 1/128, the outer points as magnitudes."""
    if point == 0:
        numerator, denominator = position * (position - 64) * (position - 128), 12288
    elif point == 2:
        numerator, denominator = -(position + 64) * position * (position - 128), 4096
    else:
        numerator, denominator = -(position + 64) * position * (position - 64), 12288
    rounded = (abs(numerator) + denominator // 2) // denominator
    return -rounded if numerator < 0 else rounded


INTERPOLATOR_WEIGHTS = [
    (interpolator_weight(0, f),
     128 - interpolator_weight(2, f) + interpolator_weight(0, f) + interpolator_weight(3, f),
     interpolator_weight(2, f),
     interpolator_weight(3, f))
    for f in range(64)
]


def interpolate_rtl(points, fraction):
    """Four points at a 6-bit fraction, rounded and saturated as the RTL does."""
    early, near, far, late = INTERPOLATOR_WEIGHTS[fraction]
    total = near * points[1] + far * points[2] - early * points[0] - late * points[3]
    return saturate8((total + 64) >> 7)


def capture_schedule(words, adc_phase_ns=None):
    """Cycle of clk in which each ADC word is the capture's output.

    A word is written two adc_clk edges after its launch and seen by the
    reader two clk edges later. The reader pops while two words are visible,
    and the word leaves the baseline register two cycles after the pop.
    """
    phase = ADC_PHASE_NS if adc_phase_ns is None else adc_phase_ns
    visible = [int(math.ceil((phase + ADC_WORD_NS * (w + 2)) / CLOCK_NS)) + 2 for w in range(words + 1)]
    schedule = []
    pop = -1
    for w in range(words):
        pop = max(pop + 1, visible[w + 1])
        schedule.append(pop + 2)
    start = schedule[0] if schedule else 0
    return [cycle - start for cycle in schedule]


# Viterbi detector on the d=1 trellis (states are 4-bit NRZ histories)
def valid_history(bits):
    text = "".join(str(b) for b in bits)
    return "010" not in text and "101" not in text


STATES = [s for s in range(16) if valid_history([(s >> i) & 1 for i in (3, 2, 1, 0)])]


def viterbi(y, levels):
    levels = np.asarray(levels, dtype=float)
    state_index = {s: i for i, s in enumerate(STATES)}
    transitions = []
    for s in STATES:
        for b in (0, 1):
            history = [(s >> i) & 1 for i in (3, 2, 1, 0)] + [b]
            if not valid_history(history):
                continue
            nxt = ((s << 1) | b) & 0xF
            index = history[0] + 2 * history[1] + 2 * history[2] + 2 * history[3] + history[4]
            transitions.append((state_index[s], state_index[nxt], index))
    source = np.array([t[0] for t in transitions])
    target = np.array([t[1] for t in transitions])
    label = levels[np.array([t[2] for t in transitions])]
    count = len(y)
    metric = np.zeros(len(STATES))
    choice = np.zeros((count, len(STATES)), dtype=int)
    for k in range(count):
        candidate = metric[source] + (y[k] - label) ** 2
        best = np.full(len(STATES), np.inf)
        pick = np.zeros(len(STATES), dtype=int)
        for t in range(len(transitions)):
            if candidate[t] < best[target[t]]:
                best[target[t]] = candidate[t]
                pick[target[t]] = t
        metric = best - best.min()
        choice[k] = pick
    state = int(np.argmin(metric))
    bits = np.zeros(count, dtype=np.int8)
    for k in range(count - 1, -1, -1):
        t = choice[k][state]
        bits[k] = STATES[target[t]] & 1
        state = source[t]
    # The branch into step k carries the sample of bit k-2.
    return bits


def phase_error(position, bits_per_sample, phase_bits):
    """Sampling phase in bits from the nearest bit centre, at an input position."""
    t = position * bits_per_sample - phase_bits
    return float(t - math.floor(t + 0.5))


def align(decoded, sent, start, length=64):
    """Offsets o with decoded[start+i] == sent[start+o+i] for a window."""
    window = decoded[start:start + length]
    hits = []
    for offset in range(-start, len(sent) - start - length):
        if np.array_equal(sent[start + offset:start + offset + length], window):
            hits.append(offset)
    return hits


def count_errors(decoded, sent, start, stop):
    hits = align(decoded, sent, start)
    if len(hits) != 1:
        return None, hits
    offset = hits[0]
    last = min(stop, len(decoded), len(sent) - offset)
    errors = int(np.sum(decoded[start:last] != sent[start + offset:last + offset]))
    return errors, offset


def self_check(zones_to_run=None, preamble=1024, data=2048, verbose=True):
    """Read one sector in every zone with amplitude, offset and timing errors."""
    zones, image = preset_image()
    failures = 0
    for zone in zones:
        if zones_to_run is not None and zone.zone not in zones_to_run:
            continue
        rng = np.random.default_rng(100 + zone.zone)
        sent = sector_bits(preamble, data, rng)
        step = ADC_RATE / (zone.rate * 1e6)
        analog = analog_samples(sent, zone.rate, zone.pulse, int(len(sent) * step), rng,
                                amplitude=0.9, frequency_ppm=300.0, phase_bits=0.3)
        receiver = Receiver(image[zone.zone * 32:zone.zone * 32 + 32])
        decoded = receiver.run(analog, offset=6.0)
        errors, offset = count_errors(decoded, sent, preamble + 64, len(sent) - 40)
        if errors != 0:
            failures += 1
        if verbose:
            print(f"zone {zone.zone:2d} rate {zone.rate:5.1f} step 0x{zone.step:06x} "
                  f"taps {[int(t) for t in zone.taps]} levels {zone.levels} "
                  f"agc {zone.agc_target} gain {receiver.gains[-1]} errors {errors}")
    return failures


if __name__ == "__main__":
    selected = [int(a) for a in sys.argv[1:]] or None
    failed = self_check(selected)
    print("model check", "FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)
