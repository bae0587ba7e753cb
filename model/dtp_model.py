#!/usr/bin/env python3
from fractions import Fraction

PHASES = 32
INC_MIN = 0x10000
INC_MAX = 0x1FFFF
OFF_MIN = 16
OFF_MAX = 448
LAG_MAX = 480
CORR_MIN = -16384
CORR_MAX = 16383
TRIM_DELAY = 7
INTEG_FRACTION = 8
INTEG_MIN = CORR_MIN << INTEG_FRACTION
INTEG_MAX = ((CORR_MAX + 1) << INTEG_FRACTION) - 1
TRACKS = 8

# register offsets
ID = 0x000
COMMIT = 0x004
STATUS = 0x008
STATUS_CLEAR = 0x00C
FIT_COUNT = 0x010
POSITION = 0x014
RATE = 0x020
VEL_K = 0x024
OFFSET_BASE = 0x028
SERVO_THRESH = 0x02C
BURST_LEN = 0x030
GAP_MAX = 0x034
TRACK_ENABLE = 0x038
TRACK_BASE = 0x100
TRACK_STRIDE = 0x20
TRACK_OFFSET = 0x0
TILT_COEF = 0x4
TRIM_GAIN = 0x8
TRACK_LAG = 0xC


def track_register(track, offset):
    return TRACK_BASE + TRACK_STRIDE * track + offset


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# interpolator coefficients

