# BEV test vector generator

import os
import sys
import time

import numpy as np

import geometry
import ipm_model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
AFFINE_SCALE = 1 << 16

CTRL = 0x00
GRID = 0x08
SRC_ROWS = 0x0C
BORDER = 0x10
MATRIX = 0x20
ENABLE = 1
COMMIT = 2


def noise_image(rows, seed):
    shape = (rows, ipm_model.LINE_PIXELS)
    row = np.broadcast_to(np.arange(rows, dtype=np.int64)[:, None], shape)
    column = np.broadcast_to(np.arange(ipm_model.LINE_PIXELS, dtype=np.int64)[None, :], shape)
    return geometry.hash_noise(seed, row, column) & 0xFF


def affine(x_per_u, x_per_v, x_origin, y_per_u, y_per_v, y_origin):
    """Matrix with W fixed at 2^16, so that x and y are linear in u and v."""
    values = (x_per_u, x_per_v, x_origin, y_per_u, y_per_v, y_origin, 0, 0, 1)
    return [int(round(value * AFFINE_SCALE)) for value in values]


def parameters(h, width, height, src_rows, border, enable=1):
    return {"h": list(h), "width": width, "height": height, "src_rows": src_rows, "border": border, "enable": enable}


class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.chunks = []
        self.writes = []
        self.frames = 0

    def write(self, address, data):
        self.writes.append((self.frames, address, data & 0xFFFFFFFF))

    def load(self, parameters, commit=True):
        for index, value in enumerate(parameters["h"]):
            self.write(MATRIX + 4 * index, value)
        self.write(GRID, parameters["width"] | (parameters["height"] << 16))
        self.write(SRC_ROWS, parameters["src_rows"])
        self.write(BORDER, parameters["border"])
        self.write(CTRL, parameters["enable"] | (COMMIT if commit else 0))

    def line(self, pixels, beats=ipm_model.LINE_BEATS, tlast_at=None, frame_start=False):
        """One line of `beats` beats with tlast on beat tlast_at (1-based, 0 for none, None for the last)."""
        pixels = np.resize(np.asarray(pixels, dtype=np.int64), 2 * beats)
        words = pixels[0::2] | (pixels[1::2] << 8)
        flags = np.zeros(beats, dtype=np.int64)
        tlast_at = beats if tlast_at is None else tlast_at
        if tlast_at:
            flags[tlast_at - 1] |= 1
        if frame_start:
            flags[0] |= 2
            self.frames += 1
        self.chunks.append((flags << 16) | words)

    def frame(self, image, rows=None):
        image = np.asarray(image, dtype=np.int64)
        rows = len(image) if rows is None else rows
        for index in range(rows):
            self.line(image[index], frame_start=(index == 0))

    def stream(self):
        return np.concatenate(self.chunks) if self.chunks else np.zeros(0, dtype=np.int64)


def write_hex(path, entries, digits):
    entries = [int(value) for value in entries]
    if len(entries) >= 1 << (4 * digits):
        raise ValueError(f"{path}: {len(entries)} entries do not fit the {digits}-digit count")
    with open(path, "w") as handle:
        handle.write(f"{len(entries):0{digits}x}\n")
        for value in entries:
            if value < 0 or value >= 1 << (4 * digits):
                raise ValueError(f"{path}: entry {value:#x} is wider than {digits} digits")
            handle.write(f"{value:0{digits}x}\n")


def emit(case, folder):
    stream = case.stream()
    output, status, results = ipm_model.run(stream.tolist(), case.writes)
    path = os.path.join(folder, case.name)
    os.makedirs(path, exist_ok=True)
    write_hex(os.path.join(path, "input.hex"), stream, 5)
    write_hex(os.path.join(path, "regs.hex"), [(frame << 40) | (address << 32) | data for frame, address, data in case.writes], 14)
    write_hex(os.path.join(path, "expect.hex"), output, 9)
    write_hex(os.path.join(path, "status.hex"), [status, ipm_model.STATUS_MASK], 8)
    return output, status, results


# Cases

def workload_case(name, pitches, summary):
    case = Case(name, summary)
    for index, pitch in enumerate(pitches):
        camera, start, frame = geometry.frame_parameters(pitch)

        # load the whole set once, then the matrix and crop of each frame
        if index == 0:
            case.load(frame)
        else:
            for number, value in enumerate(frame["h"]):
                case.write(MATRIX + 4 * number, value)
            case.write(SRC_ROWS, frame["src_rows"])
            case.write(CTRL, ENABLE | COMMIT)
        case.frame(camera.image(start, frame["src_rows"], frame_index=index))
    return case


