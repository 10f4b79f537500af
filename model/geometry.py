# ==========================================================================
# geometry.py   Row setup and geometry, fixed point and reference
# ==========================================================================

import math

import numpy as np

POSE_NAMES = ("AX", "AY", "AZ", "BX", "BY", "BZ", "CX", "CY", "CZ",
              "TX", "TY", "TZ", "KU", "KV")

POSE_FORMAT = {"AX": "AXY", "AY": "AXY", "AZ": "AZ",
               "BX": "BXY", "BY": "BXY", "BZ": "BZ",
               "CX": "CXY", "CY": "CXY", "CZ": "CZ",
               "TX": "TXY", "TY": "TXY", "TZ": "TZ",
               "KU": "K", "KV": "K"}

FIXED_FORMATS = {"TAU":    (False, 17, 16),
                 "X":      (False, 12, 0),
                 "Y":      (False, 12, 0),
                 "DEPTH":  (False, 16, 12),
                 "WEIGHT": (False, 8, 8),
                 "UV":     (True, 19, 6)}

# Steps whose result is saturated to its format rather than taken modulo it
SATURATED_STEPS = ("up", "vp", "dv", "uc", "vc")
SATURATED_FORMATS = ("UVP", "DV", "UVC")

# Bound of a scaled product in the integer model, far beyond every saturated format
PRODUCT_LIMIT = 1 << 60

TAU_MAX = 2 ** 17 - 1
NODE_LAST = 31
TILE_ROWS = 100
TILE_COLUMNS = 115


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def wrap(value, fmt):
    signed, width, _ = fmt
    value = np.asarray(value, dtype=np.int64) & ((1 << width) - 1)
    if signed:
        value = np.where(value >= (1 << (width - 1)), value - (1 << width), value)
    return value


def align(value, from_fraction, to_fraction):
    """Exact left shift or floor right shift between fractional widths."""
    value = np.asarray(value, dtype=np.int64)
    if to_fraction >= from_fraction:
        return value << (to_fraction - from_fraction)
    return value >> (from_fraction - to_fraction)


def check_range(value, name, shift=0):
    top = int(np.max(np.abs(value))) if np.size(value) else 0
    if top.bit_length() + shift > 61:
        raise OverflowError(f"{name} needs more than 61 bits in the integer model")


def bounds(fmt):
    signed, width, _ = fmt
    if signed:
        return -(1 << (width - 1)), (1 << (width - 1)) - 1
    return 0, (1 << width) - 1


def outside(value, fmt):
    low, high = bounds(fmt)
    return (value < low) | (value > high)


def saturate(value, fmt):
    low, high = bounds(fmt)
    return np.clip(value, low, high)


def fixed_result(terms, fmt, name, steps=None, saturated=False):
    """Exact sum of (value, fraction) terms brought to fmt by floor shift, then wrap or saturation.

    With a dict as steps, the pixels whose exact result leaves fmt are recorded
    under name."""
    fraction = max(term_fraction for _, term_fraction in terms)
    total = np.zeros(1, dtype=np.int64)
    for value, term_fraction in terms:
        check_range(value, name, fraction - term_fraction)
        total = total + align(value, term_fraction, fraction)
    check_range(total, name)
    result = align(total, fraction, fmt[2])
    if steps is not None:
        steps[name] = outside(result, fmt)
    return saturate(result, fmt) if saturated else wrap(result, fmt)


def encode(value, fmt):
    """Register value of a real coefficient, rounded to nearest."""
    return int(wrap(np.int64(math.floor(value * 2.0 ** fmt[2] + 0.5)), fmt))


# ----------------------------------------------------------------------------
# Interface rules shared by both models
# ----------------------------------------------------------------------------

def pose_fraction(tau_base, tau_step, row):
    row = np.asarray(row, dtype=np.int64)
    return np.minimum((tau_base + row * tau_step) >> 8, TAU_MAX)


