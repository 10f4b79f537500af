# ==========================================================================
# row_setup_vectors.py   Raster, mesh and expected rows for the row setup bench
# ==========================================================================

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import envelope
import geometry
import ptc_model
from formats import FORMATS, RECIP

# Reset release and the first cycle with traffic, as in the bench
RELEASE = 10
SETTLED = RELEASE + 8

ROW_FIELDS = (("AX", "AXY"), ("AY", "AXY"), ("AZ", "AZ"), ("RX", "RXY"), ("RY", "RXY"),
              ("RZ", "RZ_ROW"), ("TX", "TXY"), ("TY", "TXY"), ("TZ", "TZ"),
              ("KU", "K"), ("KV", "K"), ("VREF", "VREF"))

ACTIVE_FIELDS = ["TAU_BASE", "TAU_STEP", "VREF_BASE", "VREF_STEP", "PRINCIPAL_U",
                 "PRINCIPAL_V", "DEPTH_DEFAULT"]
ACTIVE_FIELDS += ["P0_" + name for name in geometry.POSE_NAMES]
ACTIVE_FIELDS += ["P1_" + name for name in geometry.POSE_NAMES]


def mask(value, width):
    return int(value) & ((1 << width) - 1)


class Raster:
    """Builds the de and vsync waveform one event at a time."""

    def __init__(self):
        self.de = []
        self.vsync = []

    @property
    def cycle(self):
        return len(self.de)

    def idle(self, count):
        self.de += [0] * count
        self.vsync += [0] * count

    def vsync_pulse(self, width=3):
        self.de += [0] * width
        self.vsync += [1] * width

    def row(self, length, blank):
        self.idle(blank)
        self.de += [1] * length
        self.vsync += [0] * length


def envelope_set(rng, index):
    frame = envelope.random_frame(rng, index)
    registers = geometry.encode_frame(frame, FORMATS)
    registers["TAU_BASE"] = int(rng.integers(0, 1 << 25))
    registers["TAU_STEP"] = int(rng.integers(0, 1 << 16))
    registers["DEPTH_DEFAULT"] = int(rng.integers(0, 1 << 16))
    registers["FALLBACK"] = 0
    registers["ENABLE"] = 1
    return registers


def random_set(rng):
    """Every geometry register anywhere in its range, for wrap and saturation."""
    # FALLBACK never reaches the row setup, and takes no draw
    registers = {"TAU_BASE": int(rng.integers(0, 1 << 25)), "TAU_STEP": int(rng.integers(0, 1 << 16)),
                 "DEPTH_DEFAULT": int(rng.integers(0, 1 << 16)), "FALLBACK": 0, "ENABLE": 1}
    for _, (name, signed, width) in ptc_model.register_map(FORMATS).items():
        if name not in registers:
            registers[name] = ptc_model.store_value(int(rng.integers(0, 1 << width)), signed, width)
    return registers


def mesh_beats(rng, mesh, start, spacing=1, count=256):
    """Beats of one mesh offered from `start`, `spacing` cycles apart."""
    flat = mesh.reshape(-1)
    beats = []
    for k in range(count):
        data = 0
        for lane in range(4):
            data |= int(flat[4 * k + lane]) << (16 * lane)
        beats.append((start + k * spacing, 1 if k == 0 else 0, data))
    return beats


def random_mesh(rng):
    return rng.integers(0, 1 << 16, size=(32, 32)).astype(np.int64)


def build(rng):
    raster = Raster()
    raster.idle(60)
    commits = {}
    mesh = []
    sets = [envelope_set(rng, 0), random_set(rng), envelope_set(rng, 3)]

    # Frame 1: no mesh yet, so depths are DEPTH_DEFAULT; blanking around 96
    commits[raster.cycle] = sets[0]
    raster.vsync_pulse()
    raster.row(30, 100)
    for blank in (96, 95, 97, 96, 10, 1, 150, 96, 95, 95, 200, 2):
        raster.row(int(rng.integers(1, 40)), blank)
    mesh += mesh_beats(rng, random_mesh(rng), raster.cycle + 5)
    raster.idle(400)

    # Frame 2: the mesh swaps in, every row of the 12-bit count
    commits[raster.cycle] = sets[1]
    raster.vsync_pulse()
    raster.row(2, 97)
    for row in range(1, 3400):
        raster.row(int(rng.integers(1, 4)), 96)
    raster.idle(120)

    # Frames 3 onwards: mesh completions on and around the vsync
    for offset in (-3, -2, -1, 0, 1, 2):
        vsync_cycle = raster.cycle + 400
        mesh += mesh_beats(rng, random_mesh(rng), vsync_cycle + offset - 255)
        raster.idle(400)
        if offset == 0:
            commits[raster.cycle] = sets[2]
        raster.vsync_pulse()
        raster.row(5, 120)
        for _ in range(int(rng.integers(3, 12))):
            raster.row(int(rng.integers(1, 30)), int(rng.choice([96, 120, 300])))

    # An incomplete mesh, restarted, and frames without a new mesh
    start = raster.cycle + 20
    mesh += mesh_beats(rng, random_mesh(rng), start, count=200)
    mesh += mesh_beats(rng, random_mesh(rng), start + 300)
    for _ in range(3):
        raster.idle(700)
        raster.vsync_pulse()
        raster.row(8, 100)
        for _ in range(4):
            raster.row(int(rng.integers(1, 30)), 96)

    # A mesh that starts before a vsync and ends after it is dropped at the swap
    start = raster.cycle + 100
    mesh += mesh_beats(rng, random_mesh(rng), start)
    raster.idle(200)
    raster.vsync_pulse()
    raster.row(8, 100)
    raster.idle(400)
    raster.vsync_pulse()
    raster.row(8, 100)
    raster.idle(400)
    raster.vsync_pulse()
    raster.row(8, 100)
    raster.idle(200)
    return raster, commits, mesh


