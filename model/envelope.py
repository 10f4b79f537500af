# ==========================================================================
# envelope.py   Operating envelope of headset poses and depth meshes
# ==========================================================================

import math

import numpy as np

DISPLAY_WIDTH = 3680
DISPLAY_HEIGHT = 3200
CAMERA_WIDTH = 1024
FRAME_TIME = 11.1e-3
MESH_NODES = 32

POSE_NAMES = ("AX", "AY", "AZ", "BX", "BY", "BZ", "CX", "CY", "CZ",
              "TX", "TY", "TZ", "KU", "KV")

DEPTH_MIN = 0.2
DEPTH_MAX = 15.0
DEPTH_LSB = 2.0 ** -12
MESH_KINDS = ("smooth", "edges", "floor", "near", "far")


# ----------------------------------------------------------------------------
# Rotations
# ----------------------------------------------------------------------------

def rotation(vector):
    angle = float(np.linalg.norm(vector))
    if angle == 0.0:
        return np.eye(3)
    axis = np.asarray(vector, dtype=float) / angle
    cross = np.array([[0.0, -axis[2], axis[1]],
                      [axis[2], 0.0, -axis[0]],
                      [-axis[1], axis[0], 0.0]])
    return np.eye(3) + math.sin(angle) * cross + (1.0 - math.cos(angle)) * cross @ cross


def random_direction(rng):
    vector = rng.normal(size=3)
    return vector / np.linalg.norm(vector)


# ----------------------------------------------------------------------------
# Headset geometry
# ----------------------------------------------------------------------------

class Headset:
    """One eye's display, its passthrough camera and the head motion of a frame."""

    def __init__(self, rng, extreme=False):
        display_fov = math.radians(rng.uniform(95.0, 105.0))
        self.display_focal = (DISPLAY_WIDTH / 2) / math.tan(display_fov / 2)
        self.display_centre = np.array([(DISPLAY_WIDTH - 1) / 2 + rng.normal(0.0, 8.0),
                                        (DISPLAY_HEIGHT - 1) / 2 + rng.normal(0.0, 8.0)])

        camera_fov = math.radians(rng.uniform(math.degrees(display_fov), 125.0))
        self.camera_focal = (CAMERA_WIDTH / 2) / math.tan(camera_fov / 2)
        self.camera_rows = int(rng.choice([768, 1024, 1280, 1536, 2048]))
        self.camera_centre = np.array([(CAMERA_WIDTH - 1) / 2 + rng.normal(0.0, 10.0),
                                       (self.camera_rows - 1) / 2 + rng.normal(0.0, 10.0)])

        # eye to camera mounting
        self.mount_offset = np.array([rng.uniform(-0.04, 0.04),
                                      rng.uniform(-0.04, 0.04),
                                      rng.uniform(-0.01, 0.03)])
        self.mount_rotation = rotation(np.radians(rng.uniform(-3.0, 3.0, size=3)))

        # head motion
        rate = 300.0 if extreme else rng.uniform(0.0, 300.0)
        speed = 1.0 if extreme else rng.uniform(0.0, 1.0)
        self.angular_velocity = math.radians(rate) * random_direction(rng)
        self.velocity = speed * random_direction(rng)

        # capture and display timing
        self.readout_time = rng.uniform(4.0e-3, 10.0e-3)
        self.row_time = self.readout_time / self.camera_rows
        self.delay_start = rng.uniform(0.5e-3, 3.0e-3)
        self.delay_end = self.delay_start + rng.uniform(-0.5e-3, 1.0e-3)
        self.capture_start = rng.uniform(-2.0e-3, 2.0e-3)

    def delay(self, row):
        return self.delay_start + (self.delay_end - self.delay_start) * row / (DISPLAY_HEIGHT - 1)

    def camera_matrix(self):
        return np.diag([self.camera_focal, self.camera_focal, 1.0])

    def transform(self, row, reference_time):
        """Display eye at its row's time into the camera at the reference time."""
        interval = self.delay(row)
        eye_to_camera = self.mount_rotation.T
        turn = rotation(self.angular_velocity * interval)
        back = rotation(-self.angular_velocity * reference_time)
        linear = eye_to_camera @ turn
        offset = eye_to_camera @ (back @ self.velocity * interval - self.mount_offset)
        return linear, offset

    def image_velocity(self, point_camera):
        """Image motion in camera pixels a second of a static point seen by the moving camera."""
        omega = self.mount_rotation.T @ self.angular_velocity
        velocity = self.mount_rotation.T @ self.velocity
        motion = -np.cross(omega, point_camera) - velocity
        x, y, z = point_camera
        focal = self.camera_focal
        du = focal * (motion[0] * z - x * motion[2]) / (z * z)
        dv = focal * (motion[1] * z - y * motion[2]) / (z * z)
        return du, dv

    def reference_row(self, row):
        """Camera row seen at the centre of the display row at 2 m."""
        linear, offset = self.transform(row, 0.0)
        ray = np.array([0.0, (row - self.display_centre[1]) / self.display_focal, 1.0])
        point = linear @ (2.0 * ray) + offset
        return self.camera_focal * point[1] / point[2] + self.camera_centre[1]

    def coefficients(self, row):
        """Pose coefficients of one display row, in double precision."""
        vref = self.reference_row(row)
        reference_time = self.capture_start + vref * self.row_time
        linear, offset = self.transform(row, reference_time)
        camera = self.camera_matrix()
        focal = self.display_focal
        cx, cy = self.display_centre
        a = camera @ linear[:, 0] / focal
        c = camera @ linear[:, 1] / focal
        b = camera @ (linear[:, 2] - linear[:, 0] * cx / focal - linear[:, 1] * cy / focal)
        t = camera @ offset

        # image motion at the row's centre at 2 m gives the shutter terms
        ray = np.array([0.0, (row - cy) / focal, 1.0])
        point = linear @ (2.0 * ray) + offset
        du, dv = self.image_velocity(point)
        ku = du * self.row_time
        kv = dv * self.row_time
        values = {"AX": a[0], "AY": a[1], "AZ": a[2],
                  "BX": b[0], "BY": b[1], "BZ": b[2],
                  "CX": c[0], "CY": c[1], "CZ": c[2],
                  "TX": t[0], "TY": t[1], "TZ": t[2],
                  "KU": ku, "KV": kv}
        return values, vref


