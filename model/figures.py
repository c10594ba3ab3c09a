# ====================================================================
# figures.py
# Prints the reference model's estimates
# ====================================================================

import math
import random
import sys

from model import arithmetic, pipeline, workload

ERROR_SAMPLES = 4000
RANDOM_POSITIONS = 20000
TARGET = 6.0


def smooth_wave(x, y, z):
    return int(32767.5 + 32767 * math.sin(0.3 * x) * math.cos(0.25 * y + 0.2 * z))


def section(title):
    print()
    print(title)
    print("-" * len(title))


# --------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------

def arithmetic_figures():
    section("Quantization against the float B-spline")
    offset_error, weight_error = arithmetic.quantization_steps()
    print(f"largest offset error        {offset_error * 256:.4f} / 256")
    print(f"largest tree weight error   {weight_error * 4096:.4f} / 4096")
    dims = (20, 12, 9)
    rng = random.Random(1)
    coordinates = [tuple(rng.randrange(dim * 256) for dim in dims) for _ in range(ERROR_SAMPLES)]
    print(f"{'volume':<24}{'step':>8}{'bound':>10}{'measured':>10}")
    for name, volume, step in (
        ("hash (noise)", workload.voxel_hash, 65535),
        ("wave", smooth_wave, 9831),
        ("ramp 1000/700/300", lambda x, y, z: 1000 * x + 700 * y + 300 * z, 1000),
    ):
        measured = arithmetic.max_error(volume, dims, coordinates)
        print(f"{name:<24}{step:>8}{arithmetic.error_bound(step):>10.2f}{measured:>10.2f}")

    section("Fraction sweep")
    sweep = [arithmetic.axis_weights(fraction) for fraction in range(256)]
    print(f"g1 {min(s[0] for s in sweep)} to {max(s[0] for s in sweep)}, "
          f"h0 {min(s[1] for s in sweep)} to {max(s[1] for s in sweep)}, "
          f"h1 {min(s[2] for s in sweep)} to {max(s[2] for s in sweep)}")


# --------------------------------------------------------------------
# Latency
# --------------------------------------------------------------------

def latency_figures():
    section("Aligned resident sample, edges after the request handshake")
    cases = (
        ("2 engines", pipeline.aligned_latency(2)),
        ("4 engines", pipeline.aligned_latency(4)),
        ("2 engines, held word", pipeline.aligned_latency(2, held_word=True)),
    )
    print(f"{'stage':<18}" + "".join(f"{name:>22}" for name, _ in cases))
    for stage in cases[0][1]:
        print(f"{stage:<18}" + "".join(f"{edges[stage]:>22}" for _, edges in cases))


# --------------------------------------------------------------------
# Bank words for random positions
# --------------------------------------------------------------------

def random_position_figures():
    section("Random positions, no reuse")
    dims = (256, 256, 256)
    rng = random.Random(2)
    words = 0
    worst_eight = 0
    bricks = 0
    for _ in range(RANDOM_POSITIONS):
        point = [rng.randrange(16 * 256, 240 * 256) for _ in dims]
        axes = [pairs for pairs, _ in arithmetic.sample_axes(dims, *point)]
        brick_set = pipeline.sample_bricks(axes)
        slots = {brick: slot for slot, brick in enumerate(brick_set.values())}
        counts = [len(bank) for bank in pipeline.bank_words(axes, slots)]
        words += sum(counts)
        worst_eight += max(counts) == 8
        bricks += len(brick_set)
    print(f"words per bank and sample   {words / RANDOM_POSITIONS / 8:.3f}")
    print(f"worst bank needs 8 words    {worst_eight / RANDOM_POSITIONS:.3f} of samples")
    print(f"bricks per sample           {bricks / RANDOM_POSITIONS:.3f}")


# --------------------------------------------------------------------
# Sustained workload
# --------------------------------------------------------------------

def workload_figures():
    section("Sustained workload")
    print(f"volume {workload.WORKLOAD_DIMS}, seed {workload.WORKLOAD_SEED:#010x}, "
          f"{len(workload.ray_samples())} samples")
    header = (f"{'engines':>8}{'entries':>8}{'clocks':>8}{'per sample':>12}{'no miss':>9}"
              f"{'reads':>8}{'held':>7}{'words':>7}{'worst':>7}{'misses':>8}{'entry wait':>12}"
              f"{'pin wait':>10}{'exact':>7}")
    print(header)
    passed = True
    for engines in (2, 4):
        for entries in (2, 3, 4):
            model, results = pipeline.run_workload(engines, entries)
            stats = model.stats
            exact = all(
                sample.value == arithmetic.filter(
                    workload.voxel_hash, workload.WORKLOAD_DIMS,
                    sample.request.x, sample.request.y, sample.request.z)
                for sample in results
            )
            no_miss = (stats.clocks - stats.miss_stall_edges) / stats.samples
            print(f"{engines:>8}{entries:>8}{stats.clocks:>8}{stats.clocks_per_sample:>12.3f}{no_miss:>9.3f}"
                  f"{stats.reads_per_sample:>8.2f}{stats.held_hits / stats.samples:>7.2f}"
                  f"{stats.words / stats.samples / 8:>7.2f}{stats.worst_bank_words / stats.samples:>7.2f}{stats.misses:>8}"
                  f"{stats.lookup_wait_entry:>12}{stats.lookup_wait_pins:>10}{'yes' if exact else 'NO':>7}")
            passed &= exact
            if entries == 4:
                passed &= stats.clocks_per_sample <= TARGET
    return passed


def main():
    arithmetic_figures()
    latency_figures()
    random_position_figures()
    passed = workload_figures()
    print()
    print("FIGURES PASS" if passed else "FIGURES FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
