# ==========================================================================
# cases.py   Testbench stimulus and expected outputs of ptc
# ==========================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import envelope
import geometry
import ptc_model as model
from formats import FORMATS
from ptc_model import CTRL, STATUS, INFO, FALLBACK, Stimulus

SEED = 7031
OUTPUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# ----------------------------------------------------------------------------
# Clock conversion
# ----------------------------------------------------------------------------

def pclk_of(cycle):
    """First pclk edge after a clk edge."""
    return (model.clk_time(cycle) - model.PCLK_START) // model.PCLK_PERIOD + 1


def clk_of(pclk):
    return model.clk_cycle_after(model.pclk_time(pclk))


# ----------------------------------------------------------------------------
# Coefficient sets
# ----------------------------------------------------------------------------

class Coefficients:
    """Real coefficients of one frame as software computes them."""

    def __init__(self, pose0, pose1, tau_base, tau_step, vref_base, vref_step,
                 principal_u, principal_v, depth_default):
        self.pose0 = dict(pose0)
        self.pose1 = dict(pose1)
        self.tau_base = tau_base
        self.tau_step = tau_step
        self.vref_base = vref_base
        self.vref_step = vref_step
        self.principal_u = principal_u
        self.principal_v = principal_v
        self.depth_default = depth_default

    def registers(self, enable=1):
        values = geometry.encode_frame(self, FORMATS)
        values["ENABLE"] = enable
        return values


