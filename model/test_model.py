# Reference model self-checks

import math
import random
from fractions import Fraction

import numpy as np

import geometry
import ipm_model

WIDTHS = (16, 18, 20)


def scalar_cell(h, u, v, src_rows, width):
    """One cell straight from the Projection section, in Python integers: (inside, x, y, lod16)."""
    wrap = ipm_model.wrap
    big_x = wrap(h[0] * u + h[1] * v + h[2], 32)
    big_y = wrap(h[3] * u + h[4] * v + h[5], 32)
    big_w = wrap(h[6] * u + h[7] * v + h[8], 32)
    if big_w <= 0:
        return False, None, None, None

    # reciprocal
    p = big_w.bit_length() - 1
    m = (big_w << (31 - p)) >> (31 - width)
    index = (m >> (width - 6)) - 64
    seed = math.floor(Fraction(1 << 17, 129 + 2 * index) + Fraction(1, 2))
    r = (seed * ((1 << (width + 11)) - m * seed)) >> 20

    # coordinates
    x = (big_x * r) >> (width + p - 6)
    y = (big_y * r) >> (width + p - 6)
    inside = 0 <= x < 512 * 64 and 0 <= y < src_rows * 64

    # level of detail
    a1 = wrap(h[0] * h[7] - h[6] * h[1], 64)
    a0 = wrap(h[0] * h[8] - h[6] * h[2], 64)
    b1 = wrap(h[3] * h[7] - h[6] * h[4], 64)
    b0 = wrap(h[3] * h[8] - h[6] * h[5], 64)
    scale = max(abs(wrap(a0 + v * a1, 64)), abs(wrap(b0 + v * b1, 64)))
    if scale == 0:
        lod = 0
    else:
        q = scale.bit_length() - 1
        s = (scale << (63 - q)) >> (64 - width)
        t = s * ((r * r) >> width)
        k = t.bit_length() - 1
        lod = 16 * (k + q + 1 - 2 * width - 2 * p) + ((t >> (k - 4)) % 16)
    return inside, x, y, min(max(lod, 0), 47)


def test_seed_table():
    assert ipm_model.SEED[0] == 1016
    assert ipm_model.SEED[63] == 514
    for index, seed in enumerate(ipm_model.SEED):
        assert seed == math.floor(Fraction(1 << 17, 129 + 2 * index) + Fraction(1, 2))
        assert 512 <= seed < 1024
        if index:
            assert seed < ipm_model.SEED[index - 1]
    print("seed table: 64 entries, 1016 down to 514")


def test_reciprocal_error():
    for width in WIDTHS:
        mantissa = np.arange(1 << width, 1 << (width + 1), dtype=np.int64)
        r, p = ipm_model.reciprocal(mantissa, width)
        assert (p == width).all()

        # A mantissa just below 2^(R+1) takes r slightly under 2^(R-1), so R bits still hold it.
        assert r.max() < 1 << width
        assert r.min() >= (1 << (width - 1)) - (1 << max(width - 17, 0))
        error = np.abs(r.astype(np.float64) * mantissa / 2.0 ** (2 * width) - 1).max()
        assert error < 2.0 ** -13.6
        low = int((r <= 1 << (width - 1)).sum())
        print(f"reciprocal R={width}: r from {r.min()} to {r.max()} ({low} mantissas at or below 2^(R-1)),"
              f" worst relative error 2^{math.log2(error):.2f}")


def test_identity_matrix():
    h = [1 << 16, 0, 512, 0, 1 << 16, 512, 0, 0, 1 << 16]
    parameters = {"h": h, "width": 64, "height": 16, "src_rows": 16, "border": 0x5a, "enable": 1}
    projection = ipm_model.Projection(parameters)
    columns, rows = np.meshgrid(np.arange(64), np.arange(16))
    assert (projection.x == 64 * columns).all()
    assert (projection.y == 64 * rows).all()
    assert (projection.lod == 0).all()

    # output equals the source pixels
    image = [np.arange(512, dtype=np.int64) * 7 % 256 + row for row in range(16)]
    image = [np.minimum(line, 255) for line in image]
    result = ipm_model.resample(parameters, image)
    assert result.flags == 0
    assert (result.cells == np.array(image)[:, :64]).all()
    print("identity matrix: x = 64 u, y = 64 v, lod16 = 0, cells equal pixels")


def test_lerp_bounds():
    a = np.arange(256, dtype=np.int64)[:, None, None]
    b = np.arange(256, dtype=np.int64)[None, :, None]
    weight = np.arange(64, dtype=np.int64)[None, None, :]
    value = ipm_model.lerp(a, b, weight)
    assert (value >= np.minimum(a, b)).all() and (value <= np.maximum(a, b)).all()
    assert (value[:, :, 0] == a[:, :, 0]).all()
    assert (ipm_model.lerp(np.arange(255), np.arange(1, 256), 32) == np.arange(1, 256)).all()
    assert (ipm_model.lerp(np.arange(1, 256), np.arange(255), 32) == np.arange(1, 256)).all()
    print("lerp: 256 x 256 x 64 results stay between a and b, halves round up")


