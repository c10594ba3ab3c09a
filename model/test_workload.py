# ====================================================================
# test_workload.py
# Tests of the sustained workload generator
# ====================================================================

from model import arithmetic, workload
from model.pipeline import sample_bricks


def test_xorshift_reference_values():
    rng = workload.Xorshift32(workload.WORKLOAD_SEED)
    assert [rng.next() for _ in range(4)] == [0x4F1EEF2D, 0xCD9BCC50, 0x36235D58, 0xEC86001C]


def test_first_packet():
    rng = workload.Xorshift32(workload.WORKLOAD_SEED)
    assert workload.draw_direction(rng) == [-198, 92, 129]
    samples = workload.ray_samples()
    assert samples[:3] == [(7936, 847, 857, 0), (7936, 1103, 857, 1), (7936, 1359, 857, 2)]
    assert samples[16] == (7738, 939, 986, 16)


def test_stream_size_and_region():
    samples = workload.ray_samples()
    assert len(samples) == 2104
    bricks = set()
    for x, y, z, tag in samples:
        assert workload.inside((x, y, z), workload.WORKLOAD_DIMS)
        axes = [pairs for pairs, _ in arithmetic.sample_axes(workload.WORKLOAD_DIMS, x, y, z)]
        bricks.update(sample_bricks(axes).values())
    assert len(bricks) == 16


def test_packet_rays_are_one_voxel_apart():
    rng = workload.Xorshift32(workload.WORKLOAD_SEED)
    samples = workload.packet(rng, workload.WORKLOAD_DIMS)
    first_step = samples[:16]
    for ray in range(16):
        i, j = ray % 4, ray // 4
        offset = [a - b for a, b in zip(first_step[ray], first_step[0])]
        assert sorted(abs(c) for c in offset) == sorted([0, 256 * i, 256 * j])


def test_step_length_is_one_voxel():
    rng = workload.Xorshift32(99)
    for _ in range(200):
        step = workload.draw_direction(rng)
        length = sum(c * c for c in step) ** 0.5
        assert 253 <= length <= 256