def regs_case():
    case = Case("regs", "Every frame parameter changes between frames, with an ENABLE=0 frame, frames without COMMIT and a COMMIT cancelled by a later write.")

    # send an identity frame
    identity = parameters(affine(1, 0, 1 / 128, 0, 1, 1 / 128), 32, 8, 16, 0x11)
    case.load(identity)
    case.frame(noise_image(16, 11))

    # load a camera frame with every parameter new
    camera, start, base = geometry.frame_parameters(0.0, geometry.Grid(48, 12, near=16.0), border=0x22)
    case.load(base)
    case.frame(camera.image(start, base["src_rows"], frame_index=1))

    # keep the set when the shadow writes lack COMMIT
    waiting = parameters(affine(2, 0.1, 40, 0.05, 1.5, 2), 16, 16, 24, 0x33)
    case.load(waiting, commit=False)
    case.frame(camera.image(start, base["src_rows"], frame_index=2))

    # drop a frame with ENABLE=0
    case.write(CTRL, COMMIT)
    case.frame(noise_image(24, 13))

    # load a new set at +3 degrees
    camera, start, raised = geometry.frame_parameters(3.0, geometry.Grid(64, 10, near=16.0), border=0x44)
    case.load(raised)
    case.frame(camera.image(start, raised["src_rows"], frame_index=4))

    # cancel the COMMIT with a later BORDER write
    lowered_camera, lowered_start, lowered = geometry.frame_parameters(-3.0, geometry.Grid(40, 16, near=16.0), border=0x55)
    case.load(lowered)
    case.write(BORDER, 0x66)
    case.frame(camera.image(start, raised["src_rows"], frame_index=5))

    # take the shadow set as it stands with COMMIT alone
    case.write(CTRL, ENABLE | COMMIT)
    case.frame(lowered_camera.image(lowered_start, lowered["src_rows"], frame_index=6))
    return case, 0


def malformed_case():
    case = Case("malformed", "Beats before the first tuser, short and long lines, tuser in mid-line, a short frame (design review R5) and beats after the last row, each followed by a good frame.")
    good = parameters(affine(1.5, 0, 100.3, 0.05, 4, 0.6), 64, 8, 32, 0x3c)
    image = noise_image(48, 21)

    # send beats before the first tuser
    case.line(image[0], beats=60, tlast_at=40)
    case.line(image[1], beats=40, tlast_at=0)
    case.load(good)
    case.frame(image[:32])

    # send short and long lines
    case.line(image[5], frame_start=True)
    case.line(image[6], beats=100)
    case.line(np.resize(image[7], 600), beats=300)
    for row in range(8, 36):
        case.line(image[row])
    case.line(image[37], beats=10)
    case.frame(image[1:33])

    # cut a frame with tuser in mid-line
    for row in range(10):
        case.line(image[row + 2], frame_start=(row == 0))
    case.line(image[12], beats=128, tlast_at=0)
    case.frame(image[3:35])

    # cut a 48-row frame after 40 rows
    short = parameters(affine(1.5, 0, 100.3, 0.05, 4, 0.6), 64, 12, 48, 0x4d)
    case.load(short)
    case.frame(image[:48], rows=40)
    case.load(good)
    case.frame(image[4:36])

    # send beats after the last row
    case.line(image[40], beats=50, tlast_at=0)
    case.frame(image[6:38])
    return case, ipm_model.LINE_ERROR | ipm_model.FRAME_ERROR