def mesh_weight(position, tile):
    """Node index and 8-bit weight of a pixel position along one mesh axis."""
    position = np.asarray(position, dtype=np.int64)
    half = 2 * position + 1 - tile
    below = half < 0
    half = np.maximum(half, 0)
    index = half // (2 * tile)
    weight = ((half % (2 * tile)) << 8) // (2 * tile)
    last = index >= NODE_LAST
    index = np.where(last, NODE_LAST, index)
    weight = np.where(below | last, 0, weight)
    return index, weight


def row_nodes(mesh, row):
    """The row's 32 node depths from the mesh, one array row per display row."""
    index, weight = mesh_weight(row, TILE_ROWS)
    upper = mesh[index]
    lower = mesh[np.minimum(index + 1, NODE_LAST)]
    return upper + (((lower - upper) * weight[..., None]) >> 8)


def pixel_depth(nodes, column):
    index, weight = mesh_weight(column, TILE_COLUMNS)
    following = np.minimum(index + 1, NODE_LAST)
    if nodes.ndim == 1:
        left, right = nodes[index], nodes[following]
    else:
        rows = np.arange(nodes.shape[0])
        left, right = nodes[rows, index], nodes[rows, following]
    return left + (((right - left) * weight) >> 8)


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def reciprocal_table(recip):
    steps = 1 << recip["T"]
    table = []
    for index in range(steps):
        denominator = 2 * steps + 2 * index + 1
        numerator = 1 << (recip["Y0"] + recip["T"] + 1)
        table.append((2 * numerator + denominator) // (2 * denominator))
    return np.array(table, dtype=np.int64)


_TABLES = {}


def cached_table(recip):
    key = (recip["T"], recip["Y0"])
    if key not in _TABLES:
        _TABLES[key] = reciprocal_table(recip)
    return _TABLES[key]


def reciprocal_mantissa(q, recip, table=None):
    """Newton step on the normalised q. Returns y1 (Y1 fractional bits) and the leading-one index p."""
    mantissa_bits = recip["M"]
    q = np.maximum(np.asarray(q, dtype=np.int64), 1)
    _, exponent = np.frexp(q.astype(np.float64))
    lead = exponent.astype(np.int64) - 1
    up = np.maximum(mantissa_bits - 1 - lead, 0)
    down = np.maximum(lead - (mantissa_bits - 1), 0)
    mantissa = (q << up) >> down
    if table is None:
        table = reciprocal_table(recip)
    index = (mantissa >> (mantissa_bits - 1 - recip["T"])) & ((1 << recip["T"]) - 1)
    first = table[index]
    estimate = (mantissa * first) >> (mantissa_bits - 1 + recip["Y0"] - recip["E"])
    correction = (2 << recip["E"]) - estimate
    second = (first * correction) >> (recip["Y0"] + recip["E"] - recip["Y1"])
    return second, lead


def reciprocal_fixed(qz, qz_fraction, rz_format, recip, table=None):
    """rz held to a format and saturated at its top, as the study's emulation sizes it."""
    second, lead = reciprocal_mantissa(qz, recip, table)
    shift = qz_fraction + rz_format[2] - recip["Y1"] - lead
    left = np.clip(shift, 0, 62)
    right = np.clip(-shift, 0, 62)
    limit = (1 << (rz_format[1] - (1 if rz_format[0] else 0))) - 1
    over = second.astype(np.float64) * 2.0 ** left.astype(np.float64) > limit
    value = (np.where(over, 0, second) << left) >> right
    return np.where(over, limit, value)


def reciprocal_scaled(qz, qz_fraction, rz_fraction, recip, table=None):
    """rz as a mantissa with rz_fraction fractional bits and a left shift.

    y1 is shifted by the count F_QZ + F_RECIP - Y1 - p: exactly, as the shift,
    where the count is positive, and by a floor right shift of the mantissa
    where it is negative."""
    second, lead = reciprocal_mantissa(qz, recip, table)
    count = qz_fraction + rz_fraction - recip["Y1"] - lead
    return second >> np.maximum(-count, 0), np.maximum(count, 0)


def scaled_product(value, mantissa, shift):
    """value * mantissa * 2^shift, held to PRODUCT_LIMIT in magnitude."""
    product = np.asarray(value, dtype=np.int64) * mantissa
    check_range(product, "scaled product")
    large = np.abs(product) >= (PRODUCT_LIMIT >> shift)
    return np.where(large, np.sign(product) * PRODUCT_LIMIT, product << np.where(large, 0, shift))


# ----------------------------------------------------------------------------
# Fixed-point model
# ----------------------------------------------------------------------------

def row_setup_fixed(registers, row, formats):
    """Row coefficients in register units for display rows `row`."""
    tau = pose_fraction(registers["TAU_BASE"], registers["TAU_STEP"], row)
    coefficients = {}
    for name in POSE_NAMES:
        fmt = formats[POSE_FORMAT[name]]
        start = np.int64(registers["P0_" + name])
        end = np.int64(registers["P1_" + name])
        step = ((end - start) * tau) >> 16
        coefficients[name] = wrap(start + step, fmt)

    row = np.asarray(row, dtype=np.int64)
    for axis, target in (("X", "RXY"), ("Y", "RXY"), ("Z", "RZ_ROW")):
        b_fmt = formats[POSE_FORMAT["B" + axis]]
        c_fmt = formats[POSE_FORMAT["C" + axis]]
        coefficients["R" + axis] = fixed_result(
            [(coefficients["B" + axis], b_fmt[2]), (coefficients["C" + axis] * row, c_fmt[2])],
            formats[target], "R" + axis)

    coefficients["VREF"] = fixed_result(
        [(np.int64(registers["VREF_BASE"]), formats["VREF"][2]),
         (np.int64(registers["VREF_STEP"]) * row, formats["VREF_STEP"][2])],
        formats["VREF"], "VREF")
    coefficients["TAU"] = tau
    return coefficients


def check_products(formats):
    """Every product of the integer model must fit in 62 bits."""
    pairs = (("AXY", "X"), ("AZ", "X"), ("CXY", "Y"), ("CZ", "Y"), ("DEPTH", "RAYXY"),
             ("DEPTH", "RAYZ"), ("QXY", "RECIP"), ("K", "DV"))
    for left, right in pairs:
        if formats[left][1] + formats[right][1] > 62:
            raise OverflowError(f"{left} x {right} exceeds the integer model")


def pixel_fixed(coefficients, registers, column, depth, formats, recip, table=None, steps=None):
    """Per-pixel geometry. Every intermediate is returned in units of its format's LSB."""
    check_products(formats)
    depth_fraction = formats["DEPTH"][2]
    column = np.asarray(column, dtype=np.int64)
    out = {"d": np.asarray(depth, dtype=np.int64)}

    for axis, target in (("X", "RAYXY"), ("Y", "RAYXY"), ("Z", "RAYZ")):
        a_fmt = formats[POSE_FORMAT["A" + axis]]
        r_fmt = formats["RZ_ROW" if axis == "Z" else "RXY"]
        out["r" + axis] = fixed_result(
            [(coefficients["A" + axis] * column, a_fmt[2]), (coefficients["R" + axis], r_fmt[2])],
            formats[target], "r" + axis, steps)

    for axis, target in (("X", "QXY"), ("Y", "QXY"), ("Z", "QZ")):
        ray_fmt = formats["RAYZ" if axis == "Z" else "RAYXY"]
        t_fmt = formats[POSE_FORMAT["T" + axis]]
        out["Q" + axis] = fixed_result(
            [(out["d"] * out["r" + axis], depth_fraction + ray_fmt[2]),
             (coefficients["T" + axis], t_fmt[2])],
            formats[target], "Q" + axis, steps)

    # rz is never saturated: its mantissa and shift carry it past the range of RECIP
    mantissa, shift = reciprocal_scaled(out["QZ"], formats["QZ"][2], formats["RECIP"][2], recip, table)
    out["rz_mantissa"] = mantissa
    out["rz_shift"] = shift
    if steps is not None:
        steps["rz"] = mantissa > (bounds(formats["RECIP"])[1] >> shift)

    product_fraction = formats["QXY"][2] + formats["RECIP"][2]
    principal_fraction = formats["PRINCIPAL"][2]
    out["up"] = fixed_result([(scaled_product(out["QX"], mantissa, shift), product_fraction),
                              (np.int64(registers["PRINCIPAL_U"]), principal_fraction)],
                             formats["UVP"], "up", steps, saturated=True)
    out["vp"] = fixed_result([(scaled_product(out["QY"], mantissa, shift), product_fraction),
                              (np.int64(registers["PRINCIPAL_V"]), principal_fraction)],
                             formats["UVP"], "vp", steps, saturated=True)

    out["dv"] = fixed_result([(out["vp"], formats["UVP"][2]),
                              (-coefficients["VREF"], formats["VREF"][2])],
                             formats["DV"], "dv", steps, saturated=True)

    k_fraction = formats["K"][2] + formats["DV"][2]
    out["uc"] = fixed_result([(out["up"], formats["UVP"][2]),
                              (coefficients["KU"] * out["dv"], k_fraction)],
                             formats["UVC"], "uc", steps, saturated=True)
    out["vc"] = fixed_result([(out["vp"], formats["UVP"][2]),
                              (coefficients["KV"] * out["dv"], k_fraction)],
                             formats["UVC"], "vc", steps, saturated=True)

    out["u"] = round_coordinate(out["uc"], formats["UVC"][2])
    out["v"] = round_coordinate(out["vc"], formats["UVC"][2])
    return out


def round_coordinate(value, fraction):
    """Half-up rounding to s13.6 with saturation to 19 bits."""
    rounded = (value + (1 << (fraction - 7))) >> (fraction - 6)
    return np.clip(rounded, -(1 << 18), (1 << 18) - 1)


def encode_frame(frame, formats):
    """Register values of a frame, as software writes them."""
    registers = {"TAU_BASE": int(frame.tau_base), "TAU_STEP": int(frame.tau_step)}
    for name in POSE_NAMES:
        fmt = formats[POSE_FORMAT[name]]
        registers["P0_" + name] = encode(frame.pose0[name], fmt)
        registers["P1_" + name] = encode(frame.pose1[name], fmt)
    registers["VREF_BASE"] = encode(frame.vref_base, formats["VREF"])
    registers["VREF_STEP"] = encode(frame.vref_step, formats["VREF_STEP"])
    registers["PRINCIPAL_U"] = encode(frame.principal_u, formats["PRINCIPAL"])
    registers["PRINCIPAL_V"] = encode(frame.principal_v, formats["PRINCIPAL"])
    registers["DEPTH_DEFAULT"] = int(frame.depth_default)
    return registers


def frame_fixed(frame, x, y, formats, recip, registers=None, table=None, depth=None, steps=None):
    """Fixed-point coordinates of display pixels (x, y) of a frame."""
    if registers is None:
        registers = encode_frame(frame, formats)
    if depth is None:
        depth = frame_depth(frame, x, y)
    coefficients = row_setup_fixed(registers, y, formats)
    out = pixel_fixed(coefficients, registers, x, depth, formats, recip, table, steps)
    out.update({name: coefficients[name] for name in coefficients})
    return out


# ----------------------------------------------------------------------------
# Reference model and emulated quantisation
# ----------------------------------------------------------------------------

class Exact:
    """Double precision: every quantity passes through unchanged."""

    def register(self, name, value):
        return value

    def result(self, name, value):
        return value

    def reciprocal(self, qz):
        return 1.0 / qz


class Emulated:
    """Floor quantisation of chosen quantities in double arithmetic, for the format search."""

    def __init__(self, formats, recip=None, qz_fraction=40):
        self.formats = formats
        self.recip = recip
        self.qz_fraction = formats["QZ"][2] if "QZ" in formats else qz_fraction
        self.table = cached_table(recip) if recip else None

    def _wrap(self, scaled, fmt):
        signed, width, _ = fmt
        span = 2.0 ** width
        scaled = np.mod(scaled, span)
        if signed:
            scaled = np.where(scaled >= span / 2, scaled - span, scaled)
        return scaled

    def _saturate(self, scaled, fmt):
        low, high = bounds(fmt)
        return np.clip(scaled, low, high)

    def register(self, name, value):
        fmt = self.formats.get(name)
        if fmt is None:
            return value
        return self._wrap(np.floor(value * 2.0 ** fmt[2] + 0.5), fmt) * 2.0 ** -fmt[2]

    def result(self, name, value):
        fmt = self.formats.get(name)
        if fmt is None:
            return value
        limit = self._saturate if name in SATURATED_FORMATS else self._wrap
        return limit(np.floor(value * 2.0 ** fmt[2]), fmt) * 2.0 ** -fmt[2]

    def reciprocal(self, qz):
        fmt = self.formats.get("RECIP")
        if self.recip is None:
            exact = 1.0 / np.maximum(qz, 2.0 ** -self.qz_fraction)
            if fmt is None:
                return exact
            limit = (2.0 ** fmt[1] - 1) * 2.0 ** -fmt[2]
            return np.minimum(np.floor(exact * 2.0 ** fmt[2]) * 2.0 ** -fmt[2], limit)
        q = np.floor(np.asarray(qz) * 2.0 ** self.qz_fraction).astype(np.int64)
        if fmt is None:
            second, lead = reciprocal_mantissa(q, self.recip, self.table)
            return second * 2.0 ** (self.qz_fraction - self.recip["Y1"] - lead.astype(np.float64))
        value = reciprocal_fixed(q, self.qz_fraction, fmt, self.recip, self.table)
        return value * 2.0 ** -fmt[2]


def frame_depth(frame, x, y):
    return pixel_depth(row_nodes(frame.mesh, y), x)


def frame_real(frame, x, y, arithmetic=None, depth=None):
    """The geometry in real arithmetic, optionally with emulated quantisation."""
    q = arithmetic or Exact()
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    xf = x.astype(np.float64)
    yf = y.astype(np.float64)

    # row setup
    tau = pose_fraction(frame.tau_base, frame.tau_step, y) * 2.0 ** -16
    c = {}
    for name in POSE_NAMES:
        group = POSE_FORMAT[name]
        start = q.register(group, frame.pose0[name])
        end = q.register(group, frame.pose1[name])
        c[name] = q.result(group, start + (end - start) * tau)
    c["RX"] = q.result("RXY", c["BX"] + c["CX"] * yf)
    c["RY"] = q.result("RXY", c["BY"] + c["CY"] * yf)
    c["RZ"] = q.result("RZ_ROW", c["BZ"] + c["CZ"] * yf)
    vref_base = q.register("VREF", frame.vref_base)
    vref_step = q.register("VREF_STEP", frame.vref_step)
    c["VREF"] = q.result("VREF", vref_base + vref_step * yf)

    # pixel
    if depth is None:
        depth = frame_depth(frame, x, y)
    d = depth * 2.0 ** -12
    out = {"d": d, "TAU": tau}
    out["rX"] = q.result("RAYXY", c["AX"] * xf + c["RX"])
    out["rY"] = q.result("RAYXY", c["AY"] * xf + c["RY"])
    out["rZ"] = q.result("RAYZ", c["AZ"] * xf + c["RZ"])
    out["QX"] = q.result("QXY", d * out["rX"] + c["TX"])
    out["QY"] = q.result("QXY", d * out["rY"] + c["TY"])
    out["QZ"] = q.result("QZ", d * out["rZ"] + c["TZ"])
    out["rz"] = q.reciprocal(out["QZ"])
    principal_u = q.register("PRINCIPAL", frame.principal_u)
    principal_v = q.register("PRINCIPAL", frame.principal_v)
    out["up"] = q.result("UVP", out["QX"] * out["rz"] + principal_u)
    out["vp"] = q.result("UVP", out["QY"] * out["rz"] + principal_v)
    out["dv"] = q.result("DV", out["vp"] - c["VREF"])
    out["uc"] = q.result("UVC", out["up"] + c["KU"] * out["dv"])
    out["vc"] = q.result("UVC", out["vp"] + c["KV"] * out["dv"])
    out.update(c)
    return out
