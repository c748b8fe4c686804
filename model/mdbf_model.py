# =============================================================================
# mdbf_model.py : bit-exact reference model of Mistassini-DBF
# =============================================================================

import math
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes and constants
# -----------------------------------------------------------------------------

PARTITIONS      = 4
LOCAL_ELEMENTS  = 4
ELEMENTS        = PARTITIONS * LOCAL_ELEMENTS
PAIRS           = 2 * LOCAL_ELEMENTS
INDEXES         = 64
TABLE_ENTRIES   = LOCAL_ELEMENTS * INDEXES
CAPTURE_LENGTH  = 256

BLOCK_ID        = 0x4D440001
BYPASS_G0_WORD  = 0x40000000
BYPASS_G1_WORD  = 0x00000000
OBS_GAIN_RESET  = 0x40000000

# ring addresses
ID_ADDRESS        = 0x0000
STATUS_ADDRESS    = 0x0001
APPLY_ADDRESS     = 0x0002
CAPTURE_ADDRESS   = 0x0003
UPDATE_ADDRESS    = 0x0004
OBS_GAIN_ADDRESS  = 0x0005
PARTITION_BASE    = 0x1000
PARTITION_SPAN    = 0x400

# partition local addresses
MU_BASE           = 0x000
WEIGHT_BASE       = 0x008
MU_ACTIVE_BASE    = 0x010
WEIGHT_ACTIVE_BASE = 0x018
CONTROL_ADDRESS   = 0x020
CLIP_ADDRESS      = 0x021
TAP0_BASE         = 0x100
TAP1_BASE         = 0x200

# STATUS bits
BEAM_OVERRUN      = 1 << 0
CAPTURE_BUSY      = 1 << 1
CAPTURE_DONE      = 1 << 2
UPDATE_BUSY       = 1 << 3
UPDATE_DONE       = 1 << 4
CAPTURE_DISCARDED = 1 << 5
STATUS_STICKY     = BEAM_OVERRUN | CAPTURE_DISCARDED


# -----------------------------------------------------------------------------
# Integer arithmetic
# -----------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def to_field(value, bits):
    assert fits(value, bits), (value, bits)
    return value & ((1 << bits) - 1)


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate_product(a, b):
    # a times conj(b)
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


# -----------------------------------------------------------------------------
# Word packing
# -----------------------------------------------------------------------------

