# ====================================================================
# workload.py
# Sustained ray-marching workload and test volume
# ====================================================================

WORKLOAD_SEED = 0x2F6B3A91
WORKLOAD_DIMS = (32, 16, 16)
WORKLOAD_BASE = 0x00100000
WORKLOAD_SAMPLES = 2000

PACKET_SIDE = 4
ONE = 256
SHELL_LOW = 253 * 253
SHELL_HIGH = 256 * 256


# --------------------------------------------------------------------
# Test volume
# --------------------------------------------------------------------

def voxel_hash(x, y, z):
    """UNORM16 value of voxel (x, y, z), defined for every coordinate."""
    h = ((x * 73856093) ^ (y * 19349663) ^ (z * 83492791)) & 0xFFFFFFFF
    h ^= h >> 13
    h = (h * 0x5BD1E995) & 0xFFFFFFFF
    h ^= h >> 15
    return h & 0xFFFF


# --------------------------------------------------------------------
# Random source
# --------------------------------------------------------------------

class Xorshift32:
    def __init__(self, seed):
        if seed & 0xFFFFFFFF == 0:
            raise ValueError("seed must be nonzero")
        self.state = seed & 0xFFFFFFFF

    def next(self):
        s = self.state
        s ^= (s << 13) & 0xFFFFFFFF
        s ^= s >> 17
        s ^= (s << 5) & 0xFFFFFFFF
        self.state = s
        return s

    def below(self, n):
        return self.next() % n


# --------------------------------------------------------------------
# Ray packets
# --------------------------------------------------------------------

def draw_direction(rng):
    """A step of 253/256 to 1 voxel in 12.8, drawn by rejection from a cube."""
    while True:
        step = [rng.below(2 * ONE + 1) - ONE for _ in range(3)]
        length = sum(c * c for c in step)
        if SHELL_LOW <= length <= SHELL_HIGH:
            return step


def inside(position, dims):
    return all(0 <= u <= (dim - 1) * ONE for u, dim in zip(position, dims))


def packet(rng, dims):
    """The samples of one 4x4 packet, in issue order."""
    step = draw_direction(rng)
    major = max(range(3), key=lambda axis: (abs(step[axis]), -axis))
    across = [axis for axis in range(3) if axis != major]

    # Entry face of the dominant axis
    start = [0, 0, 0]
    start[major] = 0 if step[major] > 0 else (dims[major] - 1) * ONE
    for axis in across:
        start[axis] = rng.below((dims[axis] - PACKET_SIDE) * ONE + 1)

    origins = []
    for j in range(PACKET_SIDE):
        for i in range(PACKET_SIDE):
            origin = list(start)
            origin[across[0]] += i * ONE
            origin[across[1]] += j * ONE
            origins.append(origin)

    samples = []
    for k in range(1 << 12):
        positions = [[o + k * s for o, s in zip(origin, step)] for origin in origins]
        live = [p for p in positions if inside(p, dims)]
        if not live:
            break
        samples.extend(tuple(p) for p in live)
    return samples


def ray_samples(seed=WORKLOAD_SEED, dims=WORKLOAD_DIMS, count=WORKLOAD_SAMPLES):
    """Whole packets until at least count samples; tag is the sample number mod 256."""
    rng = Xorshift32(seed)
    samples = []
    while len(samples) < count:
        samples.extend(packet(rng, dims))
    return [(x, y, z, index & 0xFF) for index, (x, y, z) in enumerate(samples)]
