# ====================================================================
# test_memory.py
# Tests of the brick, bank and packet mapping
# ====================================================================

from model import arithmetic, memory
from model.workload import voxel_hash


def test_brick_fills_every_word_of_every_bank_once():
    seen = set()
    for slot in (0, 7, 15):
        for z in range(8):
            for y in range(8):
                for x in range(8):
                    bank, address, lane = memory.voxel_location(slot, x + 16, y + 8, z + 24)
                    assert slot * 16 <= address < slot * 16 + 16
                    seen.add((bank, address, lane))
    assert len(seen) == 3 * 512


def test_word_holds_same_parity_group():
    groups = {}
    for z in range(8):
        for y in range(8):
            for x in range(8):
                bank, address, lane = memory.voxel_location(3, x, y, z)
                groups.setdefault((bank, address), []).append((x, y, z, lane))
    for voxels in groups.values():
        assert len(voxels) == 4
        xs = sorted({v[0] for v in voxels})
        ys = sorted({v[1] for v in voxels})
        assert len({v[2] for v in voxels}) == 1
        assert xs[1] - xs[0] == 2 and ys[1] - ys[0] == 2
        assert xs[0] % 4 in (0, 1) and ys[0] % 4 in (0, 1)
        assert sorted(v[3] for v in voxels) == [0, 1, 2, 3]


def test_fill_beats_round_trip():
    brick = (2, 1, 3)
    image = {}
    for bank, address, word in memory.brick_image(voxel_hash, brick, 9):
        assert (bank, address) not in image
        image[(bank, address)] = word
    assert len(image) == 128
    for z in range(24, 32):
        for y in range(8, 16):
            for x in range(16, 24):
                bank, address, lane = memory.voxel_location(9, x, y, z)
                assert memory.lane_value(image[(bank, address)], lane) == voxel_hash(x, y, z)


def test_beat_layout():
    beats = memory.fill_beats(voxel_hash, (0, 0, 0))
    assert len(beats) == 32
    assert memory.beat_origin(0) == (0, 0, 0)
    assert memory.beat_origin(3) == (4, 4, 0)
    assert memory.beat_origin(29) == (4, 0, 7)
    assert (beats[29] >> (16 * (4 * 2 + 3))) & 0xFFFF == voxel_hash(7, 2, 7)
    for beat in range(32):
        banks = {bank for bank, _, _ in memory.beat_words(beat, beats[beat], 0)}
        assert banks == ({0, 1, 2, 3} if (beat // 4) % 2 == 0 else {4, 5, 6, 7})


def test_miss_address():
    dims = (20, 12, 9)
    assert memory.brick_counts(dims) == (3, 2, 2)
    assert memory.miss_address(0x12345400, dims, (0, 0, 0)) == 0x12345400
    assert memory.miss_address(0x12345400, dims, (2, 1, 1)) == 0x12345400 + 11 * 1024
    assert memory.miss_address(0xFFFFFC00, dims, (1, 0, 0)) == 0x00000000
    for index in range(12):
        brick = (index % 3, (index // 3) % 2, index // 6)
        address = memory.miss_address(0x12345400, dims, brick)
        assert memory.brick_at(0x12345400, dims, address) == brick


def test_config_packing():
    req_x, req_y, req_z = memory.pack_config(0x12345400, (20, 12, 9))
    assert (req_x, req_y, req_z) == (0x15013, 0x8D00B, 0x04008)
    assert memory.unpack_config(req_x, req_y, req_z) == (0x12345400, (20, 12, 9))
    assert memory.pack_config(0xFC000000, (4096, 1, 1)) == (0x00FFF, 0x00000, 0x3F000)
    assert memory.unpack_config(0xFFFFF, 0xFFFFF, 0xFFFFF) == (0xFFFFFC00, (4096, 4096, 4096))


def test_subfetch_takes_one_voxel_per_bank():
    dims = (20, 12, 9)
    for u in range(0, 20 * 256, 37):
        axes = arithmetic.sample_axes(dims, u, (u * 3) % (12 * 256), (u * 7) % (9 * 256))
        pairs = [axis[0] for axis in axes]
        for ax in (0, 1):
            for ay in (0, 1):
                for az in (0, 1):
                    corners = {
                        (pairs[0][ax][cx], pairs[1][ay][cy], pairs[2][az][cz])
                        for cx in (0, 1) for cy in (0, 1) for cz in (0, 1)
                    }
                    banks = [memory.bank_of(*corner) for corner in corners]
                    assert len(banks) == len(set(banks))