def window(frame, x0, y0, v_target, u_target=None, rows=8, columns=96):
    """A display window of a headset frame moved to the origin and into the camera band."""
    pose0 = {}
    pose1 = {}
    for source, target in ((frame.pose0, pose0), (frame.pose1, pose1)):
        target.update(source)
        for axis in "XYZ":
            target["B" + axis] = source["B" + axis] + source["A" + axis] * x0 + source["C" + axis] * y0
    tau_base = frame.tau_base + y0 * frame.tau_step
    coefficients = Coefficients(pose0, pose1, tau_base, frame.tau_step,
                                frame.vref_base + y0 * frame.vref_step, frame.vref_step,
                                frame.principal_u, frame.principal_v, frame.depth_default)
    x = np.arange(0, columns, 7)
    y = np.full_like(x, rows // 2)
    reference = geometry.frame_real(FrameView(coefficients, frame.mesh), x, y)
    shift_v = v_target - float(np.mean(reference["vc"]))
    coefficients.principal_v += shift_v
    coefficients.vref_base += shift_v
    if u_target is not None:
        coefficients.principal_u += u_target - float(np.mean(reference["uc"]))
    return coefficients


class FrameView:
    """Coefficients with a mesh, as the reference model takes a frame."""

    def __init__(self, coefficients, mesh):
        self.__dict__.update(coefficients.__dict__)
        self.mesh = mesh


def synthetic(scale_u=0.5, scale_v=0.5, offset_u=100.0, offset_v=4.0, tilt=0.0, motion_u=0.0,
              motion_v=0.0, parallax=0.0, ku=0.0, kv=0.0, ray_z=1.0, depth=2.0, rows=8):
    """Near-affine camera coordinates: u = scale_u*x + offset_u + parallax/depth, v = scale_v*y + tilt*x + offset_v."""
    pose0 = {name: 0.0 for name in geometry.POSE_NAMES}
    pose0.update({"AX": scale_u * ray_z, "AY": tilt * ray_z, "BZ": ray_z, "CY": scale_v * ray_z,
                  "TX": parallax * ray_z, "KU": ku, "KV": kv})
    tau_step = min(round(2 ** 24 / rows), 0xFFFF)
    span = max(rows - 1, 1) * tau_step * 2.0 ** -24
    pose1 = dict(pose0)
    pose1["BX"] = motion_u * ray_z / span
    pose1["BY"] = motion_v * ray_z / span
    return Coefficients(pose0, pose1, 0, tau_step, offset_v, scale_v, offset_u, offset_v,
                        int(round(depth * 4096)))


# ----------------------------------------------------------------------------
# Stimulus builder
# ----------------------------------------------------------------------------

class Builder:
    def __init__(self, cycles, rng):
        self.s = Stimulus(cycles)
        self.rng = rng
        self.camera_rows = {}
        self.camera_frame = 0

    def finish(self, margin=200):
        """Cuts the run after the last display, port or register activity."""
        s = self.s
        last = int(np.max(np.nonzero(s.de | s.vsync)[0])) + model.LATENCY
        for items in (s.camera, s.mesh):
            if items:
                last = max(last, items[-1][0] + 64)
        if s.apb:
            last = max(last, clk_of(s.apb[-1]["earliest"] + 40))
        last = max(last, max(cycle for cycle, domain, _ in s.resets if domain == 0),
                   max(clk_of(cycle) for cycle, domain, _ in s.resets if domain == 1))
        cycles = last + margin
        for name in ("rgba", "de", "hsync", "vsync"):
            setattr(s, name, getattr(s, name)[:cycles].copy())
        s.cycles = cycles
        s.pclk_cycles = cycles * model.CLK_PERIOD // model.PCLK_PERIOD
        return s

    # display
    def frame(self, vsync, rows, width, blank, first=None, alpha=None, blanks=None, bright=False):
        """A vsync at `vsync` and then `rows` rows; returns the cycle after the last row.

        With `bright`, a quarter of the pixels carry a colour above their alpha, so the blend saturates.
        """
        s = self.s
        gaps = [blank] * rows if blanks is None else blanks
        first = 120 if first is None else first
        end = vsync + first + rows * width + sum(gaps[:rows - 1])
        if np.any(s.de[vsync - 8:end + 8]) or np.any(s.vsync[vsync - 8:end + 8]):
            raise ValueError(f"frame at {vsync} overlaps another frame")
        s.vsync[vsync:vsync + 4] = 1
        cycle = vsync + first
        for row in range(rows):
            s.de[cycle:cycle + width] = 1
            colour = self.rng.integers(0, 1 << 30, size=width, dtype=np.int64)
            if alpha is None:
                opacity = self.rng.choice([0, 0, 1023, 512, 300, 700, 1], size=width)
            else:
                opacity = np.full(width, alpha)
            premultiplied = premultiply(colour, opacity)
            if bright:
                premultiplied = np.where(self.rng.random(width) < 0.25, colour, premultiplied)
            s.rgba[cycle:cycle + width] = premultiplied | (opacity.astype(np.int64) << 30)
            s.hsync[cycle + width + 4:cycle + width + 12] = 1
            cycle += width + gaps[row]
        return cycle

    def pulse(self, name, first, last):
        """Holds a sync or the data enable high from cycle `first` to `last`, with random pixels."""
        s = self.s
        getattr(s, name)[first:last + 1] = 1
        if name == "de":
            count = last + 1 - first
            opacity = self.rng.choice([0, 512, 1023], size=count)
            colour = self.rng.integers(0, 1 << 30, size=count, dtype=np.int64)
            s.rgba[first:last + 1] = premultiply(colour, opacity) | (opacity.astype(np.int64) << 30)

    # camera
    def camera(self, start, rows, spacing=1, sof=True, first_row=0, beats=None):
        """Camera beats of rows first_row.. at one beat every `spacing` cycles; returns the next cycle."""
        cycle = start
        if sof:
            self.camera_frame += 1
        for row in range(first_row, first_row + rows):
            pixels = self.camera_row(row)
            count = model.ROW_BEATS if beats is None else beats
            for k in range(count):
                data = int(pixels[2 * k]) | (int(pixels[2 * k + 1]) << 32) | self.junk()
                self.s.camera.append((cycle, int(sof and row == first_row and k == 0), data))
                cycle += spacing
        return cycle

    def camera_row(self, row):
        key = (self.camera_frame, row)
        if key not in self.camera_rows:
            base = self.rng.integers(0, 1 << 30, dtype=np.int64)
            ramp = np.arange(model.CAMERA_COLUMNS, dtype=np.int64)
            noise = self.rng.integers(0, 1 << 30, size=model.CAMERA_COLUMNS, dtype=np.int64)
            smooth = (base + ramp * 0x100401) & 0x3FFFFFFF
            self.camera_rows[key] = np.where(ramp % 5 == 0, noise, smooth)
        return self.camera_rows[key]

    def junk(self):
        """Ignored bits 31:30 and 63:62 are filled at random."""
        return (int(self.rng.integers(0, 4)) << 30) | (int(self.rng.integers(0, 4)) << 62)

    # mesh
    def mesh(self, start, depths, spacing=1, beats=model.MESH_BEATS, sof=True):
        flat = np.asarray(depths, dtype=np.int64).ravel()
        cycle = start
        for k in range(beats):
            data = 0
            for j in range(4):
                data |= int(flat[4 * k + j]) << (16 * j)
            self.s.mesh.append((cycle, int(sof and k == 0), data))
            cycle += spacing
        return cycle

    # registers
    def program_changes(self, pclk, registers, previous, commit=True):
        """Writes the staged registers of `registers` that differ from `previous`, then CTRL."""
        if previous is None:
            return self.program(pclk, registers, commit)
        address_of = {name: address for address, (name, _, _) in model.register_map(FORMATS).items()}
        for name, address in address_of.items():
            if name in registers and registers[name] != previous.get(name):
                self.s.write(pclk, address, registers[name])
                pclk += 2
        self.s.write(pclk, CTRL, model.control_value(registers, commit))
        return pclk + 2

    def program(self, pclk, registers, commit=True):
        """Writes every staged register of `registers`, then CTRL; returns the next free pclk cycle."""
        address_of = {name: address for address, (name, _, _) in model.register_map(FORMATS).items()}
        for name, address in address_of.items():
            if name not in registers:
                continue
            self.s.write(pclk, address, registers[name])
            pclk += 2
        self.s.write(pclk, CTRL, model.control_value(registers, commit))
        return pclk + 2


def premultiply(colour, alpha):
    result = 0
    for k in range(3):
        channel = (colour >> (10 * k)) & 0x3FF
        result = result | (((channel * alpha) >> 10) << (10 * k))
    return result


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_case(name, stimulus, result, root=OUTPUT):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    s = stimulus
    with open(os.path.join(folder, "pixels.hex"), "w") as handle:
        handle.writelines(f"{int(s.rgba[c]):010x} {int(s.de[c]):x} {int(s.hsync[c]):x} {int(s.vsync[c]):x}\n"
                          for c in range(s.cycles))
    for file_name, beats in (("camera.hex", s.camera), ("mesh.hex", s.mesh)):
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.writelines(f"{cycle:x} {sof:x} {data:016x}\n" for cycle, sof, data in beats)
    with open(os.path.join(folder, "apb.hex"), "w") as handle:
        for transfer, (_, rdata, err, mask) in zip(s.apb, result.apb):
            handle.write(f"{transfer['earliest']:x} {transfer['write']:x} {transfer['addr']:03x} "
                         f"{transfer['data']:08x} {rdata:08x} {err:x} {mask:08x}\n")
    with open(os.path.join(folder, "resets.hex"), "w") as handle:
        handle.writelines(f"{cycle:x} {domain:x} {value:x}\n" for cycle, domain, value in s.resets)
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for _, values in result.pixels:
            padded = list(values) + [0] * (4 - len(values))
            handle.write(f"{len(values):x} " + " ".join(f"{value & 0x3FFFFFFF:08x}" for value in padded) + "\n")
    # A run that changes the sync polarity lists the changes in polarity.hex
    # and announces them in an eleventh field of config.hex.
    polarity_file = os.path.join(folder, "polarity.hex")
    if result.polarity:
        with open(polarity_file, "w") as handle:
            handle.writelines(f"{edge:x} {value & 1:x} {value >> 1:x}\n" for edge, value in result.polarity)
    elif os.path.exists(polarity_file):
        os.remove(polarity_file)
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        fields = (s.cycles, model.PCLK_PERIOD, model.CLK_PERIOD, model.CLK_START, model.PCLK_START,
                  len(result.pixels), len(s.camera), len(s.mesh), len(s.apb), len(s.resets))
        if result.polarity:
            fields += (len(result.polarity),)
        handle.write(" ".join(f"{field:x}" for field in fields) + "\n")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def headset_window(rng, v_target, u_target=None, rows=8, columns=96, kind="smooth", extreme=False):
    headset = envelope.Headset(rng, extreme=extreme)
    mesh = envelope.random_mesh(rng, kind)
    frame = envelope.Frame(headset, mesh)
    x0 = int(rng.integers(0, envelope.DISPLAY_WIDTH - columns))
    y0 = int(rng.integers(0, envelope.DISPLAY_HEIGHT - rows))
    return window(frame, x0, y0, v_target, u_target, rows, columns), mesh


def case_random(rng):
    b = Builder(60000, rng)
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)

    first, mesh_a = headset_window(rng, 5.0, kind="edges")
    second, mesh_b = headset_window(rng, 8.0, kind="smooth", extreme=True)
    b.mesh(60, mesh_a)
    next_cycle = b.camera(60, 10)
    b.camera(next_cycle + 10, 6, spacing=2, sof=False, first_row=10)
    b.program(10, first.registers())

    end = b.frame(5200, 8, 96, 120)
    b.mesh(5400, mesh_b, spacing=2)
    b.program(pclk_of(5500), second.registers())
    end = b.frame(end + 100, 8, 96, 120, first=110)
    b.frame(end + 100, 8, 96, 100, bright=True)
    return b.finish()