def test_scalar_reference():
    generator = random.Random(2)
    checked = 0
    for sample in range(40):
        width = WIDTHS[sample % 3]
        if sample % 2:
            h = [generator.randrange(-(1 << 31), 1 << 31) for _ in range(9)]
        else:
            scale = 1 << generator.randrange(12, 20)
            h = [int(generator.uniform(-4, 4) * scale), int(generator.uniform(-4, 4) * scale), int(generator.uniform(0, 500) * scale),
                 int(generator.uniform(-4, 4) * scale), int(generator.uniform(-4, 4) * scale), int(generator.uniform(0, 500) * scale),
                 int(generator.uniform(-0.02, 0.02) * scale), int(generator.uniform(-0.02, 0.02) * scale), scale]
        parameters = {"h": h, "width": 24, "height": 12, "src_rows": 1023, "border": 0, "enable": 1}
        projection = ipm_model.Projection(parameters, width)
        for v in range(12):
            for u in range(24):
                inside, x, y, lod = scalar_cell(h, u, v, 1023, width)
                assert inside == bool(projection.inside[v, u])
                if x is not None:
                    assert projection.raw_y[v, u] == y
                    assert projection.lod[v, u] == lod
                if inside:
                    assert projection.x[v, u] == x
                checked += 1
    print(f"scalar reference: {checked} cells agree")


def test_pending_mark():
    registers = ipm_model.Registers()
    registers.write(0x10, 7)
    registers.write(0x00, 3)
    assert registers.start_frame()["border"] == 7
    registers.write(0x10, 9)
    assert registers.start_frame()["border"] == 7
    registers.write(0x00, 3)
    registers.write(0x10, 5)
    assert registers.start_frame()["border"] == 7
    registers.write(0x00, 3)
    registers.write(0x14, 1)
    assert registers.start_frame()["border"] == 5
    print("pending mark: COMMIT copies, a later shadow write cancels, other addresses do not")


def test_write_strobes():
    registers = ipm_model.Registers()
    registers.write(0x08, 0x0FFF0FFF)
    registers.write(0x08, 0x01230450, 0b0101)
    assert registers.read(0x08) == 0x0F230F50
    registers.write(0x0C, 0xFFFF0123, 0b1100)
    registers.write(0x20, -2, 0b0001)
    assert registers.read(0x0C) == 0 and registers.shadow["h"][0] == 0xFE
    registers.write(0x00, 0x3, 0b1110)
    assert not registers.pending and registers.read(0x00) == 0
    print("write strobes: enabled bytes merge, a write of no field byte changes nothing")


def test_withdrawn():
    registers = ipm_model.Registers()

    # writes that do not withdraw a pending commit
    registers.write(0x10, 7)
    registers.write(0x00, 3)
    registers.write(0x00, 3)
    for address, strobe in ((0x04, 0xF), (0x14, 0xF), (0x21, 0xF), (0x00, 0b1110), (0x10, 0b1110), (0x0C, 0b1100),
                            (0x08, 0)):
        registers.write(address, 0xFFFFFFF8, strobe)
    assert registers.pending and not registers.withdrawn

    # a copy before the write leaves nothing to withdraw
    assert registers.start_frame()["border"] == 7
    registers.write(0x10, 9)
    assert not registers.withdrawn

    # a shadow write after COMMIT withdraws, and the frame keeps the set before
    registers.write(0x00, 3)
    registers.write(0x10, 5)
    assert registers.withdrawn and not registers.pending
    assert registers.start_frame()["border"] == 7

    # CLEAR with COMMIT clears the flag and keeps the mark, CLEAR alone withdraws again
    registers.write(0x00, 3)
    registers.write(0x00, 7)
    assert registers.pending and not registers.withdrawn
    registers.write(0x00, 5)
    assert registers.withdrawn and not registers.pending
    registers.write(0x00, 5)
    assert not registers.withdrawn

    # an AXI4-Lite reset clears the mark without withdrawing and keeps the flag, a core reset clears it
    registers.write(0x00, 3)
    registers.reset_axil()
    assert not registers.pending and not registers.withdrawn
    registers.write(0x00, 3)
    registers.write(0x20, 1)
    registers.reset_axil()
    assert registers.withdrawn
    registers.reset_core()
    assert not registers.withdrawn

    # a case reports the flag beside the error flags, and refuses CLEAR
    line = [0x0d0c] * 255 + [0x10000 | 0x0d0c]
    beats = [0x20000 | line[0]] + line[1:] + line * 15
    writes = [(0, 0x0C, 16), (0, 0x08, 4 | (1 << 16)), (0, 0x00, 3), (0, 0x10, 1)]
    _, flags = ipm_model.receive(beats, writes)
    assert flags == ipm_model.WITHDRAWN
    _, flags = ipm_model.receive(beats, writes[:3])
    assert flags == 0
    try:
        ipm_model.receive(beats, writes + [(0, 0x00, 4)])
    except ValueError:
        pass
    else:
        raise AssertionError("a case with CTRL.CLEAR was accepted")
    print("withdrawn: set by a shadow write after COMMIT, kept by the AXI4-Lite reset, cleared by CLEAR and the core reset")


