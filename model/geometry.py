# Testbench camera geometry

import math
import sys

import numpy as np

import ipm_model

FOCAL = 443.0
CAMERA_HEIGHT = 1.2
CENTER_COLUMN = 255.5
CENTER_ROW = 143.5
CAMERA_ROWS = 288
SCALE = 45000.0
PITCHES = (-3.0, 0.0, 3.0)
SETUP_CYCLES = 64
ROW_CYCLES = 2


class Grid:
    def __init__(self, width=96, height=160, left=-6.4, right=6.4, near=6.0, far=46.0):
        self.width = width
        self.height = height
        self.left = left
        self.right = right
        self.near = near
        self.far = far

    def cell_size(self):
        return (self.right - self.left) / self.width, (self.far - self.near) / self.height


BENCH_GRID = Grid()
LARGE_GRID = Grid(width=384, height=640)


def multiply(left, right):
    return [[sum(left[i][k] * right[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def transpose(matrix):
    return [list(row) for row in zip(*matrix)]


def rotation(pitch, roll, yaw):
    """Rows are the camera's right, down and forward axes in road coordinates (x right, y up, z ahead)."""
    pitch, roll, yaw = (math.radians(angle) for angle in (pitch, roll, yaw))
    axes = [[1.0, 0.0, 0.0], [0.0, -1.0, 0.0], [0.0, 0.0, 1.0]]

    # nose up is positive pitch
    turn_pitch = [[1.0, 0.0, 0.0], [0.0, math.cos(pitch), math.sin(pitch)], [0.0, -math.sin(pitch), math.cos(pitch)]]
    turn_roll = [[math.cos(roll), -math.sin(roll), 0.0], [math.sin(roll), math.cos(roll), 0.0], [0.0, 0.0, 1.0]]
    turn_yaw = [[math.cos(yaw), 0.0, math.sin(yaw)], [0.0, 1.0, 0.0], [-math.sin(yaw), 0.0, math.cos(yaw)]]
    turn = multiply(multiply(turn_yaw, turn_pitch), turn_roll)
    return multiply(axes, transpose(turn))


class Camera:
    def __init__(self, pitch=0.0, roll=0.0, yaw=0.0, height=CAMERA_HEIGHT, center_row=CENTER_ROW):
        self.pitch = pitch
        self.roll = roll
        self.yaw = yaw
        self.height = height
        self.center_row = center_row
        self.axes = rotation(pitch, roll, yaw)

    def homography(self, grid, crop_row):
        """Real 3x3 matrix from grid cell (u, v, 1) to (X, Y, W) of the cropped source."""
        step_x, step_z = grid.cell_size()
        ground = [[step_x, 0.0, grid.left + step_x / 2],
                  [0.0, 0.0, -self.height],
                  [0.0, -step_z, grid.far - step_z / 2]]
        intrinsic = [[FOCAL, 0.0, CENTER_COLUMN],
                     [0.0, FOCAL, self.center_row - crop_row],
                     [0.0, 0.0, 1.0]]
        return multiply(multiply(intrinsic, self.axes), ground)

    def matrix(self, grid, crop_row, scale=SCALE):
        """Integer H0 to H8, scaled so that W is in metres times the scale."""
        return [int(round(value * scale)) for row in self.homography(grid, crop_row) for value in row]

    def image(self, crop_row, rows, frame_index=0, travel=0.6):
        """Rendered road scene for camera rows crop_row to crop_row + rows - 1."""
        shape = (rows, ipm_model.LINE_PIXELS)
        column = np.broadcast_to(np.arange(ipm_model.LINE_PIXELS, dtype=np.int64)[None, :], shape)
        row = np.broadcast_to(np.arange(crop_row, crop_row + rows, dtype=np.int64)[:, None], shape)
        ray = [(column - CENTER_COLUMN) / FOCAL, (row - self.center_row) / FOCAL, np.ones(shape)]
        world = [sum(ray[axis] * self.axes[axis][component] for axis in range(3)) for component in range(3)]

        # intersect the rays with the road
        ground = world[1] < -1e-6
        distance = np.where(ground, -self.height / np.where(ground, world[1], -1.0), 0.0)
        lateral = world[0] * distance
        ahead = world[2] * distance + frame_index * travel
        scene = np.where(ground & (distance < 400.0), road(lateral, ahead), 170)

        # add pixel noise so that every sample is distinct
        noise = hash_noise(frame_index, row, column) % 17 - 8
        return np.clip(scene + noise, 0, 255).astype(np.int64)


def hash_noise(a, b, c):
    mask = np.uint64(0xFFFFFFFF)
    value = (np.asarray(a).astype(np.uint64) * np.uint64(0x9E3779B1)) & mask
    value ^= (np.asarray(b).astype(np.uint64) * np.uint64(0x85EBCA77)) & mask
    value ^= (np.asarray(c).astype(np.uint64) * np.uint64(0xC2B2AE3D)) & mask
    value ^= value >> np.uint64(16)
    value = (value * np.uint64(0x7FEB352D)) & mask
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x846CA68B)) & mask
    value ^= value >> np.uint64(16)
    return value.astype(np.int64)


def road(lateral, ahead):
    """Asphalt with lane marks at 3.6 m spacing, dashed between the two centre lanes."""
    cell_x = np.floor(lateral / 0.05).astype(np.int64)
    cell_z = np.floor(ahead / 0.05).astype(np.int64)
    value = 80 + hash_noise(7, cell_x, cell_z) % 25 - 12
    offset = np.abs(lateral)
    edge = np.abs(offset - 5.4) < 0.075
    lane = (np.abs(offset - 1.8) < 0.075) & (np.mod(ahead, 9.0) < 3.0)
    centre = np.abs(lateral) < 0.06
    value = np.where(edge | lane, 210, value)
    value = np.where(centre & (np.mod(ahead, 12.0) < 6.0), 190, value)
    return value


def needed_rows(parameters):
    """Least and greatest source row that the inside cells read, unclamped."""
    projection = ipm_model.Projection(parameters)
    low, high = ipm_model.cell_rows(projection)
    inside = projection.inside
    return int(low[inside].min()), int(high[inside].max())


def crop(camera, grid):
    """Source crop for one pose: first camera row (a multiple of 8) and SRC_ROWS."""
    wide = {"h": camera.matrix(grid, 0), "width": grid.width, "height": grid.height,
            "src_rows": 1023, "border": 0, "enable": 1}
    low, _ = needed_rows(wide)
    start = (low // 8) * 8

    # Measure again with the cropped matrix, because rounding can move a cell by a sixty-fourth.
    cropped = dict(wide, h=camera.matrix(grid, start), src_rows=1023 - start)
    low, high = needed_rows(cropped)
    assert low >= 0
    return start, ((high + 8) // 8) * 8


def frame_parameters(pitch, grid=BENCH_GRID, border=0):
    camera = Camera(pitch=pitch)
    start, rows = crop(camera, grid)
    parameters = {"h": camera.matrix(grid, start), "width": grid.width, "height": grid.height,
                  "src_rows": rows, "border": border, "enable": 1}
    return camera, start, parameters


def figures(pitch, grid=BENCH_GRID):
    """Crop, level mix and cycle figures of one pose."""
    camera, start, parameters = frame_parameters(pitch, grid)
    rows = parameters["src_rows"]
    image = camera.image(start, rows)
    result = ipm_model.resample(parameters, list(image))
    projection = result.projection
    fine = projection.lod >> 4
    inside = projection.inside
    compute = int(result.cycles.sum()) + ROW_CYCLES * grid.height + SETUP_CYCLES
    fill = (int(result.high[0]) + 1) * 256
    span = result.high - result.low + 1
    return {
        "pitch": pitch,
        "crop": start,
        "src_rows": rows,
        "h": parameters["h"],
        "w_range": w_range(parameters),
        "fine0": int((inside & (fine == 0)).sum()),
        "fine12": int((inside & (fine > 0)).sum()),
        "outside": int((~inside).sum()),
        "compute": compute,
        "input": rows * 256,
        "sustained": max(compute, rows * 256),
        "fill": fill,
        "first": fill + compute,
        "window_rows": int(span.max()),
        "flags": result.flags,
    }


def w_range(parameters):
    h = parameters["h"]
    corners = [h[6] * u + h[7] * v + h[8] for u in (0, parameters["width"] - 1) for v in (0, parameters["height"] - 1)]
    return min(corners), max(corners)


def report(out=sys.stdout):
    for grid, label in ((BENCH_GRID, "96x160"), (LARGE_GRID, "384x640")):
        for pitch in PITCHES:
            item = figures(pitch, grid)
            print(f"{label} pitch {item['pitch']:+.0f}: crop rows {item['crop']}..{item['crop'] + item['src_rows'] - 1}"
                  f" SRC_ROWS {item['src_rows']} W {item['w_range'][0]}..{item['w_range'][1]}"
                  f" cells fine0 {item['fine0']} fine1-2 {item['fine12']} outside {item['outside']}"
                  f" compute {item['compute']} input {item['input']} sustained {item['sustained']}"
                  f" fill {item['fill']} first {item['first']} window {item['window_rows']} flags {item['flags']:#x}",
                  file=out)
            if label == "96x160":
                print(f"  H = {item['h']}", file=out)


if __name__ == "__main__":
    report()
