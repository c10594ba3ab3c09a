# ====================================================================
# test_golden.py
# Committed golden vectors match their generator
# ====================================================================

import pytest

from model import arithmetic, golden, memory
from model.workload import voxel_hash

SIZE_LIMIT = 100 * 1024


@pytest.mark.parametrize("name", [golden.FILTER_FILE, golden.WORKLOAD_FILE])
def test_file_matches_generator(name):
    path = golden.CASES / name
    assert path.exists(), f"{path} missing, run python3 -m model.golden"
    assert path.read_text().splitlines() == golden.generated()[name]
    assert path.stat().st_size < SIZE_LIMIT


def test_filter_vectors_reproduce():
    dims = None
    count = 0
    for line in (golden.CASES / golden.FILTER_FILE).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "config":
            _, dims = memory.unpack_config(*(int(f, 16) for f in fields[1:]))
            continue
        x, y, z, tag, value = (int(f, 16) for f in fields)
        assert arithmetic.filter(voxel_hash, dims, x, y, z) == value
        count += 1
    assert 250 <= count <= 500
