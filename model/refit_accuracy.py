#!/usr/bin/env python3
import argparse
import cmath
import math
import multiprocessing
import os
import random
import sys

# One BLAS thread per worker, because OpenBLAS otherwise starts one per core in every process.
for name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[name] = "1"

import numpy  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from atc_model import basis  # noqa: E402
from atc_model import top  # noqa: E402
from gen_cases import pa_buffer, quantize  # noqa: E402

SEED = 20241
BOUND_STEPS = 1.5
BOUND_STEPS_BELOW_ONE = 3.0
MAX_PROCESSES = 4
STEP = 1.0 / 32768
COEF_STEP = 1.0 / 16384
COEF_LIMIT = 2.0

# (model, low, high): the level of the PA model's reference, or |fwd| of the memory polynomial.
# Above |fwd| 1, up to the 16-bit corner at 1.41, orders 3 and 5 saturate in Q1.15.
RANGES = [("pa", 0.12, 0.32), ("polynomial", 0.12, 0.32), ("polynomial", 0.25, 0.90),
          ("polynomial", 0.50, 0.95), ("polynomial", 0.90, 1.40)]

# Memory polynomial: tap-0 linear coefficient and the bound on each part of the others. Above
# |fwd| 1 they are smaller, so that the reference stays mostly inside 16 bits.
POLYNOMIAL_COEFFICIENTS = {False: (0.5, 0.04), True: (0.4, 0.02)}


# SAMPLE SETS

def polynomial_buffer(rng, low, high):
    """Forward samples of uniform magnitude and random phase, reference a memory polynomial of them."""
    linear, bound = POLYNOMIAL_COEFFICIENTS[high > 1.0]
    coefficients = [[complex(rng.uniform(-bound, bound), rng.uniform(-bound, bound)) for _ in range(4)]
                    for _ in range(3)]
    coefficients[0][0] = linear
    load = cmath.rect(rng.uniform(0.0, 0.5), rng.uniform(-math.pi, math.pi))

    forward = []
    for _ in range(1024 + 3):
        value = cmath.rect(rng.uniform(low, high), rng.uniform(-math.pi, math.pi))
        forward.append(complex(quantize(value.real), quantize(value.imag)) * STEP)

    samples = []
    for n in range(3, len(forward)):
        reference = 0j
        for order in range(3):
            for tap in range(4):
                x = forward[n - tap]
                reference += coefficients[order][tap] * x * abs(x) ** (2 * order)
        noise = complex(rng.gauss(0, 2e-4), rng.gauss(0, 2e-4))
        reverse = load * forward[n] + noise
        samples.append((quantize(reference.real), quantize(reference.imag),
                        quantize(forward[n].real), quantize(forward[n].imag),
                        quantize(reverse.real), quantize(reverse.imag)))
    return samples


def make_case(model, low, high, unity, seed):
    """Samples and INV_GAIN (i, q in Q2.14) of one set."""
    rng = random.Random(seed)
    if model == "pa":
        gain = rng.uniform(1.3, 1.7)
        load = cmath.rect(rng.uniform(0.1, 0.5), rng.uniform(-math.pi, math.pi))
        samples = pa_buffer(rng, gain, load, rng.uniform(low, high))
        inverse = cmath.rect(rng.uniform(0.8, 1.2) / gain, rng.uniform(-math.pi, math.pi))
    else:
        samples = polynomial_buffer(rng, low, high)

        # Kept below 1.0 so that |x| stays inside the range drawn for |fwd|.
        inverse = cmath.rect(rng.uniform(0.9, 1.0), rng.uniform(-math.pi, math.pi))
    if unity:
        return samples, (0x4000, 0)
    return samples, (round(inverse.real * 16384), round(inverse.imag * 16384))


# MEASUREMENT

def written_set(samples, inv_gain):
    """The set the block writes for one capture on branch 0, or None if it writes none."""
    block = top.Block()
    gain_word = (top.to_unsigned(inv_gain[1], 16) << 16) | top.to_unsigned(inv_gain[0], 16)
    block.reg_write(top.INV_GAIN, gain_word)
    result = block.capture(0, samples)
    if result.low_signal:
        return None
    block.finish_refit(result)
    if block.result != top.RESULT_DONE:
        return None

    beats = block.coef_read(top.region_of(result.old_state))
    coefficients = []
    for beat in beats:
        for word in (beat & 0xFFFFFFFF, beat >> 32):
            coefficients.append(complex(top.to_signed(word, 16), top.to_signed(word >> 16, 16)))
    return numpy.array(coefficients) * COEF_STEP