def r3_case():
    case = Case("r3_first_rows", "Two frames at +3 degrees in the fixed source region from camera row 144, whose first output row needs rows 32 and above (design review R3).")
    grid = geometry.Grid(96, 32, -6.4, 6.4, 38.0, 46.0)
    camera = geometry.Camera(pitch=3.0)
    wide = parameters(camera.matrix(grid, 144), 96, 32, 1023, 0x0f)
    _, high = geometry.needed_rows(wide)
    frame = dict(wide, src_rows=((high + 8) // 8) * 8)
    case.load(frame)
    case.frame(camera.image(144, frame["src_rows"], frame_index=0))
    case.frame(camera.image(144, frame["src_rows"], frame_index=1))
    return case, 0


def r6_case():
    case = Case("r6_cross_level", "One row needs level 0 rows near 100 at its left end and level 3 row 16 at its right end, so the window is cut to 32 rows (design review R6).")
    # shrink W to 1/2.83 across the row, so the level of detail climbs three levels
    width = 64
    shrink = 1 / 2.83
    slope = (1 - shrink) / (width - 1)
    y_left = 100.5
    y_right = 132.5
    w_origin = float(1 << 20)
    y_step = (y_right * shrink - y_left) * w_origin / (width - 1)
    values = ((0.7 - slope * 100) * w_origin, 0, 100 * w_origin, y_step, 0, y_left * w_origin, -slope * w_origin, 0, w_origin)
    frame = parameters([int(round(value)) for value in values], width, 4, 144, 0x5a)
    case.load(frame)
    case.frame(noise_image(144, 61))
    return case, ipm_model.WINDOW


def r7_case():
    case = Case("r7_sign_change", "W = 1 - u/100 changes sign inside each row with X = 256 W and Y = 50 (design review R7), then Y = 12 + 4 v, where only the first cells fit the window.")
    scale = 100 * (1 << 16)
    w_step = -(scale // 100)
    first = parameters([256 * w_step, 0, 256 * scale, 0, 0, 50 * scale, w_step, 0, scale], 160, 4, 88, 0x71)
    second = parameters([256 * w_step, 0, 256 * scale, 0, 4 * scale, 12 * scale, w_step, 0, scale], 160, 8, 88, 0x72)
    case.load(first)
    case.frame(noise_image(88, 71))
    case.load(second)
    case.frame(noise_image(88, 72))
    return case, ipm_model.WINDOW


# Slight roll against yaw levels grid row 8 in the image, and the principal row was tuned in 1/4096 pixel
# steps until the end cells and some inner cells of that row floor to different source rows.
ROLL_MATRICES = (
    [2068797, -2519733, 41408647, 8794, 189373, 12993493, 314, -11223, 607944],
    [711306, -2152866, 85360540, 5640, 202758, 12398654, 209, -11141, 608383],
)


def roll_case():
    case = Case("roll", "Slight roll (0.4 and 0.8 degrees) against yaw, with W varying along each row and y near an integer row, so that end cells and inner cells floor to different rows.")
    for index, matrix in enumerate(ROLL_MATRICES):
        frame = parameters(matrix, 96, 16, 56, 0x80 + index)
        case.load(frame)
        case.frame(noise_image(56, 80 + index))
    return case, 0


def src_rows_116_case():
    case = Case("src_rows_116", "SRC_ROWS = 116 at 0 and +3 degrees, with the nearest cells blending levels 2 and 3 at the clamped last row of each level.")
    grid = geometry.Grid(32, 32, -1.44, 1.44, 6.6, 8.2)
    for index, (pitch, start) in enumerate(((0.0, 104), (3.0, 128))):
        camera = geometry.Camera(pitch=pitch)
        frame = parameters(camera.matrix(grid, start), 32, 32, 116, 0x90 + index)
        case.load(frame)
        case.frame(camera.image(start, 116, frame_index=index))
    return case, 0


def third_frame_case():
    case = Case("third_frame", "A frame cut by tuser after four rows while the frame before it is projected, then a third frame, each with its own parameters.")
    first = parameters(affine(5, 0, 10, 0, 0.45, 1), 96, 64, 32, 0xa1)
    short = parameters(affine(1.2, 0.1, 30, 0.1, 0.5, 0.2), 32, 16, 32, 0xa2)
    third = parameters(affine(2.5, 0, 200, 0.02, 1.8, 3), 48, 20, 40, 0xa3)
    case.load(first)
    case.frame(noise_image(32, 91))
    case.load(short)
    case.frame(noise_image(32, 92), rows=4)
    case.load(third)
    case.frame(noise_image(40, 93))
    return case, ipm_model.FRAME_ERROR


def level0_wait_case():
    case = Case("level0_wait", "Every cell of a 4092x2 grid reads the same quad across a word boundary, so the gather asks for all four level 0 banks in every cycle while rows 4 to 31 are written.")
    frame = parameters(affine(0, 0, 255.5, 0, 0, 0.5), 4092, 2, 32, 0xb1)
    case.load(frame)
    case.frame(noise_image(32, 95))
    return case, 0


class Draws:
    """Splitmix64 draws, so that the random cases repeat on every Python and NumPy."""

    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = seed & self.MASK

    def word(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & self.MASK
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & self.MASK
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & self.MASK
        return value ^ (value >> 31)

    def uniform(self, low, high):
        return low + (high - low) * (self.word() >> 11) / float(1 << 53)

    def integer(self, low, high):
        return low + self.word() % (high - low + 1)

    def pick(self, items):
        return items[self.word() % len(items)]


def corner_matrix(width, height, w_steps, x_corners, y_corners):
    """Matrix with W stepping by whole units that maps cells (0, 0), (width - 1, 0) and (0, height - 1) to the given source points."""
    w_per_u, w_per_v, w_origin = w_steps
    w = [w_origin, w_origin + w_per_u * (width - 1), w_origin + w_per_v * (height - 1)]

    def numerator(points):
        values = [point * weight for point, weight in zip(points, w)]
        per_u = (values[1] - values[0]) / max(width - 1, 1)
        per_v = (values[2] - values[0]) / max(height - 1, 1)
        return [int(round(per_u)), int(round(per_v)), int(round(values[0]))]

    return numerator(x_corners) + numerator(y_corners) + [w_per_u, w_per_v, w_origin]


def random_w(draws, kind):
    """W steps (per u, per v, origin) of one magnitude class."""
    if kind == "tiny":
        return draws.integer(0, 2), draws.integer(0, 3), draws.integer(1, 9)
    if kind == "small":
        return draws.integer(-2, 6), draws.integer(-3, 10), draws.integer(10, 120)
    if kind == "edge":
        # cross a power of two inside the first row, where the leading one and the seed index move
        power = 1 << draws.integer(3, 21)
        if draws.integer(0, 1):
            return draws.integer(1, 2), draws.integer(-1, 2), power - draws.integer(0, 3)
        return -draws.integer(1, 2), draws.integer(-1, 2), power + draws.integer(0, 3)

    # large W, as in the camera frames
    origin = int((1 << draws.integer(14, 21)) * draws.uniform(1.0, 1.9))
    return int(round(origin * draws.uniform(-0.04, 0.04))), int(round(origin * draws.uniform(-0.08, 0.08))), origin


def random_point(draws, low, high, edges):
    if draws.integer(0, 3) == 0:
        return draws.pick(edges)
    return draws.uniform(low, high)


def random_frame(draws, index):
    """One frame of random size, crop and matrix, drawn until the model finds it usable."""
    while True:
        width = draws.pick((4, 8, 12, 16, 20, 24, 32))
        height = draws.integer(1, 6)
        src_rows = draws.pick((16, 19, 24, 27, 32))
        kind = ("tiny", "small", "edge", "large")[index % 4]
        w_steps = random_w(draws, kind)

        # pick the corners, with edge cells of the source region among them
        x_edges = (-0.02, 0.0, 0.02, 510.98, 511.0, 511.98, 512.0)
        x_origin = random_point(draws, -4.0, 516.0, x_edges)
        x_step = draws.pick((0.4, 1.0, 2.5, 6.0, 20.0)) * draws.uniform(0.7, 1.4) * draws.pick((-1.0, 1.0))
        x_right = x_origin + x_step * (width - 1)
        x_down = x_origin + draws.uniform(-40.0, 40.0)
        y_edges = (-0.02, 0.0, 0.02, src_rows - 1.02, src_rows - 1.0, src_rows - 0.02, float(src_rows))
        y_origin = random_point(draws, -1.0, 0.6 * src_rows, y_edges)
        y_right = y_origin + draws.uniform(-3.0, 3.0)
        y_down = random_point(draws, y_origin, src_rows + 1.0, y_edges)
        h = corner_matrix(width, height, w_steps, (x_origin, x_right, x_down), (y_origin, y_right, y_down))

        # keep X, Y and W inside 32 bits over the grid
        u = np.arange(width, dtype=np.int64)[None, :]
        v = np.arange(height, dtype=np.int64)[:, None]
        numerators = [h[3 * row] * u + h[3 * row + 1] * v + h[3 * row + 2] for row in range(3)]
        if any(np.abs(value).max() >= 1 << 31 for value in numerators):
            continue
        frame = parameters(h, width, height, src_rows, (0x30 + 7 * index) & 0xFF)
        result = ipm_model.resample(frame, list(noise_image(src_rows, 100 + index)))
        if result.flags or result.projection.inside.mean() < 0.5:
            continue
        return frame


RANDOM_FRAMES = 20


def random_case():
    case = Case("random_matrices", f"{RANDOM_FRAMES} frames of random size, crop and matrix (roll, yaw, pitch, mirrored axes), with W from 1 to 2^22, W crossing powers of two, and source points on the edges of the region.")
    draws = Draws(0x1F2E3D4C)
    for index in range(RANDOM_FRAMES):
        frame = random_frame(draws, index)
        case.load(frame)
        case.frame(noise_image(frame["src_rows"], 100 + index))
    return case, 0


def grid_case():
    case = Case("grid_384x640", "One 384x640 frame at +3 degrees from reset, over the same road as the workload (the cycle count of the large grid, run outside the bench).")
    camera, start, frame = geometry.frame_parameters(3.0, grid=geometry.LARGE_GRID)
    case.load(frame)
    case.frame(camera.image(start, frame["src_rows"]))
    return case


def pitch_cycle(count):
    return [geometry.PITCHES[index % len(geometry.PITCHES)] for index in range(count)]


def cases():
    yield workload_case("workload", pitch_cycle(9), "Nine 96x160 frames back to back at -3, 0 and +3 degrees in turn, each with its own crop (the throughput and power workload)."), 0
    yield workload_case("backpressure", [0.0, 0.0], "Two 96x160 frames at 0 degrees, run with random back-pressure on both streams."), 0
    yield regs_case()
    yield malformed_case()
    yield r3_case()
    yield r6_case()
    yield r7_case()
    yield roll_case()
    yield src_rows_116_case()
    yield third_frame_case()
    yield level0_wait_case()
    yield random_case()
    yield grid_case(), 0


# Checks that each case does what it is for

def require(condition, case, message):
    if not condition:
        raise SystemExit(f"{case.name}: {message}")


def check(case, results):
    name = case.name
    if name == "r3_first_rows":
        require(results[0].low[0] >= 32, case, "the first row does not need rows beyond 32")
    if name == "r6_cross_level":
        low, high = ipm_model.end_cell_windows(results[0].projection)
        require(high[0] > low[0] + 31, case, "the window is not cut")
    if name == "roll":
        differing = 0
        for result in results:
            rows = result.projection.raw_y >> 6
            level_ends = rows[:, 0] == rows[:, -1]
            differing += (level_ends[:, None] & (rows[:, 1:-1] != rows[:, :1])).any(axis=1).sum()
        require(differing > 0, case, "no row whose end cells share a row that an inner cell misses")
    if name == "random_matrices":
        frames = [result.projection.parameters for result in results]
        small = 0
        crossing = 0
        for frame in frames:
            h = frame["h"]
            corners = [h[6] * u + h[7] * v + h[8] for u in (0, frame["width"] - 1) for v in (0, frame["height"] - 1)]
            small += max(corners) < 64
            ends = (h[8], h[6] * (frame["width"] - 1) + h[8])
            crossing += min(ends) > 0 and min(ends).bit_length() != max(ends).bit_length()
        require(small > 0, case, "no frame keeps W below 64, where the low product bits reach x and y")
        require(crossing > 0, case, "no first row on which W crosses a power of two")
        require(any(all(frame["h"]) for frame in frames), case, "no frame has nine nonzero coefficients")
        for level in range(3):
            require(any((result.projection.inside & (result.projection.lod >> 4 == level)).any() for result in results),
                    case, f"no cell at fine level {level}")
    if name == "level0_wait":
        projection = results[0].projection
        require(projection.inside.all() and (projection.lod >> 4 == 0).all(), case, "a cell is outside or above fine level 0")
        require(((projection.x >> 6) % 8 == 7).all(), case, "a quad does not straddle a word boundary")
    if name == "src_rows_116":
        clamped = 0
        for result in results:
            projection = result.projection
            coarse = (projection.lod >> 4) + 1
            clamped += (projection.inside & (coarse == 3) & ((projection.y >> 9) >= 13)).sum()
        require(clamped > 0, case, "no level 3 cell at the clamped last row")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(REPOSITORY, "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    lines = []
    total_cells = 0
    for case, flags in cases():
        output, status, results = emit(case, folder)
        check(case, results)
        if status & 0xFFFF != flags:
            raise SystemExit(f"{case.name}: STATUS flags {status & 0xFFFF:#x}, expected {flags:#x}")
        cells = 4 * len(output)
        if case.name not in ("workload", "grid_384x640"):
            total_cells += cells
        print(f"{case.name}: {len(case.stream())} input beats, {len(case.writes)} writes, "
              f"{len(output)} output beats ({cells} cells), STATUS {status:#010x}", flush=True)
        lines.append(f"   * - ``{case.name}``\n     - {case.summary}\n")

    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("Test vectors\n============\n\n")
        handle.write("These folders are generated by ``model/gen_vectors.py`` from the reference model in\n"
                     f"``model/ipm_model.py`` at ``RECIP_WIDTH`` = {ipm_model.RECIP_WIDTH}. Regenerate them with ``make vectors``\n"
                     "and check them with ``make vectors-check``. Do not edit them by hand.\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n   * - Case\n     - Content\n")
        handle.write("".join(lines))
    print(f"{total_cells} cells outside the workload, {time.time() - started:.1f} s", flush=True)


if __name__ == "__main__":
    main()
