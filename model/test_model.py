# =============================================================================
# test_model.py : hand-checked stages of the reference model
# =============================================================================

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mdbf_model as model  # noqa: E402


# -----------------------------------------------------------------------------
# Operators
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("value, shift, expected", [
    (-1, 1, 0),       # -0.5 rounds up
    (-3, 1, -1),      # -1.5
    (-5, 1, -2),      # -2.5
    (-2, 2, 0),       # -0.5
    (-6, 2, -1),      # -1.5
    (-10, 2, -2),     # -2.5
    (-7, 2, -2),      # -1.75
    (5, 1, 3),        # 2.5
    (-7, 0, -7),
])
def test_rnd(value, shift, expected):
    assert model.rnd(value, shift) == expected


def test_sat():
    assert model.sat(2048, 12) == 2047
    assert model.sat(-2049, 12) == -2048
    assert model.sat(-2048, 12) == -2048
    assert model.sat(100, 12) == 100


# -----------------------------------------------------------------------------
# Front end
# -----------------------------------------------------------------------------

def test_coefficients_of_step():
    # 0 to 1000 and back
    assert model.farrow_coefficients(1000, 0) == (1000, -1000)
    assert model.farrow_coefficients(1000, 1000) == (1000, 0)
    assert model.farrow_coefficients(0, 1000) == (0, 1000)


def test_coefficients_of_full_scale_steps():
    assert model.farrow_coefficients(2047, -2048) == (2047, -4095)
    assert model.farrow_coefficients(-2048, 2047) == (-2048, 4095)
    assert model.farrow_coefficients(-1, 2047) == (-1, 2048)
    assert model.farrow_coefficients(0, -2048) == (0, -2048)
    assert model.farrow_coefficients(-1500, 1500) == (-1500, 3000)


def test_front_end_history():
    block = model.MistassiniDbf()
    assert block.front_end(((300, -200), (5, 6))) == [((300, -200), (-300, 200)),
                                                      ((5, 6), (-5, -6))]
    assert block.front_end(((-100, -200), (0, 0))) == [((-100, -200), (400, 0)),
                                                       ((0, 0), (5, 6))]
    assert block.history == [(-100, -200), (0, 0)]


def test_lagrange_property():
    rng = random.Random(7)
    for _ in range(200):
        x0 = rng.randint(-2048, 2047)
        x1 = rng.randint(-2048, 2047)
        c0, c1 = model.farrow_coefficients(x0, x1)
        assert c0 == x0
        assert c0 + Fraction(4096 * c1, 4096) == x1


def test_horner_at_zero_delay():
    assert model.horner(-777, 2047, 0) == -777


def test_horner_half_sample():
    # y = 100 + rnd(2048 * -1500, 12) = -650
    assert model.horner(100, -1500, 2048) == -650


def test_horner_rounds_half_up():
    # rnd(2048 * -1, 12) = rnd(-0.5) = 0, rnd(2048 * -3, 12) = rnd(-1.5) = -1
    assert model.horner(10, -1, 2048) == 10
    assert model.horner(10, -3, 2048) == 9
    assert model.horner(10, 1, 2048) == 11


def test_horner_range():
    # largest steps at the largest mu stay one LSB inside x1
    assert model.horner(-2048, 4095, 4095) == 2046
    assert model.horner(2047, -4095, 4095) == -2047
    assert model.horner(2047, -4095, 1) == 2046
    assert model.horner(-2048, 4095, 1) == -2047


# -----------------------------------------------------------------------------
# Interpolator against exact linear interpolation
# -----------------------------------------------------------------------------

CORNER_SAMPLES = (-2048, -2047, -1500, -1, 0, 1, 1500, 2046, 2047)
CORNER_MUS = sorted(set(range(0, 4096, 37)) | {1, 2, 1023, 1024, 2047, 2048, 2049, 3072, 4094, 4095})


def linear(x0, x1, mu):
    exact = x0 + Fraction(mu, 4096) * (x1 - x0)
    return math.floor(exact + Fraction(1, 2))


def interpolate(x0, x1, mu):
    return model.horner(*model.farrow_coefficients(x0, x1), mu)


def test_interpolator_corners():
    for x0 in CORNER_SAMPLES:
        for x1 in CORNER_SAMPLES:
            for mu in CORNER_MUS:
                assert interpolate(x0, x1, mu) == linear(x0, x1, mu), (x0, x1, mu)


