# ==========================================================================
# ptc_model.py   Bit-exact cycle-aware reference model of ptc
# ==========================================================================

import itertools
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import geometry
from formats import FORMATS, RECIP

# ----------------------------------------------------------------------------
# Block constants
# ----------------------------------------------------------------------------

# A pixel sampled at px_in_* at edge n is sampled at px_out_* at edge
# n + LATENCY, so the output registers load at edge n + LATENCY - 1.
LATENCY = 32
GEOMETRY_STAGES = 20
RING_STAGE = GEOMETRY_STAGES + 1
BAND_ROWS = 16
CAMERA_COLUMNS = 1024
ROW_BEATS = 512
ROW_WORDS = 128
MESH_BEATS = 256
SETUP_CYCLES = 96

# clock edges: edge c of clk at CLK_START + c * CLK_PERIOD, likewise pclk
CLK_PERIOD = 893
PCLK_PERIOD = 5000
CLK_START = 500
PCLK_START = 2500

# Timing the model cannot know exactly is bracketed by these windows. The
# ring stage may come up to RING_SPREAD cycles earlier than the planned one.
RING_WINDOW = 64
RING_SPREAD = 10
COMMIT_WINDOW = 4 * PCLK_PERIOD
STATUS_WINDOW = 6 * PCLK_PERIOD
HANDSHAKE_TIME = 10 * PCLK_PERIOD
SYNC_TIME = 3 * CLK_PERIOD

# The camera register of a pixel loads FILTER_STAGES edges after its ring
# stage, and an active register copied at a vsync edge is first seen at the
# edge after it.
FILTER_STAGES = 4

# The active sync polarity loads at the edge after vsync edge V, so the
# output registers apply it from edge V + POLARITY_DELAY on. A core reset
# clears it at edge A + RESET_ENTRY, with the output registers.
POLARITY_DELAY = 2

# With A the first edge after rst_n falls and B the first after it rises,
# the core's control registers are reset at A + RESET_ENTRY and leave reset
# at B + RESET_EXIT. apb_pready is first high after edge P + APB_RESET_EXIT
# for a presetn release just before edge P.
RESET_ENTRY = 3
RESET_EXIT = 5
APB_RESET_EXIT = 4

STATUS_BITS = {"COLUMN_CLAMP": 0, "ROW_CLAMP": 1, "BAND_EMPTY": 2, "MESH_KEPT": 3, "SETUP_LATE": 4}
INFO_VALUE = BAND_ROWS | (LATENCY << 8)

POSE_NAMES = geometry.POSE_NAMES


def clk_time(cycle):
    return CLK_START + cycle * CLK_PERIOD


def pclk_time(cycle):
    return PCLK_START + cycle * PCLK_PERIOD