def gain_from_word(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


def word_from_gain(gain):
    return (to_field(gain[0], 16) << 16) | to_field(gain[1], 16)


def weight_from_word(word):
    return (to_signed(word >> 16, 12), to_signed(word, 12))


def word_from_weight(weight):
    return (to_field(weight[0], 12) << 16) | to_field(weight[1], 12)


def reference_word(x):
    return (to_field(x[0], 14) << 14) | to_field(x[1], 14)


def observation_word(obs):
    return (to_field(obs[0], 12) << 12) | to_field(obs[1], 12)


def table_address(partition, table, entry):
    base = TAP0_BASE if table == 0 else TAP1_BASE
    return PARTITION_BASE + PARTITION_SPAN * partition + base + entry


# -----------------------------------------------------------------------------
# Lagrange front end
# -----------------------------------------------------------------------------

def farrow_coefficients(x0, x1):
    c0 = x0
    c1 = x1 - x0
    assert fits(c0, 12) and fits(c1, 13), (c0, c1)
    return c0, c1


def beam_coefficients(x0, x1):
    """Complex c0 and c1 of one beam."""
    part_i = farrow_coefficients(x0[0], x1[0])
    part_q = farrow_coefficients(x0[1], x1[1])
    return tuple((part_i[n], part_q[n]) for n in range(2))


# -----------------------------------------------------------------------------
# Farrow and weight engine
# -----------------------------------------------------------------------------

def horner(c0, c1, mu):
    assert 0 <= mu < 4096, mu
    y = c0 + rnd(mu * c1, 12)
    assert min(c0, c0 + c1) <= y <= max(c0, c0 + c1), (c0, c1, mu, y)
    return y


def farrow(coefficients, mu):
    c0, c1 = coefficients
    return (horner(c0[0], c1[0], mu), horner(c0[1], c1[1], mu))


def weight(y, w):
    vi = sat(rnd(y[0] * w[0] - y[1] * w[1], 11), 14)
    vq = sat(rnd(y[0] * w[1] + y[1] * w[0], 11), 14)
    return (vi, vq)


# -----------------------------------------------------------------------------
# Beam combiner and amplitude index
# -----------------------------------------------------------------------------

def combine(v0, v1):
    return (sat(v0[0] + v1[0], 14), sat(v0[1] + v1[1], 14))


def amplitude_index(x):
    large = max(abs(x[0]), abs(x[1]))
    small = min(abs(x[0]), abs(x[1]))
    m = large + small // 2
    return min(INDEXES - 1, m // 128)


# -----------------------------------------------------------------------------
# Predistorter
# -----------------------------------------------------------------------------

def rounded_tap_sum(x, g0, x_prev, g1):
    s0 = complex_product(x, g0)
    s1 = complex_product(x_prev, g1)
    assert fits(s0[0], 31) and fits(s0[1], 31) and fits(s1[0], 31) and fits(s1[1], 31)
    return (rnd(s0[0] + s1[0], 14), rnd(s0[1] + s1[1], 14))


def tap_sum(x, g0, x_prev, g1):
    total = rounded_tap_sum(x, g0, x_prev, g1)
    return (sat(total[0], 14), sat(total[1], 14))


@dataclass
class ElementSample:
    x: tuple
    a: int
    z: tuple
    g0_word: int
    g1_word: int
    unsaturated: tuple = None

    @property
    def clipped(self):
        """True when the output saturation changed I or Q."""
        return self.unsaturated is not None and self.unsaturated != self.z

    @property
    def tap_word(self):
        return ((reference_word(self.x) << 64)
                | (self.g0_word << 32)
                | self.g1_word)


class UndefinedEntry(Exception):
    pass


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

@dataclass
class Partition:
    mu_shadow: list = field(default_factory=lambda: [0] * PAIRS)
    weight_shadow: list = field(default_factory=lambda: [0] * PAIRS)
    mu_active: list = field(default_factory=lambda: [0] * PAIRS)
    weight_active: list = field(default_factory=lambda: [0] * PAIRS)
    pd_enable: bool = False
    tap0: list = field(default_factory=lambda: [None] * TABLE_ENTRIES)
    tap1: list = field(default_factory=lambda: [None] * TABLE_ENTRIES)
    x_prev: list = field(default_factory=lambda: [(0, 0)] * LOCAL_ELEMENTS)
    a_prev: list = field(default_factory=lambda: [0] * LOCAL_ELEMENTS)
    clip: int = 0

    def write(self, local, data):
        data &= 0xFFFFFFFF
        if MU_BASE <= local < MU_BASE + PAIRS:
            self.mu_shadow[local - MU_BASE] = data & 0xFFF
        elif WEIGHT_BASE <= local < WEIGHT_BASE + PAIRS:
            self.weight_shadow[local - WEIGHT_BASE] = data & 0x0FFF0FFF
        elif local == CONTROL_ADDRESS:
            self.pd_enable = bool(data & 1)
        elif local == CLIP_ADDRESS:
            self.clip &= ~data & 0xF
        elif TAP0_BASE <= local < TAP0_BASE + TABLE_ENTRIES:
            self.tap0[local - TAP0_BASE] = data
        elif TAP1_BASE <= local < TAP1_BASE + TABLE_ENTRIES:
            self.tap1[local - TAP1_BASE] = data

    def read(self, local):
        if MU_BASE <= local < MU_BASE + PAIRS:
            return self.mu_shadow[local - MU_BASE]
        if WEIGHT_BASE <= local < WEIGHT_BASE + PAIRS:
            return self.weight_shadow[local - WEIGHT_BASE]
        if MU_ACTIVE_BASE <= local < MU_ACTIVE_BASE + PAIRS:
            return self.mu_active[local - MU_ACTIVE_BASE]
        if WEIGHT_ACTIVE_BASE <= local < WEIGHT_ACTIVE_BASE + PAIRS:
            return self.weight_active[local - WEIGHT_ACTIVE_BASE]
        if local == CONTROL_ADDRESS:
            return int(self.pd_enable)
        if local == CLIP_ADDRESS:
            return self.clip
        if TAP0_BASE <= local < TAP0_BASE + TABLE_ENTRIES:
            return self.tap0[local - TAP0_BASE]
        if TAP1_BASE <= local < TAP1_BASE + TABLE_ENTRIES:
            return self.tap1[local - TAP1_BASE]
        return 0

    def read_gain(self, table, entry):
        word = (self.tap0 if table == 0 else self.tap1)[entry]
        if word is None:
            raise UndefinedEntry(f"tap-{table} entry {entry:#04x} read before it was written")
        return word

    def predistort(self, element, x, a):
        x_prev = self.x_prev[element]
        a_prev = self.a_prev[element]
        self.x_prev[element] = x
        self.a_prev[element] = a

        if not self.pd_enable:
            return ElementSample(x, a, x, BYPASS_G0_WORD, BYPASS_G1_WORD, x)

        g0_word = self.read_gain(0, element * INDEXES + a)
        g1_word = self.read_gain(1, element * INDEXES + a_prev)
        total = rounded_tap_sum(x, gain_from_word(g0_word), x_prev, gain_from_word(g1_word))
        z = (sat(total[0], 14), sat(total[1], 14))
        sample = ElementSample(x, a, z, g0_word, g1_word, total)
        if sample.clipped:
            self.clip |= 1 << element
        return sample

    def apply(self):
        self.mu_active = list(self.mu_shadow)
        self.weight_active = list(self.weight_shadow)

    def process(self, coefficients):
        """One broadcast sample; coefficients holds (c0, c1) per beam."""
        results = []
        for element in range(LOCAL_ELEMENTS):
            v = []
            for beam in range(2):
                pair = 2 * element + beam
                y = farrow(coefficients[beam], self.mu_active[pair])
                v.append(weight(y, weight_from_word(self.weight_active[pair])))
            x = combine(v[0], v[1])
            results.append(self.predistort(element, x, amplitude_index(x)))
        return results


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class MistassiniDbf:
    """Block state after rst_n, stepped once per accepted beam sample.

    Ring accesses are modelled whole. Frame timing, the framing after a ring
    reset, the ready-flag sample and the handshake are left to the testbench,
    and so are the drop rule and BEAM_OVERRUN. CLIP is set when a sample is
    processed, so a clear and a set at one edge are also left to the
    testbench.

    APPLY copies the shadow settings to the active ones at once. The block
    copies them at the end of the sample in progress, which gives the same
    samples and read-back values, and later shadow writes wait for the next
    APPLY in both.

    A capture is handed over whole by end_capture, and an update makes its
    table writes in order as run_update is called.
    """

    def __init__(self):
        self.history = [(0, 0), (0, 0)]
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.obs_gain = OBS_GAIN_RESET
        self.capture_register = 0
        self.update_register = 0
        self.status = 0
        self.captured_element = 0
        self.captured = None
        self.update_writes = []

    # ring access

    def ring_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == STATUS_ADDRESS:
            self.status &= ~(data & STATUS_STICKY)
        elif address == APPLY_ADDRESS:
            for partition in self.partitions:
                partition.apply()
        elif address == CAPTURE_ADDRESS:
            self.capture_register = data & 0xFF0F
            if not self.status & (CAPTURE_BUSY | UPDATE_BUSY):
                self.start_capture()
        elif address == UPDATE_ADDRESS:
            self.update_register = data & 0x1F
            if self.status & CAPTURE_DONE and not self.status & (CAPTURE_BUSY | UPDATE_BUSY):
                self.start_update()
        elif address == OBS_GAIN_ADDRESS:
            self.obs_gain = data
        elif PARTITION_BASE <= address < PARTITION_BASE + PARTITIONS * PARTITION_SPAN:
            partition, local = divmod(address - PARTITION_BASE, PARTITION_SPAN)
            if self.hits_capture(partition, local):
                self.discard()
            self.partitions[partition].write(local, data)

    def ring_read(self, address):
        if PARTITION_BASE <= address < PARTITION_BASE + PARTITIONS * PARTITION_SPAN:
            partition, local = divmod(address - PARTITION_BASE, PARTITION_SPAN)
            return self.partitions[partition].read(local)
        if 0x0100 <= address < 0x0500:
            if self.captured is None:
                return None
            words = self.captured.ring_words()[(address >> 8) - 1]
            return words[address & 0xFF]
        return {
            ID_ADDRESS:       BLOCK_ID,
            STATUS_ADDRESS:   self.status,
            CAPTURE_ADDRESS:  self.capture_register,
            UPDATE_ADDRESS:   self.update_register,
            OBS_GAIN_ADDRESS: self.obs_gain,
        }.get(address, 0)

    # capture and update engines

    def start_capture(self):
        self.captured_element = self.capture_register & 0xF
        self.captured = None
        self.update_writes = []
        self.status = (self.status & ~CAPTURE_DONE) | CAPTURE_BUSY

    def end_capture(self, captured):
        """Hand over the 256 entries of the running capture; False if none runs."""
        if not self.status & CAPTURE_BUSY:
            return False
        self.captured = captured
        self.status = (self.status & ~CAPTURE_BUSY) | CAPTURE_DONE
        return True

    def start_update(self):
        shift = self.update_register & 0x1F
        local = self.captured_element % LOCAL_ELEMENTS
        self.update_writes = update(self.captured, self.obs_gain, shift, local)
        self.status = (self.status & ~UPDATE_DONE) | UPDATE_BUSY

    def run_update(self, count=None):
        """Make the next count update writes (all by default); returns those made."""
        if not self.status & UPDATE_BUSY:
            return []
        if count is None:
            count = len(self.update_writes)
        made = self.update_writes[:count]
        self.update_writes = self.update_writes[count:]
        apply_writes(self.partitions[self.captured_element // LOCAL_ELEMENTS], made)
        if not self.update_writes:
            self.status = (self.status & ~UPDATE_BUSY) | UPDATE_DONE
        return made

    def hits_capture(self, partition, local):
        if not self.status & (CAPTURE_BUSY | CAPTURE_DONE | UPDATE_BUSY):
            return False
        if partition != self.captured_element // LOCAL_ELEMENTS:
            return False
        in_table = (TAP0_BASE <= local < TAP0_BASE + TABLE_ENTRIES
                    or TAP1_BASE <= local < TAP1_BASE + TABLE_ENTRIES)
        return in_table and (local & 0xFF) // INDEXES == self.captured_element % LOCAL_ELEMENTS

    def discard(self):
        # The capture SRAMs keep what they hold, only the engines stop.
        self.update_writes = []
        self.status &= ~(CAPTURE_BUSY | CAPTURE_DONE | UPDATE_BUSY)
        self.status |= CAPTURE_DISCARDED

    # datapath

    def front_end(self, beams):
        coefficients = []
        for beam, x0 in enumerate(beams):
            coefficients.append(beam_coefficients(x0, self.history[beam]))
            self.history[beam] = x0
        return coefficients

    def step(self, beam0, beam1):
        """One beam sample in, the 16 element samples out."""
        coefficients = self.front_end((beam0, beam1))
        results = []
        for partition in self.partitions:
            results.extend(partition.process(coefficients))
        return results

    def run(self, beams):
        return [self.step(beam0, beam1) for beam0, beam1 in beams]


# -----------------------------------------------------------------------------
# Observation capture
# -----------------------------------------------------------------------------

@dataclass
class Capture:
    reference: list
    observation: list
    g0_words: list
    g1_words: list

    def ring_words(self):
        return ([reference_word(x) for x in self.reference],
                [observation_word(obs) for obs in self.observation],
                list(self.g0_words),
                list(self.g1_words))


def capture(samples, observations, start, delay):
    """Element samples from stream index start on, observations from start + delay on."""
    taps = samples[start:start + CAPTURE_LENGTH]
    first = start + delay
    obs = observations[first:first + CAPTURE_LENGTH]
    assert len(taps) == CAPTURE_LENGTH and len(obs) == CAPTURE_LENGTH
    return Capture([tap.x for tap in taps], list(obs),
                   [tap.g0_word for tap in taps], [tap.g1_word for tap in taps])


# -----------------------------------------------------------------------------
# Update engine
# -----------------------------------------------------------------------------

def normalize(y, g):
    product = complex_product(y, g)
    return (sat(rnd(product[0], 14), 14), sat(rnd(product[1], 14), 14))


def error(x, yn):
    err = (x[0] - yn[0], x[1] - yn[1])
    assert fits(err[0], 15) and fits(err[1], 15)
    return err


def correlate(err, x):
    d = conjugate_product(err, x)
    assert fits(d[0], 30) and fits(d[1], 30)
    return d


def adapt(used_word, d, shift):
    used = gain_from_word(used_word)
    return word_from_gain((sat(used[0] + rnd(d[0], shift), 16),
                           sat(used[1] + rnd(d[1], shift), 16)))


@dataclass
class TableWrite:
    table: int
    entry: int
    word: int


def update(captured, obs_gain_word, shift, element):
    """Table writes of one update, in the order they go out."""
    g = gain_from_word(obs_gain_word)
    writes = []
    for k in range(CAPTURE_LENGTH):
        x = captured.reference[k]
        yn = normalize(captured.observation[k], g)
        err = error(x, yn)

        d0 = correlate(err, x)
        writes.append(TableWrite(0, element * INDEXES + amplitude_index(x),
                                 adapt(captured.g0_words[k], d0, shift)))

        if k >= 1:
            x_prev = captured.reference[k - 1]
            d1 = correlate(err, x_prev)
            writes.append(TableWrite(1, element * INDEXES + amplitude_index(x_prev),
                                     adapt(captured.g1_words[k], d1, shift)))
    return writes


def apply_writes(partition, writes):
    for write in writes:
        table = partition.tap0 if write.table == 0 else partition.tap1
        table[write.entry] = write.word


# -----------------------------------------------------------------------------
# Power amplifier for the observation loop
# -----------------------------------------------------------------------------
# Saleh AM/AM and AM/PM on the element output amplitude r (element LSB),
# observed at 12 bits:
#   A(r)   = PA_GAIN r / (1 + (r / PA_KNEE)^2)
#   Phi(r) = PA_PHASE + PA_PM_ALPHA u^2 / (1 + PA_PM_BETA u^2),  u = r / PA_KNEE
# A(r) peaks at PA_GAIN PA_KNEE / 2 = 2000 at r = PA_KNEE, inside the 12-bit
# range. OBS_GAIN of (1 / PA_GAIN) exp(-j PA_PHASE) undoes the small-signal
# response, 1.6 in magnitude, so it fits Q2.14.

PA_GAIN      = 0.625                 # observation LSB per element LSB
PA_PHASE     = math.radians(20.0)
PA_KNEE      = 6400.0
PA_PM_ALPHA  = 0.5                   # rad
PA_PM_BETA   = 1.0


def power_amplifier(z):
    r = math.hypot(z[0], z[1])
    if r == 0.0:
        return (0, 0)
    u = r / PA_KNEE
    amplitude = PA_GAIN * r / (1.0 + u * u)
    phase = math.atan2(z[1], z[0]) + PA_PHASE + PA_PM_ALPHA * u * u / (1.0 + PA_PM_BETA * u * u)
    return (sat(math.floor(amplitude * math.cos(phase) + 0.5), 12),
            sat(math.floor(amplitude * math.sin(phase) + 0.5), 12))


def obs_gain_word():
    magnitude = (1 << 14) / PA_GAIN
    gain_i = round(magnitude * math.cos(-PA_PHASE))
    gain_q = round(magnitude * math.sin(-PA_PHASE))
    return word_from_gain((gain_i, gain_q))


def observe(samples, loop_delay):
    """Observation stream of one element: output j - loop_delay, zero before."""
    return [(0, 0) if j < loop_delay else power_amplifier(samples[j - loop_delay].z)
            for j in range(len(samples))]