def test_interpolator_random():
    rng = random.Random(11)
    for _ in range(20000):
        x0, x1 = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
        mu = rng.randrange(4096)
        assert interpolate(x0, x1, mu) == linear(x0, x1, mu), (x0, x1, mu)


def test_interpolator_stays_between_samples():
    for x0 in CORNER_SAMPLES:
        for x1 in CORNER_SAMPLES:
            for mu in CORNER_MUS:
                assert min(x0, x1) <= interpolate(x0, x1, mu) <= max(x0, x1)


@pytest.mark.parametrize("first, second, expected", [
    (1500, -1500, 0),
    (-1500, 1500, 0),
    (-2048, 2047, 0),     # midpoint -0.5 rounds up
    (2047, -2048, 0),
])
def test_front_end_midpoint_of_large_steps(first, second, expected):
    # first is the older sample x1, second the newer x0, Q steps the other way
    block = model.MistassiniDbf()
    block.front_end(((first, second), (first, first)))
    coefficients = block.front_end(((second, first), (second, second)))
    assert model.farrow(coefficients[0], 2048) == (expected, expected)
    assert model.farrow(coefficients[1], 2048) == (expected, expected)
    assert model.farrow(coefficients[0], 0) == (second, first)


def test_element_output_of_full_scale_step():
    # pair 0 at mu 1024 and weight 0x7FF, everything else zero, bypass
    block = model.MistassiniDbf()
    block.ring_write(0x1000 + 0x000, 1024)
    block.ring_write(0x1000 + 0x008, 0x07FF0000)
    block.ring_write(0x0002, 0)
    block.step((2047, -2048), (0, 0))
    z = block.step((-2048, 2047), (0, 0))[0].z

    y = (linear(-2048, 2047, 1024), linear(2047, -2048, 1024))
    assert y == (-1024, 1023)
    assert z == (model.rnd(y[0] * 2047, 11), model.rnd(y[1] * 2047, 11))


# -----------------------------------------------------------------------------
# Weight, combiner and index
# -----------------------------------------------------------------------------

def test_weight():
    # vi = rnd(2047000 - 1024000, 11) = 500, vq = rnd(-2048000 - 1023500, 11) = -1500
    assert model.weight((1000, -500), (0x7FF, -0x800)) == (500, -1500)


def test_weight_word():
    assert model.weight_from_word(0x07FF0800) == (2047, -2048)
    assert model.word_from_weight((-1, 1)) == 0x0FFF0001


def test_combine_saturates():
    assert model.combine((5000, -5000), (4000, -4000)) == (8191, -8192)


@pytest.mark.parametrize("x, expected", [
    ((-8192, 0), 63),
    ((0, -8192), 63),
    ((-8192, -8192), 63),
    ((127, 0), 0),
    ((128, 0), 1),
    ((-255, -1), 1),
    ((100, 101), 1),     # 101 + 50
    ((-300, 200), 3),    # 300 + 100
    ((8000, 0), 62),
])
def test_amplitude_index(x, expected):
    assert model.amplitude_index(x) == expected


# -----------------------------------------------------------------------------
# Predistorter
# -----------------------------------------------------------------------------

def test_tap_sum_complex_gain():
    # (100 + 200j)(1.0 + 0.5j) = 0 + 250j
    assert model.tap_sum((100, 200), (0x4000, 0x2000), (0, 0), (0, 0)) == (0, 250)


def test_tap_sum_saturates():
    unity = (0x4000, 0)
    assert model.tap_sum((5000, 0), unity, (4000, 0), unity) == (8191, 0)
    assert model.tap_sum((-5000, 0), unity, (-4000, 0), unity) == (-8192, 0)
    assert model.tap_sum((8191, 8191), (0x7FFF, 0), (0, 0), (0, 0)) == (8191, 8191)


def test_bypass_reports_unity():
    partition = model.Partition()
    sample = partition.predistort(1, (-300, 200), 3)
    assert sample.z == (-300, 200)
    assert (sample.g0_word, sample.g1_word) == (0x40000000, 0)
    assert partition.x_prev[1] == (-300, 200) and partition.a_prev[1] == 3


def test_predistorter_history():
    partition = model.Partition(pd_enable=True)
    partition.tap0[64 + 3] = 0x20000000     # 0.5
    partition.tap0[64 + 7] = 0x40000000
    partition.tap1[64 + 0] = 0x7FFF7FFF     # read with x[n-1] = 0 after reset
    partition.tap1[64 + 3] = 0x00004000     # j

    first = partition.predistort(1, (-300, 200), 3)
    assert first.z == (-150, 100)
    assert first.g1_word == 0x7FFF7FFF

    second = partition.predistort(1, (1000, 0), 7)
    # 1000 + j (-300 + 200j) = 800 - 300j
    assert second.z == (800, -300)
    assert (second.g0_word, second.g1_word) == (0x40000000, 0x00004000)


