# ==========================================================================
# near.py   Geometry at depths below the operating envelope
# ==========================================================================

import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import envelope
import geometry
import study
from formats import FORMATS, RECIP

SEED = 20261
NEAR_DEPTHS = (("0", 0.0), ("1 LSB", envelope.DEPTH_LSB), ("1 cm", 0.01), ("5 cm", 0.05),
               ("0.2 m", envelope.DEPTH_MIN))
FAR_DEPTHS = (10.0, 16.0)
ENVELOPE_POSES = 8
SIDEWAYS_OFFSETS = (0.03, -0.03)
COLUMN_STRIDE = 8
ROW_STRIDE = 8
STEPS = ("rX", "rY", "rZ", "QX", "QY", "QZ", "rz", "up", "vp", "dv", "uc", "vc")


# ----------------------------------------------------------------------------
# Meshes and poses
# ----------------------------------------------------------------------------

def near_mesh(rng, depth):
    """A far background with near nodes alone, in vertical pairs and along the outer rows."""
    n = envelope.MESH_NODES
    far = rng.uniform(*FAR_DEPTHS, size=(n, n))
    near = np.zeros((n, n), dtype=bool)
    near[2::5, 1::5] = True
    for row in (3, 13, 23):
        for column in (2, 9, 16, 23, 29):
            near[row:row + 2, column] = True
    near[[0, n - 1], ::6] = True
    near[[0, 0, n - 1, n - 1], [0, n - 1, 0, n - 1]] = True
    codes = np.round(far / envelope.DEPTH_LSB).astype(np.int64)
    codes = np.minimum(codes, (1 << 16) - 1)
    return np.where(near, int(round(depth / envelope.DEPTH_LSB)), codes)


def sideways_frame(rng, offset, mesh):
    """The camera beside the eye and level with it, with no rotation or motion: T = (Tx, 0, 0)."""
    headset = envelope.Headset(rng)
    headset.mount_offset = np.array([-offset, 0.0, 0.0])
    headset.mount_rotation = np.eye(3)
    headset.angular_velocity = np.zeros(3)
    headset.velocity = np.zeros(3)
    return envelope.Frame(headset, mesh)


def near_frames(rng, poses=ENVELOPE_POSES):
    """(label, frame) for every near depth over the envelope's poses and the sideways ones."""
    frames = []
    for label, depth in NEAR_DEPTHS:
        for index in range(poses):
            headset = envelope.Headset(rng, extreme=(index % 4 == 0))
            frames.append((label, envelope.Frame(headset, near_mesh(rng, depth))))
        for offset in SIDEWAYS_OFFSETS:
            frames.append((label, sideways_frame(rng, offset, near_mesh(rng, depth))))
    return frames


def frame_pixels(column_stride, row_stride):
    """A regular grid, the node columns and the first and last rows of the display."""
    centres = geometry.TILE_COLUMNS // 2 + geometry.TILE_COLUMNS * np.arange(envelope.MESH_NODES)
    columns = np.unique(np.concatenate([np.arange(0, envelope.DISPLAY_WIDTH, column_stride), centres,
                                        [envelope.DISPLAY_WIDTH - 1]]))
    rows = np.unique(np.concatenate([np.arange(0, envelope.DISPLAY_HEIGHT, row_stride),
                                     [envelope.DISPLAY_HEIGHT - 1]]))
    x, y = np.meshgrid(columns, rows)
    return x.ravel().astype(np.int64), y.ravel().astype(np.int64)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def wraps(step):
    """A step that leaves its format is taken modulo it, except rz and the saturated steps."""
    return step != "rz" and step not in geometry.SATURATED_STEPS


def side(value, size, margin):
    """-1 below the image, 1 above it and 0 within it, for a coordinate in pixels."""
    return np.where(value < -margin, -1, np.where(value >= size + margin, 1, 0))


