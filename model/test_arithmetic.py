# ====================================================================
# test_arithmetic.py
# Tests of the filter arithmetic
# ====================================================================

import math
import random
from fractions import Fraction

from model import arithmetic
from model.workload import voxel_hash


def ramp(x, y, z):
    return x * 1000 + y * 700 + z * 300


def wave(x, y, z):
    return int(32767.5 + 32767 * math.sin(0.3 * x) * math.cos(0.25 * y + 0.2 * z))


def random_coordinates(seed, dims, count):
    rng = random.Random(seed)
    return [tuple(rng.randrange(dim * 256) for dim in dims) for _ in range(count)]


# --------------------------------------------------------------------
# Fraction sweep
# --------------------------------------------------------------------

def test_every_fraction_gives_offsets_below_one_fifth():
    for fraction in range(256):
        g1, h0, h1 = arithmetic.axis_weights(fraction)
        assert 0 <= h0 <= 51
        assert 0 <= h1 <= 51
        assert 683 <= g1 <= 3405


def test_sweep_end_points_and_order():
    sweep = [arithmetic.axis_weights(fraction) for fraction in range(256)]
    assert sweep[0] == (683, 51, 0)
    assert sweep[255] == (3405, 0, 51)
    assert sweep[128] == (2048, 11, 11)
    for before, after in zip(sweep, sweep[1:]):
        assert after[0] > before[0]
        assert after[1] <= before[1]
        assert after[2] >= before[2]


def test_offsets_are_rounded_half_up():
    for fraction in range(256):
        w0, w3, s, d = arithmetic.spline_integers(fraction)
        g1, h0, h1 = arithmetic.axis_weights(fraction)
        assert h0 == math.floor(Fraction(256 * w0, d) + Fraction(1, 2))
        assert h1 == math.floor(Fraction(256 * w3, s) + Fraction(1, 2))
        assert abs(Fraction(g1, 4096) - Fraction(s, arithmetic.WEIGHT_SCALE)) <= Fraction(1, 4096)


def test_integer_weights_sum_to_scale():
    for fraction in range(256):
        w0, w3, s, d = arithmetic.spline_integers(fraction)
        t = Fraction(fraction, 256)
        w1 = (3 * t ** 3 - 6 * t ** 2 + 4) * 2 ** 24
        assert d == w0 + w1
        assert s + d == arithmetic.WEIGHT_SCALE


# --------------------------------------------------------------------
# Lerp, weighted sum and rounding
# --------------------------------------------------------------------

def test_lerp_and_weighted_sum_match_signed_form():
    rng = random.Random(7)
    for _ in range(20000):
        a = rng.randrange(1 << 18)
        b = rng.randrange(1 << 18)
        t = rng.randrange(256)
        g = rng.randrange(4097)
        assert arithmetic.lerp(a, b, t) == a + math.floor(Fraction((b - a) * t + 128, 256))
        assert arithmetic.wsum(a, b, g) == a + math.floor(Fraction((b - a) * g + 2048, 4096))


def test_values_stay_in_18_bits():
    full = (1 << 18) - 4
    for t in range(256):
        assert arithmetic.lerp(full, full, t) == full
    assert arithmetic.wsum(full, full, 4096) == full
    assert arithmetic.unorm16(full) == 65535
    assert arithmetic.unorm16((1 << 18) - 1) == 65535


def test_constant_volume_is_exact():
    dims = (9, 10, 11)
    for value in (0, 1, 12345, 65534, 65535):
        for x, y, z in random_coordinates(value, dims, 200):
            assert arithmetic.filter(lambda *_: value, dims, x, y, z) == value


# --------------------------------------------------------------------
# Footprint
# --------------------------------------------------------------------

def test_clamped_footprints():
    assert arithmetic.axis_footprint(0x0C0, 15) == (((0, 0), (1, 2)), 0xC0)
    assert arithmetic.axis_footprint(0x000, 0) == (((0, 0), (0, 0)), 0x00)
    assert arithmetic.axis_footprint(0xFFFFF, 19) == (((19, 19), (19, 19)), 0xFF)
    assert arithmetic.axis_footprint(0x13FF, 19) == (((19, 18), (19, 19)), 0xFF)
    assert arithmetic.axis_footprint(0x0580, 19) == (((5, 4), (6, 7)), 0x80)


def test_pairs_are_neighbours_or_degenerate():
    for dim in (1, 2, 3, 8, 20):
        for u in range(0, (dim + 2) * 256, 17):
            for inner, outer in arithmetic.axis_footprint(u, dim - 1)[0]:
                assert abs(inner - outer) <= 1
                assert 0 <= inner < dim and 0 <= outer < dim


# --------------------------------------------------------------------
# Against the float B-spline
# --------------------------------------------------------------------

def test_error_on_noise_volume_within_bound():
    dims = (20, 12, 9)
    worst = arithmetic.max_error(voxel_hash, dims, random_coordinates(11, dims, 2000))
    assert worst <= arithmetic.error_bound()


def test_error_on_smooth_volumes_within_bound():
    dims = (20, 12, 9)
    coordinates = random_coordinates(12, dims, 2000)
    assert arithmetic.max_error(ramp, dims, coordinates) <= arithmetic.error_bound(1000)
    step = 32767 * 0.3 + 1
    assert arithmetic.max_error(wave, dims, coordinates) <= arithmetic.error_bound(step)


def test_bound_is_about_400_lsb():
    offset_error, weight_error = arithmetic.quantization_steps()
    assert offset_error <= 1 / 512
    assert weight_error <= 1 / 4096
    assert 400 < arithmetic.error_bound() < 410
