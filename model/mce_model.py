from collections import namedtuple

import numpy as np

SEARCH_DY = 16
SEARCH_DX = 32
MEMORY_BYTES = 2 << 20

# register offsets
FRAME_SIZE = 0x020
LUMA_PITCH = 0x024
PLANE_PITCH = 0x028
VEC_PITCH = 0x02C
SMOOTH_SAD = 0x030
EST_CUR_BASE = 0x040
EST_PREV_BASE = 0x044
EST_NEXT_BASE = 0x048
EST_VEC_BASE = 0x04C
WARP_VEC_BASE = 0x050
WARP_R_BASE = 0x054
WARP_G_BASE = 0x058
WARP_B_BASE = 0x05C
FIELD_BASE0 = 0x060
FIELD_TIME_A = 0x080
FIELD_TIME_B = 0x084

RESET_VALUES = {
    FRAME_SIZE: 0x021C0078,
    LUMA_PITCH: 0x3C0,
    PLANE_PITCH: 0x780,
    VEC_PITCH: 0x1E0,
    SMOOTH_SAD: 0x200,
    EST_CUR_BASE: 0,
    EST_PREV_BASE: 0,
    EST_NEXT_BASE: 0,
    EST_VEC_BASE: 0,
    WARP_VEC_BASE: 0,
    WARP_R_BASE: 0,
    WARP_G_BASE: 0,
    WARP_B_BASE: 0,
    FIELD_TIME_A: 0x80552B00,
    FIELD_TIME_B: 0x0000D5AB,
}
for _field in range(6):
    RESET_VALUES[FIELD_BASE0 + 4 * _field] = 0

Winner = namedtuple("Winner", "sad dy dx")
Choice = namedtuple("Choice", "mx my sad backward")
BlockResult = namedtuple("BlockResult", "forward backward raw final")


class Registers:
    def __init__(self, writes=()):
        self.values = dict(RESET_VALUES)
        for offset, value in writes:
            self.write(offset, value)

    def write(self, offset, value):
        if offset not in self.values:
            raise ValueError("no register at 0x%03x" % offset)
        self.values[offset] = value & 0xFFFFFFFF

    @property
    def width(self):
        return self.values[FRAME_SIZE] & 0x7F

    @property
    def height(self):
        return (self.values[FRAME_SIZE] >> 16) & 0x3FF

    def pitch(self, offset):
        return self.values[offset] & 0xFFE0

    def base(self, offset):
        return self.values[offset] << 8

    def field_base(self, field):
        return self.base(FIELD_BASE0 + 4 * field)

    def field_time(self, field):
        word = self.values[FIELD_TIME_A] if field < 4 else self.values[FIELD_TIME_B]
        return (word >> (8 * (field % 4))) & 0xFF

    def plane_base(self, field):
        return self.base((WARP_R_BASE, WARP_G_BASE, WARP_B_BASE)[field % 3])

    def smooth_sad(self):
        return self.values[SMOOTH_SAD] & 0x3FFF


class Memory:
    def __init__(self):
        self.data = np.zeros(MEMORY_BYTES, dtype=np.uint8)

    def copy(self):
        other = Memory()
        other.data[:] = self.data
        return other

    def read(self, address, length):
        return self.data[address:address + length]

    def write(self, address, data, strobe=None):
        data = np.frombuffer(bytes(data), dtype=np.uint8)
        if strobe is None:
            self.data[address:address + len(data)] = data
            return
        for index in range(len(data)):
            if (strobe >> index) & 1:
                self.data[address + index] = data[index]

    def read_plane(self, base, pitch, rows, columns):
        plane = np.zeros((rows, columns), dtype=np.int32)
        for y in range(rows):
            plane[y] = self.read(base + y * pitch, columns)
        return plane


def block_rows(height):
    return (height + 7) // 8


def extend_rows(plane, height):
    # rows from H up to the last block row repeat row H - 1
    rows = 8 * block_rows(height)
    index = np.minimum(np.arange(rows), height - 1)
    return plane[index]


# estimation