# ----------------------------------------------------------------------------
# Depth meshes
# ----------------------------------------------------------------------------

def smooth_field(rng, size, scale):
    coarse = rng.normal(size=(scale + 2, scale + 2))
    grid = np.linspace(0.0, scale, size)
    index = np.floor(grid).astype(int)
    fraction = grid - index
    rows = coarse[index] * (1 - fraction)[:, None] + coarse[index + 1] * fraction[:, None]
    return rows[:, index] * (1 - fraction)[None, :] + rows[:, index + 1] * fraction[None, :]


def random_mesh(rng, kind):
    """32 x 32 node depths in metres."""
    n = MESH_NODES
    if kind == "smooth":
        field = smooth_field(rng, n, int(rng.integers(2, 6)))
        field = (field - field.min()) / max(np.ptp(field), 1e-9)
        low = rng.uniform(math.log(DEPTH_MIN), math.log(3.0))
        high = rng.uniform(math.log(3.0), math.log(DEPTH_MAX))
        depth = np.exp(low + (high - low) * field)
    elif kind == "edges":
        depth = np.full((n, n), rng.uniform(4.0, DEPTH_MAX))
        for _ in range(int(rng.integers(1, 5))):
            top, left = rng.integers(0, n, size=2)
            height, width = rng.integers(2, 16, size=2)
            depth[top:top + height, left:left + width] = rng.uniform(DEPTH_MIN, 2.0)
    elif kind == "floor":
        rows = np.arange(n)[:, None] * np.ones((1, n))
        horizon = rng.uniform(8.0, 20.0)
        depth = np.where(rows > horizon, 1.6 * 32.0 / np.maximum(rows - horizon, 0.1) / 4.0, DEPTH_MAX)
    elif kind == "near":
        depth = DEPTH_MIN + rng.uniform(0.0, 0.05, size=(n, n))
    else:
        depth = DEPTH_MAX - rng.uniform(0.0, 0.5, size=(n, n))
    depth = np.clip(depth, DEPTH_MIN, DEPTH_MAX)
    return np.round(depth / DEPTH_LSB).astype(np.int64)


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

class Frame:
    """Coefficients of one frame in double precision, as software derives them."""

    def __init__(self, headset, mesh, tau_base=0, last_row=DISPLAY_HEIGHT - 1):
        self.headset = headset
        self.mesh = mesh
        self.camera_rows = headset.camera_rows
        self.pose0, vref0 = headset.coefficients(0)
        self.pose1, vref1 = headset.coefficients(last_row)
        self.tau_base = tau_base
        self.tau_step = round(2 ** 24 / last_row)
        self.vref_base = vref0
        self.vref_step = (vref1 - vref0) / last_row
        self.principal_u = headset.camera_centre[0]
        self.principal_v = headset.camera_centre[1]
        self.depth_default = int(round(2.0 / DEPTH_LSB))


def random_frame(rng, index):
    headset = Headset(rng, extreme=(index % 4 == 0))
    kind = MESH_KINDS[index % len(MESH_KINDS)]
    mesh = random_mesh(rng, kind)
    tau_base = int(rng.integers(0, 2 ** 20)) if index % 3 == 0 else 0
    return Frame(headset, mesh, tau_base=tau_base)


def sample_pixels(rng, count):
    """Display pixels of a study case: image edges, mesh seams and random ones."""
    edge_x = np.array([0, 1, 57, 58, 114, 115, DISPLAY_WIDTH // 2,
                       DISPLAY_WIDTH - 58, DISPLAY_WIDTH - 2, DISPLAY_WIDTH - 1])
    edge_y = np.array([0, 1, 49, 50, 99, 100, DISPLAY_HEIGHT // 2,
                       DISPLAY_HEIGHT - 51, DISPLAY_HEIGHT - 2, DISPLAY_HEIGHT - 1])
    grid_x, grid_y = np.meshgrid(np.linspace(0, DISPLAY_WIDTH - 1, 47).astype(int),
                                 np.linspace(0, DISPLAY_HEIGHT - 1, 41).astype(int))
    border_x = np.concatenate([np.repeat(edge_x, edge_y.size), rng.integers(0, DISPLAY_WIDTH, 400),
                               np.repeat(edge_x, 40)])
    border_y = np.concatenate([np.tile(edge_y, edge_x.size), np.repeat(edge_y, 40),
                               rng.integers(0, DISPLAY_HEIGHT, 400)])
    fixed = grid_x.size + border_x.size
    random_x = rng.integers(0, DISPLAY_WIDTH, max(count - fixed, 0))
    random_y = rng.integers(0, DISPLAY_HEIGHT, max(count - fixed, 0))
    x = np.concatenate([grid_x.ravel(), border_x, random_x]).astype(np.int64)
    y = np.concatenate([grid_y.ravel(), border_y, random_y]).astype(np.int64)
    return x, y
