# IPM reference model

import numpy as np

RECIP_WIDTH = 16
LINE_BEATS = 256
LINE_PIXELS = 512
RING_ROWS = 32
LOD_MAX = 47

LINE_ERROR = 1 << 4
FRAME_ERROR = 1 << 5
WINDOW = 1 << 6
WITHDRAWN = 1 << 7

# The vectors leave WITHDRAWN out, because the testbench adds writes of its own around every case and follows the
# flag itself.
STATUS_MASK = 0xFFFF0070

SEED = [((1 << 18) + 129 + 2 * i) // (2 * (129 + 2 * i)) for i in range(64)]
SEED_TABLE = np.array(SEED, dtype=np.int64)

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def wrap_array(values, bits):
    half = np.int64(1 << (bits - 1))
    return ((values + half) & np.int64((1 << bits) - 1)) - half


def floor_log2(values):
    # Exact for integers below 2^53, which covers every operand here.
    return np.frexp(values.astype(np.float64))[1].astype(np.int64) - 1


def last_row(src_rows, level):
    return (src_rows >> level) - 1


# frame heights below this are raised to it
MIN_SRC_ROWS = 16


def empty_set():
    return {"h": [0] * 9, "width": 0, "height": 0, "src_rows": 0, "border": 0, "enable": 0}


class Registers:
    def __init__(self):
        self.shadow = empty_set()
        self.pending = False
        self.withdrawn = False
        self.frame = empty_set()

    def read(self, address):
        if address == 0x00:
            return self.shadow["enable"]
        if address == 0x08:
            return self.shadow["width"] | (self.shadow["height"] << 16)
        if address == 0x0C:
            return self.shadow["src_rows"]
        if address == 0x10:
            return self.shadow["border"]
        if 0x20 <= address <= 0x40 and address % 4 == 0:
            return self.shadow["h"][(address - 0x20) // 4] & 0xFFFFFFFF
        return 0

    def write(self, address, data, strobe=0xF):
        """Apply one landed write. A frame start before it stands for a copy edge on or before its landing edge."""
        if strobe & field_bytes(address) == 0:
            return
        lanes = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
        data = (self.read(address) & ~lanes) | (data & lanes)
        commit = False
        clear = False
        if address == 0x00:
            self.shadow["enable"] = data & 1
            commit = bool(data & 2)
            clear = bool(data & 4)
        elif address == 0x08:
            self.shadow["width"] = data & 0xFFC
            self.shadow["height"] = (data >> 16) & 0xFFF
        elif address == 0x0C:
            self.shadow["src_rows"] = data & 0x3FF
        elif address == 0x10:
            self.shadow["border"] = data & 0xFF
        else:
            self.shadow["h"][(address - 0x20) // 4] = wrap(data, 32)

        # withdraw a pending set unless this write commits again
        withdraws = self.pending and not commit
        if clear:
            self.withdrawn = False
        self.withdrawn |= withdraws
        self.pending = commit

    def start_frame(self):
        if self.pending:
            self.frame = copy_set(self.shadow)
            self.frame["src_rows"] = max(self.frame["src_rows"], MIN_SRC_ROWS)
            self.pending = False
        return copy_set(self.frame)

    def reset_core(self):
        self.pending = False
        self.withdrawn = False
        self.frame = empty_set()

    # An AXI4-Lite reset clears the mark without withdrawing, so WITHDRAWN stays as it is.
    def reset_axil(self):
        self.shadow = empty_set()
        self.pending = False


def field_bytes(address):
    """Byte lanes that hold a field of a shadow register."""
    if address in (0x00, 0x10):
        return 0x1
    if address == 0x0C:
        return 0x3
    if address == 0x08 or (0x20 <= address <= 0x40 and address % 4 == 0):
        return 0xF
    return 0


def copy_set(parameters):
    result = dict(parameters)
    result["h"] = list(parameters["h"])
    return result


def line_pixels(words):
    words = np.asarray(words, dtype=np.int64)
    pixels = np.zeros(LINE_PIXELS, dtype=np.int64)
    pixels[0:2 * len(words):2] = words & 0xFF
    pixels[1:2 * len(words):2] = words >> 8
    return pixels


class Frame:
    def __init__(self, parameters):
        self.parameters = parameters
        self.rows = []


def receive(beats, writes):
    """Split the pixel stream into frames, applying the register writes at each frame start."""
    registers = Registers()
    writes = sorted(writes, key=lambda item: item[0])
    write_index = 0
    flags = 0
    frames = []
    frame = None
    line = []
    dropping = False
    frame_number = 0

    for beat in beats:
        tuser = (beat >> 17) & 1
        tlast = (beat >> 16) & 1
        data = beat & 0xFFFF

        # start a frame
        if tuser:
            if frame is not None and frame.parameters["enable"]:
                if len(frame.rows) < frame.parameters["src_rows"]:
                    flags |= FRAME_ERROR
            while write_index < len(writes) and writes[write_index][0] <= frame_number:
                _, address, value = writes[write_index]
                if address == 0x00 and value & 4:
                    raise ValueError("CTRL.CLEAR in a case is not modelled, because its effect on the error flags depends on timing")
                registers.write(address, value)
                write_index += 1
            frame = Frame(registers.start_frame())
            frame_number += 1
            line = []
            dropping = False
            if frame.parameters["enable"]:
                frames.append(frame)

        if frame is None:
            flags |= FRAME_ERROR
            continue
        if not frame.parameters["enable"]:
            continue

        # drop the tail of a long line
        if dropping:
            if tlast:
                dropping = False
            continue

        if len(frame.rows) >= frame.parameters["src_rows"]:
            flags |= FRAME_ERROR
            continue

        # assemble a line
        line.append(data)
        if tlast or len(line) == LINE_BEATS:
            if len(line) < LINE_BEATS or not tlast:
                flags |= LINE_ERROR
            dropping = not tlast
            frame.rows.append(line_pixels(line))
            line = []

    if frame is not None and frame.parameters["enable"] and len(frame.rows) < frame.parameters["src_rows"]:
        raise ValueError("the last frame of the stream is incomplete and would never end")
    if registers.withdrawn:
        flags |= WITHDRAWN
    return frames, flags


def pyramid(rows, src_rows):
    level = np.zeros((src_rows, LINE_PIXELS), dtype=np.int64)
    if rows:
        level[:len(rows)] = np.array(rows)
    levels = [level]
    for step in range(1, 4):
        below = levels[-1]
        count = src_rows >> step
        block = below[:2 * count]
        levels.append((block[0::2, 0::2] + block[0::2, 1::2] + block[1::2, 0::2] + block[1::2, 1::2] + 2) >> 2)
    return levels


def reciprocal(w, recip_width):
    """Seed and Newton step for positive W; returns r and p."""
    width = recip_width
    p = floor_log2(w)
    m = (w << (31 - p)) >> (31 - width)
    seed = SEED_TABLE[(m >> (width - 6)) - 64]
    e = m * seed
    f = (np.int64(1) << (width + 11)) - e
    r = (seed * f) >> 20
    return r, p


def row_scale(h, v, recip_width):
    """Per-row scale S(v) as (zero, q, top R bits)."""
    a1 = wrap(h[0] * h[7] - h[6] * h[1], 64)
    a0 = wrap(h[0] * h[8] - h[6] * h[2], 64)
    b1 = wrap(h[3] * h[7] - h[6] * h[4], 64)
    b0 = wrap(h[3] * h[8] - h[6] * h[5], 64)
    na = wrap(a0 + v * a1, 64)
    nb = wrap(b0 + v * b1, 64)
    scale = max(abs(na), abs(nb))
    if scale == 0:
        return True, 0, 0
    q = scale.bit_length() - 1
    return False, q, (scale << (63 - q)) >> (64 - recip_width)


def level_of_detail(r, p, zero, q, s, recip_width):
    width = recip_width
    zero = np.asarray(zero, dtype=bool)[:, None]
    q = np.asarray(q, dtype=np.int64)[:, None]
    s = np.asarray(s, dtype=np.int64)[:, None]
    rr = (r * r) >> width
    t = np.where(zero, 1, s * rr)
    k = floor_log2(t)
    fraction = (t >> np.maximum(k - 4, 0)) & 15
    lod = 16 * (k + q + 1 - 2 * width - 2 * p) + fraction
    lod = np.where(zero, 0, lod)
    return np.clip(lod, 0, LOD_MAX)


class Projection:
    """Every cell of one frame: outside flag, 10.6 coordinates and lod16."""

    def __init__(self, parameters, recip_width=RECIP_WIDTH):
        h = parameters["h"]
        src_rows = parameters["src_rows"]
        if src_rows < 16:
            raise ValueError(f"SRC_ROWS {src_rows} is below the range of 16 to 1023")
        v = np.arange(parameters["height"], dtype=np.int64)[:, None]
        u = np.arange(parameters["width"], dtype=np.int64)[None, :]

        # step the numerators
        big_x = wrap_array(h[0] * u + h[1] * v + h[2], 32)
        big_y = wrap_array(h[3] * u + h[4] * v + h[5], 32)
        big_w = wrap_array(h[6] * u + h[7] * v + h[8], 32)
        positive = big_w > 0
        r, p = reciprocal(np.where(positive, big_w, 1), recip_width)

        # form the source point in 10.6
        shift = recip_width + p - 6
        x = (big_x * r) >> shift
        y = (big_y * r) >> shift
        inside = positive & (x >= 0) & (x < LINE_PIXELS * 64) & (y >= 0) & (y < src_rows * 64)

        # take the level of detail from the per-row scale
        scales = [row_scale(h, row, recip_width) for row in v[:, 0].tolist()]
        zero = [item[0] for item in scales]
        q = [item[1] for item in scales]
        s = [item[2] for item in scales]
        lod = level_of_detail(r, p, zero, q, s, recip_width)

        self.parameters = parameters
        self.positive = positive
        self.inside = inside
        self.x = np.where(inside, x, 0)
        self.y = np.where(inside, y, 0)
        self.raw_y = y
        self.lod = lod


def windows(projection):
    """Window of level 0 frame rows per output row, after the raise and the cut."""
    low, high = end_cell_windows(projection)
    low = np.maximum.accumulate(low)
    high = np.minimum(high, low + RING_ROWS - 2)
    return low, high


def end_cell_windows(projection):
    """Steps 1 to 3 of the window rule for every output row."""
    src_rows = projection.parameters["src_rows"]
    top = src_rows * 64 - 1
    ends = [0, -1]
    both = projection.positive[:, ends].all(axis=1)
    y_ends = projection.raw_y[:, ends]
    lod_ends = projection.lod[:, ends]

    y_low = np.clip(np.where(both, y_ends.min(axis=1) - 32, 0), 0, top)
    y_high = np.clip(np.where(both, y_ends.max(axis=1) + 32, top), 0, top)
    level_low = np.where(both, np.maximum(lod_ends.min(axis=1) - 1, 0), 0) >> 4
    level_high = np.where(both, np.minimum(lod_ends.max(axis=1) + 1, LOD_MAX), LOD_MAX) >> 4

    low = np.full(y_low.shape, 1 << 20, dtype=np.int64)
    high = np.full(y_low.shape, -1, dtype=np.int64)
    for level in range(4):
        active = (level >= level_low) & (level <= level_high + 1)
        last = last_row(src_rows, level)
        first_row = np.minimum(y_low >> (6 + level), last)
        final_row = np.minimum((y_high >> (6 + level)) + 1, last)
        low = np.where(active, np.minimum(low, ((first_row + 1) << level) - 1), low)
        high = np.where(active, np.maximum(high, ((final_row + 1) << level) - 1), high)
    return low, high


def quad_rows(y, level, src_rows):
    last = last_row(src_rows, level)
    yl = y >> level
    return np.minimum(yl >> 6, last), np.minimum((yl >> 6) + 1, last)


def cell_rows(projection):
    """Least and greatest level 0 row that each cell reads over its two levels."""
    src_rows = projection.parameters["src_rows"]
    fine = projection.lod >> 4
    low = np.full(fine.shape, 1 << 20, dtype=np.int64)
    high = np.full(fine.shape, -1, dtype=np.int64)
    for level in range(4):
        used = (level == fine) | (level == fine + 1)
        first_row, second_row = quad_rows(projection.y, level, src_rows)
        low = np.where(used, np.minimum(low, ((first_row + 1) << level) - 1), low)
        high = np.where(used, np.maximum(high, ((second_row + 1) << level) - 1), high)
    return low, high


def lerp(a, b, weight):
    return a + (((b - a) * weight + 32) >> 6)


def bilinear(levels, x, y, level, src_rows):
    pixels = levels[level]
    xl = x >> level
    column = xl >> 6
    next_column = np.minimum(column + 1, (LINE_PIXELS >> level) - 1)
    row, next_row = quad_rows(y, level, src_rows)
    top = lerp(pixels[row, column], pixels[row, next_column], xl & 63)
    bottom = lerp(pixels[next_row, column], pixels[next_row, next_column], xl & 63)
    return lerp(top, bottom, (y >> level) & 63)


class FrameResult:
    def __init__(self, cells, flags, cycles, projection, low, high):
        self.cells = cells
        self.flags = flags
        self.cycles = cycles
        self.projection = projection
        self.low = low
        self.high = high


def resample(parameters, rows, recip_width=RECIP_WIDTH):
    """Output cells of one frame from its received rows."""
    src_rows = parameters["src_rows"]
    projection = Projection(parameters, recip_width)
    low, high = windows(projection)
    cell_low, cell_high = cell_rows(projection)
    inside = projection.inside

    # check the window
    missed = inside & ((cell_low < low[:, None]) | (cell_high > high[:, None]))
    flags = WINDOW if missed.any() else 0

    # mark cells that need missing rows
    fine = projection.lod >> 4
    received = len(rows)
    missing = np.zeros(fine.shape, dtype=bool)
    for level in range(4):
        used = (level == fine) | (level == fine + 1)
        _, second_row = quad_rows(projection.y, level, src_rows)
        missing |= used & (second_row >= (received >> level))

    # filter both levels
    levels = pyramid(rows, src_rows)
    values = [bilinear(levels, projection.x, projection.y, level, src_rows) for level in range(4)]
    values = np.stack(values)
    fine_value = np.take_along_axis(values, fine[None], axis=0)[0]
    coarse_value = np.take_along_axis(values, (fine + 1)[None], axis=0)[0]
    cells = lerp(fine_value, coarse_value, 4 * (projection.lod & 15))

    reads = inside & ~missed & ~missing
    cells = np.where(reads, cells, parameters["border"])
    cycles = np.where(reads & (fine > 0), 2, 1)
    return FrameResult(cells.astype(np.int64), flags, cycles, projection, low, high)


def pack(cells):
    """Output beats {tuser, tlast, tdata} of one frame."""
    height, width = cells.shape
    words = cells.reshape(height, width // 4, 4)
    data = words[..., 0] | (words[..., 1] << 8) | (words[..., 2] << 16) | (words[..., 3] << 24)
    tlast = np.zeros(data.shape, dtype=np.int64)
    tlast[:, -1] = 1
    tuser = np.zeros(data.shape, dtype=np.int64)
    tuser[0, 0] = 1
    return ((tuser << 33) | (tlast << 32) | data).reshape(-1)


def run(beats, writes, recip_width=RECIP_WIDTH):
    """Whole case: output beats, masked STATUS and the per-frame results."""
    frames, flags = receive(beats, writes)
    outputs = []
    results = []
    count = 0
    for frame in frames:
        parameters = frame.parameters
        if parameters["width"] == 0 or parameters["height"] == 0:
            continue
        result = resample(parameters, frame.rows, recip_width)
        flags |= result.flags
        outputs.append(pack(result.cells))
        results.append(result)
        count += 1
    output = np.concatenate(outputs) if outputs else np.zeros(0, dtype=np.int64)
    status = (flags | ((count & 0xFFFF) << 16)) & STATUS_MASK
    return output, status, results
