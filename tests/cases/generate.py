#!/usr/bin/env python3
"""
=============================================================================
generate.py : scenario vectors for the Mistassini-DBF testbench
=============================================================================

Run from the repository root as ``python3 tests/cases/generate.py``. It writes
one folder per scenario (workload, apply, extremes, limits, capture, gaps,
steps, clip) under tests/cases/ and nothing outside it. The seeds are fixed, so
every run gives the same files. Every file is plain $readmemh data in lower-case hex, one
word per line, with no header:

    beam.hex           {beam0_i, beam0_q, beam1_i, beam1_q}, 12 bits each
    expect.hex         {elem00_i, elem00_q, ..., elem15_q}, 14 bits each
    expect_b.hex       as expect.hex under configuration B (apply only)
    ring_init.hex      {address[15:0], data[31:0]} ring writes, ffffffffffff last
    ring_b.hex         configuration B writes ending with APPLY (apply only)
    obs.hex            {obs_i, obs_q} per output sample, zero without a capture
    params.hex         E1, D, shift, OBS_GAIN, L, N, E2, S2, 32 bits each
    capture_ref.hex    expected reads of 0x0100 to 0x01ff (capture, gaps)
    capture_obs.hex    expected reads of 0x0200 to 0x02ff
    capture_g0.hex     expected reads of 0x0300 to 0x03ff
    capture_g1.hex     expected reads of 0x0400 to 0x04ff
    tables_after.hex   {address, data} table entries after the update(s)
    clip.hex           {PD_ENABLE[3:0], CLIP[15:0]} per sample (clip only),
                       PD_ENABLE of partition p in bit 16 + p while the sample
                       runs and the CLIP bits it sets, element e in bit e

Scenario limits has the files of workload. Local element 0 of every
partition takes weights of -1 - 1j on both beams, so full-scale samples of
-2048 - 2048j drive its beam sum past 8191 in every partition, and local
element 1 takes the sum to its negative end of -8190. The predistorters are
left in bypass, so the beam sum reaches the outputs unchanged.

Scenario clip has the files of workload and clip.hex. Elements 1, 6, 11 and 12
take weights of 1, -1, j and -j on both beams at mu 0, and each has a gain of
2 + 2j at one high index of its tap-0 table, where the other elements have
unity. A beam sample of L - Lj on both beams then saturates exactly one output
part at one end, I high, I low, Q high and Q low in that order. The stream
runs with the predistorters on, then off with the same clipping samples, then
on again. All other samples stay below index 24.

Scenario steps has the files of workload. Its beam samples hold runs of
full-scale steps (1500/-1500, 2047/-2048 and -2048/2047) on both parts of
both beams between ordinary samples, so that c1 takes values beyond 12 bits
at every delay fraction, and its 32 delay fractions spread over 0 to 4095.
"""

import copy
import math
import random
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES.parent.parent / "model"))

import mdbf_model as model  # noqa: E402

SENTINEL = "ffffffffffff"


# -----------------------------------------------------------------------------
# File writers
# -----------------------------------------------------------------------------

def write_lines(folder, name, lines):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / name).write_text("".join(line + "\n" for line in lines))


def beam_line(beam0, beam1):
    word = 0
    for part in (beam0[0], beam0[1], beam1[0], beam1[1]):
        word = (word << 12) | model.to_field(part, 12)
    return f"{word:012x}"


def expect_line(results):
    word = 0
    for sample in results:
        word = (word << 28) | model.reference_word(sample.z)
    return f"{word:0112x}"


def ring_lines(writes):
    return [f"{address:04x}{data & 0xFFFFFFFF:08x}" for address, data in writes] + [SENTINEL]


def word_lines(words):
    return [f"{word:08x}" for word in words]


def write_common(folder, beams, results, ring, obs=None, params=None):
    write_lines(folder, "beam.hex", [beam_line(b0, b1) for b0, b1 in beams])
    write_lines(folder, "expect.hex", [expect_line(r) for r in results])
    write_lines(folder, "ring_init.hex", ring_lines(ring))
    obs = obs or [(0, 0)] * len(beams)
    write_lines(folder, "obs.hex", [f"{model.observation_word(o):06x}" for o in obs])
    params = params or {}
    write_lines(folder, "params.hex", word_lines([
        params.get("element", 0),
        params.get("delay", 0),
        params.get("shift", 0),
        params.get("obs_gain", 0),
        params.get("loop_delay", 0),
        len(beams),
        params.get("element2", 0),
        params.get("start2", 0),
    ]))