def rms_steps(columns, difference):
    error = columns @ difference / STEP
    return math.sqrt(numpy.mean(numpy.abs(error) ** 2))


def measure(case):
    """(outcome, rms of the set, rms of c_ls rounded to Q2.14), both in Q1.15 steps."""
    samples, inv_gain = make_case(*case)
    coefficients = written_set(samples, inv_gain)
    if coefficients is None:
        return "skipped", 0.0, 0.0

    shift = basis.Q922_SHIFT
    rows = basis.basis_rows(samples, inv_gain[0], inv_gain[1])
    matrix = numpy.array([[complex(i >> shift, q >> shift) for i, q in row] for row in rows]) * STEP
    columns = matrix[:, :12]
    target = matrix[:, 12]
    exact, _, rank, _ = numpy.linalg.lstsq(columns, target, rcond=None)
    if rank != 12:
        raise ValueError(f"basis of rank {rank} for a written set")

    rounded = (numpy.clip(numpy.round(exact.real / COEF_STEP), -32768, 32767)
               + 1j * numpy.clip(numpy.round(exact.imag / COEF_STEP), -32768, 32767)) * COEF_STEP
    fitted = rms_steps(columns, coefficients - exact)
    quantized = rms_steps(columns, rounded - exact)
    if not (math.isfinite(fitted) and math.isfinite(quantized)):
        raise ValueError("rms is not finite")

    # A c_ls beyond the Q2.14 range cannot be written, so the error there measures the format,
    # not the solver. Such sets are counted apart.
    largest = max(numpy.abs(exact.real).max(), numpy.abs(exact.imag).max())
    if largest >= COEF_LIMIT:
        return "outside", fitted, quantized
    return "written", fitted, quantized


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sets", type=int, default=512, help="sets drawn per range")
    parser.add_argument("--processes", type=int, default=MAX_PROCESSES)
    arguments = parser.parse_args()
    if arguments.sets < 32:
        sys.exit("error: at least 32 sets per range are needed")

    # INV_GAIN 1.0 on every other set
    rng = random.Random(SEED)
    cases = [(model, low, high, index % 2 == 0, rng.getrandbits(32))
             for model, low, high in RANGES for index in range(arguments.sets)]
    processes = max(1, min(arguments.processes, MAX_PROCESSES))
    with multiprocessing.Pool(processes) as pool:
        results = pool.map(measure, cases, chunksize=4)

    # TABLE
    print(f"{'model':<11} {'level':<10} {'sets':>5} {'skipped':>8} {'outside':>8} {'worst':>6} "
          f"{'mean':>6} {'> 1.5':>6} {'> 3':>5} {'rounded':>8}")
    for number, (model, low, high) in enumerate(RANGES):
        chosen = results[number * arguments.sets:(number + 1) * arguments.sets]
        written = [(fitted, quantized) for outcome, fitted, quantized in chosen if outcome == "written"]
        skipped = sum(outcome == "skipped" for outcome, _, _ in chosen)
        outside = sum(outcome == "outside" for outcome, _, _ in chosen)
        if len(written) < 32:
            sys.exit(f"error: only {len(written)} written sets for {model} {low:.2f}-{high:.2f}")
        fitted = [value for value, _ in written]
        worst_rounded = max(value for _, value in written)
        above = sum(value > BOUND_STEPS for value in fitted)
        above_three = sum(value > BOUND_STEPS_BELOW_ONE for value in fitted)
        print(f"{model:<11} {low:.2f}-{high:.2f} {len(written):>5} {skipped:>8} {outside:>8} "
              f"{max(fitted):>6.2f} {sum(fitted) / len(fitted):>6.2f} {above:>6} {above_three:>5} "
              f"{worst_rounded:>8.2f}")


if __name__ == "__main__":
    main()
