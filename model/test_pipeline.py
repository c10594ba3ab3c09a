# ====================================================================
# test_pipeline.py
# Tests of the pipeline, bank schedule and brick cache
# ====================================================================

import random

import pytest

from model import arithmetic, pipeline, workload
from model.pipeline import ConfigRequest, Pipeline, RequestSource, SampleRequest, VolumeMemory
from model.workload import voxel_hash

LATENCY_LIMIT = 26
TARGET_CLOCKS_PER_SAMPLE = 6.0


def run(volumes, requests, **options):
    memory_model = VolumeMemory()
    for base, dims in volumes:
        memory_model.add(base, dims, voxel_hash)
    model = Pipeline(**options, memory_source=memory_model)
    return model, model.run(RequestSource(requests))


def expected(dims, sample):
    request = sample.request
    return arithmetic.filter(voxel_hash, dims, request.x, request.y, request.z)


def random_samples(seed, dims, count, tag=0):
    rng = random.Random(seed)
    return [
        SampleRequest(*(rng.randrange(dim * 256) for dim in dims), (tag + n) & 0xFF)
        for n in range(count)
    ]


# --------------------------------------------------------------------
# Latency
# --------------------------------------------------------------------

def test_aligned_latency_edge_by_edge():
    edges = pipeline.aligned_latency(2)
    assert edges == {
        "request": 0,
        "lookup": 1,
        "issue": 2,
        "lists": 3,
        "first_address": 4,
        "sram": 5,
        "read_return": 6,
        "buffer": 7,
        "first_pair": 8,
        "last_pair": 11,
        "result_register": 24,
        "result_taken": 25,
    }


def test_aligned_latency_at_four_engines():
    assert pipeline.aligned_latency(4)["result_taken"] == 23


def test_held_word_first_costs_one_clock():
    edges = pipeline.aligned_latency(2, held_word=True)
    assert edges["first_pair"] == 9
    assert edges["result_taken"] == LATENCY_LIMIT


# --------------------------------------------------------------------
# Sustained workload
# --------------------------------------------------------------------

@pytest.mark.parametrize("engines", [2, 4])
def test_workload_meets_target_and_is_bit_exact(engines):
    model, results = pipeline.run_workload(engines, 4)
    assert [sample.number for sample in results] == list(range(len(results)))
    for sample in results:
        assert sample.value == expected(workload.WORKLOAD_DIMS, sample)
    assert model.stats.misses == 16
    assert model.stats.clocks_per_sample <= TARGET_CLOCKS_PER_SAMPLE


# --------------------------------------------------------------------
# Faces, clamping and configuration
# --------------------------------------------------------------------

@pytest.mark.parametrize("dims", [(1, 1, 1), (1, 5, 2), (2, 3, 9), (20, 12, 9)])
def test_clamped_volumes(dims):
    requests = [ConfigRequest.volume(0x4000, dims)]
    rng = random.Random(sum(dims))
    edge_values = [0, 0x80, 0xFF, 0xFFFFF]
    for n in range(150):
        requests.append(SampleRequest(
            *(rng.choice(edge_values + [rng.randrange(dim * 256)]) for dim in dims), n & 0xFF))
    _, results = run([(0x4000, dims)], requests)
    assert len(results) == 150
    for sample in results:
        assert sample.value == expected(dims, sample)


def test_configuration_in_traffic():
    first = (0x10000, (20, 12, 9))
    second = (0x80000, (9, 17, 6))
    requests = [ConfigRequest.volume(*first)]
    requests += random_samples(1, first[1], 40)
    requests.append(ConfigRequest.volume(*second))
    requests += random_samples(2, second[1], 40, tag=40)
    requests.append(ConfigRequest.volume(*first))
    requests += random_samples(3, first[1], 40, tag=80)
    _, results = run([first, second], requests)
    assert len(results) == 120
    for sample in results:
        dims = second[1] if 40 <= sample.number < 80 else first[1]
        assert sample.value == expected(dims, sample)


# --------------------------------------------------------------------
# Stalls, misses and thrashing
# --------------------------------------------------------------------

def test_result_back_pressure():
    dims = (20, 12, 9)
    rng = random.Random(5)
    pattern = [rng.random() < 0.3 for _ in range(100000)]
    requests = [ConfigRequest.volume(0, dims)] + random_samples(6, dims, 300)
    model, results = run([(0, dims)], requests, result_ready=lambda edge: pattern[edge])
    assert model.stats.max_result_queue <= pipeline.RESULT_QUEUE
    assert model.stats.result_stall_edges > 0
    for sample in results:
        assert sample.value == expected(dims, sample)


def test_thrashing_volume():
    dims = (64, 64, 64)
    requests = [ConfigRequest.volume(0x100000, dims)] + random_samples(8, dims, 200)
    slow_miss = lambda edge: edge % 7 == 0
    model, results = run([(0x100000, dims)], requests, miss_ready=slow_miss, engines=4)
    assert model.stats.misses > 100
    for sample in results:
        assert sample.value == expected(dims, sample)


def test_pin_limit_holds_back_samples():
    dims = (64, 64, 64)
    corners = [SampleRequest(8 * bx * 256 - 0x80, 8 * by * 256 - 0x80, 8 * bz * 256 - 0x80, 0)
               for bx in (1, 3, 5) for by in (1, 3, 5) for bz in (1, 3, 5)]
    requests = [ConfigRequest.volume(0, dims)] + corners * 2
    model, results = run([(0, dims)], requests)
    assert model.stats.lookup_wait_pins > 0
    for sample in results:
        assert sample.value == expected(dims, sample)


def test_refill_of_a_held_slot():
    # The x-parity 1 banks read nothing in the one-voxel-wide volume, so they still
    # hold slot 0's words of the first volume when slot 0 is refilled.
    first = (0, (16, 8, 8))
    narrow = (0x40000, (1, 8, 120))
    requests = [ConfigRequest.volume(*first), SampleRequest(5 * 256, 5 * 256, 5 * 256, 0)]
    requests.append(ConfigRequest.volume(*narrow))
    requests += [SampleRequest(0, 4 * 256, (8 * k + 4) * 256, 1 + k) for k in range(15)]
    requests.append(ConfigRequest.volume(*first))
    requests.append(SampleRequest(13 * 256, 5 * 256, 5 * 256, 16))
    model, results = run([first, narrow], requests)
    assert model.tags[0] == (1, 0, 0)
    for sample in results:
        dims = narrow[1] if 1 <= sample.number <= 15 else first[1]
        assert sample.value == expected(dims, sample)