def test_undefined_entry_is_an_error():
    partition = model.Partition(pd_enable=True)
    with pytest.raises(model.UndefinedEntry):
        partition.predistort(0, (0, 0), 0)


def test_tap_word_layout():
    sample = model.ElementSample((-1, 2), 0, (0, 0), 0x40000000, 0x1234ABCD)
    assert sample.tap_word == (0x3FFF << 78) | (2 << 64) | (0x40000000 << 32) | 0x1234ABCD


# -----------------------------------------------------------------------------
# Output clipping flags
# -----------------------------------------------------------------------------

DIAGONAL_GAIN = 0x7FFF7FFF      # 2 + 2j, less one LSB per part
UNITY_GAIN = 0x40000000


def clipping_partition(element):
    partition = model.Partition(pd_enable=True)
    for index in range(model.INDEXES):
        partition.tap0[element * model.INDEXES + index] = DIAGONAL_GAIN
        partition.tap1[element * model.INDEXES + index] = 0
    return partition


@pytest.mark.parametrize("element, x, z, unsaturated", [
    # (3000 - 3000j) (32767 + 32767j) / 2^14 = 11999.6
    (0, (3000, -3000), (8191, 0), (12000, 0)),
    (1, (-3000, 3000), (-8192, 0), (-12000, 0)),
    (2, (3000, 3000), (0, 8191), (0, 12000)),
    (3, (-3000, -3000), (0, -8192), (0, -12000)),
])
def test_clip_at_each_end(element, x, z, unsaturated):
    partition = clipping_partition(element)
    sample = partition.predistort(element, x, model.amplitude_index(x))
    assert sample.z == z
    assert sample.unsaturated == unsaturated
    assert sample.clipped
    assert partition.clip == 1 << element
    assert partition.read(model.CLIP_ADDRESS) == 1 << element


def test_clip_not_set_inside_range():
    partition = clipping_partition(2)
    sample = partition.predistort(2, (2000, -2000), 23)
    assert sample.z == sample.unsaturated == (8000, 0)
    assert not sample.clipped
    assert partition.clip == 0


@pytest.mark.parametrize("part", [0, 1])
@pytest.mark.parametrize("x, x_prev, total", [
    ((8191, 8191), (0, 0), 8191),
    ((8191, 8191), (1, 1), 8192),       # one over, by the tap-1 term
    ((-8192, -8192), (0, 0), -8192),
    ((-8192, -8192), (-1, -1), -8193),
])
def test_clip_threshold(part, x, x_prev, total):
    # unity gains on both taps; the other part stays at zero
    partition = model.Partition(pd_enable=True)
    partition.tap0[0] = UNITY_GAIN
    partition.tap1[0] = UNITY_GAIN
    x = (x[0], 0) if part == 0 else (0, x[1])
    x_prev = (x_prev[0], 0) if part == 0 else (0, x_prev[1])
    partition.x_prev[0] = x_prev
    sample = partition.predistort(0, x, 0)
    assert sample.unsaturated[part] == total and sample.unsaturated[1 - part] == 0
    assert sample.clipped == (not model.fits(total, 14))
    assert partition.clip == (1 if sample.clipped else 0)


def test_clip_write_one_to_clear():
    partition = model.Partition()
    partition.clip = 0xF
    partition.write(model.CLIP_ADDRESS, 0)
    assert partition.read(model.CLIP_ADDRESS) == 0xF
    partition.write(model.CLIP_ADDRESS, 0xFFFFFFF0)
    assert partition.read(model.CLIP_ADDRESS) == 0xF
    partition.write(model.CLIP_ADDRESS, 0x5)
    assert partition.read(model.CLIP_ADDRESS) == 0xA
    partition.write(model.CLIP_ADDRESS, 0xFFFFFFFF)
    assert partition.read(model.CLIP_ADDRESS) == 0


def test_bypass_sets_no_clip():
    # with the predistorter on, this sample clips element 1 on I
    partition = clipping_partition(1)
    partition.pd_enable = False
    partition.clip = 0x4
    sample = partition.predistort(1, (3000, -3000), 35)
    assert sample.z == (3000, -3000)
    assert not sample.clipped
    assert partition.clip == 0x4