def case_workload(rng):
    """Sustained full-width rows over a pre-filled band, with head motion."""
    headset = envelope.Headset(rng, extreme=True)
    headset.mount_rotation = envelope.rotation(np.radians([1.0, -1.5, 0.2]))
    headset.angular_velocity = np.radians(300.0) * np.array([0.15, 0.98, 0.1]) / np.linalg.norm([0.15, 0.98, 0.1])
    headset.camera_rows = 1024
    mesh = envelope.random_mesh(rng, "smooth")
    frame = envelope.Frame(headset, mesh)
    rows = 5
    coefficients = window(frame, 0, 1598, 7.5, rows=rows, columns=envelope.DISPLAY_WIDTH)

    b = Builder(60000, rng)
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    b.mesh(40, mesh)
    b.camera(40, 16)
    b.program(10, coefficients.registers())
    vsync = 8400
    b.frame(vsync, rows, envelope.DISPLAY_WIDTH, 160)

    # back-to-back camera rows during active video, which keep the taps of
    # camera rows 5 to 10 inside the band
    b.camera(vsync + 120, 5, sof=False, first_row=16)
    return b.finish()


def case_edges(rng):
    """Coordinates at and beyond the image edges and the band edges (R1)."""
    b = Builder(60000, rng)
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    step = 1.0 / 32

    # band 0..9, then 4..19, then 5..19 once row 20 has begun
    b.camera(40, 10)
    vsync = 5300
    previous = None
    for band_low, band_high in ((0, 9), (4, 19), (5, 19)):
        sweeps = [
            synthetic(step, 0.5, -2.5, band_low + 2.5),
            synthetic(step, 0.5, 1021.0, band_high - 2.5),
            synthetic(0.0, 0.5, 511.3, band_low - 2.0, tilt=step),
            synthetic(0.0, 0.5, 2.7, band_high - 2.0, tilt=step),
            synthetic(step / 2, 0.0, 5.5, band_high + 0.4),
            synthetic(step, 0.0, 1019.5, band_low - 0.3),
            synthetic(0.9, 0.5, -3000.0, 4000.0),
            synthetic(0.9, 0.5, 3900.0, -4000.0),
        ]
        for coefficients in sweeps:
            registers = coefficients.registers()
            b.program_changes(pclk_of(vsync - 560), registers, previous)
            previous = registers
            b.frame(vsync, 2, 160, 100, first=100)
            vsync += 640
        if band_high == 9:
            after = b.camera(vsync, 10, sof=False, first_row=10)
            vsync = after + 200
        elif band_low == 4:
            b.camera(vsync - 20, 1, sof=False, first_row=20, beats=12)
    return b.finish()


