from dataclasses import dataclass, field
from operator import sub

# LIMITS
COST_MAX = 65535
VECTOR_LIMIT = 16383
CENTRE_MIN = -2039
CENTRE_MAX = 2040
TABLE_LAST = 63
SEARCH_OFFSETS = range(-8, 8)
REFERENCES = 7

# AV1 reciprocal table, entry 1 needs 15 bits
RECIPROCAL = (0,) + tuple(16384 // n for n in range(1, 32))

MASK32 = 0xFFFFFFFF


# ARITHMETIC

def rnd(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def clamp(value, low, high):
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# CONFIGURATION

@dataclass
class Config:
    lambda_: int = 0
    margin: int = 0
    dist: list = field(default_factory=lambda: [0] * REFERENCES)
    table: list = field(default_factory=lambda: [0] * (TABLE_LAST + 1))
    tex_mode: int = 0
    tex_seed: int = 0
    mx: list = field(default_factory=lambda: [0] * REFERENCES)
    my: list = field(default_factory=lambda: [0] * REFERENCES)
    noise_seed: list = field(default_factory=lambda: [0] * REFERENCES)
    noise_mask: list = field(default_factory=lambda: [0] * REFERENCES)


# REFERENCE PIXELS

def texture_hash(x, y, seed):
    v = ((x * 0x9E3779B1) ^ (y * 0x85EBCA77) ^ (seed * 0xC2B2AE3D)) & MASK32
    v ^= v >> 15
    v = (v * 0x2C1B3C6D) & MASK32
    v ^= v >> 12
    v = (v * 0x297A2D39) & MASK32
    v ^= v >> 15
    return v & 0xFF


def ref_pixel(config, ref, x, y):
    if config.tex_mode == 1:
        base = config.tex_seed & 0xFF
    else:
        base = texture_hash(x + config.mx[ref], y + config.my[ref], config.tex_seed)
    noise = texture_hash(x, y, config.noise_seed[ref]) & config.noise_mask[ref]
    return (base + noise) & 0xFF


def picture_area(config, ref, left, top, width, height):
    return [[ref_pixel(config, ref, left + j, top + r) for j in range(width)]
            for r in range(height)]


# BLOCK

@dataclass
class Block:
    pos_x: int
    pos_y: int
    pred_x: int  # eighth pel, as sent (16-bit two's complement)
    pred_y: int
    pixels: list
    last: bool = False
    filler: int = 0  # placed in the ignored descriptor bits

    def captured_pred(self):
        return (clamp(self.pred_x, -VECTOR_LIMIT, VECTOR_LIMIT),
                clamp(self.pred_y, -VECTOR_LIMIT, VECTOR_LIMIT))

    def full_pel_pred(self):
        return tuple(rnd(v, 3) for v in self.captured_pred())


def centre_clamp(vector):
    return tuple(clamp(v, CENTRE_MIN, CENTRE_MAX) for v in vector)


def window_origin(block, centre):
    return block.pos_x + centre[0] - 8, block.pos_y + centre[1] - 8


def fetch_window(config, block, ref, centre):
    left, top = window_origin(block, centre)
    return picture_area(config, ref, left, top, 32, 32)


def raster_index(dx, dy):
    return 16 * (dy + 8) + (dx + 8)


# COST

def vector_cost(table, centre, offset, pf):
    mx = centre[0] + offset[0] - pf[0]
    my = centre[1] + offset[1] - pf[1]
    return table[min(abs(mx), TABLE_LAST)] + table[min(abs(my), TABLE_LAST)]


def cost(sad, vcost, lambda_):
    return min(sad + lambda_ * vcost, COST_MAX)


def sad(pixels, window, dx, dy):
    total = 0
    for r in range(16):
        row = window[r + dy + 8]
        total += sum(map(abs, map(sub, pixels[r], row[dx + 8:dx + 24])))
    return total


def sad_map(pixels, window):
    # indexed [dy + 8][dx + 8]
    result = [[0] * 16 for _ in range(16)]
    for r in range(16):
        brow = pixels[r]
        for oy in range(16):
            wrow = window[r + oy]
            acc = result[oy]
            for ox in range(16):
                acc[ox] += sum(map(abs, map(sub, brow, wrow[ox:ox + 16])))
    return result


@dataclass
class SearchResult:
    cost: int
    mv: tuple  # eighth pel
    index: int  # raster index of the winner


def search(config, pixels, pf, centre, window):
    sads = sad_map(pixels, window)
    best = None
    for dy in SEARCH_OFFSETS:
        for dx in SEARCH_OFFSETS:
            vcost = vector_cost(config.table, centre, (dx, dy), pf)
            value = cost(sads[dy + 8][dx + 8], vcost, config.lambda_)

            # strict compare keeps the earlier raster candidate on a tie
            if best is None or value < best[0]:
                best = (value, dx, dy)

    value, dx, dy = best
    mv = (8 * (centre[0] + dx), 8 * (centre[1] + dy))
    return SearchResult(value, mv, raster_index(dx, dy))


def seed_cost(config, pixels, pf, centre, window):
    return cost(sad(pixels, window, 0, 0),
                vector_cost(config.table, centre, (0, 0), pf),
                config.lambda_)


# PROJECTION

def project(dist, mv0):
    d0 = dist[0]
    if d0 == 0:
        return [(0, 0)] * (REFERENCES - 1)

    den = min(abs(d0), 31)
    sign = 1 if d0 > 0 else -1
    vectors = []
    for k in range(1, REFERENCES):
        num = clamp(dist[k] * sign, -31, 31)
        vectors.append(tuple(
            clamp(rnd(v * num * RECIPROCAL[den], 14), -VECTOR_LIMIT, VECTOR_LIMIT)
            for v in mv0))
    return vectors


def projected_centre(mvk):
    return centre_clamp(tuple(rnd(v, 3) for v in mvk))


# RANKING AND DROP RULE

def rank(seeds):
    """Refs 1 to 6 by seed, lowest first, the lower ref first on equal seeds."""
    return sorted(seeds, key=lambda k: (seeds[k], k))


@dataclass
class Decision:
    rank: int
    ref: int
    seed: int
    best: int  # best(j) the seed was tested against
    searched: bool
    cost: int
    mv: tuple


def drop_rule(best0, ranked, seeds, centres, margin, search_ref):
    """Decisions in rank order. search_ref(k) gives the SearchResult of reference k."""
    decisions = []
    for j, k in enumerate(ranked, start=1):

        # reference 0 and ranks 1 to j - 2
        best = min([best0] + [d.cost for d in decisions[:max(j - 2, 0)] if d.searched])

        # 17-bit sum, no saturation
        if seeds[k] > best + margin:
            mv = (8 * centres[k][0], 8 * centres[k][1])
            decisions.append(Decision(j, k, seeds[k], best, False, seeds[k], mv))
        else:
            result = search_ref(k)
            decisions.append(Decision(j, k, seeds[k], best, True, result.cost, result.mv))
    return decisions


# ONE BLOCK

class BlockModel:
    def __init__(self, config, block):
        self.config = config
        self.block = block
        self.pf = block.full_pel_pred()
        self.centres = {0: centre_clamp(self.pf)}
        self.windows = {}
        self.results = {}

        self.result0 = self.search_ref(0)
        self.projected = dict(zip(range(1, REFERENCES), project(config.dist, self.result0.mv)))
        for k in range(1, REFERENCES):
            self.centres[k] = projected_centre(self.projected[k])

        self.seeds = {k: seed_cost(config, block.pixels, self.pf, self.centres[k], self.window(k))
                      for k in range(1, REFERENCES)}
        self.ranked = rank(self.seeds)
        self.decisions = drop_rule(self.result0.cost, self.ranked, self.seeds, self.centres,
                                   config.margin, self.search_ref)

    def window(self, ref):
        if ref not in self.windows:
            self.windows[ref] = fetch_window(self.config, self.block, ref, self.centres[ref])
        return self.windows[ref]

    def search_ref(self, ref):
        # Results are kept so that what-if rules in the generator reuse the same searches.
        if ref not in self.results:
            self.results[ref] = search(self.config, self.block.pixels, self.pf,
                                       self.centres[ref], self.window(ref))
        return self.results[ref]

    def window_requests(self):
        requests = []
        for k in range(REFERENCES):
            x, y = window_origin(self.block, self.centres[k])
            requests.append(pack_window_request(x, y, k))
        return requests

    def beats(self):
        words = [pack_result(self.result0.cost, self.result0.mv, 0, True, False)]
        for d in self.decisions:
            words.append(pack_result(d.cost, d.mv, d.ref, d.searched, d.rank == REFERENCES - 1))
        return words


def run_block(config, block):
    return BlockModel(config, block)


# PACKING

DESCRIPTOR_IGNORED = (((1 << 128) - 1) ^ ((1 << 65) - 1)) | (0xF << 12) | (0xF << 28)


def pack_descriptor(block):
    word = to_unsigned(block.pos_x, 12)
    word |= to_unsigned(block.pos_y, 12) << 16
    word |= to_unsigned(block.pred_x, 16) << 32
    word |= to_unsigned(block.pred_y, 16) << 48
    word |= int(block.last) << 64
    return word | (block.filler & DESCRIPTOR_IGNORED)


def unpack_descriptor(word):
    return {
        "pos_x": word & 0xFFF,
        "pos_y": (word >> 16) & 0xFFF,
        "pred_x": to_signed(word >> 32, 16),
        "pred_y": to_signed(word >> 48, 16),
        "last": (word >> 64) & 1,
    }


def pack_row(row):
    word = 0
    for j, pixel in enumerate(row):
        word |= (pixel & 0xFF) << (8 * j)
    return word


def pack_result(cost_value, mv, ref, searched, last):
    word = cost_value & 0xFFFF
    word |= to_unsigned(mv[0], 16) << 16
    word |= to_unsigned(mv[1], 16) << 32
    word |= (ref & 7) << 48
    word |= int(searched) << 51
    word |= int(last) << 52
    return word


def unpack_result(word):
    return {
        "cost": word & 0xFFFF,
        "mv": (to_signed(word >> 16, 16), to_signed(word >> 32, 16)),
        "ref": (word >> 48) & 7,
        "searched": (word >> 51) & 1,
        "last": (word >> 52) & 1,
    }


def pack_window_request(x, y, ref):
    return to_unsigned(x, 14) | (to_unsigned(y, 14) << 14) | ((ref & 7) << 28)


def unpack_window_request(word):
    return to_signed(word, 14), to_signed(word >> 14, 14), (word >> 28) & 7