def lagrange_coefficients(taps):
    """c[p][j]: Lagrange weight of node j at t = floor((taps-1)/2) + p/32, times 256."""
    table = []
    for phase in range(PHASES):
        t = Fraction((taps - 1) // 2) + Fraction(phase, PHASES)
        row = []
        for node in range(taps):
            numerator = Fraction(1)
            denominator = 1
            for other in range(taps):
                if other == node:
                    continue
                numerator *= t - other
                denominator *= node - other
            scaled = numerator * 256 / denominator
            # halves away from zero
            magnitude = (abs(scaled.numerator) * 2 + scaled.denominator) // (2 * scaled.denominator)
            row.append(magnitude if scaled >= 0 else -magnitude)
            assert -512 <= row[-1] <= 511
        table.append(row)
    return table


def interpolate(window, phase, coefficients):
    acc = sum(c * x for c, x in zip(coefficients[phase], window))
    return clamp((acc + 128) >> 8, -128, 127)


# configuration

class Config:
    """Register values as written (staging) or as committed."""

    def __init__(self):
        self.rate = 0x418937
        self.vel_k = 0
        self.offset_base = 0x040
        self.servo_thresh = 0x0100
        self.burst_len = 0x4455
        self.gap_max = 0x0040
        self.track_enable = 0xFF
        self.track_offset = [0] * TRACKS
        self.tilt_coef = [0] * TRACKS
        self.trim_gain = [0] * TRACKS

    def copy(self):
        other = Config()
        other.__dict__.update({key: (list(value) if isinstance(value, list) else value)
                               for key, value in self.__dict__.items()})
        return other

    def write(self, address, data):
        """Apply an APB write to a staging register. Returns False for an unmapped or read-only address."""
        simple = {
            RATE: ("rate", 0xFFFFFF),
            VEL_K: ("vel_k", 0xFFFFFFFF),
            OFFSET_BASE: ("offset_base", 0x1FF),
            SERVO_THRESH: ("servo_thresh", 0x1FFF),
            BURST_LEN: ("burst_len", 0xFFFF),
            GAP_MAX: ("gap_max", 0xFFFF),
            TRACK_ENABLE: ("track_enable", 0xFF),
        }
        if address in simple:
            name, mask = simple[address]
            setattr(self, name, data & mask)
            return True
        if TRACK_BASE <= address < TRACK_BASE + TRACKS * TRACK_STRIDE:
            track, offset = divmod(address - TRACK_BASE, TRACK_STRIDE)
            if offset == TRACK_OFFSET:
                self.track_offset[track] = data & 0x3FF
                return True
            if offset == TILT_COEF:
                self.tilt_coef[track] = data & 0xFFF
                return True
            if offset == TRIM_GAIN:
                self.trim_gain[track] = data & 0xFFFF
                return True
        return False

    def read(self, address):
        simple = {RATE: "rate", VEL_K: "vel_k", OFFSET_BASE: "offset_base", SERVO_THRESH: "servo_thresh",
                  BURST_LEN: "burst_len", GAP_MAX: "gap_max", TRACK_ENABLE: "track_enable"}
        if address in simple:
            return getattr(self, simple[address])
        track, offset = divmod(address - TRACK_BASE, TRACK_STRIDE)
        return {TRACK_OFFSET: self.track_offset, TILT_COEF: self.tilt_coef,
                TRIM_GAIN: self.trim_gain}[offset][track]

    def burst_lengths(self):
        return [max(1, (self.burst_len >> (4 * index)) & 0xF) for index in range(4)]


# data path

class Track:
    """Output sequence of one track from its start.

    Samples are appended with feed(); release() then gives every output that the
    track releases once those samples are written, at the current increment and
    offset. With the trim loop closed the samples must come one a cycle from the
    track's start, and a release then waits for the lag to reach the offset.
    """

    def __init__(self, taps, coefficients, kp=0, ki=0):
        self.taps = taps
        self.coefficients = coefficients
        self.kp = kp
        self.ki = ki
        self.samples = []
        self.position = 0
        self.outputs = []
        self.positions = []
        self.corrections = []
        self.cycles = []
        self.standing = 0
        self.restarts = 0
        self.integral = 0
        self.correction = 0

    def feed(self, samples):
        self.samples.extend(samples)

    def releasable(self, offset):
        return (self.position >> 16) <= len(self.samples) - self.taps - offset

    def release(self, increment, offset):
        released = []
        while self.releasable(offset):
            index = self.position >> 16
            phase = (self.position >> 11) & 0x1F
            window = self.samples[index:index + self.taps]
            y = interpolate(window, phase, self.coefficients)
            count = len(self.outputs)
            # a release waits for the lag to reach the offset, at most one a cycle
            cycle = index + self.taps + offset
            if self.cycles:
                cycle = max(cycle, self.cycles[-1] + 1)
            self.outputs.append(y)
            self.positions.append(self.position)
            self.cycles.append(cycle)
            self.trim(count)
            # the step holds the correction of the latest output released TRIM_DELAY or more cycles ago
            while self.standing < count and self.cycles[self.standing + 1] <= cycle - TRIM_DELAY:
                self.standing += 1
            self.position += clamp(increment - self.corrections[self.standing], 0, INC_MAX)
            released.append(y)
        return released

    def trim(self, count):
        if count > 0:
            y_now, y_last = self.outputs[count], self.outputs[count - 1]
            d_now = 1 if y_now >= 0 else -1
            d_last = 1 if y_last >= 0 else -1
            error = d_now * y_last - d_last * y_now
            proportional = (error * self.kp) >> 4
            # an integral that leaves its range restarts from 0, so a loop that has slipped cannot wind up
            self.integral += error * self.ki
            if not INTEG_MIN <= self.integral <= INTEG_MAX:
                self.integral = 0
                self.restarts += 1
            self.correction = clamp(proportional + (self.integral >> INTEG_FRACTION), CORR_MIN, CORR_MAX)
        self.corrections.append(self.correction)

    def lags(self, offset):
        """Lag at each release with one sample a cycle from the first."""
        written = len(self.samples)
        return [min(cycle, written) - (position >> 16) - self.taps
                for cycle, position in zip(self.cycles, self.positions)]


# servo path

class ServoChannel:
    """Matched filter, stripe detection and burst framing of one channel."""

    WEIGHTS = (1, 2, 3, 4, 4, 3, 2, 1)

    def __init__(self):
        self.history = [0] * 8
        self.filtered = [0, 0]
        self.count = 0
        self.burst = 0
        self.stripe = 0
        self.previous = 0
        self.times = [0, 0, 0, 0]
        self.framing_errors = 0
        self.stripes = []

    def step(self, sample, config):
        """Take one sample. Returns a frame (TA, AB, AC) when burst D completes."""
        self.history = [signed(sample, 8)] + self.history[:7]
        value = sum(w * s for w, s in zip(self.WEIGHTS, self.history))
        assert -4096 <= value < 4096
        older, last = self.filtered
        self.filtered = [last, value]
        n = self.count
        self.count += 1
        threshold = signed(config.servo_thresh, 13)
        if n >= 1 and last > threshold and last >= older and last > value:
            return self.on_stripe((n - 1) & 0xFFFF, config)
        return None

    def on_stripe(self, time, config):
        self.stripes.append(time)
        lengths = config.burst_lengths()
        if self.stripe > 0 and ((time - self.previous) & 0xFFFF) > config.gap_max:
            self.framing_errors += 1
            self.burst = 0
            self.stripe = 0
        if self.stripe == 0:
            self.times[self.burst] = time
        self.stripe += 1
        self.previous = time
        if self.stripe >= lengths[self.burst]:
            self.stripe = 0
            self.burst += 1
            if self.burst == 4:
                self.burst = 0
                ta, tb, tc = self.times[0], self.times[1], self.times[2]
                return ta, (tb - ta) & 0xFFFF, (tc - ta) & 0xFFFF
        return None


class Fit:
    def __init__(self, frames, config):
        (ta0, ab0, ac0), (ta1, ab1, ac1) = frames
        self.frames = frames
        self.acs = ac0 + ac1
        self.abs = ab0 + ab1
        self.skew = signed(ta1 - ta0, 16)
        self.publish(config)
        self.position = quotient(self.abs * 65536, self.acs)
        self.velocity = quotient(config.vel_k, self.acs)
        self.pos_data = (self.velocity << 16) | self.position

    def publish(self, config):
        raw = (config.rate * self.acs) >> 17
        self.increment = clamp(raw, INC_MIN, INC_MAX)
        self.increment_clamped = raw != self.increment
        self.offsets = []
        self.offset_clamped = []
        for track in range(TRACKS):
            raw = (config.offset_base + signed(config.track_offset[track], 10)
                   + ((signed(config.tilt_coef[track], 12) * self.skew) >> 8))
            self.offsets.append(clamp(raw, OFF_MIN, OFF_MAX))
            self.offset_clamped.append(raw != self.offsets[-1])
        return self


def quotient(dividend, divisor):
    if divisor == 0 or dividend // divisor > 0xFFFF:
        return 0xFFFF
    return dividend // divisor


class Bank:
    def __init__(self, fit, republished):
        self.increment = fit.increment
        self.offsets = list(fit.offsets)
        self.republished = republished


class Servo:
    """Both channels and the model, with the status events that they raise."""

    def __init__(self, config=None):
        self.config = (config or Config()).copy()
        self.channels = [ServoChannel(), ServoChannel()]
        self.latest = [None, None]
        self.fresh = [False, False]
        self.fits = []
        self.banks = []
        self.last_fit = None
        self.toggles = 0
        self.framing = False
        self.increment_clamp = False
        self.offset_clamp = [False] * TRACKS

    def commit(self, config):
        """A configuration commit reaching ck_servo: republish from the last fit."""
        self.config = config.copy()
        if self.last_fit is None:
            return None
        fit = self.last_fit
        fit.publish(self.config)
        self.note_clamps(fit)
        self.banks.append(Bank(fit, True))
        self.toggles += 1
        return self.banks[-1]

    def clear(self):
        """STATUS_CLEAR of every sticky bit."""
        self.framing = False
        self.increment_clamp = False
        self.offset_clamp = [False] * TRACKS

    def note_clamps(self, fit):
        self.increment_clamp |= fit.increment_clamped
        for track in range(TRACKS):
            self.offset_clamp[track] |= fit.offset_clamped[track]

    def step(self, word):
        """Take one strobed pair (channel 0 in bits 7:0, channel 1 in 15:8)."""
        delivered = []
        for index, channel in enumerate(self.channels):
            errors = channel.framing_errors
            frame = channel.step((word >> (8 * index)) & 0xFF, self.config)
            if channel.framing_errors != errors:
                self.framing = True
            if frame is not None:
                delivered.append((index, frame))
        for index, frame in delivered:
            if self.fresh[index]:
                self.framing = True
            self.latest[index] = frame
            self.fresh[index] = True
        if all(self.fresh):
            self.fresh = [False, False]
            fit = Fit(tuple(self.latest), self.config)
            self.note_clamps(fit)
            self.fits.append(fit)
            self.banks.append(Bank(fit, False))
            self.last_fit = fit
            self.toggles += 1
            return fit
        return None

    def run(self, words):
        return [fit for fit in (self.step(word) for word in words) if fit is not None]

    def status(self):
        value = 0
        if self.fits:
            value |= 1 << 2
        for track in range(TRACKS):
            if self.offset_clamp[track]:
                value |= 1 << (16 + track)
        if self.increment_clamp:
            value |= 1 << 24
        if self.framing:
            value |= 1 << 25
        return value


def rate_for(increment, acs):
    """Smallest RATE that gives exactly this increment for a burst sum, or None."""
    rate = -((-increment << 17) // acs)
    if rate <= 0xFFFFFF and (rate * acs) >> 17 == increment:
        return rate
    return None
