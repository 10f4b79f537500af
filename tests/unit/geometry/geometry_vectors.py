# ==========================================================================
# geometry_vectors.py   Rows and expected coordinates for the geometry bench
# ==========================================================================

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import envelope
import geometry
import near
from formats import FORMATS, RECIP

CAMERA_ROWS_MAX = 2048

ROW_FIELDS = (("a_x", "AX", "AXY"), ("a_y", "AY", "AXY"), ("a_z", "AZ", "AZ"),
              ("r_x", "RX", "RXY"), ("r_y", "RY", "RXY"), ("r_z", "RZ", "RZ_ROW"),
              ("t_x", "TX", "TXY"), ("t_y", "TY", "TXY"), ("t_z", "TZ", "TZ"),
              ("k_u", "KU", "K"), ("k_v", "KV", "K"), ("vref", "VREF", "VREF"))


def field(value, width):
    return int(value) & ((1 << width) - 1)


def envelope_row(rng, index):
    frame = envelope.random_frame(rng, index)
    registers = geometry.encode_frame(frame, FORMATS)
    y = int(rng.integers(0, envelope.DISPLAY_HEIGHT))
    rows = np.array([y], dtype=np.int64)
    coefficients = {name: int(value[0]) for name, value in
                    geometry.row_setup_fixed(registers, rows, FORMATS).items()}
    nodes = geometry.row_nodes(frame.mesh, rows)[0]
    return coefficients, registers, nodes


def random_row(rng):
    """Register values anywhere in their formats, to reach wrap and saturation."""
    coefficients = {}
    for _, name, fmt_name in ROW_FIELDS:
        signed, width, _ = FORMATS[fmt_name]
        coefficients[name] = int(geometry.wrap(rng.integers(0, 1 << width), FORMATS[fmt_name]))
    width = FORMATS["PRINCIPAL"][1]
    registers = {"PRINCIPAL_U": int(geometry.wrap(rng.integers(0, 1 << width), FORMATS["PRINCIPAL"])),
                 "PRINCIPAL_V": int(geometry.wrap(rng.integers(0, 1 << width), FORMATS["PRINCIPAL"]))}
    nodes = rng.integers(0, 1 << 16, 32)
    return coefficients, registers, nodes


def frame_row(frame, y):
    registers = geometry.encode_frame(frame, FORMATS)
    rows = np.array([y], dtype=np.int64)
    coefficients = {name: int(value[0]) for name, value in
                    geometry.row_setup_fixed(registers, rows, FORMATS).items()}
    return coefficients, registers


def directed_rows(rng):
    """Rows whose node depths include 0 and near values beside far ones, at Qz of 0, 1 LSB and below 0."""
    depths = [0, 1, 41, 205, 819]
    far = int(12.0 / envelope.DEPTH_LSB)
    nodes = np.array([depths[j // 2 % len(depths)] if j % 2 == 0 else far for j in range(32)])
    rows = []
    for offset in near.SIDEWAYS_OFFSETS:
        frame = near.sideways_frame(rng, offset, near.near_mesh(rng, 0.0))
        coefficients, registers = frame_row(frame, int(rng.integers(0, envelope.DISPLAY_HEIGHT)))
        for t_y, t_z in ((0, 0), (0, 1), (5000, -3000), (-5000, -1)):
            row = dict(coefficients, TY=t_y, TZ=t_z)
            rows.append((row, registers, nodes, envelope.DISPLAY_WIDTH))
        centred = dict(coefficients, TX=0, TY=0, TZ=0)
        rows.append((centred, registers, nodes, envelope.DISPLAY_WIDTH))

    # shutter terms present, Qz below 0 at the near nodes
    frame = envelope.random_frame(rng, 0)
    coefficients, registers = frame_row(frame, int(rng.integers(0, envelope.DISPLAY_HEIGHT)))
    rows.append((dict(coefficients, TZ=-(1 << 12)), registers, nodes, envelope.DISPLAY_WIDTH))
    return rows


def rule_misses(coefficients, registers, depth, u, v):
    """Pixels at d = 0 and Qz <= 1 LSB that miss the edge in the direction of Q, or the principal point."""
    uv_fraction = FORMATS["UV"][2]
    top = (1 << (FORMATS["UV"][1] - 1)) - 1
    cut = FORMATS["PRINCIPAL"][2] - uv_fraction
    shutter = coefficients["KU"] != 0 or coefficients["KV"] != 0
    if coefficients["TZ"] > 1:
        return 0
    misses = 0
    for axis, value, size, principal in (("X", u, envelope.CAMERA_WIDTH, "PRINCIPAL_U"),
                                         ("Y", v, CAMERA_ROWS_MAX, "PRINCIPAL_V")):
        q = coefficients["T" + axis] >> (FORMATS["TXY"][2] - FORMATS["QXY"][2])
        edge = 1 << (FORMATS["QXY"][2] - 8)
        at_camera = depth == 0
        if q >= edge:
            wrong = value < size << uv_fraction if shutter else value != top
        elif q <= -edge:
            wrong = value >= 0 if shutter else value != -top - 1
        elif q == 0 and not shutter:
            wrong = value != (registers[principal] + (1 << (cut - 1))) >> cut
        else:
            continue
        misses += int(np.count_nonzero(wrong & at_camera))
    return misses


def main():
    parser = argparse.ArgumentParser(description="Geometry bench vectors")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--full-rows", type=int, default=6)
    parser.add_argument("--short-rows", type=int, default=60)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    os.makedirs(arguments.output, exist_ok=True)

    rows = []
    for index in range(arguments.full_rows):
        rows.append(envelope_row(rng, index) + (envelope.DISPLAY_WIDTH,))
    directed = directed_rows(rng)
    first_directed = len(rows)
    rows += directed
    for index in range(arguments.short_rows):
        length = int(rng.integers(1, 400))
        if index % 2:
            rows.append(random_row(rng) + (length,))
        else:
            rows.append(envelope_row(rng, index) + (length,))

    table = geometry.reciprocal_table(RECIP)
    total = 0
    misses = 0
    with open(os.path.join(arguments.output, "rows.hex"), "w") as row_file, \
            open(os.path.join(arguments.output, "expected.hex"), "w") as expected_file:
        for index, (coefficients, registers, nodes, length) in enumerate(rows):
            blank = int(rng.integers(12, 40))
            words = [f"{length:x}", f"{blank:x}"]
            words += [f"{field(node, 16):x}" for node in nodes]
            for _, name, fmt_name in ROW_FIELDS:
                words.append(f"{field(coefficients[name], FORMATS[fmt_name][1]):x}")
            for name in ("PRINCIPAL_U", "PRINCIPAL_V"):
                words.append(f"{field(registers[name], FORMATS['PRINCIPAL'][1]):x}")
            row_file.write(" ".join(words) + "\n")

            x = np.arange(length, dtype=np.int64)
            depth = geometry.pixel_depth(np.asarray(nodes, dtype=np.int64), x)
            values = {name: np.int64(value) for name, value in coefficients.items()}
            out = geometry.pixel_fixed(values, registers, x, depth, FORMATS, RECIP, table)
            if first_directed <= index < first_directed + len(directed):
                misses += rule_misses(coefficients, registers, depth, out["u"], out["v"])
            for u, v in zip(out["u"], out["v"]):
                expected_file.write(f"{field(u, 19):05x} {field(v, 19):05x}\n")
            total += length
    print(f"{len(rows)} rows, {total} pixels, {len(directed)} directed rows")
    if misses:
        print(f"{misses} coordinates at d = 0 and Qz <= 1 LSB miss the edge or the principal point")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