def case_backpressure(rng):
    """Reads of every bank in every cycle stall camera writes, with taps on the newest row (R6)."""
    b = Builder(60000, rng)
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)

    # u = 16x + 7.5 reads both banks of a pair in every cycle, v0 and v1 follow the two newest rows
    first = synthetic(16.0, 0.258, 7.5, -1.4, ray_z=1.0 / 32, depth=4.0, rows=32)
    second = synthetic(16.0, 0.258, 7.5, -3.0, ray_z=1.0 / 32, depth=4.0, rows=36, tilt=0.01)
    b.program(10, first.registers())
    b.camera(700, 10, spacing=2)
    end = b.frame(600, 32, 64, 200)

    # a camera frame restarts in mid-display and empties the band
    b.program_changes(pclk_of(end - 200), second.registers(), first.registers())
    b.camera(end + 2000, 9, spacing=2, sof=True)
    end = b.frame(end + 200, 36, 64, 200)

    # ROW_CLAMP and BAND_EMPTY are set: read, clear, read back
    pclk = pclk_of(end + 600)
    s.read(pclk, STATUS)
    s.write(pclk + 3, STATUS, 0x1F)
    s.read(pclk + 20, STATUS)
    return b.finish()


def case_mesh(rng):
    """Mesh swaps with mesh_sof and the last beat on and around the vsync (R7), and a complete mesh held."""
    b = Builder(60000, rng)
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    coefficients = synthetic(0.6, 0.3, 300.0, 1.5, parallax=4.0, rows=4)
    b.program(10, coefficients.registers())
    b.camera(40, 4)
    meshes = [envelope.random_mesh(rng, kind) for kind in ("edges", "smooth", "near", "far", "edges",
                                                            "smooth", "edges", "floor")]
    period = 1900
    vsyncs = [2400 + period * k for k in range(9)]

    # M0 long before V0, M1 ends at V1 - 1, M2 ends at V2 (kept, swapped at V3)
    b.mesh(300, meshes[0])
    b.mesh(vsyncs[1] - 256, meshes[1])
    b.mesh(vsyncs[2] - 255, meshes[2])

    # M3 begins at V4, with no mesh waiting, and stops after 200 beats: kept
    # at V4 and V5
    b.mesh(vsyncs[4], meshes[3], beats=200)

    # M4 begins at V5 - 1 and restarts M3: kept at V5, swapped at V6
    b.mesh(vsyncs[5] - 1, meshes[4])

    # M5 completes long before V7, and M6 is offered before V7 but waits for
    # the swap of M5. The rest of M6 comes one beat in three cycles, so its
    # last beat meets mesh_ready low once. M5 is used from V7 and M6 from V8.
    b.mesh(vsyncs[6] + 300, meshes[5])
    b.mesh(vsyncs[6] + 700, meshes[6], beats=100)
    b.mesh(vsyncs[7] + 10, meshes[6].ravel()[400:], beats=156, sof=False, spacing=3)

    # beats offered in the cycle after each vsync wait one cycle
    for vsync in vsyncs:
        b.frame(vsync, 4, 300, 100, first=100)
    return b.finish()


def inverted(registers, hsync, vsync):
    """A register set with HSYNC_INVERT and VSYNC_INVERT."""
    registers = dict(registers)
    registers["HSYNC_INVERT"] = hsync
    registers["VSYNC_INVERT"] = vsync
    return registers


def case_commit(rng):
    """Commits, refused writes, register reads, status read and clear, sync polarity, status of a disabled block."""
    b = Builder(60000, rng)
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    first = synthetic(0.5, 0.5, 100.0, 2.0, rows=4)
    second = synthetic(0.7, 0.4, -3.0, 1.0, motion_u=5.0, rows=4)
    third = synthetic(0.3, 0.6, 1000.0, 9.0, tilt=0.02, rows=4)
    b.camera(40, 8)
    vsyncs = [4600, 6400, 8200, 10000, 11800, 13600, 15400]
    for vsync in vsyncs:
        b.frame(vsync, 4, 128, 120)

    # sync polarity (hsync, vsync): (1, 0) from V0, (0, 1) from V1, (1, 1)
    # from V2, kept by commit C and by the disable at V5, (0, 0) from V6
    first_registers = inverted(first.registers(), 1, 0)
    second_registers = inverted(second.registers(), 0, 1)
    third_registers = inverted(third.registers(), 1, 1)

    # commit A, then refused writes and reads while it is pending
    pclk = b.program(10, first_registers)
    s.write(pclk + 1, 0x020, 0x12345)
    s.read(pclk + 4, CTRL)
    s.read(pclk + 7, 0x020)
    s.read(pclk + 10, INFO)
    s.read(pclk + 13, 0x300)
    s.write(pclk + 16, 0x3FC, 0xFFFFFFFF)
    s.write(pclk + 19, CTRL, 0xA)
    s.read(pclk + 22, CTRL)

    # after the copy: every geometry register read back, status after a frame of column clamps
    pclk = pclk_of(vsyncs[0] + 200)
    s.read(pclk, CTRL)
    for address in sorted(model.register_map(FORMATS)):
        if address == FALLBACK:
            continue
        pclk += 2
        s.read(pclk, address)
    pclk = b.program(pclk_of(vsyncs[0] + 600), second_registers)
    s.read(pclk_of(vsyncs[1] - 300), STATUS)

    # both bits set by a commit of CTRL alone, taken at V2; a write that
    # would clear them is refused
    pclk = pclk_of(vsyncs[1] + 300)
    s.write(pclk, CTRL, model.control_value(inverted(second_registers, 1, 1), commit=True))
    s.write(pclk + 3, CTRL, 0x3)
    s.read(pclk + 6, CTRL)

    # frame B has column clamps: read, clear, a second write refused, read again
    pclk = pclk_of(vsyncs[2] - 400)
    s.read(pclk, STATUS)
    s.write(pclk + 3, STATUS, 0x1F)
    s.write(pclk + 5, STATUS, 0x1F)
    s.read(pclk + 20, STATUS)

    # commit C lands on a vsync: either frame may take it, and it keeps the
    # polarity, which the output syncs can show in one way only
    pclk = b.program_changes(pclk_of(vsyncs[2] + 400), third_registers, second_registers, commit=False)
    land = pclk_of(vsyncs[3]) - 1
    s.write(land, CTRL, model.control_value(third_registers, commit=True))
    s.read(pclk_of(vsyncs[4] + 200), CTRL)

    # disable at V5 with both syncs still inverted
    disabled = dict(third_registers, ENABLE=0)
    s.write(pclk_of(vsyncs[4] + 300), CTRL, model.control_value(disabled, commit=True))
    s.read(pclk_of(vsyncs[5] + 300), STATUS)
    s.write(pclk_of(vsyncs[5] + 300) + 3, STATUS, 0x1F)
    s.read(pclk_of(vsyncs[5] + 300) + 30, STATUS)

    # both bits cleared at V6 with the block disabled
    pclk = pclk_of(vsyncs[5] + 300) + 40
    s.write(pclk, CTRL, 0x2)
    s.read(pclk + 3, CTRL)
    s.read(pclk_of(vsyncs[6] + 200), CTRL)
    disabled_status(b, rng, 17000, third_registers)
    return b.finish()