def main():
    parser = argparse.ArgumentParser(description="Row setup bench vectors")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    os.makedirs(arguments.output, exist_ok=True)

    raster, commits, mesh = build(rng)
    cycles = raster.cycle
    stimulus = ptc_model.Stimulus(cycles)
    stimulus.de[:] = raster.de
    stimulus.vsync[:] = raster.vsync
    stimulus.mesh = mesh
    stimulus.resets = [(0, 0, 0), (RELEASE, 0, 1)]

    used = []
    original = ptc_model.RowSetup.coordinates

    def record(self, count):
        used.append(self)
        return original(self, count)

    ptc_model.RowSetup.coordinates = record
    result = ptc_model.Result()
    core = ptc_model.Core(stimulus, commits, FORMATS, RECIP)
    core.run(result)
    ptc_model.RowSetup.coordinates = original

    def event_cycles(bit):
        return sorted((time - ptc_model.CLK_START) // ptc_model.CLK_PERIOD
                      for time, _, event_bit, _ in result.events if event_bit == bit)

    late = set(event_cycles(ptc_model.STATUS_BITS["SETUP_LATE"]))
    kept = set(event_cycles(ptc_model.STATUS_BITS["MESH_KEPT"]))
    starts = [c for c in range(SETTLED, cycles) if raster.de[c] and not raster.de[c - 1]]
    edges = [c for c in range(SETTLED, cycles) if raster.vsync[c] and not raster.vsync[c - 1]]
    if len(starts) != len(used):
        raise RuntimeError(f"{len(starts)} rows but {len(used)} row setups")

    with open(os.path.join(arguments.output, "raster.hex"), "w") as handle:
        handle.write(f"{cycles:x}\n")
        for de, vsync in zip(raster.de, raster.vsync):
            handle.write(f"{de:x} {vsync:x}\n")

    with open(os.path.join(arguments.output, "mesh.hex"), "w") as handle:
        handle.write(f"{len(mesh):x}\n")
        for earliest, sof, data in mesh:
            handle.write(f"{earliest:x} {sof:x} {data:016x}\n")

    with open(os.path.join(arguments.output, "commits.hex"), "w") as handle:
        handle.write(f"{len(commits):x}\n")
        for cycle, registers in sorted(commits.items()):
            words = [f"{cycle:x}"]
            for name in ACTIVE_FIELDS:
                words.append(f"{mask(registers[name], 32):x}")
            handle.write(" ".join(words) + "\n")

    with open(os.path.join(arguments.output, "rows.hex"), "w") as handle:
        handle.write(f"{len(starts):x}\n")
        for cycle, setup in zip(starts, used):
            words = [f"{cycle:x}", "1" if cycle in late else "0"]
            words += [f"{mask(node, 16):x}" for node in setup.nodes]
            for name, fmt in ROW_FIELDS:
                words.append(f"{mask(setup.coefficients[name], FORMATS[fmt][1]):x}")
            for name in ("PRINCIPAL_U", "PRINCIPAL_V"):
                words.append(f"{mask(setup.registers[name], FORMATS['PRINCIPAL'][1]):x}")
            handle.write(" ".join(words) + "\n")

    with open(os.path.join(arguments.output, "vsync.hex"), "w") as handle:
        handle.write(f"{len(edges):x}\n")
        for cycle in edges:
            handle.write(f"{cycle:x} {1 if cycle in kept else 0}\n")

    print(f"{cycles} cycles, {len(starts)} rows ({len(late)} late), {len(edges)} vsyncs "
          f"({len(kept)} kept), {len(mesh)} mesh beats")


if __name__ == "__main__":
    main()