def write_capture(folder, captured):
    reference, observation, g0_words, g1_words = captured.ring_words()
    write_lines(folder, "capture_ref.hex", word_lines(reference))
    write_lines(folder, "capture_obs.hex", word_lines(observation))
    write_lines(folder, "capture_g0.hex", word_lines(g0_words))
    write_lines(folder, "capture_g1.hex", word_lines(g1_words))


def write_tables(folder, partition_index, partition, elements):
    writes = []
    for table, words in ((0, partition.tap0), (1, partition.tap1)):
        for element in elements:
            for index in range(model.INDEXES):
                entry = element * model.INDEXES + index
                writes.append((model.table_address(partition_index, table, entry), words[entry]))
    write_lines(folder, "tables_after.hex", ring_lines(writes))


# -----------------------------------------------------------------------------
# Random operands
# -----------------------------------------------------------------------------

def polar(magnitude, angle, bits):
    limit = 1 << (bits - 1)
    return (max(-limit, min(limit - 1, round(magnitude * math.cos(angle)))),
            max(-limit, min(limit - 1, round(magnitude * math.sin(angle)))))


def random_sample(rng, low, high):
    return polar(rng.uniform(low, high), rng.uniform(-math.pi, math.pi), 12)


def random_weight(rng, low=0.5, high=0.95):
    return polar(rng.uniform(low, high) * 2048, rng.uniform(-math.pi, math.pi), 12)


def random_stream(rng, count, low, high):
    beams = []
    while len(beams) < count:
        candidate = (random_sample(rng, low, high), random_sample(rng, low, high))
        if not beams or candidate != beams[-1]:
            beams.append(candidate)
    return beams


def unity_gain(rng, spread_i=4096, spread_q=1024):
    return model.word_from_gain((0x4000 + rng.randint(-spread_i, spread_i),
                                 rng.randint(-spread_q, spread_q)))


def small_gain(rng, spread=1024):
    return model.word_from_gain((rng.randint(-spread, spread), rng.randint(-spread, spread)))


# -----------------------------------------------------------------------------
# Ring write lists
# -----------------------------------------------------------------------------

def partition_address(partition, local):
    return model.PARTITION_BASE + model.PARTITION_SPAN * partition + local


def config_writes(mus, weights):
    writes = []
    for partition in range(model.PARTITIONS):
        for pair in range(model.PAIRS):
            s = partition * model.PAIRS + pair
            writes.append((partition_address(partition, model.MU_BASE + pair), mus[s]))
        for pair in range(model.PAIRS):
            s = partition * model.PAIRS + pair
            writes.append((partition_address(partition, model.WEIGHT_BASE + pair),
                           model.word_from_weight(weights[s])))
    return writes


def control_writes(partitions):
    return [(partition_address(p, model.CONTROL_ADDRESS), 1) for p in partitions]


def table_writes(gains):
    return [(model.table_address(p, table, entry), word)
            for (p, table, entry), word in sorted(gains.items())]


APPLY = [(model.APPLY_ADDRESS, 0)]


def obs_gain_write():
    return [(model.OBS_GAIN_ADDRESS, model.obs_gain_word())]


# -----------------------------------------------------------------------------
# Model runs
# -----------------------------------------------------------------------------

def configured(ring):
    block = model.MistassiniDbf()
    for address, data in ring:
        block.ring_write(address, data)
    return block


def read_entries(results, partitions):
    """(partition, table, entry) of every table read the stream makes."""
    entries = set()
    for element in range(model.ELEMENTS):
        partition, local = divmod(element, model.LOCAL_ELEMENTS)
        if partition not in partitions:
            continue
        a_prev = 0
        for samples in results:
            a = samples[element].a
            entries.add((partition, 0, local * model.INDEXES + a))
            entries.add((partition, 1, local * model.INDEXES + a_prev))
            a_prev = a
    return entries