def case_reset_core(rng):
    """rst_n alone in mid-traffic with a commit pending (R4, R5, R8) and both syncs inverted, then a one-edge pulse."""
    b = Builder(60000, rng)
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    first = synthetic(0.6, 0.4, 1010.0, 2.0, parallax=3.0, rows=4)
    second = synthetic(0.5, 0.3, 200.0, 1.5, parallax=-2.0, motion_u=3.0, rows=4)
    second.depth_default = int(round(0.7 * 4096))

    # both syncs inverted from V0, cleared by rst_n, and vsync alone inverted
    # by the commit pending across it
    first_registers = inverted(first.registers(), 1, 1)
    second_registers = inverted(second.registers(), 0, 1)
    b.program(10, first_registers)
    b.mesh(40, envelope.random_mesh(rng, "edges"))
    b.camera(40, 6)
    start = 3400
    b.frame(start, 4, 128, 120)
    pclk = b.program_changes(pclk_of(start + 600), second_registers, first_registers)
    s.read(pclk_of(start + 1250), STATUS)

    # camera and mesh beats in every cycle up to the release, new frames from the release on
    assert_cycle = 4700
    release = assert_cycle + 16
    b.camera(4300, 1, sof=False, first_row=6, beats=release - 4300)
    b.mesh(release - model.MESH_BEATS, envelope.random_mesh(rng, "far"))
    s.reset(assert_cycle, 0, 0)
    s.reset(release, 0, 1)

    # syncs and data enables across both ends of the window of dropped
    # pixels, which runs from assert_cycle - 28 to release + 3
    b.pulse("hsync", assert_cycle - 40, assert_cycle - 25)
    b.pulse("de", assert_cycle - 31, assert_cycle - 27)
    b.pulse("vsync", assert_cycle + 4, assert_cycle + 9)
    b.pulse("de", assert_cycle + 6, release + 3)
    b.pulse("vsync", release - 1, release + 3)
    b.pulse("hsync", release - 2, release + 8)
    b.camera(release, 4, sof=True)
    b.mesh(release, envelope.random_mesh(rng, "near"), spacing=12)

    # status and pending commit seen from the APB side around the reset
    for offset in (-40, 10, 60, 200):
        s.read(pclk_of(release + offset), CTRL if offset < 200 else STATUS)

    # frame 1 takes the pending commit with default depth, frame 2 the new mesh
    vsync = release + 2600
    b.frame(vsync, 4, 128, 120)
    b.frame(vsync + 1200, 4, 128, 120)
    s.read(pclk_of(vsync + 2600), STATUS)
    s.read(pclk_of(vsync + 2600) + 2, CTRL)
    reset_pulse(b, rng, vsync + 3400)
    return b.finish()


def case_reset_apb(rng):
    """presetn alone in mid-traffic cancels a pending commit (R5, R8) and keeps the active sync polarity."""
    b = Builder(60000, rng)
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    first = synthetic(0.5, 0.5, 400.0, 2.0, rows=8)
    second = synthetic(0.4, 0.5, 40.0, 3.0, rows=8)
    third = synthetic(0.45, 0.45, 700.0, 2.5, tilt=0.01, rows=8)

    # hsync inverted from V0 until commit C changes it to vsync at V2
    first_registers = inverted(first.registers(), 1, 0)
    second_registers = inverted(second.registers(), 0, 1)
    third_registers = inverted(third.registers(), 0, 1)
    b.program(10, first_registers)
    b.camera(40, 8)
    vsyncs = [4400, 7000, 9600]
    for vsync in vsyncs:
        b.frame(vsync, 8, 128, 160)

    # commit B is pending when presetn arrives in mid-frame
    pclk = b.program_changes(pclk_of(vsyncs[0] + 400), second_registers, first_registers)
    s.read(pclk + 4, CTRL)
    assert_pclk = pclk + 20
    release = assert_pclk + 8
    s.reset(assert_pclk, 1, 0)
    s.reset(release, 1, 1)

    # an access offered in every cycle around the release
    for offset in range(-3, 4):
        s.read(release + offset, CTRL if offset % 2 else 0x010)
    s.read(release + 12, 0x100)

    # program C after the reset, applied at V2 (V1 keeps A)
    b.program(pclk_of(vsyncs[1] + 300), third_registers)
    s.read(pclk_of(vsyncs[2] + 1200), CTRL)
    return b.finish()


