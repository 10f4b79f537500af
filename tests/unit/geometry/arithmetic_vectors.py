# ==========================================================================
# arithmetic_vectors.py   Reciprocal and rounding cases for the arithmetic bench
# ==========================================================================

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import geometry
from formats import FORMATS, RECIP


def mask(value, width):
    return int(value) & ((1 << width) - 1)


def signed_values(rng, fmt, count):
    _, width, _ = fmt
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    edges = [low, low + 1, -1, 0, 1, high - 1, high]
    return np.concatenate([np.array(edges, dtype=np.int64),
                           rng.integers(low, high + 1, count, dtype=np.int64)])


def reciprocal_cases(rng, count):
    _, width, fraction = FORMATS["QZ"]
    powers = [1 << k for k in range(width - 1)]
    around = [p + d for p in powers for d in (-1, 1)]
    logs = np.exp2(rng.uniform(0, width - 1, count)).astype(np.int64)
    values = np.concatenate([signed_values(rng, FORMATS["QZ"], count),
                             np.array(powers + around, dtype=np.int64), logs])
    values = np.clip(values, -(1 << (width - 1)), (1 << (width - 1)) - 1)
    table = geometry.reciprocal_table(RECIP)
    mantissa, scale = geometry.reciprocal_scaled(values, fraction, FORMATS["RECIP"][2], RECIP, table)
    return values, mantissa, scale


def reciprocal_misses(values, mantissa, scale):
    """Qz <= 0 must give the reciprocal of 1 LSB, and that must lie within 2^-16 of 2^F_QZ."""
    fraction = FORMATS["QZ"][2]
    value = mantissa.astype(np.float64) * 2.0 ** (scale - FORMATS["RECIP"][2])
    smallest = value[values == 1]
    misses = int(np.count_nonzero(np.abs(smallest / 2.0 ** fraction - 1) > 2.0 ** -16))
    misses += int(np.count_nonzero(value[values <= 0] != smallest[0]))
    return misses


def round_cases(rng, count):
    position = signed_values(rng, FORMATS["UVP"], count)
    slope = signed_values(rng, FORMATS["K"], count)
    dv = signed_values(rng, FORMATS["DV"], count)
    size = min(len(position), len(slope), len(dv))
    position, slope, dv = position[:size], slope[:size], dv[:size]

    # Sums just below the top and bottom of UVC, where rounding saturates
    _, uvc_width, uvc_fraction = FORMATS["UVC"]
    uvp_fraction = FORMATS["UVP"][2]
    top = int(geometry.align((1 << (uvc_width - 1)) - 1, uvc_fraction, uvp_fraction))
    near = np.arange(-40, 1, dtype=np.int64)
    position = np.concatenate([position, top + near, -top - 1 - near])
    zeros = np.zeros(2 * near.size, dtype=np.int64)
    slope = np.concatenate([slope, zeros])
    dv = np.concatenate([dv, zeros])

    k_fraction = FORMATS["K"][2] + FORMATS["DV"][2]
    uc = geometry.fixed_result([(position, uvp_fraction), (slope * dv, k_fraction)], FORMATS["UVC"], "uc",
                               saturated=True)
    return position, slope, dv, geometry.round_coordinate(uc, uvc_fraction)


def main():
    parser = argparse.ArgumentParser(description="Arithmetic bench vectors")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--count", type=int, default=100000)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    os.makedirs(arguments.output, exist_ok=True)

    values, mantissa, scale = reciprocal_cases(rng, arguments.count)
    misses = reciprocal_misses(values, mantissa, scale)
    with open(os.path.join(arguments.output, "reciprocal.hex"), "w") as handle:
        handle.write(f"{len(values):x}\n")
        for q, m, k in zip(values, mantissa, scale):
            handle.write(f"{mask(q, FORMATS['QZ'][1]):x} {int(m):x} {int(k):x}\n")

    position, slope, dv, rounded = round_cases(rng, arguments.count)
    with open(os.path.join(arguments.output, "round.hex"), "w") as handle:
        handle.write(f"{len(position):x}\n")
        for columns in zip(position, slope, dv, rounded):
            widths = (FORMATS["UVP"][1], FORMATS["K"][1], FORMATS["DV"][1], FORMATS["UV"][1])
            handle.write(" ".join(f"{mask(value, width):x}" for value, width in zip(columns, widths)) + "\n")
    print(f"{len(values)} reciprocals, {len(position)} roundings")
    if misses:
        print(f"{misses} reciprocals at Qz <= 1 LSB differ from 2^{FORMATS['QZ'][2]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
