from collections import Counter

# PICTURE FORMAT

PLANE_Y = 0
PLANE_CB = 1
PLANE_CR = 2
PLANES = (PLANE_Y, PLANE_CB, PLANE_CR)

TILE_WIDTH = 8
TILE_HEIGHT = 4
TILE_BYTES = 32
WORD_BYTES = 16
BASE_UNIT = 65536


def plane_size(plane, width, height):
    if plane == PLANE_Y:
        return 16 * width, 16 * height
    return 8 * width, 8 * height


def plane_offset(plane, width, height):
    return (0, 256, 320)[plane] * width * height


def picture_bytes(width, height):
    return 384 * width * height


def tiles_per_row(plane, width, height):
    return plane_size(plane, width, height)[0] // TILE_WIDTH


def tile_address(base, plane, tile_x, tile_y, width, height):
    index = tile_y * tiles_per_row(plane, width, height) + tile_x
    return base + plane_offset(plane, width, height) + TILE_BYTES * index


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.planes = []
        for plane in PLANES:
            plane_width, plane_height = plane_size(plane, width, height)
            self.planes.append(bytearray(plane_width * plane_height))

    def size(self, plane):
        return plane_size(plane, self.width, self.height)

    def get(self, plane, x, y):
        plane_width = self.size(plane)[0]
        return self.planes[plane][y * plane_width + x]

    def put(self, plane, x, y, value):
        plane_width = self.size(plane)[0]
        self.planes[plane][y * plane_width + x] = value

    def window(self, plane, left, top, size):
        plane_width, plane_height = self.size(plane)
        samples = self.planes[plane]
        columns = [clamp(left + a, 0, plane_width - 1) for a in range(size)]
        rows = [clamp(top + b, 0, plane_height - 1) for b in range(size)]
        window = []
        for row in rows:
            start = row * plane_width
            window.append([samples[start + column] for column in columns])
        return window

    def copy(self):
        other = Picture(self.width, self.height)
        other.planes = [bytearray(samples) for samples in self.planes]
        return other

    def to_memory(self):
        data = bytearray(picture_bytes(self.width, self.height))
        for plane in PLANES:
            plane_width, plane_height = self.size(plane)
            samples = self.planes[plane]
            for tile_y in range(plane_height // TILE_HEIGHT):
                for tile_x in range(plane_width // TILE_WIDTH):
                    address = tile_address(0, plane, tile_x, tile_y, self.width, self.height)
                    for r in range(TILE_HEIGHT):
                        start = (TILE_HEIGHT * tile_y + r) * plane_width + TILE_WIDTH * tile_x
                        data[address + 8 * r:address + 8 * r + 8] = samples[start:start + 8]
        return bytes(data)

    @classmethod
    def from_memory(cls, width, height, data):
        picture = cls(width, height)
        for plane in PLANES:
            plane_width, plane_height = picture.size(plane)
            samples = picture.planes[plane]
            for tile_y in range(plane_height // TILE_HEIGHT):
                for tile_x in range(plane_width // TILE_WIDTH):
                    address = tile_address(0, plane, tile_x, tile_y, width, height)
                    for r in range(TILE_HEIGHT):
                        start = (TILE_HEIGHT * tile_y + r) * plane_width + TILE_WIDTH * tile_x
                        samples[start:start + 8] = data[address + 8 * r:address + 8 * r + 8]
        return picture

    def __eq__(self, other):
        return (self.width, self.height, self.planes) == (other.width, other.height, other.planes)


# VECTORS

MASK16 = 0xFFFF


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def vector_add(a, b):
    return ((a[0] + b[0]) & MASK16, (a[1] + b[1]) & MASK16)


def vector_sub(a, b):
    return ((a[0] - b[0]) & MASK16, (a[1] - b[1]) & MASK16)


def vector_word(vector):
    return (vector[0] & MASK16) | ((vector[1] & MASK16) << 16)


def word_vector(word):
    return (word & MASK16, (word >> 16) & MASK16)


# SYNTAX WORDS

MB_SKIP = 0
MB_16X16 = 1
MB_8X8 = 2
MB_RESERVED = 3

MASK64 = (1 << 64) - 1


class Macroblock:
    def __init__(self, mb_type, cbp, differences):
        self.mb_type = mb_type
        self.cbp = cbp
        self.differences = differences


def encode_macroblock(mb_type, cbp, differences):
    # differences[0] goes into the header even for P_Skip, where it is ignored
    header = vector_word(differences[0]) | (mb_type << 32) | ((cbp & 0x3F) << 34)
    words = [header]
    if mb_type == MB_8X8:
        words.append(vector_word(differences[1]) | (vector_word(differences[2]) << 32))
        words.append(vector_word(differences[3]))
    return words


def parse_syntax(words, count):
    macroblocks = []
    position = 0
    for _ in range(count):
        header = words[position]
        position += 1
        if header >> 40:
            raise ValueError("header bits 63:40 not zero")
        mb_type = (header >> 32) & 3
        cbp = (header >> 34) & 0x3F
        if mb_type == MB_8X8:
            second = words[position]
            third = words[position + 1]
            position += 2
            if third >> 32:
                raise ValueError("third word bits 63:32 not zero")
            differences = [word_vector(header), word_vector(second),
                           word_vector(second >> 32), word_vector(third)]
        elif mb_type == MB_16X16:
            differences = [word_vector(header)] * 4
        else:
            mb_type = MB_SKIP
            cbp = 0
            differences = [(0, 0)] * 4
        macroblocks.append(Macroblock(mb_type, cbp, differences))
    return macroblocks, position


# MOTION-VECTOR PREDICTION

# Neighbours A, B, C, D as offsets in 8x8 luma units from block 0 of the
# macroblock; the key is the block, None for P_16x16 and P_Skip.
NEIGHBOURS = {
    None: ((-1, 0), (0, -1), (2, -1), (-1, -1)),
    0: ((-1, 0), (0, -1), (1, -1), (-1, -1)),
    1: ((0, 0), (1, -1), (2, -1), (0, -1)),
    2: ((-1, 1), (0, 0), (1, 0), (-1, 0)),
    3: ((0, 1), (1, 0), None, (0, 0)),
}


def distance_rule(a, b, c):
    distance_ab = abs(a[0] - b[0]) + abs(a[1] - b[1])
    distance_bc = abs(b[0] - c[0]) + abs(b[1] - c[1])
    distance_ca = abs(c[0] - a[0]) + abs(c[1] - a[1])
    median = sorted((distance_ab, distance_bc, distance_ca))[1]
    if median == distance_ab:
        return "C"
    if median == distance_bc:
        return "A"
    return "B"


class Prediction:
    def __init__(self, column, row, block, a, b, c, c_source, choice, vector):
        self.column = column
        self.row = row
        self.block = block
        self.a = a
        self.b = b
        self.c = c
        self.c_source = c_source
        self.choice = choice
        self.vector = vector


class VectorPredictor:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.grid = [[None] * (2 * width) for _ in range(2 * height)]
        self.log = []

    def lookup(self, column, row, offset):
        if offset is None:
            return None
        x = 2 * column + offset[0]
        y = 2 * row + offset[1]
        if x < 0 or y < 0 or x >= 2 * self.width or y >= 2 * self.height:
            return None
        return self.grid[y][x]

    def predict(self, column, row, block):
        offsets = NEIGHBOURS[block]
        a, b, c, d = [self.lookup(column, row, offset) for offset in offsets]
        c_source = "C"
        if c is None:
            c = d
            c_source = "D" if d is not None else "none"
        neighbours = []
        for vector in (a, b, c):
            if vector is None:
                vector = (0, 0)
            neighbours.append((signed16(vector[0]), signed16(vector[1])))
        choice = distance_rule(*neighbours)
        picked = neighbours["ABC".index(choice)]
        vector = (picked[0] & MASK16, picked[1] & MASK16)
        self.log.append(Prediction(column, row, block, neighbours[0], neighbours[1],
                                   neighbours[2], c_source, choice, vector))
        return vector

    def store(self, column, row, block, vector):
        self.grid[2 * row + (block >> 1)][2 * column + (block & 1)] = vector

    def decode(self, column, row, mb_type, differences):
        if mb_type == MB_8X8:
            vectors = []
            for block in range(4):
                vector = vector_add(self.predict(column, row, block), differences[block])
                self.store(column, row, block, vector)
                vectors.append(vector)
            return vectors
        vector = self.predict(column, row, None)
        if mb_type == MB_16X16:
            vector = vector_add(vector, differences[0])
        for block in range(4):
            self.store(column, row, block, vector)
        return [vector] * 4


# BLOCKS AND UNITS

class Block:
    def __init__(self, plane, column, row, coded, first, vectors):
        self.plane = plane
        self.column = column
        self.row = row
        self.coded = coded
        self.first = first
        self.vectors = vectors

    def units(self):
        x0 = 8 * self.column
        y0 = 8 * self.row
        if self.plane == PLANE_Y:
            return [(x0, y0, self.vectors[0])]
        return [(x0 + 4 * (q & 1), y0 + 4 * (q >> 1), self.vectors[q]) for q in range(4)]


def macroblock_blocks(column, row, cbp, vectors, first):
    blocks = []
    for k in range(4):
        blocks.append(Block(PLANE_Y, 2 * column + (k & 1), 2 * row + (k >> 1),
                            bool(cbp >> k & 1), first and k == 0, [vectors[k]] * 4))
    for plane in (PLANE_CB, PLANE_CR):
        blocks.append(Block(plane, column, row, bool(cbp >> (plane + 3) & 1), False,
                            list(vectors)))
    return blocks


def pack_block(block, width, height):
    word = block.plane | (block.column << 2) | (block.row << 10)
    word |= (width & 0xFF) << 18 | (height & 0xFF) << 26
    word |= int(block.coded) << 34 | int(block.first) << 35
    for k, vector in enumerate(block.vectors):
        word |= vector_word(vector) << (36 + 32 * k)
    return word


def unit_position(plane, x0, y0, vector):
    vx = signed16(vector[0])
    vy = signed16(vector[1])
    if plane == PLANE_Y:
        return x0 + (vx >> 2), y0 + (vy >> 2), vx & 3, vy & 3
    return x0 + (vx >> 3), y0 + (vy >> 3), vx & 7, vy & 7


def unit_window(plane, x0, y0, vector):
    # Phase 3 has its last tap at +3, so its 12-sample luma window starts one
    # sample later (ix - 1) than at the other phases (ix - 2).
    ix, iy, fx, fy = unit_position(plane, x0, y0, vector)
    if plane == PLANE_Y:
        return ix - 2 + (fx == 3), iy - 2 + (fy == 3), 12, fx, fy
    return ix, iy, 5, fx, fy


def window_tiles(plane, left, top, size, width, height):
    plane_width, plane_height = plane_size(plane, width, height)
    tile_columns = sorted({clamp(left + a, 0, plane_width - 1) // TILE_WIDTH for a in range(size)})
    tile_rows = sorted({clamp(top + b, 0, plane_height - 1) // TILE_HEIGHT for b in range(size)})
    return [(plane, tile_x, tile_y) for tile_y in tile_rows for tile_x in tile_columns]


def block_tiles(block, width, height):
    tiles = []
    for x0, y0, vector in block.units():
        left, top, size, _, _ = unit_window(block.plane, x0, y0, vector)
        for tile in window_tiles(block.plane, left, top, size, width, height):
            if tile not in tiles:
                tiles.append(tile)
    return tiles


# FILTERS

LUMA_PHASES = (
    (0, 0, 128, 0, 0, 0),
    (-1, -2, 96, 42, -7, 0),
    (0, -16, 80, 80, -16, 0),
    (0, -7, 42, 96, -2, -1),
)


class Statistics:
    def __init__(self):
        self.counts = Counter()
        self.luma_phases = set()
        self.chroma_phases = set()
        self.pred_range = [0, 0]

    def note_pred(self, value):
        self.pred_range[0] = min(self.pred_range[0], value)
        self.pred_range[1] = max(self.pred_range[1], value)


def note_clamping(statistics, plane, left, top, size, picture):
    plane_width, plane_height = picture.size(plane)
    if left < 0:
        statistics.counts["clamp_left"] += 1
    if top < 0:
        statistics.counts["clamp_top"] += 1
    if left + size > plane_width:
        statistics.counts["clamp_right"] += 1
    if top + size > plane_height:
        statistics.counts["clamp_bottom"] += 1
    if left + size <= 0 or left >= plane_width or top + size <= 0 or top >= plane_height:
        statistics.counts["window_outside"] += 1


def predict_luma(reference, background, x0, y0, vector, statistics=None):
    ix, iy, fx, fy = unit_position(PLANE_Y, x0, y0, vector)
    ref = reference.window(PLANE_Y, ix - 2, iy - 2, 13)
    bg = background.window(PLANE_Y, ix - 2, iy - 2, 13)
    cx = LUMA_PHASES[fx]
    cy = LUMA_PHASES[fy]

    # horizontal pass is exact, so the two passes equal the 2-D sum
    filtered = []
    for ref_row, bg_row in zip(ref, bg):
        d = [r - b for r, b in zip(ref_row, bg_row)]
        filtered.append([cx[0] * d[i] + cx[1] * d[i + 1] + cx[2] * d[i + 2]
                         + cx[3] * d[i + 3] + cx[4] * d[i + 4] + cx[5] * d[i + 5]
                         for i in range(8)])

    pred = []
    for j in range(8):
        rows = filtered[j:j + 6]
        out = []
        for i in range(8):
            t = (cy[0] * rows[0][i] + cy[1] * rows[1][i] + cy[2] * rows[2][i]
                 + cy[3] * rows[3][i] + cy[4] * rows[4][i] + cy[5] * rows[5][i])
            p = (t + 8192) >> 14
            value = bg[j + 2][i + 2] + p
            if statistics is not None and t & 0x3FFF == 0x2000:
                statistics.counts["luma_half"] += 1
            out.append(value)
        pred.append(out)

    if statistics is not None:
        left, top, size, _, _ = unit_window(PLANE_Y, x0, y0, vector)
        statistics.luma_phases.add((fx, fy))
        note_clamping(statistics, PLANE_Y, left, top, size, reference)
    return pred


def predict_chroma(reference, background, plane, x0, y0, vector, statistics=None):
    left, top, size, fx, fy = unit_window(plane, x0, y0, vector)
    ref = reference.window(plane, left, top, size)
    bg = background.window(plane, left, top, size)
    d = [[r - b for r, b in zip(ref_row, bg_row)] for ref_row, bg_row in zip(ref, bg)]
    w00 = (8 - fx) * (8 - fy)
    w01 = fx * (8 - fy)
    w10 = (8 - fx) * fy
    w11 = fx * fy

    pred = []
    for j in range(4):
        out = []
        for i in range(4):
            t = w00 * d[j][i] + w01 * d[j][i + 1] + w10 * d[j + 1][i] + w11 * d[j + 1][i + 1]
            p = (t + 32) >> 6
            if statistics is not None and t & 0x3F == 0x20:
                statistics.counts["chroma_half"] += 1
            out.append(bg[j][i] + p)
        pred.append(out)

    if statistics is not None:
        statistics.chroma_phases.add((fx, fy))
        note_clamping(statistics, plane, left, top, size, reference)
    return pred


# RESIDUAL AND RECONSTRUCTION

def pack_residual_row(samples):
    word = 0
    for k, sample in enumerate(samples):
        if not -256 <= sample <= 255:
            raise ValueError("residual sample out of range")
        word |= (sample & 0x1FF) << (9 * k)
    return word


def unpack_residual_row(word):
    samples = []
    for k in range(8):
        sample = (word >> (9 * k)) & 0x1FF
        samples.append(sample - 0x200 if sample & 0x100 else sample)
    return samples


def reconstruct_block(block, reference, background, residual, output, statistics=None):
    for x0, y0, vector in block.units():
        if block.plane == PLANE_Y:
            pred = predict_luma(reference, background, x0, y0, vector, statistics)
        else:
            pred = predict_chroma(reference, background, block.plane, x0, y0, vector, statistics)
        for j, pred_row in enumerate(pred):
            for i, value in enumerate(pred_row):
                y = y0 + j
                x = x0 + i
                if residual is not None:
                    value += residual[y - 8 * block.row][x - 8 * block.column]
                if statistics is not None:
                    statistics.note_pred(pred_row[i])
                    if value < 0:
                        statistics.counts["clip_low"] += 1
                    elif value > 255:
                        statistics.counts["clip_high"] += 1
                output.put(block.plane, x, y, clamp(value, 0, 255))


class Decoded:
    def __init__(self, picture, vectors, blocks, predictions, syntax_words, residual_rows):
        self.picture = picture
        self.vectors = vectors
        self.blocks = blocks
        self.predictions = predictions
        self.syntax_words = syntax_words
        self.residual_rows = residual_rows


def decode_picture(width, height, syntax_words, residual_rows, reference, background,
                   statistics=None):
    macroblocks, words_used = parse_syntax(syntax_words, width * height)
    predictor = VectorPredictor(width, height)
    output = Picture(width, height)
    vectors = []
    blocks = []
    rows_used = 0

    for index, macroblock in enumerate(macroblocks):
        column = index % width
        row = index // width
        mb_vectors = predictor.decode(column, row, macroblock.mb_type, macroblock.differences)
        vectors.append(mb_vectors)
        for block in macroblock_blocks(column, row, macroblock.cbp, mb_vectors, index == 0):
            residual = None
            if block.coded:
                if rows_used + 8 > len(residual_rows):
                    raise ValueError("residual rows run out")
                words = residual_rows[rows_used:rows_used + 8]
                residual = [unpack_residual_row(word) for word in words]
                rows_used += 8
            reconstruct_block(block, reference, background, residual, output, statistics)
            blocks.append(block)

    return Decoded(output, vectors, blocks, predictor.log, words_used, rows_used)