def test_block_clip_flags():
    # element 5 (partition 1, local element 1) weighted 1 on both beams at
    # mu 0, so x = 2 rnd(2047 b / 2048) for a beam sample b on both beams
    block = model.MistassiniDbf()
    clip_address = 0x1000 + 0x400 * 1 + 0x021
    control_address = 0x1000 + 0x400 * 1 + 0x020
    for pair in (2, 3):
        block.ring_write(0x1000 + 0x400 * 1 + 0x008 + pair, 0x07FF0000)
    for index in range(model.INDEXES):
        for local in range(model.LOCAL_ELEMENTS):
            gain = DIAGONAL_GAIN if local == 1 else UNITY_GAIN
            block.ring_write(model.table_address(1, 0, local * 64 + index), gain)
            block.ring_write(model.table_address(1, 1, local * 64 + index), 0)
    block.ring_write(0x0002, 0)
    clipping = ((1500, -1500), (1500, -1500))
    quiet = ((0, 0), (0, 0))

    # bypass after reset, then the predistorter on
    assert not any(s.clipped for s in block.step(*clipping))
    assert block.ring_read(clip_address) == 0
    block.ring_write(control_address, 1)
    samples = block.step(*clipping)
    assert samples[5].x == (2998, -2998) and samples[5].z == (8191, 0)
    assert [s.clipped for s in samples] == [e == 5 for e in range(16)]
    assert block.ring_read(clip_address) == 0x2
    assert [block.ring_read(0x1000 + 0x400 * p + 0x021) for p in (0, 2, 3)] == [0, 0, 0]
    block.step(*quiet)
    assert block.ring_read(clip_address) == 0x2
    block.ring_write(clip_address, 0xD)
    assert block.ring_read(clip_address) == 0x2
    block.ring_write(clip_address, 0x2)
    assert block.ring_read(clip_address) == 0

    # set flags stay through bypass, which sets none
    block.step(*clipping)
    block.ring_write(control_address, 0)
    assert not any(s.clipped for s in block.step(*clipping))
    assert block.ring_read(clip_address) == 0x2


# -----------------------------------------------------------------------------
# Configuration timing
# -----------------------------------------------------------------------------

def test_apply_takes_effect_on_next_sample():
    block = model.MistassiniDbf()
    block.ring_write(0x1000 + 0x008, 0x07FF0000)   # weight of pair 0
    assert block.step((1000, 0), (0, 0))[0].z == (0, 0)

    block.ring_write(0x0002, 0)
    assert block.ring_read(0x1000 + 0x018) == 0x07FF0000
    # x0 = 500 with mu = 0 gives y = 500, times 0x7FF
    assert block.step((500, 0), (0, 0))[0].z == (500, 0)
    assert block.ring_read(0x1000 + 0x018) == 0x07FF0000


def test_apply_copies_shadow_as_sampled():
    rng = random.Random(5)
    mus_a = [rng.randrange(1, 4096) for _ in range(32)]
    weights_a = [rng.randrange(1, 0x7FF) << 16 | rng.randrange(1, 0x7FF) for _ in range(32)]
    block = model.MistassiniDbf()
    reference = model.MistassiniDbf()
    for target in (block, reference):
        for s in range(32):
            partition, pair = divmod(s, 8)
            target.ring_write(0x1000 + 0x400 * partition + pair, mus_a[s])
            target.ring_write(0x1000 + 0x400 * partition + 0x008 + pair, weights_a[s])
        target.ring_write(0x0002, 0)

    # set B to elements 0 to 5 before the next sample
    for s in range(12):
        partition, pair = divmod(s, 8)
        block.ring_write(0x1000 + 0x400 * partition + pair, 4095 - mus_a[s])
        block.ring_write(0x1000 + 0x400 * partition + 0x008 + pair, 0x00010001)

    beams = [((1000, -700), (-1500, 300)), ((-2048, 2047), (1200, -900)), ((40, 0), (0, -40))]
    assert [[s.z for s in r] for r in block.run(beams)] == \
        [[s.z for s in r] for r in reference.run(beams)]
    for s in range(32):
        partition, pair = divmod(s, 8)
        base = 0x1000 + 0x400 * partition
        assert block.ring_read(base + 0x010 + pair) == mus_a[s]
        assert block.ring_read(base + 0x018 + pair) == weights_a[s]

    # the next APPLY takes set B
    block.ring_write(0x0002, 0)
    assert block.ring_read(0x1000 + 0x010) == 4095 - mus_a[0]
    assert block.ring_read(0x1000 + 0x018) == 0x00010001