def sad_table(current, reference, bx, by):
    """SAD of every (dy, dx) candidate of block (bx, by) and its validity.

    Both planes are already extended to whole block rows. Entry [i, j] is the
    candidate dy = i - 16, dx = j - 32.
    """
    rows, columns = reference.shape
    padded = np.zeros((rows + 2 * SEARCH_DY, columns + 2 * SEARCH_DX), dtype=np.int32)
    padded[SEARCH_DY:SEARCH_DY + rows, SEARCH_DX:SEARCH_DX + columns] = reference
    window = padded[8 * by:8 * by + 8 + 2 * SEARCH_DY, 8 * bx:8 * bx + 8 + 2 * SEARCH_DX]
    views = np.lib.stride_tricks.sliding_window_view(window, (8, 8))
    block = current[8 * by:8 * by + 8, 8 * bx:8 * bx + 8]
    sad = np.abs(views - block).sum(axis=(2, 3))

    dy = np.arange(-SEARCH_DY, SEARCH_DY + 1)[:, None]
    dx = np.arange(-SEARCH_DX, SEARCH_DX + 1)[None, :]
    valid_y = (8 * by + dy >= 0) & (8 * by + dy <= rows - 8)
    valid_x = (8 * bx + dx >= 0) & (8 * bx + dx <= columns - 8)
    valid = valid_y & valid_x
    valid[SEARCH_DY, SEARCH_DX] = True
    return sad, valid


def search(sad, valid):
    best = sad[valid].min()
    if sad[SEARCH_DY, SEARCH_DX] == best:
        return Winner(int(best), 0, 0)

    # argwhere is row-major, so the first hit is the first in scan order
    first = np.argwhere(valid & (sad == best))[0]
    return Winner(int(best), int(first[0]) - SEARCH_DY, int(first[1]) - SEARCH_DX)


