# ====================================================================
# arithmetic.py
# Bit-exact tricubic filter arithmetic
# ====================================================================

FRACTION_BITS = 8
WEIGHT_SCALE = 6 << 24
G1_MULTIPLIER = 43691
VALUE_MAX = 65535


# --------------------------------------------------------------------
# Footprint and clamping
# --------------------------------------------------------------------

def clamp(n, dim_minus_one):
    return min(max(n, 0), dim_minus_one)


def axis_footprint(u, dim_minus_one):
    """Return ((inner, outer) of pair 0, (inner, outer) of pair 1) and the fraction."""
    i = u >> FRACTION_BITS
    fraction = u & 0xFF
    v0 = clamp(i - 1, dim_minus_one)
    v1 = clamp(i, dim_minus_one)
    v2 = clamp(i + 1, dim_minus_one)
    v3 = clamp(i + 2, dim_minus_one)
    return ((v1, v0), (v2, v3)), fraction


# --------------------------------------------------------------------
# Weights and offsets
# --------------------------------------------------------------------

def spline_integers(fraction):
    """W0, W3, S = W2 + W3 and D = W0 + W1, scaled by 6 * 2^24."""
    a = 256 - fraction
    w0 = a ** 3
    w3 = fraction ** 3
    s = -2 * fraction ** 3 + 768 * fraction ** 2 + 196608 * fraction + 16777216
    d = WEIGHT_SCALE - s
    return w0, w3, s, d


def axis_weights(fraction):
    """Return (g1, h0, h1) of one axis."""
    w0, w3, s, d = spline_integers(fraction)
    g1 = (s * G1_MULTIPLIER + (1 << 29)) >> 30
    h0 = (512 * w0 + d) // (2 * d)
    h1 = (512 * w3 + s) // (2 * s)
    return g1, h0, h1


# --------------------------------------------------------------------
# Lerp and weighted sum
# --------------------------------------------------------------------

def lerp(a, b, t):
    return (a * (256 - t) + b * t + 128) >> 8


def wsum(a, b, g):
    return (a * (4096 - g) + b * g + 2048) >> 12


def trilinear(corners, tx, ty, tz):
    """corners[cz * 4 + cy * 2 + cx] are UNORM16 voxels; returns the 18-bit T."""
    p = [lerp(corners[c] << 2, corners[c + 1] << 2, tx) for c in (0, 2, 4, 6)]
    q = [lerp(p[0], p[1], ty), lerp(p[2], p[3], ty)]
    return lerp(q[0], q[1], tz)


def tree(lookups, g1x, g1y, g1z):
    """lookups[(ax, ay, az)] are the eight T values; returns the UNORM16 result."""
    x_level = {}
    for az in (0, 1):
        for ay in (0, 1):
            x_level[(ay, az)] = wsum(lookups[(0, ay, az)], lookups[(1, ay, az)], g1x)
    y_level = [wsum(x_level[(0, az)], x_level[(1, az)], g1y) for az in (0, 1)]
    r = wsum(y_level[0], y_level[1], g1z)
    return unorm16(r)


def unorm16(r):
    return min((r + 2) >> 2, VALUE_MAX)


# --------------------------------------------------------------------
# Filter
# --------------------------------------------------------------------

def sample_axes(dims, x, y, z):
    """Per axis: the two pairs and (g1, h0, h1)."""
    axes = []
    for u, dim in zip((x, y, z), dims):
        pairs, fraction = axis_footprint(u, dim - 1)
        axes.append((pairs, axis_weights(fraction)))
    return axes


def filter(volume, dims, x, y, z):
    """Filtered UNORM16 value at the 12.8 coordinates (x, y, z)."""
    (pairs_x, weights_x), (pairs_y, weights_y), (pairs_z, weights_z) = sample_axes(dims, x, y, z)
    lookups = {}
    for az in (0, 1):
        for ay in (0, 1):
            for ax in (0, 1):
                corners = [
                    volume(pairs_x[ax][c & 1], pairs_y[ay][(c >> 1) & 1], pairs_z[az][c >> 2])
                    for c in range(8)
                ]
                lookups[(ax, ay, az)] = trilinear(
                    corners,
                    weights_x[1 + ax],
                    weights_y[1 + ay],
                    weights_z[1 + az],
                )
    return tree(lookups, weights_x[0], weights_y[0], weights_z[0])


# --------------------------------------------------------------------
# Float reference
# --------------------------------------------------------------------

def spline_float(t):
    return (
        (1 - t) ** 3 / 6,
        (3 * t ** 3 - 6 * t ** 2 + 4) / 6,
        (-3 * t ** 3 + 3 * t ** 2 + 3 * t + 1) / 6,
        t ** 3 / 6,
    )


def filter_float(volume, dims, x, y, z):
    """True tricubic B-spline at the same coordinates, in UNORM16 units."""
    taps = []
    for u, dim in zip((x, y, z), dims):
        i = u >> FRACTION_BITS
        weights = spline_float((u & 0xFF) / 256)
        taps.append([(clamp(i - 1 + k, dim - 1), weights[k]) for k in range(4)])
    total = 0.0
    for zv, wz in taps[2]:
        for yv, wy in taps[1]:
            for xv, wx in taps[0]:
                total += wx * wy * wz * volume(xv, yv, zv)
    return total


# --------------------------------------------------------------------
# Quantization bound
# --------------------------------------------------------------------

def quantization_steps():
    """Largest offset and tree weight errors over all 256 fractions."""
    offset_error = 0.0
    weight_error = 0.0
    for fraction in range(256):
        w0, w3, s, d = spline_integers(fraction)
        g1, h0, h1 = axis_weights(fraction)
        offset_error = max(offset_error, abs(h0 / 256 - w0 / d), abs(h1 / 256 - w3 / s))
        weight_error = max(weight_error, abs(g1 / 4096 - s / WEIGHT_SCALE))
    return offset_error, weight_error


def error_bound(step=VALUE_MAX):
    """Largest |filter - filter_float| in LSB for a volume whose neighbours differ by at most step.

    Every lerp sees two voxels at most one apart, every weighted sum two lookups
    less than two voxels apart, and the rounding adds 1/8 LSB for each of the six
    levels and 1/2 LSB at the output.
    """
    offset_error, weight_error = quantization_steps()
    lerp_part = 3 * offset_error * min(step, VALUE_MAX)
    sum_part = 3 * weight_error * min(2 * step, VALUE_MAX)
    return lerp_part + sum_part + 6 * 0.125 + 0.5


def max_error(volume, dims, coordinates):
    worst = 0.0
    for x, y, z in coordinates:
        worst = max(worst, abs(filter(volume, dims, x, y, z) - filter_float(volume, dims, x, y, z)))
    return worst
