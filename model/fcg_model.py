"""Bit-exact reference model of the fading-coefficient generator."""

import cmath
import math

SEEDS = (0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A)

TAPS_PER_PARTITION = 6
LINKS = 16
STREAMS = 192
ENTRIES = 136
COEFS = 10
PARTITIONS = 4
TAPS = PARTITIONS * TAPS_PER_PARTITION

ADDR_COEF = 0x600
ADDR_ID = 0x700
ADDR_STATUS = 0x701
ADDR_FILTER_HOLD = 0x702

TOP_GAIN = 0x4000
TOP_CONTROL = 0x4100
TOP_STATUS = 0x4101
TOP_OVERRUN_COUNT = 0x4102
TOP_CAPABILITY = 0x4103

STATE_MIN = -(1 << 23)
STATE_MAX = (1 << 23) - 1


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def round_state(acc):
    """R(acc): a 45-fraction-bit sum rounded and saturated to a Q1.23 state."""
    return clamp((acc + (1 << 21)) >> 22, STATE_MIN, STATE_MAX)


def r16(state):
    """Q1.15 output of a Q1.23 state."""
    return clamp((state + 128) >> 8, -32768, 32767)


def round_half_even(value, shift):
    """value / 2^shift rounded to the nearest integer, ties to even."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def apply_gain(y, gain):
    return clamp(round_half_even(y * gain, 15), -32768, 32767)


# Noise source

def xorshift(w):
    w ^= (w << 13) & 0xFFFFFFFF
    w ^= w >> 17
    w ^= (w << 5) & 0xFFFFFFFF
    return w


class Noise:
    def __init__(self, seed):
        self.w = seed

    def word(self):
        self.w = xorshift(self.w)
        return self.w

    def sample(self):
        w1 = self.word()
        w2 = self.word()
        total = (signed(w1 >> 16, 16) + signed(w1, 16)
                 + signed(w2 >> 16, 16) + signed(w2, 16))
        return total >> 3


# Doppler filter

class StreamState:
    __slots__ = ("s1a", "s2a", "s1b", "s2b", "yp")

    def __init__(self, s1a=0, s2a=0, s1b=0, s2b=0, yp=0):
        self.s1a = s1a
        self.s2a = s2a
        self.s1b = s1b
        self.s2b = s2b
        self.yp = yp

    def fields(self):
        return (self.s1a, self.s2a, self.s1b, self.s2b, self.yp)


def filter_step(coef, state, sample, hold=False, feedback_bits=24):
    """One step of both sections; coef holds the nine coefficients as integers.

    feedback_bits=16 replaces the section-2 feedback by the rounded 16-bit
    output. It exists only for the precision self-test and is not the design.
    """
    if hold:
        return StreamState(0, 0, 0, 0, r16(state.s1b))
    b0a, b1a, b2a, a1a, a2a, b1b, b2b, a1b, a2b = coef[:9]
    x = sample << 8
    ya = round_state(b0a * x + (state.s1a << 22))
    s1a = round_state(b1a * x - a1a * ya + (state.s2a << 22))
    s2a = round_state(b2a * x - a2a * ya)
    yb = state.s1b if feedback_bits == 24 else r16(state.s1b) << 8
    s1b = round_state(b1b * ya - a1b * yb + (state.s2b << 22))
    s2b = round_state(b2b * ya - a2b * yb)
    return StreamState(s1a, s2a, s1b, s2b, r16(state.s1b))


# Interpolator

def interpolate(state, d):
    """x of a stream d updates after its step (d = 0 reads the word before the step)."""
    y1 = state.yp
    y0 = r16(state.s1b)
    if d == 0:
        return y0
    return y1 + ((d * (y0 - y1)) >> 2)


# Correlator

def factor_word(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def entry_index(row, column):
    return row * (row + 1) // 2 + column


def correlate_row(entries, x, row):
    """Returns (out_i, out_q, overflow) for one row of the factor."""
    acc_i = 0
    acc_q = 0
    for column in range(row + 1):
        word = entries[entry_index(row, column)]
        a = signed(word, 16)
        b = signed(word >> 16, 16)
        c, d = x[column]
        acc_i = signed(acc_i + a * c - b * d, 38)
        acc_q = signed(acc_q + a * d + b * c, 38)
    overflow = False
    for acc in (acc_i, acc_q):
        guard = (acc >> 30) & 0xFF
        if guard not in (0, 0xFF):
            overflow = True
    return signed(acc_i >> 15, 16), signed(acc_q >> 15, 16), overflow


# Partition

class Partition:
    def __init__(self, inst_id):
        self.inst_id = inst_id
        self.reset()

    def reset(self):
        self.noise = Noise(SEEDS[self.inst_id])
        self.factor = [[0] * ENTRIES for _ in range(TAPS_PER_PARTITION)]
        self.coef = [[0] * COEFS for _ in range(TAPS_PER_PARTITION)]
        self.streams = [StreamState() for _ in range(STREAMS)]
        self.filter_hold = 0
        self.updates = 0
        self.lane_overflow = [False] * TAPS_PER_PARTITION
        self.overflow_rows = 0

    def write(self, addr, data):
        """Configuration write; returns True for an access answered with cfg_error."""
        data &= 0xFFFFFFFF
        tap, offset = divmod(addr, 256)
        if addr < ADDR_COEF:
            if offset >= ENTRIES:
                return True
            self.factor[tap][offset] = data
            return False
        if ADDR_COEF <= addr < ADDR_COEF + 16 * TAPS_PER_PARTITION:
            tap, c = divmod(addr - ADDR_COEF, 16)
            if c >= COEFS:
                return True
            self.coef[tap][c] = signed(data, 24)
            return False
        if addr == ADDR_FILTER_HOLD:
            self.filter_hold = data & 0x3F
            return False
        if addr == ADDR_STATUS:
            return False
        return True

    def read(self, addr):
        """Configuration read; returns (error, data) for the registers the model keeps."""
        if addr < ADDR_COEF:
            tap, offset = divmod(addr, 256)
            if offset >= ENTRIES:
                return True, 0
            return False, self.factor[tap][offset]
        if ADDR_COEF <= addr < ADDR_COEF + 16 * TAPS_PER_PARTITION:
            tap, c = divmod(addr - ADDR_COEF, 16)
            if c >= COEFS:
                return True, 0
            return False, self.coef[tap][c] & 0xFFFFFFFF
        if addr == ADDR_FILTER_HOLD:
            return False, self.filter_hold
        return True, 0

    def x_values(self, update):
        values = []
        for s in range(STREAMS):
            d = (update - s) % 4
            values.append(interpolate(self.streams[s], d))
        return values

    def step_filters(self, update):
        phase = update % 4
        for tap in range(TAPS_PER_PARTITION):
            hold = bool((self.filter_hold >> tap) & 1)
            coef = self.coef[tap]
            for s in range(32 * tap + phase, 32 * tap + 32, 4):
                sample = self.noise.sample()
                self.streams[s] = filter_step(coef, self.streams[s], sample, hold)

    def update(self):
        """Runs one accepted update; returns 96 (index, i, q) words in tap and row order."""
        x = self.x_values(self.updates)
        words = []
        for tap in range(TAPS_PER_PARTITION):
            vector = [(x[32 * tap + 2 * link], x[32 * tap + 2 * link + 1])
                      for link in range(LINKS)]
            index_base = 16 * (TAPS_PER_PARTITION * self.inst_id + tap)
            for row in range(LINKS):
                out_i, out_q, overflow = correlate_row(self.factor[tap], vector, row)
                if overflow:
                    self.lane_overflow[tap] = True
                    self.overflow_rows += 1
                words.append((index_base + row, out_i, out_q))
        self.step_filters(self.updates)
        self.updates += 1
        return words


# Top

class Top:
    def __init__(self):
        self.partitions = [Partition(k) for k in range(PARTITIONS)]
        self.gains = [0x7FFF] * TAPS
        self.enable = 0

    def write(self, addr, data):
        if addr < 0x4000:
            return self.partitions[addr >> 12].write(addr & 0xFFF, data)
        if TOP_GAIN <= addr < TOP_GAIN + TAPS:
            self.gains[addr - TOP_GAIN] = signed(data, 16)
            return False
        if addr == TOP_CONTROL:
            self.enable = data & 1
            return False
        if addr in (TOP_STATUS, TOP_OVERRUN_COUNT):
            return False
        return True

    def update(self):
        """Runs one accepted update; returns the 384 (index, i, q) words sorted by index."""
        words = []
        for partition in self.partitions:
            for index, y_i, y_q in partition.update():
                gain = self.gains[index // LINKS]
                words.append((index, apply_gain(y_i, gain), apply_gain(y_q, gain)))
        return sorted(words)


# Filter design

def _cascade_response(sections, length):
    """Impulse response of cascaded biquads in floating point."""
    signal = [1.0] + [0.0] * (length - 1)
    for b0, b1, b2, a1, a2 in sections:
        output = []
        w1 = w2 = 0.0
        for value in signal:
            y = b0 * value + w1
            w1 = b1 * value - a1 * y + w2
            w2 = b2 * value - a2 * y
            output.append(y)
        signal = output
    return signal


def _power_gain(sections, length):
    return math.sqrt(sum(v * v for v in _cascade_response(sections, length)))


def quantize_coef(value):
    return clamp(round(value * (1 << 22)), -(1 << 23), (1 << 23) - 1)


def design_doppler(doppler, peak_damping=0.06, rolloff_damping=0.6, output_rms=0.3,
                   noise_rms=0.144):
    """Jakes-like low-pass as two biquads at the filter step rate.

    doppler is the maximum Doppler frequency over the step rate. Section 1
    holds the resonant pole pair at the Doppler frequency, which gives the
    peak of the Jakes spectrum. Section 2 (b0 = 0) adds a damped pair and a
    zero at half the step rate for the roll-off. Both sections are scaled so
    that their outputs have about output_rms for white noise of noise_rms at
    the input. Returns the nine coefficients as Q2.22 integers.
    """
    w = 2 * math.pi * doppler
    r1 = math.exp(-peak_damping * w)
    r2 = math.exp(-rolloff_damping * w)
    a1a = -2 * r1 * math.cos(w)
    a2a = r1 * r1
    a1b = -2 * r2 * math.cos(w)
    a2b = r2 * r2
    length = int(40 / (1 - r1)) + 64
    section1 = (1.0, 2.0, 1.0, a1a, a2a)
    gain1 = output_rms / noise_rms / _power_gain([section1], length)
    section1 = (gain1, 2 * gain1, gain1, a1a, a2a)
    section2 = (0.0, 1.0, 1.0, a1b, a2b)
    gain2 = output_rms / noise_rms / _power_gain([section1, section2], length)
    values = (gain1, 2 * gain1, gain1, a1a, a2a, gain2, gain2, a1b, a2b)
    return [quantize_coef(v) for v in values]


def float_filter(coef, samples):
    """The same two sections in floating point, for the precision check."""
    b0a, b1a, b2a, a1a, a2a, b1b, b2b, a1b, a2b = [c / (1 << 22) for c in coef[:9]]
    s1a = s2a = s1b = s2b = 0.0
    outputs = []
    for sample in samples:
        x = sample / (1 << 15)
        ya = b0a * x + s1a
        s1a, s2a = b1a * x - a1a * ya + s2a, b2a * x - a2a * ya
        yb = s1b
        s1b, s2b = b1b * ya - a1b * yb + s2b, b2b * ya - a2b * yb
        outputs.append(s1b)
    return outputs


# Correlation factors

def cholesky(matrix):
    """Lower-triangular complex Cholesky factor of a Hermitian positive-definite matrix."""
    size = len(matrix)
    lower = [[0j] * size for _ in range(size)]
    for i in range(size):
        for j in range(i + 1):
            total = matrix[i][j] - sum(lower[i][k] * lower[j][k].conjugate() for k in range(j))
            if i == j:
                lower[i][i] = complex(math.sqrt(total.real), 0)
            else:
                lower[i][j] = total / lower[j][j]
    return lower


def random_covariance(rng, size, scale=0.9):
    """Hermitian positive-definite matrix with scale on the diagonal."""
    base = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(size)]
            for _ in range(size)]
    gram = [[sum(base[i][k] * base[j][k].conjugate() for k in range(size)) / size
             + (0.3 if i == j else 0) for j in range(size)] for i in range(size)]
    norm = [math.sqrt(gram[i][i].real) for i in range(size)]
    return [[scale * gram[i][j] / (norm[i] * norm[j]) for j in range(size)]
            for i in range(size)]


def exponential_correlation(size, rho, angle):
    """Exponential correlation model with complex coefficient rho e^(j angle)."""
    coefficient = rho * cmath.exp(1j * angle)
    matrix = [[0j] * size for _ in range(size)]
    for i in range(size):
        for j in range(size):
            if i >= j:
                matrix[i][j] = coefficient ** (i - j)
            else:
                matrix[i][j] = coefficient.conjugate() ** (j - i)
    return matrix


def kronecker(a, b):
    rows_b = len(b)
    size = len(a) * rows_b
    return [[a[i // rows_b][j // rows_b] * b[i % rows_b][j % rows_b] for j in range(size)]
            for i in range(size)]


def quantize_factor(lower):
    """Q1.15 factor entries, in entry order, as configuration words."""
    entries = []
    for i in range(LINKS):
        for j in range(i + 1):
            value = lower[i][j]
            real = clamp(round(value.real * 32768), -32768, 32767)
            imag = clamp(round(value.imag * 32768), -32768, 32767)
            entries.append(factor_word(real, imag))
    return entries