class Tally:
    def __init__(self):
        self.pixels = 0
        self.behind = 0
        self.off = 0
        self.inside = 0
        self.other_side = 0
        self.steps = {name: 0 for name in STEPS}
        self.by_depth = {}
        self.error_near = 0.0
        self.error_envelope = 0.0
        self.error_held = 0.0

    def add(self, label, frame, x, y, formats=FORMATS, recip=RECIP, table=None):
        depth = geometry.frame_depth(frame, x, y)
        with np.errstate(divide="ignore", invalid="ignore"):
            reference = geometry.frame_real(frame, x, y, depth=depth)
        steps = {}
        fixed = geometry.frame_fixed(frame, x, y, formats, recip, table=table, depth=depth, steps=steps)

        rows = frame.camera_rows
        behind = reference["QZ"] <= 0
        dv_limit = 2.0 ** (formats["DV"][1] - formats["DV"][2] - 1)
        correct = np.abs(reference["dv"]) < dv_limit
        u_ref = np.where(correct, reference["uc"], reference["up"])
        v_ref = np.where(correct, reference["vc"], reference["vp"])
        with np.errstate(invalid="ignore"):
            u_side = side(u_ref, envelope.CAMERA_WIDTH, study.MARGIN)
            v_side = side(v_ref, rows, study.MARGIN)
        off = behind | (u_side != 0) | (v_side != 0)

        scale = 2.0 ** -formats["UV"][2]
        u = fixed["u"] * scale
        v = fixed["v"] * scale
        u_fixed = side(u, envelope.CAMERA_WIDTH, 0.0)
        v_fixed = side(v, rows, 0.0)
        inside = off & (u_fixed == 0) & (v_fixed == 0)
        other = ~behind & ((u_side * u_fixed < 0) | (v_side * v_fixed < 0))

        # error where the point is seen, split at the envelope's nearest depth and
        # where dv lies beyond its format, so that the correction is held
        fraction = formats["UVC"][2]
        error = np.maximum(np.abs(fixed["uc"] * 2.0 ** -fraction - reference["uc"]),
                           np.abs(fixed["vc"] * 2.0 ** -fraction - reference["vc"]))
        seen = ~off
        envelope_depth = depth >= round(envelope.DEPTH_MIN / envelope.DEPTH_LSB)
        for selected, name in ((seen & correct & ~envelope_depth, "error_near"),
                               (seen & correct & envelope_depth, "error_envelope"),
                               (seen & ~correct, "error_held")):
            if np.any(selected):
                setattr(self, name, max(getattr(self, name), float(np.max(error[selected]))))

        self.pixels += x.size
        self.behind += int(np.count_nonzero(behind))
        self.off += int(np.count_nonzero(off))
        self.inside += int(np.count_nonzero(inside))
        self.other_side += int(np.count_nonzero(other))
        wrapped = 0
        for name in STEPS:
            count = int(np.count_nonzero(steps[name]))
            self.steps[name] += count
            if wraps(name):
                wrapped += count
        entry = self.by_depth.setdefault(label, [0, 0, 0, 0, 0])
        entry[0] += x.size
        entry[1] += int(np.count_nonzero(off))
        entry[2] += int(np.count_nonzero(inside))
        entry[3] += int(np.count_nonzero(other))
        entry[4] += wrapped

    def wrapped(self):
        return sum(count for name, count in self.steps.items() if wraps(name))

    def failures(self):
        return self.inside + self.other_side + self.wrapped()


def run(poses=ENVELOPE_POSES, column_stride=COLUMN_STRIDE, row_stride=ROW_STRIDE, seed=SEED,
        formats=FORMATS, recip=RECIP):
    rng = np.random.default_rng(seed)
    x, y = frame_pixels(column_stride, row_stride)
    table = geometry.reciprocal_table(recip)
    tally = Tally()
    for label, frame in near_frames(rng, poses):
        tally.add(label, frame, x, y, formats, recip, table)
    return tally


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(tally):
    lines = [f"{'Near depth':<12}{'Pixels':>11}{'Off image':>11}{'Inside':>9}{'Other side':>12}"
             f"{'Wrapped':>10}"]
    for label, _ in NEAR_DEPTHS:
        pixels, off, inside, other, wrapped = tally.by_depth[label]
        lines.append(f"{label:<12}{pixels:>11}{off:>11}{inside:>9}{other:>12}{wrapped:>10}")
    lines.append("")
    lines.append(f"Pixels: {tally.pixels}, behind the camera (Qz <= 0): {tally.behind}, "
                 f"off the image: {tally.off}")
    lines.append(f"Off the image or behind, but inside it in fixed point: {tally.inside}")
    lines.append(f"Off the image on one side, beyond the other in fixed point: {tally.other_side}")
    lines.append(f"Largest error within the image: {tally.error_envelope:.4f} px from {envelope.DEPTH_MIN} m on, "
                 f"{tally.error_near:.4f} px nearer, {tally.error_held:.4f} px with dv held")
    lines.append("Steps leaving their format:")
    for name in STEPS:
        mode = "wrapped" if wraps(name) else "saturated" if name in geometry.SATURATED_STEPS else "shifted"
        lines.append(f"  {name:<4}{tally.steps[name]:>11}  {mode}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Geometry at depths below the operating envelope")
    parser.add_argument("--poses", type=int, default=ENVELOPE_POSES)
    parser.add_argument("--column-stride", type=int, default=COLUMN_STRIDE)
    parser.add_argument("--row-stride", type=int, default=ROW_STRIDE)
    arguments = parser.parse_args()

    start = time.time()
    tally = run(arguments.poses, arguments.column_stride, arguments.row_stride)
    for line in report(tally):
        print(line)
    print(f"\n{tally.failures()} failures in {time.time() - start:.1f} s")
    return 1 if tally.failures() else 0


if __name__ == "__main__":
    sys.exit(main())