def case_setup_late(rng):
    """Horizontal blanking of exactly 96 and 95 cycles and much less, a frame of 3,200 rows, a row at a vsync edge."""
    b = Builder(400000, rng)
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    coefficients = synthetic(0.5, 0.5, 300.0, 1.25, parallax=2.0, rows=16)
    b.program(10, coefficients.registers())
    b.mesh(40, envelope.random_mesh(rng, "edges"))
    b.camera(40, 12)
    end = b.frame(6400, 9, 96, 0, first=96, blanks=[96, 95, 200, 10, 1, 96, 97, 300, 0])
    b.frame(end + 20, 6, 96, 0, first=95, blanks=[95, 96, 40, 96, 120, 0])

    # MESH_KEPT and SETUP_LATE are set: read, clear, read back
    pclk = pclk_of(end + 1600)
    s.read(pclk, STATUS)
    s.write(pclk + 3, STATUS, 0x1F)
    s.read(pclk + 20, STATUS)

    # every row of the tallest frame on time: tau reaches 2 at row 2,400 and
    # is clamped from there on, and the rows past 3,150 take mesh row 31 alone
    tall = synthetic(0.5, 0.0, 300.0, 5.3, parallax=2.0)
    tall.tau_step = round(2 ** 25 / 2400)
    tall.pose1["BX"] = tall.pose0["BX"] + 150.0
    depth = rng.uniform(0.5, 4.0, size=(32, 32))
    depth[30] = rng.uniform(0.5, 1.0, size=32)
    depth[31] = rng.uniform(3.0, 4.0, size=32)
    vsync = end + 4000
    b.mesh(end + 2000, np.round(depth * 4096).astype(np.int64))
    b.program_changes(pclk_of(end + 2200), tall.registers(), coefficients.registers())
    end = b.frame(vsync, 3200, 2, 96, first=96)
    vsync_row(b, rng, end + 200, tall.registers())
    return b.finish()


def case_camera_frames(rng):
    """A camera frame of 20 rows, then a new frame read while its row 0 fills and with taps above row 0."""
    b = Builder(30000, rng)
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)

    # old frame of 20 rows: band 4 to 19, slot 0 holding row 16
    b.camera(40, 20)
    old_band = synthetic(0.5, 1.0, 300.0, 15.2, tilt=0.025, rows=2)
    b.program(10, old_band.registers())
    end = b.frame(10500, 2, 160, 100)

    # new frame, one beat every two cycles: row 0 fills from 11,200 to about
    # 12,230 and row 1 to about 13,250, and rows 0 to 5 are complete by 17,400
    b.camera(11200, 6, spacing=2)

    # frame 1 reads the old slots while row 0 fills, and finds an empty band
    b.frame(end + 100, 3, 160, 100, first=150)

    # frame 2 has row 0 alone: taps at v < 0, at v0 = -1 and at v1 = 1
    alone = synthetic(0.5, 0.5, 200.0, -2.5, tilt=0.02, rows=4)
    b.program_changes(pclk_of(11500), alone.registers(), old_band.registers())
    b.frame(12100, 3, 128, 96, first=220)

    # frame 3 has rows 0 to 5: taps below row 0 and above row 5
    rows = synthetic(0.5, 1.5, 600.0, -2.2, tilt=0.05, rows=4)
    b.program_changes(pclk_of(16900), rows.registers(), alone.registers())
    end = b.frame(17500, 4, 160, 100)

    # ROW_CLAMP, COLUMN_CLAMP and BAND_EMPTY are set
    s.read(pclk_of(end + 300), STATUS)
    return b.finish()