def clk_cycle_after(time):
    """First clk edge at or after a time."""
    return max(0, -(-(time - CLK_START) // CLK_PERIOD))


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

def register_map(formats=FORMATS):
    """Staged registers: address -> (name, signed, width)."""
    registers = {
        0x010: ("TAU_BASE", False, 25),
        0x014: ("TAU_STEP", False, 16),
        0x018: ("VREF_BASE", True, formats["VREF"][1]),
        0x01C: ("VREF_STEP", True, formats["VREF_STEP"][1]),
        0x020: ("PRINCIPAL_U", True, formats["PRINCIPAL"][1]),
        0x024: ("PRINCIPAL_V", True, formats["PRINCIPAL"][1]),
        0x028: ("DEPTH_DEFAULT", False, 16),
        FALLBACK: ("FALLBACK", False, 30),
    }
    for index, name in enumerate(POSE_NAMES):
        width = formats[geometry.POSE_FORMAT[name]][1]
        registers[0x100 + 4 * index] = ("P0_" + name, True, width)
        registers[0x140 + 4 * index] = ("P1_" + name, True, width)
    return registers


CTRL = 0x000
STATUS = 0x004
INFO = 0x008
FALLBACK = 0x02C


def store_value(data, signed, width):
    value = data & ((1 << width) - 1)
    if signed and value >= 1 << (width - 1):
        value -= 1 << width
    return value


def read_value(value):
    return value & 0xFFFFFFFF


def reset_set(formats=FORMATS):
    values = {name: 0 for name, _, _ in register_map(formats).values()}
    values["ENABLE"] = 0
    values["HSYNC_INVERT"] = 0
    values["VSYNC_INVERT"] = 0
    return values


def control_value(registers, commit=False):
    """CTRL as written or read: ENABLE, COMMIT, HSYNC_INVERT and VSYNC_INVERT."""
    return (registers["ENABLE"] | (2 if commit else 0) | (registers.get("HSYNC_INVERT", 0) << 2)
            | (registers.get("VSYNC_INVERT", 0) << 3))


def polarity(registers):
    """Sync polarity of a register set, bit 0 hsync and bit 1 vsync."""
    return registers.get("HSYNC_INVERT", 0) | (registers.get("VSYNC_INVERT", 0) << 1)


# ----------------------------------------------------------------------------
# Pixel arithmetic
# ----------------------------------------------------------------------------

def channels(pixel):
    pixel = np.asarray(pixel, dtype=np.int64)
    return [(pixel >> (10 * k)) & 0x3FF for k in range(3)]


def bilinear(p00, p10, p01, p11, fu, fv):
    result = 0
    for k, (a, b, c, d) in enumerate(zip(channels(p00), channels(p10), channels(p01), channels(p11))):
        top = (a * (64 - fu) + b * fu + 32) >> 6
        bottom = (c * (64 - fu) + d * fu + 32) >> 6
        result = result | (((top * (64 - fv) + bottom * fv + 32) >> 6) << (10 * k))
    return result


def blend(rgba, camera):
    rgba = np.asarray(rgba, dtype=np.int64)
    alpha = (rgba >> 30) & 0x3FF
    scaled = alpha + (alpha >> 9)
    result = 0
    for k, (rendered, sample) in enumerate(zip(channels(rgba), channels(camera))):
        value = np.minimum(1023, rendered + ((sample * (1024 - scaled) + 512) >> 10))
        result = result | (value << (10 * k))
    return result


def camera_taps(u, v, low, high):
    """Taps of a camera coordinate for the valid rows low..high."""
    top = (CAMERA_COLUMNS - 1) * 64
    clamped = min(max(u, 0), top + 63)
    u0 = clamped >> 6
    fu = clamped & 63
    u1 = min(u0 + 1, CAMERA_COLUMNS - 1)
    v0 = v >> 6
    fv = v & 63
    v1 = v0 + 1
    r0 = min(max(v0, low), high)
    r1 = min(max(v1, low), high)
    return u0, u1, r0, r1, fu, fv, (u < 0 or u > top), (r0 != v0 or r1 != v1)


# ----------------------------------------------------------------------------
# Stimulus and result
# ----------------------------------------------------------------------------

class Stimulus:
    """Port traffic of one testbench run."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.rgba = np.zeros(cycles, dtype=np.int64)
        self.de = np.zeros(cycles, dtype=np.int64)
        self.hsync = np.zeros(cycles, dtype=np.int64)
        self.vsync = np.zeros(cycles, dtype=np.int64)
        self.camera = []
        self.mesh = []
        self.apb = []
        self.resets = [(0, 0, 0), (0, 1, 0)]
        self.pclk_cycles = cycles * CLK_PERIOD // PCLK_PERIOD

    def write(self, earliest, address, data):
        self.apb.append({"earliest": earliest, "write": 1, "addr": address, "data": data & 0xFFFFFFFF})

    def read(self, earliest, address):
        self.apb.append({"earliest": earliest, "write": 0, "addr": address, "data": 0})

    def reset(self, cycle, domain, value):
        self.resets.append((cycle, domain, value))


class Result:
    def __init__(self):
        self.pixels = []        # (input cycle, alternatives)
        self.apb = []           # (completion cycle, rdata, err, mask)
        self.events = []        # (earliest ps, latest ps, bit, certain)
        self.commits = []
        self.late_rows = 0
        self.polarity = []      # (first output edge, polarity), at each change


# ----------------------------------------------------------------------------
# Reset timelines
# ----------------------------------------------------------------------------

def reset_windows(resets, domain, cycles):
    """Cycles in reset: list of (assert, release) per domain, release = first cycle high."""
    events = sorted((cycle, value) for cycle, event_domain, value in resets if event_domain == domain)
    windows = []
    start = None
    for cycle, value in events:
        if value == 0 and start is None:
            start = cycle
        elif value == 1 and start is not None:
            windows.append((start, cycle))
            start = None
    if start is not None:
        windows.append((start, cycles + 1))
    return windows


def in_windows(cycle, windows, extra=0):
    return any(start <= cycle < release + extra for start, release in windows)


# ----------------------------------------------------------------------------
# APB domain
# ----------------------------------------------------------------------------

class ApbDomain:
    """Staged registers, commit requests and status clears in pclk cycles."""

    def __init__(self, stimulus, vsync_edges, core_windows, formats):
        self.map = register_map(formats)
        self.windows = reset_windows(stimulus.resets, 1, stimulus.pclk_cycles)
        self.core_windows = core_windows
        self.vsync_edges = vsync_edges
        self.stimulus = stimulus
        self.formats = formats

    def ready_cycle(self, cycle):
        for start, release in self.windows:
            if start <= cycle <= release + APB_RESET_EXIT:
                return release + APB_RESET_EXIT + 1
        return cycle

    def commit_vsyncs(self, time):
        """Vsync edges at which a request seen at `time` may be copied."""
        candidates = []
        for edge in self.vsync_edges:
            if in_windows(edge, self.core_windows, RESET_EXIT - 1):
                continue
            edge_time = clk_time(edge)
            if edge_time < time - COMMIT_WINDOW:
                continue
            candidates.append(edge)
            if edge_time >= time + COMMIT_WINDOW:
                break
        return candidates

    @staticmethod
    def pending(commit, time):
        if commit is None or commit["cancelled"]:
            return "no"
        if not commit["vsyncs"] or time < clk_time(commit["vsyncs"][0]):
            return "yes"
        if time >= clk_time(commit["vsyncs"][-1]) + HANDSHAKE_TIME:
            return "no"
        return "maybe"

    def reset(self, start, commits):
        """presetn: the request is dropped and the staged set cleared."""
        reset_time = pclk_time(start)
        for commit in commits:
            if commit["cancelled"] or not commit["vsyncs"]:
                continue
            copy_time = clk_time(commit["vsyncs"][0])
            if abs(copy_time - reset_time) < COMMIT_WINDOW:
                raise ValueError("presetn too close to the vsync that copies a commit")
            if copy_time > reset_time:
                commit["vsyncs"] = []
                commit["cancelled"] = True

    def run(self):
        staged = reset_set(self.formats)
        transfers = []
        commits = []
        clears = []
        last_commit = None
        last_clear = None
        done = -1
        resets = [start for start, _ in self.windows if start > 0]

        for transfer in self.stimulus.apb:
            setup = max(transfer["earliest"], done + 1)
            access = self.ready_cycle(setup + 1)
            done = access
            time = pclk_time(access)
            while resets and resets[0] <= access:
                self.reset(resets.pop(0), commits)
                staged = reset_set(self.formats)
                last_clear = None

            pending = self.pending(last_commit, time)
            address = transfer["addr"]
            rdata, err, mask, kind = 0, 0, 0xFFFFFFFF, None
            if transfer["write"]:
                mask = 0
                if address == CTRL or address in self.map:
                    if pending == "maybe":
                        raise ValueError(f"write at pclk {access} while the commit may be pending")
                    if pending == "yes":
                        err = 1
                    elif address == CTRL:
                        staged["ENABLE"] = transfer["data"] & 1
                        staged["HSYNC_INVERT"] = (transfer["data"] >> 2) & 1
                        staged["VSYNC_INVERT"] = (transfer["data"] >> 3) & 1
                        if transfer["data"] & 2:
                            last_commit = {"time": time, "cycle": access, "set": dict(staged),
                                           "vsyncs": self.commit_vsyncs(time + SYNC_TIME),
                                           "cancelled": False}
                            commits.append(last_commit)
                    else:
                        name, signed, width = self.map[address]
                        staged[name] = store_value(transfer["data"], signed, width)
                elif address == STATUS:
                    if last_clear is not None and time < last_clear + HANDSHAKE_TIME:
                        if time >= last_clear + 3 * PCLK_PERIOD:
                            raise ValueError(f"STATUS write at pclk {access} while a clear may be in progress")
                        err = 1
                    else:
                        clears.append((time, transfer["data"] & 0x1F))
                        last_clear = time
                else:
                    err = 1
            else:
                if address == CTRL:
                    rdata = control_value(staged, pending == "yes")
                    if pending == "maybe":
                        mask &= ~2
                elif address == STATUS:
                    kind = "status"
                elif address == INFO:
                    rdata = INFO_VALUE
                elif address in self.map:
                    rdata = read_value(staged[self.map[address][0]])
                else:
                    err = 1
            transfers.append({"cycle": access, "time": time, "rdata": rdata, "err": err,
                              "mask": mask & 0xFFFFFFFF, "kind": kind})
        return transfers, commits, clears


# ----------------------------------------------------------------------------
# Core domain
# ----------------------------------------------------------------------------

class RowSetup:
    """Current-row registers of one display row."""

    def __init__(self, active, mesh, y, formats, recip, table):
        self.registers = active
        self.y = y
        rows = np.array([y], dtype=np.int64)
        self.coefficients = {name: value[0] for name, value in
                             geometry.row_setup_fixed(active, rows, formats).items()}
        if mesh is None:
            self.nodes = np.full(32, active["DEPTH_DEFAULT"], dtype=np.int64)
        else:
            self.nodes = geometry.row_nodes(mesh, rows)[0]
        self.formats = formats
        self.recip = recip
        self.table = table

    def coordinates(self, count):
        x = np.arange(count, dtype=np.int64)
        depth = geometry.pixel_depth(self.nodes, x)
        coefficients = {name: np.int64(value) for name, value in self.coefficients.items()}
        out = geometry.pixel_fixed(coefficients, self.registers, x, depth,
                                   self.formats, self.recip, self.table)
        return out["u"], out["v"]


class CameraFrame:
    def __init__(self, sof_cycle):
        self.sof = sof_cycle
        self.rows = []            # pixel arrays
        self.first_beat = []
        self.last_beat = []
        self.complete = {}
        self.written = {}


class Core:
    """One pass over the core cycles for one choice of the uncertain commits."""

    def __init__(self, stimulus, commits_at, formats, recip):
        self.s = stimulus
        self.formats = formats
        self.recip = recip
        self.table = geometry.reciprocal_table(recip)
        self.commits_at = commits_at
        self.windows = reset_windows(stimulus.resets, 0, stimulus.cycles)

    # reset state
    def clear(self):
        self.active = reset_set(self.formats)
        self.mesh_active = None
        self.mesh_idle = None
        self.mesh_count = 0
        self.mesh_open = False
        self.mesh_complete = False
        self.y = -1
        self.setup_start = None
        self.next_row = None
        self.current = None
        self.frame = None
        self.beat_in_row = 0
        self.staging = {}
        self.waiting = None
        self.tags = {}
        self.band_high = -1
        self.band_low = 0

    def run(self, result):
        s = self.s
        cycles = s.cycles
        self.frames = []
        self.resets = []
        self.clear()
        self.u_at = np.zeros(cycles + RING_STAGE + 1, dtype=np.int64)
        self.v_at = np.zeros(cycles + RING_STAGE + 1, dtype=np.int64)
        self.fallback_at = np.zeros(cycles + RING_STAGE + FILTER_STAGES + 1, dtype=np.int64)
        self.pixel_at = {}
        pixels = []
        camera = list(s.camera)
        mesh = list(s.mesh)
        cam_next = 0
        mesh_next = 0
        previous_de = 0
        previous_vsync = 0
        vsync_edge = -10
        in_reset = False
        ready_from = 0
        last_awaited = False
        events = result.events
        self.polarity_from = []

        for c in range(cycles):
            # reset: samples up to B + RESET_EXIT - 2 never reach the raster
            if in_windows(c, self.windows, RESET_EXIT - 1):
                if not in_reset:
                    self.resets.append(c)
                    self.polarity_from.append((c + RESET_ENTRY + 1, 0))
                in_reset = True
                self.clear()
                previous_de = 0
                previous_vsync = 0
                last_awaited = False
                continue
            if in_reset:
                in_reset = False
                ready_from = c + 2      # B + RESET_EXIT + 1
            ports_ready = c >= ready_from

            de = int(s.de[c])
            vsync = int(s.vsync[c])

            # mesh_ready for this edge, from the state after the last one. A
            # complete mesh holds it low until its swap. With 255 beats in it
            # is high at most every other edge, because it falls for one cycle
            # whenever the last beat could have been taken.
            mesh_ready = (ports_ready and c != vsync_edge + 1 and not self.mesh_complete
                          and not last_awaited)
            last_awaited = mesh_ready and self.mesh_open and self.mesh_count == MESH_BEATS - 1

            # vsync: commit, mesh swap, row 0 setup
            if vsync and not previous_vsync:
                vsync_edge = c
                if c in self.commits_at:
                    self.active = dict(self.commits_at[c])
                    self.polarity_from.append((c + POLARITY_DELAY, polarity(self.active)))
                if self.mesh_complete:
                    self.mesh_active, self.mesh_idle = self.mesh_idle, None
                    self.mesh_complete = False
                    self.mesh_count = 0
                    self.mesh_open = False
                elif self.active["ENABLE"]:
                    events.append((clk_time(c), clk_time(c + 4), STATUS_BITS["MESH_KEPT"], True))
                self.y = -1
                self.start_setup(c, 0)
            previous_vsync = vsync
            self.fallback_at[c] = self.active["FALLBACK"]

            # rows
            if de and not previous_de:
                self.y += 1
                if self.next_row is not None and self.setup_start is not None \
                        and c - self.setup_start >= SETUP_CYCLES:
                    self.current = self.next_row
                else:
                    result.late_rows += 1
                    if self.active["ENABLE"]:
                        events.append((clk_time(c), clk_time(c + 4), STATUS_BITS["SETUP_LATE"], True))
                self.next_row = None
                self.setup_start = None
                length = 1
                while c + length < cycles and s.de[c + length]:
                    length += 1
                if self.current is not None:
                    u, v = self.current.coordinates(length)
                elif self.active["ENABLE"]:
                    raise ValueError(f"row at cycle {c} has no coefficients")
                else:
                    u = v = np.zeros(length, dtype=np.int64)
                self.u_at[c:c + length] = u
                self.v_at[c:c + length] = v
                self.row_enable = self.active["ENABLE"]
            if not de and previous_de:
                self.start_setup(c, self.y + 1)
            if de:
                pixels.append((c, self.row_enable))
                self.pixel_at[c] = (s.rgba[c], self.row_enable)
            previous_de = de

            # mesh port
            if mesh_next < len(mesh) and mesh[mesh_next][0] <= c and mesh_ready:
                self.mesh_beat(mesh[mesh_next])
                mesh_next += 1

            # camera port and ring
            reads = self.ring_reads(c)
            self.ring_writes(c, reads)
            cam_ready = ports_ready and self.waiting is None
            if cam_next < len(camera) and camera[cam_next][0] <= c and cam_ready:
                self.camera_beat(c, camera[cam_next])
                cam_next += 1

        self.fallback_at[cycles:] = self.active["FALLBACK"]
        self.pixels = [pixel for pixel in pixels if not dropped(pixel[0], self.windows)]
        return self.pixels

    # row setup
    def start_setup(self, c, y):
        self.setup_start = c
        mesh = self.mesh_active
        self.next_row = RowSetup(self.active, mesh, y, self.formats, self.recip, self.table)

    # mesh store
    def mesh_beat(self, beat):
        _, sof, data = beat
        if sof:
            self.mesh_idle = np.zeros((32, 32), dtype=np.int64)
            self.mesh_count = 0
            self.mesh_open = True
            self.mesh_complete = False
        if not self.mesh_open:
            return
        for k in range(4):
            node = 4 * self.mesh_count + k
            self.mesh_idle[node // 32, node % 32] = (data >> (16 * k)) & 0xFFFF
        self.mesh_count += 1
        if self.mesh_count == MESH_BEATS:
            self.mesh_open = False
            self.mesh_complete = True

    # camera assembly
    def camera_beat(self, c, beat):
        _, sof, data = beat
        if sof:
            self.frame = CameraFrame(c)
            self.frames.append(self.frame)
            self.beat_in_row = 0
            self.band_high = -1
            self.band_low = 0
            self.tags = {}
            self.staging = {}
            self.waiting = None
        if self.frame is None:
            return
        frame = self.frame
        if self.beat_in_row == 0:
            frame.rows.append(np.zeros(CAMERA_COLUMNS, dtype=np.int64))
            frame.first_beat.append(c)
            frame.last_beat.append(None)
            row = len(frame.rows) - 1
            if row == self.band_high + 1:
                self.band_low = max(self.band_low, row - BAND_ROWS + 1)
        row = len(frame.rows) - 1
        k = self.beat_in_row
        frame.rows[row][2 * k] = data & 0x3FFFFFFF
        frame.rows[row][2 * k + 1] = (data >> 32) & 0x3FFFFFFF
        self.beat_in_row += 1
        if self.beat_in_row % 4 == 0:
            word = self.beat_in_row // 4 - 1
            bank = ((row % BAND_ROWS) & 1, word & 1)
            entry = (len(self.frames), row, word)
            if bank in self.staging:
                self.waiting = (bank, entry)
            else:
                self.staging[bank] = entry
        if self.beat_in_row == ROW_BEATS:
            frame.last_beat[row] = c
            self.beat_in_row = 0

    def ring_reads(self, c):
        n = c - RING_STAGE
        if n < 0 or n not in self.pixel_at:
            return set()
        _, enable = self.pixel_at[n]
        if not enable or self.band_high < 0:
            return set()
        u0, u1, r0, r1, _, _, _, _ = camera_taps(int(self.u_at[n]), int(self.v_at[n]),
                                                 self.band_low, self.band_high)
        reads = set()
        for row in {r0, r1}:
            for word in {u0 >> 3, u1 >> 3}:
                bank = ((row % BAND_ROWS) & 1, word & 1)
                tag = (len(self.frames), row, word)
                if self.tags.get(bank) != tag:
                    reads.add(bank)
                    self.tags[bank] = tag
        return reads

    def ring_writes(self, c, reads):
        for bank in list(self.staging):
            if bank in reads:
                continue
            frame_index, row, word = self.staging.pop(bank)
            self.tags.pop(bank, None)
            frame = self.frames[frame_index - 1]
            frame.written[row] = frame.written.get(row, 0) + 1
            if frame.written[row] == ROW_WORDS and frame is self.frame:
                frame.complete[row] = c
                if row > self.band_high:
                    self.band_high = row
                    self.band_low = max(self.band_low, row - BAND_ROWS + 1)
                    if len(frame.rows) > row + 1:
                        self.band_low = max(self.band_low, row - BAND_ROWS + 2)
        if self.waiting is not None and self.waiting[0] not in self.staging:
            bank, entry = self.waiting
            self.staging[bank] = entry
            self.waiting = None


# ----------------------------------------------------------------------------
# Expected camera samples
# ----------------------------------------------------------------------------

def band_choices(frames, stage, resets=()):
    """Possible (frame, low, high) valid-row ranges at a ring stage, None for an empty band."""
    early = stage - RING_SPREAD - RING_WINDOW
    late = stage + RING_WINDOW
    following = [reset for reset in resets if reset > stage]
    if following:
        late = min(late, following[0] - 1)
    current = None
    for index, frame in enumerate(frames):
        if frame.sof <= late:
            current = index
    if current is None or any(frames[current].sof < reset <= stage for reset in resets):
        return {None}
    candidates = [current]
    if current > 0 and frames[current].sof > early:
        candidates.append(current - 1)

    choices = set()
    for index in candidates:
        frame = frames[index]
        sure = -1
        maybe = []
        for row in range(len(frame.rows)):
            last = frame.last_beat[row]
            done = frame.complete.get(row)
            if last is None:
                continue
            if done is not None and done <= early and last <= early:
                sure = row
            elif last <= late:
                maybe.append(row)
        for high in [sure] + [row for row in maybe if row > sure]:
            if high < 0:
                choices.add(None)
                continue
            following = high + 1
            first = frame.first_beat[following] if following < len(frame.first_beat) else None
            lows = set()
            if first is None or first > early:
                lows.add(high - BAND_ROWS + 1)
            if first is not None and first <= late:
                lows.add(high - BAND_ROWS + 2)
            for low in lows:
                choices.add((index, max(low, 0), high))
    return choices


def fallback_choices(core, n):
    """FALLBACK values active when the camera register of pixel n may load, oldest first."""
    first = n + RING_STAGE - RING_SPREAD + FILTER_STAGES - 1
    last = n + RING_STAGE + FILTER_STAGES - 1
    return list(dict.fromkeys(int(value) for value in core.fallback_at[first:last + 1]))


def camera_sample(frames, choice, u, v):
    if choice is None:
        return 0, (False, False, True)
    index, low, high = choice
    rows = frames[index].rows
    u0, u1, r0, r1, fu, fv, column_clamp, row_clamp = camera_taps(u, v, low, high)
    sample = bilinear(rows[r0][u0], rows[r0][u1], rows[r1][u0], rows[r1][u1], fu, fv)
    return int(sample), (column_clamp, row_clamp, False)


def expected_pixels(core, result):
    s = core.s
    for n, enable in core.pixels:
        rgba = int(s.rgba[n])
        stage = n + RING_STAGE
        if not enable:
            result.pixels.append((n, [int(blend(rgba, 0))]))
            continue
        choices = band_choices(core.frames, stage, core.resets)
        values = []
        flags = []
        for choice in sorted(choices, key=lambda item: (-1,) if item is None else item):
            sample, flag = camera_sample(core.frames, choice, int(core.u_at[n]), int(core.v_at[n]))
            samples = fallback_choices(core, n) if choice is None else [sample]
            for colour in samples:
                value = int(blend(rgba, colour))
                if value not in values:
                    values.append(value)
            flags.append(flag)
        if len(values) > 4:
            raise ValueError(f"pixel at cycle {n} has {len(values)} possible values")
        result.pixels.append((n, values))
        for bit, name in enumerate(("COLUMN_CLAMP", "ROW_CLAMP", "BAND_EMPTY")):
            seen = [flag[bit] for flag in flags]
            if any(seen):
                result.events.append((clk_time(stage - 1), clk_time(stage + 10),
                                      STATUS_BITS[name], all(seen)))


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

def vsync_edges(stimulus):
    vsync = stimulus.vsync
    rising = np.nonzero((vsync[1:] == 1) & (vsync[:-1] == 0))[0] + 1
    edges = list(rising)
    if vsync[0]:
        edges.insert(0, 0)
    return [int(edge) for edge in edges]


def dropped(cycle, windows):
    """A pixel sampled from A - 28 to B + 3 of a core reset never leaves."""
    return any(start - (LATENCY - 1 - RESET_ENTRY) <= cycle < release + RESET_EXIT - 1
               for start, release in windows)


def check_resets(stimulus):
    """No vsync comes close before a core reset, where a copied commit may or may not be applied again."""
    for start, release in reset_windows(stimulus.resets, 0, stimulus.cycles):
        if start == 0:
            continue
        low = max(start - 2 * LATENCY, 1)
        high = start + RESET_ENTRY - 1
        rising = (stimulus.vsync[low:high] == 1) & (stimulus.vsync[low - 1:high - 1] == 0)
        if np.any(rising):
            raise ValueError(f"vsync within {2 * LATENCY} cycles before the core reset at {start}")


def status_expectation(time, events, clears, core_windows):
    """Value and mask of a STATUS read at `time` (ps)."""
    value = 0
    mask = 0xFFFFFFFF
    resets = [clk_time(start) for start, _ in core_windows if start > 0]
    for bit in range(5):
        cleared = -1
        for clear_time, bits in clears:
            if bits >> bit & 1 and clear_time <= time:
                cleared = max(cleared, clear_time)
        for reset_time in resets:
            if reset_time <= time:
                cleared = max(cleared, reset_time)
        certain = False
        possible = False
        for earliest, latest, event_bit, sure in events:
            if event_bit != bit:
                continue
            if latest <= cleared - STATUS_WINDOW or earliest > time:
                continue
            if sure and earliest > cleared + STATUS_WINDOW and latest < time - STATUS_WINDOW:
                certain = True
            else:
                possible = True
        if certain:
            value |= 1 << bit
        elif possible:
            mask &= ~(1 << bit)
    return value, mask


def polarity_changes(points, cycles):
    """Output edges at which the sync polarity changes, from (edge, polarity) in edge order."""
    changes = []
    current = 0
    for edge, value in points:
        if edge < cycles and value != current:
            changes.append((edge, value))
            current = value
    return changes


def run(stimulus, formats=FORMATS, recip=RECIP):
    """Expected outputs of a run: pixel alternatives, APB responses and sync polarity."""
    result = Result()
    check_resets(stimulus)
    core_windows = reset_windows(stimulus.resets, 0, stimulus.cycles)
    edges = vsync_edges(stimulus)
    apb = ApbDomain(stimulus, edges, core_windows, formats)
    transfers, commits, clears = apb.run()
    result.commits = commits

    # every choice of the commits whose vsync is uncertain
    options = [[(edge, commit["set"]) for edge in commit["vsyncs"][:2]] or [None]
               for commit in commits]
    passes = []
    polarities = []
    for choice in itertools.product(*options):
        commits_at = {}
        for item in choice:
            if item is not None:
                commits_at[item[0]] = item[1]
        core = Core(stimulus, commits_at, formats, recip)
        partial = Result()
        core.run(partial)
        expected_pixels(core, partial)
        passes.append(partial)
        polarities.append(polarity_changes(core.polarity_from, stimulus.cycles))
        result.late_rows = partial.late_rows

    # the output syncs have one expected value a cycle, so a commit whose
    # vsync is uncertain must leave the polarity as it is
    if any(other != polarities[0] for other in polarities[1:]):
        raise ValueError("a commit that may be copied at either of two vsyncs changes the sync polarity")
    result.polarity = polarities[0]

    # merge the passes
    first = passes[0]
    for index, (n, values) in enumerate(first.pixels):
        merged = list(values)
        for other in passes[1:]:
            other_n, other_values = other.pixels[index]
            if other_n != n:
                raise ValueError("passes disagree on the pixel sequence")
            for value in other_values:
                if value not in merged:
                    merged.append(value)
        if len(merged) > 4:
            raise ValueError(f"pixel at cycle {n} has {len(merged)} possible values")
        result.pixels.append((n, merged))
    for partial in passes:
        result.events.extend(partial.events)

    for transfer in transfers:
        rdata, mask = transfer["rdata"], transfer["mask"]
        if transfer["kind"] == "status":
            values = [status_expectation(transfer["time"], partial.events, clears, core_windows)
                      for partial in passes]
            rdata, mask = values[0]
            for other_value, other_mask in values[1:]:
                mask &= other_mask & ~(rdata ^ other_value)
            rdata &= mask
        result.apb.append((transfer["cycle"], rdata, transfer["err"], mask))
    return result
