"""Checks of the reference model against the block plan."""

import random

import numpy as np

import fdtd_model as fm

ONE = 1 << 20
P_MAX = (1 << 23) - 1
P_MIN = -(1 << 23)


def random_slice(rng, width, height):
    p = np.array([[rng.randint(P_MIN, P_MAX) for _ in range(width)] for _ in range(height)])
    p_old = np.array([[rng.randint(P_MIN, P_MAX) for _ in range(width)] for _ in range(height)])
    model = np.array([[rng.getrandbits(16) for _ in range(width)] for _ in range(height)])
    return p, p_old, model


def test_worked_example():
    terms = fm.lane(ONE, 0, 0, 0, 8192, 2048, 0)
    assert terms.laplacian == -60 * ONE
    assert terms.product == -60 * ONE * 8192
    assert terms.scaled == -30 * ONE
    assert terms.base == 2 * ONE
    assert terms.update == -28 * ONE
    assert terms.damped == -28 * ONE * 2048
    assert terms.new == P_MIN

    # Same point inside a slice of zeros
    p = np.zeros((9, 9), dtype=np.int64)
    p[4, 4] = ONE
    model = np.full((9, 9), 8192, dtype=np.int64)
    d = fm.damping_plane([2048] * 32, 9, 9)
    new = fm.tile_step(p, np.zeros_like(p), model, d, 0)
    assert new[4, 4] == P_MIN


def test_round_half_even_ties():
    quarter = {2: 0, 6: 2, 10: 2, 3: 1, 5: 1, -2: 0, -6: -2, -10: -2, -3: -1, -5: -1}
    for value, expected in quarter.items():
        assert fm.round_half_even(value, 2) == expected
    assert list(fm.round_half_even(np.array(list(quarter)), 2)) == list(quarter.values())

    # Tie in M: L of +-1 and +-3 times c = 0.5
    for laplacian, expected in [(1, 0), (3, 2), (-1, 0), (-3, -2)]:
        assert fm.lane(0, 0, 0, -laplacian, 8192, 2048, 0).scaled == expected

    # Tie in new: U of +-1 and +-3 times d = 0.5
    for update, expected in [(1, 0), (3, 2), (-1, 0), (-3, -2)]:
        assert fm.lane(0, -update, 0, 0, 0, 1024, 0).new == expected

    # Tie in d: 4095 * 1024 is 2047.5 in units of 2^-11
    assert fm.damping_factor([4095, 1024] + [2048] * 30, 0, 1, 8, 8) == 2048


def test_saturations():
    assert fm.lane(P_MAX, P_MIN, 0, 0, 0, 2048, P_MAX).new == P_MAX
    assert fm.lane(P_MIN, P_MAX, 0, 0, 0, 2048, P_MIN).new == P_MIN
    assert fm.lane(P_MAX // 2, 0, 0, 0, 0, 4095, 0).new == P_MAX
    assert fm.lane(P_MIN // 2 - 1, 0, 0, 0, 0, 4095, 0).new == P_MIN

    # Largest |L| with c at its maximum stays clear of the M bound
    terms = fm.lane(P_MAX, 0, 4 * P_MIN, 4 * P_MAX, 16383, 2048, 0)
    assert terms.laplacian == -(1 << 30) + 64
    assert -(1 << 30) <= terms.scaled < 1 << 30

    # d saturates at 4095
    assert fm.damping_factor([4095] * 32, 3, 3, 8, 8) == 4095
    assert fm.damping_factor([2896] * 32, 3, 3, 8, 8) == 4095
    assert fm.damping_factor([2895] * 32, 3, 3, 8, 8) == 4092


def test_damping_clamps_at_31():
    profile = [2048] + [1000 + 10 * i for i in range(1, 32)]
    width, height = 1024, 1
    for x, expected in [(0, 2048), (30, 1300), (31, 1310), (32, 1310), (511, 1310), (993, 1300)]:
        assert fm.damping_factor(profile, x, 0, width, height) == expected

    # The plane form agrees everywhere
    rng = random.Random(11)
    profile = [rng.randint(0, 4095) for _ in range(32)]
    width, height = 1024, 70
    d = fm.damping_plane(profile, width, height)
    for y in range(height):
        for x in list(range(40)) + [500, 511, 512, 700] + list(range(984, 1024)):
            assert d[y, x] == fm.damping_factor(profile, x, y, width, height)


def test_zero_outside_slice():
    rng = random.Random(12)
    width, height = 12, 10
    p, p_old, model = random_slice(rng, width, height)
    flat = [2048] * 32

    new = fm.tile_step(p, p_old, model, fm.damping_plane(flat, width, height), 12345)

    # Same slice inside a border of zeros two points wide
    big = [np.zeros((height + 4, width + 4), dtype=np.int64) for _ in range(3)]
    for padded, values in zip(big, (p, p_old, model)):
        padded[2:-2, 2:-2] = values
    d = fm.damping_plane(flat, width + 4, height + 4)
    big_new = fm.tile_step(big[0], big[1], big[2], d, 12345)
    assert np.array_equal(new, big_new[2:-2, 2:-2])


def test_constant_field_without_speed():
    width, height = 16, 8
    p = np.full((height, width), 0x12345, dtype=np.int64)
    p_old = np.full((height, width), -0x54321, dtype=np.int64)
    model = np.full((height, width), 1 << fm.RECEIVER_BIT, dtype=np.int64)
    d = fm.damping_plane([2048] * 32, width, height)
    new = fm.tile_step(p, p_old, model, d, ONE)
    assert np.all(new == 2 * p - p_old)


def test_plane_matches_point():
    rng = random.Random(13)
    width, height = 8, 6
    p, p_old, model = random_slice(rng, width, height)
    profile = [rng.randint(0, 4095) for _ in range(32)]
    d = fm.damping_plane(profile, width, height)
    new = fm.tile_step(p, p_old, model, d, -777777)
    rows = (p.tolist(), p_old.tolist(), model.tolist())
    for y in range(height):
        for x in range(width):
            assert new[y, x] == fm.point_step(*rows, profile, -777777, x, y)


def test_frame_stream():
    rng = random.Random(14)
    width, height = 8, 2
    p, p_old, model = random_slice(rng, width, height)
    assert all(np.array_equal(a, b) for a, b in
               zip(fm.unpack_points(fm.pack_points(p, p_old, model), width, height),
                   (p, p_old, model)))

    # Kind 0 with W bits 1..0 set, then one frame
    size = (width | 3) | (height << 16) | (0xFFFFE << 32)
    beats = [(1, size)] + [(0, beat) for beat in fm.pack_points(p, p_old, model)]
    frames = fm.Block().run(beats)
    assert len(frames) == 1
    assert len(frames[0].out_beats) == width * height // 4

    # Steps wrap at 2^20, one group of records per tile
    receivers = int(np.sum((model >> fm.RECEIVER_BIT) & 1))
    steps = [[record >> 44 for record in group] for group in frames[0].records]
    assert steps == [[(0xFFFFE + k + 1) % (1 << 20)] * receivers for k in range(8)]


def test_reset_values():
    config = fm.Config()
    assert (config.width, config.height, config.step_base) == (1024, 1024, 0)
    assert config.sources == [0] * 8
    assert config.profile == [2048] * 32