def depth_zero_mesh():
    """Row pairs of far nodes beside nodes at depth 0 and 1 LSB."""
    far = np.array([45056, 65535, 40960, 61440])
    near = np.array([0, 1, 0, 1])
    depth = np.empty((32, 32), dtype=np.int64)
    for i in range(32):
        for j in range(32):
            depth[i, j] = far[(i + j) % 4] if (i + j // 2) % 2 == 0 else near[(i + j) % 4]
    return depth


def case_reset_streams(rng):
    """rst_n alone with macro 1 active, macro 0 part-written and both streams resuming without a start of frame."""
    b = Builder(40000, rng)
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    coefficients = synthetic(0.5, 0.5, 300.0, 1.2, parallax=3.0, rows=4)
    coefficients.depth_default = int(round(1.6 * 4096))
    b.program(10, coefficients.registers())

    # three swaps leave macro 1 active, then 100 beats of M3 go into macro 0,
    # which still holds M1
    meshes = [envelope.random_mesh(rng, kind) for kind in ("edges", "near", "smooth", "far")]
    vsyncs = [2000, 6000, 10000]
    b.mesh(40, meshes[0])
    b.mesh(3000, meshes[1])
    b.mesh(7000, meshes[2])
    for vsync in vsyncs:
        b.frame(vsync, 1, 64, 100)

    # rst_n falls with the camera at beat 200 of row 37 and the mesh at
    # beat 100 of M3, and both sources resume where they stopped
    assert_cycle = 19200
    release = assert_cycle + 16
    b.camera(assert_cycle - 37 * model.ROW_BEATS - 200, 40)
    b.mesh(assert_cycle - 100, meshes[3])
    s.reset(assert_cycle, 0, 0)
    s.reset(release, 0, 1)

    # ENABLE committed again: V4 finds an empty band while the resumed beats
    # are dropped, and V5 no complete mesh, so nodes read DEPTH_DEFAULT
    s.write(pclk_of(release + 60), CTRL, 3)
    b.frame(release + 560, 2, 160, 100, first=140)
    b.camera(release + 1500, 4)
    b.frame(release + 3800, 4, 160, 100)

    # a mesh with nodes at depth 0 and 1 LSB beside far ones, used from V6
    # with the camera offset sideways
    b.mesh(release + 4000, depth_zero_mesh())
    b.frame(release + 5000, 4, 460, 100)
    s.read(pclk_of(release + 7000), STATUS)

    # the same mesh with the camera offset up and right, then down and left,
    # and rolling-shutter slopes that change from row to row, so that u_p,
    # v_p, dv, u_c and v_c saturate in both directions and the rounding
    # meets the limits with either half bit
    for index, sign in enumerate((1.0, -1.0)):
        offset = synthetic(0.5, 0.5, 300.0, 1.2, parallax=3.0 * sign, ku=0.02, kv=0.02, rows=4)
        offset.pose0["TY"] = offset.pose1["TY"] = 3.0 * sign
        offset.pose1["KU"] = offset.pose1["KV"] = 0.0313
        offset.depth_default = coefficients.depth_default
        start = release + 8000 + 3500 * index
        b.program(pclk_of(start), offset.registers())
        b.frame(start + 1000, 4, 460, 100)
    s.read(pclk_of(release + 15500), STATUS)
    return b.finish()


def colour(red, green, blue):
    return red | (green << 10) | (blue << 20)


def case_fallback(rng):
    """FALLBACK on empty bands, its commit, both resets, refused writes and a disabled block."""
    b = Builder(20000, rng)
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    first = colour(0x2A5, 0x0F3, 0x31C)
    second = colour(0x11B, 0x3C6, 0x05A)
    lost = colour(0x39E, 0x167, 0x2D1)
    third = colour(0x0C9, 0x25E, 0x1B7)
    kept = colour(0x1F4, 0x08D, 0x36A)
    coefficients = synthetic(0.5, 0.5, 300.0, 1.5, rows=8)
    registers = coefficients.registers()
    registers["FALLBACK"] = first
    vsyncs = [700, 2000, 2600, 3100, 3800, 4300, 4800]

    # first colour written and read back, then committed; a write refused
    # and reads while the commit is pending
    pclk = b.program(10, registers, commit=False)
    s.read(pclk, FALLBACK)
    s.write(pclk + 2, CTRL, 3)
    s.write(pclk + 4, FALLBACK, lost)
    s.read(pclk + 6, FALLBACK)
    s.read(pclk + 8, CTRL)

    # frame A: an empty band until camera row 0 completes, two rows on the
    # camera, then a camera restart that empties the band in mid-frame
    b.camera(600, 1)
    b.camera(1560, 1, beats=64)
    b.frame(vsyncs[0], 8, 48, 96)

    # second colour committed during the empty rows, taken at V1
    pclk = pclk_of(1700)
    s.write(pclk, FALLBACK, second)
    s.write(pclk + 2, CTRL, 3)
    s.write(pclk + 4, FALLBACK, lost)
    s.read(pclk + 6, FALLBACK)
    s.read(pclk + 8, CTRL)

    # frame B: presetn after its first row with a colour staged, and the
    # active second colour stays
    b.frame(vsyncs[1], 3, 48, 96)
    pclk = pclk_of(vsyncs[1] + 80)
    s.read(pclk, FALLBACK)
    s.write(pclk + 2, FALLBACK, lost | 0xC0000000)
    s.read(pclk + 4, FALLBACK)
    assert_pclk = pclk_of(vsyncs[1] + 180)
    release = assert_pclk + 8
    s.reset(assert_pclk, 1, 0)
    s.reset(release, 1, 1)
    for offset in range(-2, 3):
        s.read(release + offset, FALLBACK if offset % 2 else CTRL)
    s.read(release + 10, STATUS)

    # frame C: the geometry written again after presetn, FALLBACK left at 0
    b.program_changes(pclk_of(vsyncs[1] + 300), coefficients.registers(), model.reset_set(FORMATS))
    b.frame(vsyncs[2], 2, 48, 96)

    # frame D: the third colour
    pclk = pclk_of(vsyncs[2] + 350)
    s.write(pclk, FALLBACK, third)
    s.write(pclk + 2, CTRL, 3)
    b.frame(vsyncs[3], 2, 48, 96)

    # rst_n alone with the third colour active and a fourth one staged
    pclk = pclk_of(vsyncs[3] + 350)
    s.write(pclk, FALLBACK, kept)
    s.read(pclk + 2, FALLBACK)
    assert_cycle = vsyncs[3] + 450
    release_cycle = assert_cycle + 16
    s.reset(assert_cycle, 0, 0)
    s.reset(release_cycle, 0, 1)
    b.camera(release_cycle, 1, beats=32)
    s.read(pclk_of(release_cycle + 40), FALLBACK)

    # frame E disabled by the reset, frame F with the staged colour committed
    b.frame(vsyncs[4], 2, 48, 96)
    s.write(pclk_of(vsyncs[4] + 350), CTRL, 3)
    b.frame(vsyncs[5], 2, 48, 96)

    # frame G: ENABLE committed at 0 with the colour staged and active
    s.write(pclk_of(vsyncs[5] + 350), CTRL, 2)
    b.frame(vsyncs[6], 2, 48, 96)
    pclk = pclk_of(vsyncs[6] + 350)
    s.read(pclk, FALLBACK)
    s.read(pclk + 2, STATUS)
    return b.finish()


# ----------------------------------------------------------------------------
# Segments appended to runs
# ----------------------------------------------------------------------------

def disabled_status(b, rng, start, previous):
    """MESH_KEPT and SETUP_LATE only while enabled, and no SETUP_LATE from a core reset."""
    s = b.s
    vsyncs = [start, start + 2000, start + 3000, start + 5000]

    # disabled with no mesh: a late third row
    end = b.frame(vsyncs[0], 3, 16, 0, first=200, blanks=[100, 20, 60])
    s.read(pclk_of(end), STATUS)

    # ENABLE committed at V1 with no mesh sets MESH_KEPT, a late row SETUP_LATE
    registers = synthetic(0.5, 0.5, 100.0, 2.0, rows=4).registers()
    b.program_changes(pclk_of(vsyncs[0] + 600), registers, previous)
    end = b.frame(vsyncs[1], 3, 16, 0, first=200, blanks=[100, 20, 60])
    pclk = pclk_of(end)
    s.read(pclk, STATUS)
    s.write(pclk + 3, STATUS, 0x1F)
    s.read(pclk + 20, STATUS)

    # ENABLE committed at 0 for V2 sets neither
    s.write(pclk_of(vsyncs[2] - 300), CTRL, model.control_value(dict(registers, ENABLE=0), commit=True))
    end = b.frame(vsyncs[2], 3, 16, 0, first=200, blanks=[100, 20, 60])
    s.read(pclk_of(end), STATUS)

    # enabled again with a mesh from V3, then rst_n in mid-frame and a row
    # after it with no vsync between
    b.mesh(vsyncs[2] + 1000, envelope.random_mesh(rng, "smooth"))
    s.write(pclk_of(vsyncs[2] + 1000), CTRL, 3)
    end = b.frame(vsyncs[3], 2, 64, 120)
    s.read(pclk_of(end + 100), STATUS)
    assert_cycle = end + 300
    release = assert_cycle + 16
    s.reset(assert_cycle, 0, 0)
    s.reset(release, 0, 1)
    b.camera(release - 4, 1, beats=32)
    b.pulse("de", release + 200, release + 263)
    s.read(pclk_of(release + 500), STATUS)


def reset_pulse(b, rng, start):
    """rst_n low across one clk edge with both streams offering beats and a start of frame on each."""
    s = b.s

    # A mesh and a camera row part-sent in every cycle up to A - 1, and a new
    # camera frame and mesh offered with their sof beats from edge A on. The
    # ports must take neither before B + 6.
    assert_cycle = start + 300
    release = assert_cycle + 1
    b.camera(start, 1, sof=False, first_row=4, beats=300)
    b.mesh(assert_cycle - 100, envelope.random_mesh(rng, "far"), beats=100)
    s.reset(assert_cycle, 0, 0)
    s.reset(release, 0, 1)
    b.pulse("de", assert_cycle - 40, release + 2)
    b.camera(assert_cycle, 6)
    b.mesh(assert_cycle, envelope.random_mesh(rng, "edges"))

    # ENABLE committed again for a frame on the new camera frame and mesh
    s.write(pclk_of(release + 400), CTRL, 3)
    end = b.frame(release + 3600, 4, 128, 120)
    s.read(pclk_of(end + 200), STATUS)


def vsync_row(b, rng, start, previous):
    """A row whose data enable rises at the vsync edge is row 0 of the new frame and late."""
    s = b.s

    # one camera row a display row over the filled band, with a new mesh
    registers = synthetic(0.5, 0.9, 300.0, 2.0, parallax=2.0, rows=8).registers()
    b.program_changes(pclk_of(start), registers, previous)
    b.mesh(start, envelope.random_mesh(rng, "smooth"))
    s.write(pclk_of(start + 1000), STATUS, 0x1F)

    # six rows, then the next vsync edge samples the first pixel of a row
    vsync = b.frame(start + 1400, 6, 40, 120)
    end = b.frame(vsync, 2, 40, 120, first=0)

    # SETUP_LATE from the row at the vsync, MESH_KEPT from the second vsync
    s.read(pclk_of(end + 200), STATUS)


CASES = {
    "workload": case_workload,
    "random": case_random,
    "edges": case_edges,
    "backpressure": case_backpressure,
    "mesh": case_mesh,
    "commit": case_commit,
    "reset_core": case_reset_core,
    "reset_apb": case_reset_apb,
    "setup_late": case_setup_late,
    "camera_frames": case_camera_frames,
    "reset_streams": case_reset_streams,
    "fallback": case_fallback,
}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases of ptc")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=OUTPUT)
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))

    print(f"{'Case':<14}{'Cycles':>8}{'Pixels':>8}{'Alt 2+':>8}{'Camera':>8}{'Mesh':>6}{'APB':>5}{'Late':>6}")
    for index, name in enumerate(CASES):
        if name not in names:
            continue
        rng = np.random.default_rng(SEED + index)
        stimulus = CASES[name](rng)
        result = model.run(stimulus)
        write_case(name, stimulus, result, arguments.output)
        several = sum(1 for _, values in result.pixels if len(values) > 1)
        print(f"{name:<14}{stimulus.cycles:>8}{len(result.pixels):>8}{several:>8}{len(stimulus.camera):>8}"
              f"{len(stimulus.mesh):>6}{len(stimulus.apb):>5}{result.late_rows:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