def save_state(block):
    return (list(block.history),
            [(list(p.x_prev), list(p.a_prev), list(p.mu_active), list(p.weight_active))
             for p in block.partitions])


def restore_state(block, state):
    history, partitions = state
    block.history = list(history)
    for partition, (x_prev, a_prev, mu, weight) in zip(block.partitions, partitions):
        partition.x_prev = list(x_prev)
        partition.a_prev = list(a_prev)
        partition.mu_active = list(mu)
        partition.weight_active = list(weight)


def index_spread(results, elements):
    return sorted({samples[e].a for samples in results for e in elements})


# -----------------------------------------------------------------------------
# Scenario workload
# -----------------------------------------------------------------------------

def workload():
    rng = random.Random(1001)
    count = 96
    mus = rng.sample(range(4096), 32)
    weights = [random_weight(rng) for _ in range(32)]
    beams = random_stream(rng, count, 0, 1650)
    config = config_writes(mus, weights)

    bypass = configured(config + APPLY).run(beams)
    gains = {}
    for entry in sorted(read_entries(bypass, range(4))):
        gains[entry] = unity_gain(rng) if entry[1] == 0 else small_gain(rng)

    ring = config + table_writes(gains) + control_writes(range(4)) + APPLY
    results = configured(ring).run(beams)

    spread = index_spread(results, range(16))
    assert spread[0] == 0 and 18 <= spread[-1] <= 24, spread
    write_common(CASES / "workload", beams, results, ring)
    return f"workload: {count} samples, indices {spread[0]}..{spread[-1]}, {len(gains)} entries"


# -----------------------------------------------------------------------------
# Scenario apply
# -----------------------------------------------------------------------------

def apply_scenario():
    rng = random.Random(1002)
    count = 400
    mus_a = rng.sample(range(4096), 32)
    mus_b = rng.sample(range(4096), 32)
    while any(a == b for a, b in zip(mus_a, mus_b)):
        mus_b = rng.sample(range(4096), 32)
    weights_a = [random_weight(rng) for _ in range(32)]
    weights_b = [random_weight(rng) for _ in range(32)]
    assert all(a != b for a, b in zip(weights_a, weights_b))

    ring_a = config_writes(mus_a, weights_a) + APPLY
    ring_b = config_writes(mus_b, weights_b) + APPLY
    block_a = configured(ring_a)
    block_b = configured(ring_b)

    # Samples are drawn again until both parts of every element differ
    # between A and B, so the switch index is unambiguous.
    beams, results_a, results_b = [], [], []
    rejected = 0
    while len(beams) < count:
        candidate = (random_sample(rng, 200, 1500), random_sample(rng, 200, 1500))
        state_a, state_b = save_state(block_a), save_state(block_b)
        out_a = block_a.step(*candidate)
        out_b = block_b.step(*candidate)
        distinct = all(a.z[0] != b.z[0] and a.z[1] != b.z[1] for a, b in zip(out_a, out_b))
        if distinct and (not beams or candidate != beams[-1]):
            beams.append(candidate)
            results_a.append(out_a)
            results_b.append(out_b)
        else:
            restore_state(block_a, state_a)
            restore_state(block_b, state_b)
            rejected += 1

    folder = CASES / "apply"
    write_common(folder, beams, results_a, ring_a)
    write_lines(folder, "expect_b.hex", [expect_line(r) for r in results_b])
    write_lines(folder, "ring_b.hex", ring_lines(ring_b))
    return f"apply: {count} samples, {rejected} candidates redrawn"


# -----------------------------------------------------------------------------
# Scenario extremes
# -----------------------------------------------------------------------------

EDGE_VALUES = (2047, -2048, 0, 1, -1)
EDGE_MUS = (0, 1, 2048, 4095)
EDGE_WEIGHTS = (0x7FF, -0x800, 0x000, 0x001)
EDGE_GAINS = (0x7FFF, 0x8000, 0x0000, 0x4000)

# Same on all four parts. The interpolated value stays between x0 and x1,
# so the only way past the 14-bit range is y = -2048 - 2048j on both beams
# with weights of -1 - 1j (Q part 4096 + 4096). Samples 2, 3 and 7 give
# that y at any mu. The negative end of x is -8190 and never saturates.
FULL_SCALE = [0, -2048, -2048, -2048, 2047, 2047, -2048, -2048, 0]