# -----------------------------------------------------------------------------
# Capture and update
# -----------------------------------------------------------------------------

def test_capture_offsets():
    samples = [model.ElementSample((n, -n), 0, (0, 0), n, 0) for n in range(300)]
    observations = [(n, 0) for n in range(300)]
    captured = model.capture(samples, observations, 10, 5)
    assert captured.reference[0] == (10, -10)
    assert captured.g0_words[255] == 265
    assert captured.observation[0] == (15, 0)
    assert captured.observation[255] == (270, 0)


def test_update_step():
    # x = 1000, y = 600, g = 1.5: yn = 900, err = 100, d0 = 100000, rnd(d0, 10) = 98
    # x[k-1] = 500j: d1 = 100 * -500j = -50000j, rnd(-50000, 10) = -49
    reference = [(0, 500), (1000, 0)] + [(0, 0)] * 254
    observation = [(0, 0), (600, 0)] + [(0, 0)] * 254
    g0_words = [0x40000000] * 256
    g1_words = [0] * 256
    captured = model.Capture(reference, observation, g0_words, g1_words)

    writes = model.update(captured, 0x60000000, 10, 2)[:3]
    # entry 0: err = 500j, d0 = 250000, rnd(250000, 10) = 244, index of 500j is 3
    assert [(w.table, w.entry, w.word) for w in writes] == [
        (0, 2 * 64 + 3, 0x40F40000),
        (0, 2 * 64 + 7, 0x40620000),
        (1, 2 * 64 + 3, 0x0000FFCF),
    ]


def test_update_order_and_count():
    rng = random.Random(3)
    reference = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(256)]
    captured = model.Capture(reference, [(0, 0)] * 256, [0x40000000] * 256, [0] * 256)
    writes = model.update(captured, 0x40000000, 12, 0)
    assert len(writes) == 511
    assert [w.table for w in writes[:5]] == [0, 0, 1, 0, 1]


def test_update_gain_saturates():
    captured = model.Capture([(4000, 0)] * 256, [(0, 0)] * 256, [0x7FF00000] * 256, [0] * 256)
    writes = model.update(captured, 0x40000000, 0, 1)
    assert writes[0].word == 0x7FFF0000


# -----------------------------------------------------------------------------
# Power amplifier
# -----------------------------------------------------------------------------

def test_obs_gain_undoes_small_signal_response():
    gain = model.gain_from_word(model.obs_gain_word())
    for z in ((300, 200), (-150, 400), (0, -500)):
        yn = model.normalize(model.power_amplifier(z), gain)
        assert abs(yn[0] - z[0]) <= 3 and abs(yn[1] - z[1]) <= 3


