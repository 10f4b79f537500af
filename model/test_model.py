# ==========================================================================
# test_model.py   Self-check of the reference model and the study
# ==========================================================================

import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases
import envelope
import geometry
import near
import ptc_model as model
import study
from formats import FORMATS, RECIP

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_reciprocal():
    table = geometry.reciprocal_table(RECIP)
    steps = 1 << RECIP["T"]
    for index in (0, 1, steps // 2, steps - 1):
        exact = 2.0 ** RECIP["Y0"] / (1 + (index + 0.5) / steps)
        assert table[index] == int(np.floor(exact + 0.5))

    qz_format = FORMATS["QZ"]
    rz_format = FORMATS["RECIP"]
    q = np.unique(np.concatenate([np.arange(1, 5000),
                                  np.geomspace(5000, 2 ** 26, 20000).astype(np.int64)]))
    rz = geometry.reciprocal_fixed(q, qz_format[2], rz_format, RECIP)
    exact = 2.0 ** (qz_format[2] + rz_format[2]) / q
    limit = 2 ** rz_format[1] - 1
    saturated = exact >= limit
    assert np.all(rz[saturated] == limit)
    relative = np.abs(rz[~saturated] - exact[~saturated]) / exact[~saturated]
    lsb = 1.0 / exact[~saturated]
    assert np.all(relative <= 2.0 ** -16 + lsb)

    # zero and negative Qz saturate
    assert np.all(geometry.reciprocal_fixed(np.array([0, -5]), qz_format[2], rz_format, RECIP) == limit)


def test_wrap_and_round():
    fmt = (True, 8, 4)
    assert geometry.wrap(np.int64(127), fmt) == 127
    assert geometry.wrap(np.int64(128), fmt) == -128
    assert geometry.align(np.int64(-3), 2, 0) == -1
    fraction = FORMATS["UVC"][2]
    half = 1 << (fraction - 7)
    assert model.np.all(geometry.round_coordinate(np.array([0, half - 1, half, -half, -half - 1]), fraction)
                        == np.array([0, 0, 1, 0, -1]))
    top = ((1 << 18) - 1) << (fraction - 6)
    assert geometry.round_coordinate(np.array([top + (1 << fraction)]), fraction)[0] == (1 << 18) - 1


def test_fixed_matches_emulation():
    """The integer model and the study's emulated quantisation agree within a few LSB."""
    rng = np.random.default_rng(5)
    for index in range(4):
        frame = envelope.random_frame(rng, index)
        x, y = envelope.sample_pixels(rng, 3000)
        fixed = geometry.frame_fixed(frame, x, y, FORMATS, RECIP)
        emulated = geometry.frame_real(frame, x, y, geometry.Emulated(FORMATS, RECIP))
        for axis in ("uc", "vc"):
            difference = np.abs(fixed[axis] * 2.0 ** -FORMATS["UVC"][2] - emulated[axis])
            assert np.max(difference) <= 4 * 2.0 ** -FORMATS["UVC"][2], axis


def test_depth_interpolation():
    mesh = np.arange(32 * 32, dtype=np.int64).reshape(32, 32) * 16
    nodes = geometry.row_nodes(mesh, np.array([0, 49, 50, 149, 3199]))
    assert np.all(nodes[0] == mesh[0]) and np.all(nodes[1] == mesh[0])
    assert np.all(nodes[2] == mesh[0] + ((mesh[1] - mesh[0]) * 1 >> 8))
    assert np.all(nodes[4] == mesh[31])
    row = mesh[0]
    depth = geometry.pixel_depth(row, np.array([0, 57, 58, 172, 173, 3679]))
    assert list(depth[:2]) == [row[0], row[0]]
    assert depth[2] == row[0] + ((row[1] - row[0]) * 1 >> 8)
    assert depth[5] == row[31]


def test_filter_and_blend():
    colours = [0x3FF, 0x155 << 10, 0x2AA << 20, 0x3FFFFFFF]
    assert model.bilinear(*colours, 0, 0) == colours[0]
    assert model.bilinear(5, 6, 7, 8, 32, 32) == (((5 * 32 + 6 * 32 + 32) >> 6) * 32
                                                   + ((7 * 32 + 8 * 32 + 32) >> 6) * 32 + 32) >> 6
    opaque = (1023 << 30) | 0x12345678 & 0x3FFFFFFF
    assert model.blend(opaque, 0x3FFFFFFF) == opaque & 0x3FFFFFFF
    assert model.blend(0, 0x1FF) == 0x1FF
    assert model.blend(0x3FF | (0 << 30), 0x3FF) == 0x3FF


def test_taps():
    top = 1023 * 64
    u0, u1, r0, r1, fu, fv, column, row = model.camera_taps(top + 26, 5 * 64, 0, 9)
    assert (u0, u1, fu, column, row) == (1023, 1023, 26, True, False)
    u0, u1, r0, r1, fu, fv, column, row = model.camera_taps(-1, 9 * 64 + 20, 0, 9)
    assert (u0, u1, fu, r0, r1, fv, column, row) == (0, 1, 0, 9, 9, 20, True, True)
    u0, u1, r0, r1, fu, fv, column, row = model.camera_taps(7 * 64 + 63, -3 * 64, 4, 19)
    assert (u0 >> 3, u1 >> 3, r0, r1, row) == (0, 1, 4, 4, True)


# ----------------------------------------------------------------------------
# Cycle behaviour
# ----------------------------------------------------------------------------

def small_run(blanks, first=96, mesh_end=None, second_first=100):
    rng = np.random.default_rng(3)
    b = cases.Builder(20000, rng)
    b.s.reset(20, 0, 1)
    b.s.reset(4, 1, 1)
    coefficients = cases.synthetic(0.5, 0.5, 100.0, 1.0, rows=8)
    b.program(10, coefficients.registers())
    b.camera(40, 4)
    b.frame(2600, len(blanks) + 1, 32, 0, first=first, blanks=list(blanks) + [0])
    if mesh_end is not None:
        b.mesh(mesh_end - model.MESH_BEATS + 1, envelope.random_mesh(rng, "smooth"))
    b.frame(4000, 2, 32, 100, first=second_first)
    return b.finish()


def test_setup_late_threshold():
    assert model.run(small_run([96, 96])).late_rows == 0
    assert model.run(small_run([96, 95])).late_rows == 1
    assert model.run(small_run([96], second_first=95)).late_rows == 1
    assert model.run(small_run([96], second_first=96)).late_rows == 0
    assert model.run(small_run([3, 200])).late_rows == 1


def test_mesh_swap_edge():
    """A mesh whose 256th beat is accepted before the vsync edge swaps, one at the edge does not."""
    swapped = model.run(small_run([100], mesh_end=3999))
    kept = model.run(small_run([100], mesh_end=4000))
    kept_bits = [event for event in kept.events if event[2] == model.STATUS_BITS["MESH_KEPT"]]
    swapped_bits = [event for event in swapped.events if event[2] == model.STATUS_BITS["MESH_KEPT"]]
    assert len(kept_bits) == len(swapped_bits) + 1


def test_core_reset_drops_pixels():
    """Pixels sampled from A - 28 to B + 3 of a core reset never leave, and the ports accept from B + 6."""
    stimulus = small_run([100])
    start, release = 3000, 3010
    stimulus.reset(start, 0, 0)
    stimulus.reset(release, 0, 1)
    stimulus.de[start - 40:start - 19] = 1
    stimulus.de[start + 3:release + 4] = 1
    stimulus.camera.append((release, 1, 0))
    kept = {n for n, _ in model.run(stimulus).pixels}
    assert set(range(start - 40, start - 28)) <= kept
    assert not kept & set(range(start - 28, release + 4))

    core = model.Core(stimulus, {}, FORMATS, RECIP)
    core.run(model.Result())
    assert core.frames[-1].sof == release + 6


def test_model_rejects_vsync_before_reset():
    stimulus = small_run([100])
    stimulus.reset(2610, 0, 0)
    stimulus.reset(2640, 0, 1)
    try:
        model.run(stimulus)
    except ValueError:
        return
    raise AssertionError("a vsync just before a core reset was accepted")


def test_status_needs_enable():
    """MESH_KEPT and SETUP_LATE are set only while enabled, MESH_KEPT by the ENABLE that its vsync applies."""
    b = cases.Builder(8000, np.random.default_rng(8))
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    registers = cases.synthetic(0.5, 0.5, 100.0, 1.0, rows=4).registers()
    b.camera(40, 4)

    # enabled at V0, disabled at V1, each frame with a late second row
    b.program(10, registers)
    b.frame(3000, 2, 32, 20)
    s.write(cases.pclk_of(3400), model.CTRL, model.control_value(dict(registers, ENABLE=0), commit=True))
    b.frame(4000, 2, 32, 20)

    # a row after a core reset in mid-frame, with no vsync between
    s.reset(4400, 0, 0)
    s.reset(4416, 0, 1)
    b.camera(4412, 1, beats=8)
    b.pulse("de", 4600, 4631)
    result = model.run(b.finish())

    bits = {(model.STATUS_BITS["MESH_KEPT"], 3000), (model.STATUS_BITS["SETUP_LATE"], 3172)}
    seen = {(bit, model.clk_cycle_after(earliest)) for earliest, _, bit, _ in result.events if bit >= 3}
    assert seen == bits, seen
    assert result.late_rows == 3


def test_fallback_sample():
    """An empty-band pixel takes the active FALLBACK, which a commit changes at the edge after its vsync."""
    old, new = cases.colour(0x123, 0x2AB, 0x3C4), cases.colour(0x0F1, 0x1E2, 0x2D3)
    b = cases.Builder(6000, np.random.default_rng(4))
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    registers = cases.synthetic(0.5, 0.5, 100.0, 1.0, rows=4).registers()
    registers["FALLBACK"] = old
    b.program(10, registers)
    end = b.frame(1000, 2, 32, 100, alpha=0)
    last = end - 101
    s.write(cases.pclk_of(1100), model.FALLBACK, new | 0xC0000000)
    s.write(cases.pclk_of(1100) + 2, model.CTRL, 3)
    s.read(cases.pclk_of(1100) + 4, model.FALLBACK)
    vsync = last + 10
    end = b.frame(vsync, 1, 32, 100, alpha=0)
    s.write(cases.pclk_of(end), model.CTRL, 2)
    b.frame(end + 300, 1, 32, 100, alpha=0)
    result = model.run(b.finish())

    values = dict(result.pixels)
    assert values[1120] == [old] and values[last - 30] == [old]
    assert values[last - 5] == [old, new] and values[last] == [new]
    assert values[vsync + 120] == [new]
    assert values[end + 420] == [0]
    assert result.apb[-2][1:3] == (new, 0)
    assert any(event[2] == model.STATUS_BITS["BAND_EMPTY"] for event in result.events)


def test_sync_polarity():
    """HSYNC_INVERT and VSYNC_INVERT read back, apply from V + 2, stay through presetn and clear with rst_n."""
    b = cases.Builder(8000, np.random.default_rng(6))
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    registers = cases.inverted(cases.synthetic(0.5, 0.5, 100.0, 1.0, rows=4).registers(), 1, 0)
    pclk = b.program(10, registers)
    s.read(pclk, model.CTRL)
    s.write(pclk + 2, model.CTRL, 0xB)
    s.read(pclk + 4, model.CTRL)
    b.frame(1000, 1, 32, 100)

    # vsync alone inverted at V1, then presetn clears the staged bits only
    s.write(cases.pclk_of(1300), model.CTRL, 0xB)
    b.frame(2000, 1, 32, 100)
    s.reset(cases.pclk_of(2400), 1, 0)
    s.reset(cases.pclk_of(2400) + 8, 1, 1)
    s.read(cases.pclk_of(2400) + 20, model.CTRL)
    b.frame(3000, 1, 32, 100)

    # rst_n clears the active bits with the output registers at A + 3
    s.reset(3600, 0, 0)
    s.reset(3616, 0, 1)
    result = model.run(b.finish())

    assert result.polarity == [(1002, 1), (2002, 2), (3604, 0)]
    ctrl = [(transfer["write"], rdata, err) for transfer, (_, rdata, err, _) in zip(s.apb, result.apb)
            if transfer["addr"] == model.CTRL]
    assert ctrl == [(1, 0, 0), (0, 0x7, 0), (1, 0, 1), (0, 0x7, 0), (1, 0, 0), (0, 0, 0)], ctrl


def test_model_rejects_uncertain_polarity():
    """A commit that may be copied at either of two vsyncs must not change the sync polarity."""
    b = cases.Builder(8000, np.random.default_rng(6))
    s = b.s
    s.reset(20, 0, 1)
    s.reset(4, 1, 1)
    b.program(10, cases.synthetic(0.5, 0.5, 100.0, 1.0, rows=4).registers())
    b.frame(1000, 1, 32, 100)
    s.write(cases.pclk_of(3000) - 1, model.CTRL, 0x7)
    b.frame(3000, 1, 32, 100)
    b.frame(4000, 1, 32, 100)
    try:
        model.run(b.finish())
    except ValueError:
        return
    raise AssertionError("a polarity change on a commit of uncertain vsync was accepted")


def test_case_files_current():
    """The committed reset_core case is what the generator writes now."""
    with tempfile.TemporaryDirectory() as folder:
        index = list(cases.CASES).index("reset_core")
        stimulus = cases.CASES["reset_core"](np.random.default_rng(cases.SEED + index))
        result = model.run(stimulus)
        cases.write_case("reset_core", stimulus, result, folder)
        for name in ("pixels.hex", "camera.hex", "mesh.hex", "apb.hex", "resets.hex", "expected.hex",
                     "config.hex", "polarity.hex"):
            with open(os.path.join(folder, "reset_core", name)) as fresh, \
                    open(os.path.join(ROOT, "tests", "cases", "reset_core", name)) as committed:
                assert fresh.read() == committed.read(), name


# ----------------------------------------------------------------------------
# Study
# ----------------------------------------------------------------------------

def test_study_passes_and_fails():
    sample = study.make_cases(count=6, pixels=4000)
    study.check(sample, FORMATS, RECIP)

    narrow = dict(FORMATS)
    signed, width, fraction = narrow["QXY"]
    narrow["QXY"] = (signed, width - 6, fraction - 6)
    try:
        study.check(sample, narrow, RECIP)
    except AssertionError:
        pass
    else:
        raise AssertionError("the study accepted a too-narrow QXY")

    coarse = dict(RECIP, T=RECIP["T"] - 3)
    try:
        study.check(sample, FORMATS, coarse)
    except AssertionError:
        pass
    else:
        raise AssertionError("the study accepted a coarse reciprocal table")


def test_near_depths():
    """Depths below the envelope never wrap a step nor move a point that is off the image into it."""
    tally = near.run(poses=2, column_stride=32, row_stride=32)
    assert tally.behind > 0 and tally.off > 0
    assert tally.inside == 0, f"{tally.inside} pixels off the image land inside it"
    assert tally.other_side == 0, f"{tally.other_side} pixels land beyond the other edge"
    assert tally.wrapped() == 0, f"{tally.wrapped()} steps wrap"


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