def extreme_component(rng, count, offset, inverted):
    script = ([2047] * 4 + [-2048] * 4 + [2047, -2048] * 4
              + [0, 2047, 0, -2048, 0] + [2047, 2047, -2048, -2048] * 2 + [1, -1, 0])
    tail = count - len(script) - len(FULL_SCALE)
    values = script + [rng.choice(EDGE_VALUES) for _ in range(tail)]
    values = values[offset:] + values[:offset]
    return FULL_SCALE + [~v if inverted else v for v in values]


def extremes_coverage(beams, results, gains, mus, weights):
    wide_steps = set()
    for beam in range(2):
        for part in range(2):
            x1 = 0
            for sample in beams:
                x0 = sample[beam][part]
                wide_steps.add(saturation_sign(x1 - x0, 12))
                x1 = x0

    x_saturated = set()
    front_end = model.MistassiniDbf()
    for sample in beams:
        coefficients = front_end.front_end(sample)
        for pair in range(0, 16, 2):
            v = [model.weight(model.farrow(coefficients[beam], mus[pair + beam]),
                              weights[pair + beam]) for beam in range(2)]
            for part in range(2):
                x_saturated.add(saturation_sign(v[0][part] + v[1][part], 14))
    x_lowest = min(v for samples in results for sample in samples[:8] for v in sample.x)

    z_saturated = set()
    indexes = set()
    for element in range(8):
        partition, local = divmod(element, 4)
        x_prev = (0, 0)
        a_prev = 0
        for samples in results:
            sample = samples[element]
            indexes.add(sample.a)
            g0 = model.gain_from_word(gains[(partition, 0, local * 64 + sample.a)])
            g1 = model.gain_from_word(gains[(partition, 1, local * 64 + a_prev)])
            s0 = model.complex_product(sample.x, g0)
            s1 = model.complex_product(x_prev, g1)
            for part in range(2):
                total = model.rnd(s0[part] + s1[part], 14)
                if not model.fits(total, 14):
                    z_saturated.add(1 if total > 0 else -1)
            x_prev, a_prev = sample.x, sample.a

    assert wide_steps >= {1, -1}, wide_steps
    assert x_saturated == {0, 1} and x_lowest == -8190, (x_saturated, x_lowest)
    assert z_saturated == {1, -1}, z_saturated
    assert 63 in indexes


def saturation_sign(value, bits):
    """Sign of the saturation that sat(value, bits) applies, 0 inside the range."""
    if value > (1 << (bits - 1)) - 1:
        return 1
    if value < -(1 << (bits - 1)):
        return -1
    return 0