def search_lanes(sad, valid, lanes):
    """The sweep as the lanes run it, for checking that LANES does not matter."""
    best = [None] * lanes
    cycles = -(-(2 * SEARCH_DX + 1) // lanes)
    for dy in range(-SEARCH_DY, SEARCH_DY + 1):
        for cycle in range(cycles):
            for lane in range(lanes):
                dx = -SEARCH_DX + lanes * cycle + lane
                if dx > SEARCH_DX or not valid[dy + SEARCH_DY, dx + SEARCH_DX]:
                    continue
                value = int(sad[dy + SEARCH_DY, dx + SEARCH_DX])
                key = (value, int(dy != 0 or dx != 0))
                if best[lane] is None or key < best[lane][0]:
                    best[lane] = (key, dy, dx)

    merged = min((key[0], key[1], dy, dx) for key, dy, dx in filter(None, best))
    return Winner(merged[0], merged[2], merged[3])


def choose_direction(forward, backward):
    candidates = [
        Choice(-forward.dx, -forward.dy, forward.sad, 0),
        Choice(backward.dx, backward.dy, backward.sad, 1),
    ]
    return min(candidates, key=lambda c: (c.sad, int(c.mx != 0 or c.my != 0), c.backward))


def median5(values):
    return sorted(values)[2]


def smooth(raw, threshold):
    final = []
    for by, row in enumerate(raw):
        width = len(row)
        out = []
        for bx, own in enumerate(row):
            if by == 0 or own.sad <= threshold:
                out.append(own)
                continue

            above = raw[by - 1]
            left = above[bx - 1] if bx > 0 else own
            right = above[bx + 1] if bx < width - 1 else own
            neighbours = (own, own, left, above[bx], right)
            mx = median5([v.mx for v in neighbours])
            my = median5([v.my for v in neighbours])
            out.append(own._replace(mx=mx, my=my))
        final.append(out)
    return final


def estimate(current, previous, following, width, height, threshold):
    """Vectors of one frame from half-resolution planes of H rows by 8 W pixels."""
    current = extend_rows(current, height)
    previous = extend_rows(previous, height)
    following = extend_rows(following, height)

    searches = []
    raw = []
    for by in range(block_rows(height)):
        search_row = []
        raw_row = []
        for bx in range(width):
            forward = search(*sad_table(current, previous, bx, by))
            backward = search(*sad_table(current, following, bx, by))
            search_row.append((forward, backward))
            raw_row.append(choose_direction(forward, backward))
        searches.append(search_row)
        raw.append(raw_row)

    final = smooth(raw, threshold)
    blocks = []
    for by, row in enumerate(searches):
        blocks.append([BlockResult(forward, backward, raw[by][bx], final[by][bx])
                       for bx, (forward, backward) in enumerate(row)])
    return blocks


def pack_vector(choice):
    return ((choice.mx & 0x7F)
            | (choice.my & 0x3F) << 7
            | (choice.sad & 0x3FFF) << 13
            | (choice.backward & 1) << 27)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_vector(word):
    return Choice(signed(word, 7), signed(word >> 7, 6), (word >> 13) & 0x3FFF, (word >> 27) & 1)


def run_estimation(memory, registers):
    """Frame estimation as seen at the ports: (address, 32 bytes, strobe) per beat."""
    width = registers.width
    height = registers.height
    pitch = registers.pitch(LUMA_PITCH)
    planes = [memory.read_plane(registers.base(offset), pitch, height, 8 * width)
              for offset in (EST_CUR_BASE, EST_PREV_BASE, EST_NEXT_BASE)]
    blocks = estimate(*planes, width, height, registers.smooth_sad())

    beats = []
    vec_base = registers.base(EST_VEC_BASE)
    vec_pitch = registers.pitch(VEC_PITCH)
    for by, row in enumerate(blocks):
        for first in range(0, width, 8):
            words = [pack_vector(block.final) for block in row[first:first + 8]]
            data = b"".join(word.to_bytes(4, "little") for word in words).ljust(32, b"\0")
            strobe = (1 << (4 * len(words))) - 1
            beats.append((vec_base + by * vec_pitch + 4 * first, data, strobe))
    return beats, blocks


# warp

def displacement(motion, time):
    return (motion * time + 8) >> 4


def warp_block(plane, mx, my, time, bx, by):
    rows, columns = plane.shape
    dx = displacement(mx, time)
    dy = displacement(my, time)
    x = 8 * (16 * bx + np.arange(16, dtype=np.int64)) - dx
    y = 8 * (16 * by + np.arange(16, dtype=np.int64)) - dy
    sx, fx = x >> 3, x & 7
    sy, fy = y >> 3, y & 7
    x0 = np.clip(sx, 0, columns - 1)
    x1 = np.clip(sx + 1, 0, columns - 1)
    y0 = np.clip(sy, 0, rows - 1)[:, None]
    y1 = np.clip(sy + 1, 0, rows - 1)[:, None]
    fx = fx[None, :]
    fy = fy[:, None]

    total = ((8 - fx) * (8 - fy) * plane[y0, x0]
             + fx * (8 - fy) * plane[y0, x1]
             + (8 - fx) * fy * plane[y1, x0]
             + fx * fy * plane[y1, x1])
    return ((total + 32) >> 6).astype(np.int64)


def warp_field(plane, motions, time):
    """Warped field, 16 Hb rows by 16 W pixels, from a plane of 2 H rows."""
    image = np.zeros((16 * len(motions), 16 * len(motions[0])), dtype=np.int64)
    for by, row in enumerate(motions):
        for bx, (mx, my) in enumerate(row):
            image[16 * by:16 * by + 16, 16 * bx:16 * bx + 16] = warp_block(plane, mx, my, time, bx, by)
    return image


def plane_words(block):
    # bit 16 r + c of plane word k is bit k of pixel (c, r)
    pixels = block.reshape(256).astype(np.uint8)
    words = []
    for k in range(8):
        bits = (pixels >> k) & 1
        words.append(int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little"))
    return words


def read_motions(memory, registers):
    width = registers.width
    base = registers.base(WARP_VEC_BASE)
    pitch = registers.pitch(VEC_PITCH)
    motions = []
    for by in range(block_rows(registers.height)):
        row = []
        for bx in range(width):
            word = int.from_bytes(bytes(memory.read(base + by * pitch + 4 * bx, 4)), "little")
            vector = unpack_vector(word)
            row.append((vector.mx, vector.my))
        motions.append(row)
    return motions


def run_field(memory, registers, field):
    """One field warp as seen at the ports: (address, 32 bytes) per beat."""
    width = registers.width
    height = registers.height
    plane = memory.read_plane(registers.plane_base(field), registers.pitch(PLANE_PITCH),
                              2 * height, 16 * width)
    image = warp_field(plane, read_motions(memory, registers), registers.field_time(field))

    beats = []
    base = registers.field_base(field)
    for by in range(block_rows(height)):
        for bx in range(width):
            block = image[16 * by:16 * by + 16, 16 * bx:16 * bx + 16]
            index = by * width + bx
            for k, word in enumerate(plane_words(block)):
                beats.append((base + 256 * index + 32 * k, word.to_bytes(32, "little")))
    return beats, image