def test_power_amplifier_compresses_and_stays_in_range():
    small = model.power_amplifier((400, 0))
    large = model.power_amplifier((6400, 0))
    assert abs(complex(*large)) / 6400 < 0.6 * abs(complex(*small)) / 400
    for r in range(0, 11600, 100):
        obs = model.power_amplifier((r, -r // 2))
        assert model.fits(obs[0], 12) and model.fits(obs[1], 12)


# -----------------------------------------------------------------------------
# Capture discard
# -----------------------------------------------------------------------------

DISCARD_ELEMENT = 6     # partition 1, local element 2
HOST_WORD = 0x12345678


def captured_block():
    rng = random.Random(21)
    reference = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(256)]
    observation = [(rng.randint(-1000, 1000), rng.randint(-1000, 1000)) for _ in range(256)]
    captured = model.Capture(reference, observation, [0x40000000] * 256, [0] * 256)
    block = model.MistassiniDbf()
    block.ring_write(0x0003, (4 << 8) | DISCARD_ELEMENT)
    assert block.ring_read(0x0001) == model.CAPTURE_BUSY
    assert block.end_capture(captured)
    assert block.ring_read(0x0001) == model.CAPTURE_DONE
    return block, captured


def started_update():
    block, captured = captured_block()
    block.ring_write(0x0004, 10)
    assert block.ring_read(0x0001) == model.CAPTURE_DONE | model.UPDATE_BUSY
    writes = model.update(captured, model.OBS_GAIN_RESET, 10, DISCARD_ELEMENT % 4)
    assert [(w.table, w.entry, w.word) for w in block.update_writes] == \
        [(w.table, w.entry, w.word) for w in writes]
    return block, writes


def test_host_write_during_update_discards_and_stands():
    block, writes = started_update()
    made = block.run_update(100)
    assert made == writes[:100]

    # an entry that the update would write again later
    done = {(w.table, w.entry) for w in writes[:100]}
    target = next(w for w in writes[150:] if (w.table, w.entry) in done)
    address = model.table_address(1, target.table, target.entry)
    block.ring_write(address, HOST_WORD)

    assert block.ring_read(0x0001) == model.CAPTURE_DISCARDED
    assert block.run_update() == []
    assert block.ring_read(address) == HOST_WORD

    expected = model.Partition()
    model.apply_writes(expected, writes[:100])
    expected.write(address & 0x3FF, HOST_WORD)
    assert block.partitions[1].tap0 == expected.tap0
    assert block.partitions[1].tap1 == expected.tap1

    # no update without a new capture, and the flag clears on a write of 1
    block.ring_write(0x0004, 10)
    assert block.ring_read(0x0001) == model.CAPTURE_DISCARDED
    block.ring_write(0x0001, 0x1F)
    assert block.ring_read(0x0001) == model.CAPTURE_DISCARDED
    block.ring_write(0x0001, model.CAPTURE_DISCARDED)
    assert block.ring_read(0x0001) == 0


def test_write_to_other_tables_keeps_update():
    block, writes = started_update()
    block.run_update(50)

    other = [
        model.table_address(1, 0, 1 * 64 + 5),      # other element, same partition
        model.table_address(1, 1, 3 * 64 + 63),
        model.table_address(0, 0, 2 * 64 + 5),      # same local element, other partition
        model.table_address(2, 1, 2 * 64 + 0),
        0x1000 + 0x400 * 1 + 0x004,                 # MU of the captured partition
        0x1000 + 0x400 * 1 + 0x020,                 # CONTROL
    ]
    for address in other:
        block.ring_write(address, HOST_WORD)
        assert block.ring_read(0x0001) == model.CAPTURE_DONE | model.UPDATE_BUSY, hex(address)

    assert len(block.run_update()) == len(writes) - 50
    assert block.ring_read(0x0001) == model.CAPTURE_DONE | model.UPDATE_DONE
    assert block.ring_read(model.table_address(1, 0, 1 * 64 + 5)) == HOST_WORD

    expected = model.Partition()
    model.apply_writes(expected, writes)
    for entry in range(2 * 64, 3 * 64):
        assert block.partitions[1].tap0[entry] == expected.tap0[entry]
        assert block.partitions[1].tap1[entry] == expected.tap1[entry]


def test_host_write_after_capture_discards():
    block, _ = captured_block()
    block.ring_write(model.table_address(1, 1, 2 * 64 + 63), HOST_WORD)
    assert block.ring_read(0x0001) == model.CAPTURE_DISCARDED
    block.ring_write(0x0004, 10)
    assert block.ring_read(0x0001) == model.CAPTURE_DISCARDED
    assert block.run_update() == []


def test_host_write_during_capture_discards():
    block = model.MistassiniDbf()
    block.ring_write(0x0003, DISCARD_ELEMENT)
    block.ring_write(model.table_address(1, 0, 2 * 64), HOST_WORD)
    assert block.ring_read(0x0001) == model.CAPTURE_DISCARDED
    capture = model.Capture([(0, 0)] * 256, [(0, 0)] * 256, [0] * 256, [0] * 256)
    assert not block.end_capture(capture)
    assert block.ring_read(0x0001) == model.CAPTURE_DISCARDED

    # a new capture starts from a clean state, the sticky flag stays
    block.ring_write(0x0003, DISCARD_ELEMENT)
    assert block.ring_read(0x0001) == model.CAPTURE_DISCARDED | model.CAPTURE_BUSY


def test_table_write_without_capture_is_plain():
    block = model.MistassiniDbf()
    block.ring_write(model.table_address(1, 0, 2 * 64), HOST_WORD)
    assert block.ring_read(0x0001) == 0
    assert block.ring_read(model.table_address(1, 0, 2 * 64)) == HOST_WORD


def test_top_register_read_back():
    block = model.MistassiniDbf()
    assert block.ring_read(0x0000) == 0x4D440001
    assert block.ring_read(0x0005) == 0x40000000
    block.ring_write(0x0003, 0xFFFFFFFF)
    block.ring_write(0x0004, 0xFFFFFFFF)
    assert block.ring_read(0x0003) == 0xFF0F
    assert block.ring_read(0x0004) == 0x1F
    assert block.ring_read(0x0002) == 0