def extremes():
    rng = random.Random(1003)
    count = 64
    mus, weights = [], []
    for s in range(32):
        mus.append(EDGE_MUS[(s // 2 + s // 16) % 4])
        weights.append((EDGE_WEIGHTS[s % 4], EDGE_WEIGHTS[(s // 4) % 4]))

    # x at its positive (saturated) and negative limits
    for element, weight in ((4, (-0x800, -0x800)), (5, (0x7FF, -0x800))):
        for beam in range(2):
            mus[2 * element + beam] = 2048
            weights[2 * element + beam] = weight
    assert set(mus[:16]) == set(mus[16:]) == set(EDGE_MUS)
    assert len(set(weights[16:])) == 16

    components = [extreme_component(rng, count, 0, False),
                  extreme_component(rng, count, 3, True),
                  extreme_component(rng, count, 9, False),
                  extreme_component(rng, count, 17, True)]
    beams = [((components[0][n], components[1][n]), (components[2][n], components[3][n]))
             for n in range(count)]
    config = config_writes(mus, weights)

    bypass = configured(config + APPLY).run(beams)
    gains = {}
    for entry in sorted(read_entries(bypass, (0, 1))):
        gains[entry] = (rng.choice(EDGE_GAINS) << 16) | rng.choice(EDGE_GAINS)
    for shift in (16, 0):
        for table in (0, 1):
            parts = {(word >> shift) & 0xFFFF for (_, t, _), word in gains.items() if t == table}
            assert parts == set(EDGE_GAINS), (table, shift, parts)

    ring = config + table_writes(gains) + control_writes((0, 1)) + APPLY
    results = configured(ring).run(beams)
    extremes_coverage(beams, results, gains, mus, weights)
    write_common(CASES / "extremes", beams, results, ring)
    return f"extremes: {count} samples, {len(gains)} entries"


# -----------------------------------------------------------------------------
# Scenario limits
# -----------------------------------------------------------------------------

LIMIT_WEIGHTS = ((-0x800, -0x800), (0x7FF, -0x800))


def beam_sums(beams, mus, weights):
    """Beam sums of every element before saturation, one list per sample."""
    front_end = model.MistassiniDbf()
    sums = []
    for sample in beams:
        coefficients = front_end.front_end(sample)
        row = []
        for element in range(model.ELEMENTS):
            v = [model.weight(model.farrow(coefficients[beam], mus[2 * element + beam]),
                              weights[2 * element + beam]) for beam in range(2)]
            row.append((v[0][0] + v[1][0], v[0][1] + v[1][1]))
        sums.append(row)
    return sums


def limits():
    rng = random.Random(1007)
    count = 16
    mus, weights = [], []
    for s in range(32):
        local = (s // 2) % model.LOCAL_ELEMENTS
        mus.append(rng.choice(EDGE_MUS))
        if local < len(LIMIT_WEIGHTS):
            weights.append(LIMIT_WEIGHTS[local])
        else:
            weights.append((rng.choice(EDGE_WEIGHTS), rng.choice(EDGE_WEIGHTS)))

    components = [FULL_SCALE + [rng.choice(EDGE_VALUES) for _ in range(count - len(FULL_SCALE))]
                  for _ in range(4)]
    beams = [((components[0][n], components[1][n]), (components[2][n], components[3][n]))
             for n in range(count)]
    ring = config_writes(mus, weights) + APPLY
    results = configured(ring).run(beams)

    sums = beam_sums(beams, mus, weights)
    for partition in range(model.PARTITIONS):
        elements = range(4 * partition, 4 * partition + 4)
        signs = {saturation_sign(part, 14) for row in sums for e in elements for part in row[e]}
        lowest = min(part for row in results for e in elements for part in row[e].x)
        outputs = {part for row in results for e in elements for part in row[e].z}
        assert signs == {0, 1} and lowest == -8190 and 8191 in outputs, (partition, signs, lowest)
    write_common(CASES / "limits", beams, results, ring)
    return f"limits: {count} samples, the beam sum saturates in all {model.PARTITIONS} partitions"


# -----------------------------------------------------------------------------
# Scenario capture
# -----------------------------------------------------------------------------

def capture_scenario():
    rng = random.Random(1004)
    count = 300
    element, delay, loop_delay, shift = 6, 5, 5, 10
    partition, local = divmod(element, 4)

    mus = rng.sample(range(4096), 32)
    weights = [random_weight(rng) for _ in range(32)]
    beams = random_stream(rng, count, 0, 2047)
    config = config_writes(mus, weights)

    bypass = configured(config + APPLY).run(beams)
    entries = read_entries(bypass, (partition,))
    entries.update((partition, table, local * 64 + index)
                   for table in (0, 1) for index in range(64))
    gains = {}
    for entry in sorted(entries):
        if entry[1] == 0:
            gains[entry] = unity_gain(rng, 512, 512)
        else:
            gains[entry] = small_gain(rng, 256)

    ring = config + table_writes(gains) + control_writes((partition,)) + obs_gain_write() + APPLY
    block = configured(ring)
    results = block.run(beams)

    samples = [r[element] for r in results]
    obs = model.observe(samples, loop_delay)
    captured = model.capture(samples, obs, 0, delay)
    writes = model.update(captured, model.obs_gain_word(), shift, local)
    model.apply_writes(block.partitions[partition], writes)

    folder = CASES / "capture"
    write_common(folder, beams, results, ring, obs, {
        "element": element, "delay": delay, "shift": shift,
        "obs_gain": model.obs_gain_word(), "loop_delay": loop_delay})
    write_capture(folder, captured)
    write_tables(folder, partition, block.partitions[partition], (local,))
    spread = index_spread(results[:256], (element,))
    return (f"capture: {count} samples, element {element} indices {spread[0]}..{spread[-1]}, "
            f"{len(writes)} table writes")


# -----------------------------------------------------------------------------
# Scenario gaps
# -----------------------------------------------------------------------------

LOW_INDEXES = range(0, 13)
HIGH_INDEXES = range(15, 64)
STUCK_TRIES = 500


def gaps_stream(rng, block, count, rules):
    """Beam stream whose element indices follow rules: (first sample, element, indexes, low, high)."""
    beams, states = [], []
    attempts = tries = 0
    while len(beams) < count:
        attempts += 1
        tries += 1
        assert attempts < 100 * count, "index rules cannot be met"

        # The interpolated value stays between the last two samples, so a
        # quiet sample can leave no candidate that reaches the high indexes.
        # The generator then steps back one sample and draws it again.
        if tries > STUCK_TRIES and beams:
            beams.pop()
            restore_state(block, states.pop())
            tries = 0
            continue

        n = len(beams)
        _, element, indexes, low, high = [rule for rule in rules if rule[0] <= n][-1]
        candidate = (random_sample(rng, low, high), random_sample(rng, low, high))
        state = save_state(block)
        samples = block.step(*candidate)
        if samples[element].a in indexes and (not beams or candidate != beams[-1]):
            beams.append(candidate)
            states.append(state)
            tries = 0
        else:
            restore_state(block, state)
    return beams, attempts


def written_entries(writes, table):
    return {write.entry for write in writes if write.table == table}


def check_untouched(results, element, writes, first, last):
    """No sample first..last of the element reads an entry that the update writes."""
    tap0 = written_entries(writes, 0)
    tap1 = written_entries(writes, 1)
    local = element % 4
    for n in range(first, last + 1):
        assert local * 64 + results[n][element].a not in tap0, n
        assert local * 64 + results[n - 1][element].a not in tap1, n


def gaps():
    rng = random.Random(1005)
    count, start2 = 800, 320
    element1, element2, delay, loop_delay, shift = 2, 3, 3, 3, 11

    mus = rng.sample(range(4096), 32)
    weights = [random_weight(rng, 0.6, 0.95) for _ in range(32)]
    config = config_writes(mus, weights)

    # Between the end of a capture and the next pause the update races the
    # traffic, so the updated element is kept on indexes that the update
    # does not write. Its outputs then do not depend on the update timing.
    last1 = delay + model.CAPTURE_LENGTH - 1
    last2 = start2 + delay + model.CAPTURE_LENGTH - 1
    rules = [(0, element1, LOW_INDEXES, 0, 1200),
             (256, element1, HIGH_INDEXES, 1500, 2047),
             (start2, element2, LOW_INDEXES, 0, 1200),
             (start2 + 256, element2, HIGH_INDEXES, 1500, 2047)]
    beams, attempts = gaps_stream(rng, configured(config + APPLY), count, rules)

    bypass = configured(config + APPLY).run(beams)
    entries = read_entries(bypass, range(4))
    entries.update((0, table, local * 64 + index)
                   for local in (element1, element2) for table in (0, 1) for index in range(64))
    gains = {}
    for entry in sorted(entries):
        gains[entry] = unity_gain(rng, 1024, 512) if entry[1] == 0 else small_gain(rng, 512)

    ring = config + table_writes(gains) + control_writes(range(4)) + obs_gain_write() + APPLY
    block = configured(ring)
    obs_gain = model.obs_gain_word()

    # capture 1 and update 1, landing before S2
    results = block.run(beams[:start2])
    samples1 = [r[element1] for r in results]
    obs = model.observe(samples1, loop_delay)
    captured1 = model.capture(samples1, obs, 0, delay)
    writes1 = model.update(captured1, obs_gain, shift, element1)
    model.apply_writes(block.partitions[0], writes1)

    # capture 2 and update 2, after the stream
    results += block.run(beams[start2:])
    samples2 = [r[element2] for r in results]
    obs += model.observe(samples2, loop_delay)[start2:]
    captured2 = model.capture(samples2, obs, start2, delay)
    writes2 = model.update(captured2, obs_gain, shift, element2)
    model.apply_writes(block.partitions[0], writes2)

    check_untouched(results, element1, writes1, last1 + 1, start2 - 1)
    check_untouched(results, element2, writes2, last2 + 1, count - 1)
    reads_updated = sum(1 for r in results[start2:]
                        if (element1 % 4) * 64 + r[element1].a in written_entries(writes1, 0))
    assert reads_updated > 0

    folder = CASES / "gaps"
    write_common(folder, beams, results, ring, obs, {
        "element": element1, "delay": delay, "shift": shift, "obs_gain": obs_gain,
        "loop_delay": loop_delay, "element2": element2, "start2": start2})
    write_capture(folder, captured2)
    write_tables(folder, 0, block.partitions[0], (element1, element2))
    return (f"gaps: {count} samples, {reads_updated} samples read update 1, "
            f"{len(writes1)} + {len(writes2)} table writes, {attempts} candidates")


# -----------------------------------------------------------------------------
# Scenario steps
# -----------------------------------------------------------------------------

STEP_RUNS = ((1500, -1500), (2047, -2048), (-2048, 2047))


def steps_component(rng, count):
    values = []
    while len(values) < count:
        if rng.random() < 0.6:
            run = rng.choice(STEP_RUNS)
            values += [run[n % 2] for n in range(rng.randint(4, 12))]
        else:
            values += [rng.randint(-2048, 2047) for _ in range(rng.randint(1, 5))]
    return values[:count]


def steps_coverage(beams, mus):
    for beam in range(2):
        for part in range(2):
            x1 = 0
            wide = set()
            for sample in beams:
                x0 = sample[beam][part]
                if not model.fits(x1 - x0, 12):
                    wide.add(x1 - x0)
                x1 = x0
            assert {3000, -3000, 4095, -4095} <= wide, (beam, part, sorted(wide))
    assert {0, 1, 2048, 4095} <= set(mus)
    assert max(b - a for a, b in zip(sorted(mus), sorted(mus)[1:])) < 384


def steps():
    rng = random.Random(1006)
    count = 192

    # one fraction from each 128-wide band, one from each half per element
    bands = [rng.randrange(128 * k, 128 * k + 128) for k in range(32)]
    bands[0], bands[1], bands[16], bands[31] = 0, 1, 2048, 4095
    low, high = bands[:16], bands[16:]
    rng.shuffle(low)
    rng.shuffle(high)
    mus = [value for pair in zip(low, high) for value in pair]
    weights = [random_weight(rng, 0.7, 0.95) for _ in range(32)]

    components = [steps_component(rng, count) for _ in range(4)]
    beams = [((components[0][n], components[1][n]), (components[2][n], components[3][n]))
             for n in range(count)]
    assert all(a != b for a, b in zip(beams, beams[1:]))
    steps_coverage(beams, mus)
    config = config_writes(mus, weights)

    bypass = configured(config + APPLY).run(beams)
    gains = {}
    for entry in sorted(read_entries(bypass, range(4))):
        gains[entry] = unity_gain(rng) if entry[1] == 0 else small_gain(rng)

    ring = config + table_writes(gains) + control_writes(range(4)) + APPLY
    results = configured(ring).run(beams)

    spread = index_spread(results, range(16))
    write_common(CASES / "steps", beams, results, ring)
    return f"steps: {count} samples, indices {spread[0]}..{spread[-1]}, {len(gains)} entries"


# -----------------------------------------------------------------------------
# Scenario clip
# -----------------------------------------------------------------------------

# (element, part, sign) of the saturation that each clipping sample causes,
# the beam level that gives it, and the weight that turns it to that part
CLIP_EVENTS = ((1, 0, 1), (6, 0, -1), (11, 1, 1), (12, 1, -1))
CLIP_LEVELS = (1200, 1500, 1800, 2047)
CLIP_WEIGHTS = {(0, 1): (0x7FF, 0), (0, -1): (-0x800, 0), (1, 1): (0, 0x7FF), (1, -1): (0, -0x800)}
CLIP_SEGMENTS = ((32, (6, 13, 20, 27), True),
                 (16, (2, 6, 10, 14), False),
                 (24, (2, 7, 12, 17), True))
DIAGONAL_GAIN = 0x7FFF7FFF
UNITY_WORD = 0x40000000
HIGH_INDEX = 24
QUIET_LEVEL = 900


def clip_flags(samples):
    return sum(1 << e for e, sample in enumerate(samples) if sample.clipped)


def clip_line(pd_enable, flags):
    return f"{(0xF0000 if pd_enable else 0) | flags:05x}"


def check_clip_event(samples, event):
    element, part, sign = event
    total = samples[element].unsaturated
    assert clip_flags(samples) == 1 << element, (event, hex(clip_flags(samples)))
    assert saturation_sign(total[part], 14) == sign and model.fits(total[1 - part], 14), (event, total)


def clip_scenario():
    rng = random.Random(1008)
    mus = [rng.randrange(4096) for _ in range(32)]
    weights = [random_weight(rng) for _ in range(32)]
    for element, part, sign in CLIP_EVENTS:
        for beam in range(2):
            mus[2 * element + beam] = 0
            weights[2 * element + beam] = CLIP_WEIGHTS[(part, sign)]
    clipping = [((level, -level), (level, -level)) for level in CLIP_LEVELS]

    beams, enabled, events = [], [], []
    for count, offsets, pd_enable in CLIP_SEGMENTS:
        for offset in range(count):
            if offset in offsets:
                events.append((len(beams), offsets.index(offset)))
                beams.append(clipping[offsets.index(offset)])
            else:
                beams.append((random_sample(rng, 0, QUIET_LEVEL), random_sample(rng, 0, QUIET_LEVEL)))
            enabled.append(pd_enable)
    config = config_writes(mus, weights)

    # tables: 2 + 2j only where each clipping element meets its own level
    bypass = configured(config + APPLY).run(beams)
    peaks = {(CLIP_EVENTS[k][0], bypass[n][CLIP_EVENTS[k][0]].a) for n, k in events}
    assert len(peaks) == len(CLIP_EVENTS) and min(a for _, a in peaks) >= HIGH_INDEX, peaks
    gains = {}
    for entry in sorted(read_entries(bypass, range(4))):
        partition, table, index = entry
        element = 4 * partition + index // model.INDEXES
        a = index % model.INDEXES
        if table == 0:
            if (element, a) in peaks:
                gains[entry] = DIAGONAL_GAIN
            else:
                gains[entry] = UNITY_WORD if a >= HIGH_INDEX else unity_gain(rng)
        else:
            gains[entry] = 0 if a >= HIGH_INDEX else small_gain(rng)

    ring = config + table_writes(gains) + control_writes(range(4)) + APPLY
    block = configured(ring)
    results, lines = [], []
    event_at = dict(events)
    for n, sample in enumerate(beams):
        if n > 0 and enabled[n] != enabled[n - 1]:
            for partition in range(model.PARTITIONS):
                block.ring_write(partition_address(partition, model.CONTROL_ADDRESS), int(enabled[n]))

            # the bypassed segment would clip with the predistorters on
            if not enabled[n]:
                probe = copy.deepcopy(block)
                for partition in probe.partitions:
                    partition.pd_enable = True
                for m in range(n, len(beams)):
                    if enabled[m]:
                        break
                    samples = probe.step(*beams[m])
                    if m in event_at:
                        check_clip_event(samples, CLIP_EVENTS[event_at[m]])
                    else:
                        assert clip_flags(samples) == 0, m

        samples = block.step(*sample)
        results.append(samples)
        if enabled[n] and n in event_at:
            check_clip_event(samples, CLIP_EVENTS[event_at[n]])
        else:
            assert clip_flags(samples) == 0, n
        lines.append(clip_line(enabled[n], clip_flags(samples)))

    folder = CASES / "clip"
    write_common(folder, beams, results, ring)
    write_lines(folder, "clip.hex", lines)
    indexes = sorted(a for _, a in peaks)
    return (f"clip: {len(beams)} samples, {len(events)} clipping samples at indexes {indexes}, "
            f"{len(gains)} entries")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    for scenario in (workload, apply_scenario, extremes, limits, capture_scenario, gaps, steps, clip_scenario):
        print(scenario())


if __name__ == "__main__":
    main()