def test_malformed_lines():
    writes = [(0, 0x0C, 16), (0, 0x08, 4 | (1 << 16)), (0, 0x00, 3)]
    good_line = [0x0d0c] * 255 + [0x10000 | 0x0d0c]

    # early beat, short line, long line, good line, then a complete frame
    beats = [0x12345, 0x20000 | 0x0201] + [0x0403] * 98 + [0x10000 | 0x0605]
    beats += [0x0807] * 299 + [0x10000 | 0x0a09]
    beats += good_line
    beats += [0x20000 | 0x0d0c] + good_line[1:] + good_line * 15
    frames, flags = ipm_model.receive(beats, writes)
    assert flags == ipm_model.LINE_ERROR | ipm_model.FRAME_ERROR
    first, second = frames
    assert len(first.rows) == 3 and len(second.rows) == 16
    assert list(first.rows[0][:4]) == [1, 2, 3, 4] and first.rows[0][199] == 6 and first.rows[0][200:].max() == 0
    assert (first.rows[1] == np.resize([7, 8], 512)).all()
    assert (first.rows[2] == np.resize([12, 13], 512)).all()
    print("malformed lines: short line padded, long line cut, missing rows and early beats flagged")


def sample_pose(generator):
    grid = geometry.Grid(96, 160, -generator.uniform(3, 8), generator.uniform(3, 8),
                         generator.uniform(4, 10), 0)
    grid.far = grid.near + generator.uniform(15, 50)
    camera = geometry.Camera(pitch=generator.uniform(-6, 6), roll=generator.uniform(-5, 5), yaw=generator.uniform(-10, 10),
                             height=generator.uniform(1.0, 1.6))
    crop_row = generator.randrange(-700, 150)
    real = camera.homography(grid, crop_row)
    corners = [(u, v) for u in (0, grid.width - 1) for v in (0, grid.height - 1)]
    depth = [real[2][0] * u + real[2][1] * v + real[2][2] for u, v in corners]
    if min(depth) <= 0:
        return None
    low = math.log2(2 ** 16 / min(depth))
    high = math.log2(2 ** 21 / max(depth))
    if high < low:
        return None
    scale = 2 ** generator.uniform(low, high)
    for row in range(2):
        for u, v in corners:
            if abs((real[row][0] * u + real[row][1] * v + real[row][2]) * scale) >= 2 ** 31:
                return None
    h = [int(round(value * scale)) for row in real for value in row]
    return {"h": h, "width": grid.width, "height": grid.height, "src_rows": 1023, "border": 0, "enable": 1}


def window_margins(width, samples, generator):
    """Worst inner-cell excursion beyond the end cells, and cells outside the widened window."""
    worst_y = 0
    worst_lod = 0
    outside = 0
    raised = 0
    cells = 0
    taken = 0
    while taken < samples:
        parameters = sample_pose(generator)
        if parameters is None:
            continue
        taken += 1
        projection = ipm_model.Projection(parameters, width)
        both = projection.positive[:, [0, -1]].all(axis=1)
        inner = projection.inside.copy()
        inner[:, [0, -1]] = False
        inner &= both[:, None]
        y_ends = projection.raw_y[:, [0, -1]]
        lod_ends = projection.lod[:, [0, -1]]

        # excursion beyond the end cells
        beyond_y = np.maximum(np.maximum(y_ends.min(axis=1)[:, None] - projection.raw_y, projection.raw_y - y_ends.max(axis=1)[:, None]), 0)
        beyond_lod = np.maximum(np.maximum(lod_ends.min(axis=1)[:, None] - projection.lod, projection.lod - lod_ends.max(axis=1)[:, None]), 0)
        if inner.any():
            worst_y = max(worst_y, int(beyond_y[inner].max()))
            worst_lod = max(worst_lod, int(beyond_lod[inner].max()))

        # rows against the widened window
        low, high = ipm_model.end_cell_windows(projection)
        cell_low, cell_high = ipm_model.cell_rows(projection)
        outside += int((inner & ((cell_low < low[:, None]) | (cell_high > high[:, None]))).sum())
        final_low, final_high = ipm_model.windows(projection)
        raised += int((inner & (cell_low < final_low[:, None]) & (cell_low >= low[:, None])).any(axis=1).sum())
        cells += int(inner.sum())
    return worst_y, worst_lod, outside, raised, cells


def test_window_sampled():
    for width in WIDTHS:
        generator = random.Random(3)
        worst_y, worst_lod, outside, raised, cells = window_margins(width, 60, generator)
        print(f"window R={width}: {cells} inner cells, worst excursion {worst_y}/64 pixel (margin {32 - worst_y}/64)"
              f" and {worst_lod}/16 level (margin {1 - worst_lod}/16), {outside} cells outside the widened window,"
              f" {raised} rows lose coarse rows to the raise")
        assert outside == 0
        assert worst_y < 32 and worst_lod <= 1


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
    print("model checks passed")
