# ============================================================================
# hge_model.py: bit-exact reference model of the hge block
# ============================================================================

MASK32 = 0xFFFFFFFF

# Register map
REG_ID = 0x00
REG_STATUS = 0x04
REG_CANDIDATES = 0x08
REG_SURVIVORS = 0x0C
REG_SAMPLES = 0x10
REG_BRICK_ERRORS = 0x14
REG_LOAD_DROPS = 0x18
REG_RES = tuple(0x20 + 4 * level for level in range(8))
REG_CONTROL = 0x44

ID_VALUE = 0x48474531

STATUS_IDLE = 0x1
STATUS_BRICK_ERROR = 0x2
STATUS_LOAD_DROP = 0x4
STATUS_CORE_RESET = 0x8

CONTROL_CULL_BYPASS = 0x1
CONTROL_COUNT_HOLD = 0x2

# Load map
FEATURE_BASE = 0x000
FINE_BASE = 0x800
COARSE_BASE = 0xA00
UNMAPPED_BASE = 0xA08

# Hash constants
PRIME_Y = 2654435761
PRIME_Z = 805459861
DENSE_LIMIT = 9

BF16_NAN = 0x7FC0


class UnknownWord(Exception):
    pass


# ----------------------------------------------------------------------------
# Candidate lanes
# ----------------------------------------------------------------------------

def pack_lane(x, y, z, tag, present=True, reserved=0):
    return ((int(present) << 63) | ((reserved & 1) << 62) | ((tag & 0x3FFF) << 48)
            | ((z & 0xFFFF) << 32) | ((y & 0xFFFF) << 16) | (x & 0xFFFF))


def unpack_lane(word):
    return {
        "x": word & 0xFFFF,
        "y": (word >> 16) & 0xFFFF,
        "z": (word >> 32) & 0xFFFF,
        "tag": (word >> 48) & 0x3FFF,
        "present": (word >> 63) & 1 == 1,
    }


def pack_batch(lanes):
    data = 0
    for index, word in enumerate(lanes):
        data |= (word & ((1 << 64) - 1)) << (64 * index)
    return data


def unpack_batch(data):
    return [unpack_lane((data >> (64 * index)) & ((1 << 64) - 1)) for index in range(4)]


# ----------------------------------------------------------------------------
# Occupancy addressing
# ----------------------------------------------------------------------------

def brick_of(x, y, z):
    return (x >> 13, y >> 13, z >> 13)


def cell_in_brick(x, y, z):
    return ((x >> 11) & 3, (y >> 11) & 3, (z >> 11) & 3)


def brick_parity(brick):
    bx, by, bz = brick
    return (bx ^ by ^ bz) & 1


def coarse_index(brick):
    bx, by, bz = brick
    return (bz << 6) | (by << 3) | bx


def fine_word_index(brick):
    bx, by, bz = brick
    return (bz << 5) | (by << 2) | (bx >> 1)


def fine_bit_index(cell):
    fx, fy, fz = cell
    return (fz << 4) | (fy << 2) | fx


def fine_load_address(brick):
    return FINE_BASE | (brick_parity(brick) << 8) | fine_word_index(brick)


def bricks_adjacent(first, second):
    distance = sum(abs(a - b) for a, b in zip(first, second))
    return distance == 1


def batch_is_legal(positions):
    # upstream rule: at most two bricks, and two must share a face
    bricks = sorted({brick_of(*position) for position in positions})
    if len(bricks) <= 1:
        return True
    return len(bricks) == 2 and bricks_adjacent(bricks[0], bricks[1])


# ----------------------------------------------------------------------------
# Hash and weights
# ----------------------------------------------------------------------------

def scale_axis(coordinate, resolution):
    scaled = coordinate * resolution
    return scaled >> 16, (scaled >> 4) & 0xFFF


def axis_weight(fraction, far):
    return fraction if far else 4096 - fraction


def corner_weights(fraction_x, fraction_y, fraction_z):
    weights = []
    for corner in range(8):
        dx, dy, dz = corner & 1, (corner >> 1) & 1, (corner >> 2) & 1
        wxy = (axis_weight(fraction_x, dx) * axis_weight(fraction_y, dy)) >> 12
        weights.append((wxy * axis_weight(fraction_z, dz)) >> 12)
    return weights


def dense_index(xh, yh, zh, resolution):
    half = (resolution >> 1) + 1
    return xh + half * (yh + half * zh)


def hashed_index(xh, yh, zh):
    return (xh ^ (yh * PRIME_Y) ^ (zh * PRIME_Z)) % 128


def corner_index(xc, yc, zc, resolution):
    xh, yh, zh = xc >> 1, yc >> 1, zc >> 1
    if resolution <= DENSE_LIMIT:
        return dense_index(xh, yh, zh, resolution)
    return hashed_index(xh, yh, zh)


def bank_select(x, y, z, resolution):
    c0x = scale_axis(x, resolution)[0]
    c0y = scale_axis(y, resolution)[0]
    c0z = scale_axis(z, resolution)[0]
    return ((c0z & 1) << 2) | ((c0y & 1) << 1) | (c0x & 1)


def level_corners(x, y, z, resolution, level):
    """Bank, word, lane and weight of the eight corners, in corner order."""
    c0x, fx = scale_axis(x, resolution)
    c0y, fy = scale_axis(y, resolution)
    c0z, fz = scale_axis(z, resolution)
    weights = corner_weights(fx, fy, fz)
    corners = []
    for corner in range(8):
        xc = c0x + (corner & 1)
        yc = c0y + ((corner >> 1) & 1)
        zc = c0z + ((corner >> 2) & 1)
        index = corner_index(xc, yc, zc, resolution)
        bank = ((zc & 1) << 2) | ((yc & 1) << 1) | (xc & 1)
        word = (level << 5) | (index >> 2)
        corners.append((bank, word, index & 3, weights[corner]))
    return corners


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def e4m3_is_nan(byte):
    return byte & 0x7F == 0x7F


def e4m3_value(byte):
    """Signed value in units of 2^-9, or None for NaN."""
    if e4m3_is_nan(byte):
        return None
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 0x7
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (8 + mantissa) << (exponent - 1)
    return -magnitude if byte & 0x80 else magnitude


def bf16_round(total):
    """BF16 of total * 2^-21, rounded to nearest even; zero gives +0."""
    if total == 0:
        return 0x0000
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    length = magnitude.bit_length()
    if length <= 8:
        significand = magnitude << (8 - length)
    else:
        shift = length - 8
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 256:
            significand = 128
            length += 1
    exponent = length - 1 - 21 + 127
    return (sign << 15) | (exponent << 7) | (significand & 0x7F)


def bf16_to_float(bits):
    sign = -1.0 if bits & 0x8000 else 1.0
    exponent = (bits >> 7) & 0xFF
    mantissa = bits & 0x7F
    if exponent == 0:
        return sign * mantissa * 2.0 ** -133
    return sign * (128 + mantissa) * 2.0 ** (exponent - 134)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class TableState:
    """Feature banks, fine banks and coarse grid; None marks an unknown word."""

    def __init__(self):
        self.feature = [[None] * 256 for _ in range(8)]
        self.fine = [[None] * 256 for _ in range(2)]
        self.coarse = [0] * 8

    def copy(self):
        other = TableState()
        other.feature = [list(bank) for bank in self.feature]
        other.fine = [list(bank) for bank in self.fine]
        other.coarse = list(self.coarse)
        return other

    def load(self, address, data):
        address &= 0xFFF
        data &= (1 << 64) - 1
        if address < FINE_BASE:
            self.feature[address >> 8][address & 0xFF] = data
            return "feature"
        if address < COARSE_BASE:
            self.fine[(address >> 8) & 1][address & 0xFF] = data
            return "fine"
        if address < UNMAPPED_BASE:
            self.coarse[address & 7] = data
            return "coarse"
        return "dropped"

    def core_reset(self):
        self.coarse = [0] * 8

    def coarse_bit(self, brick):
        index = coarse_index(brick)
        return (self.coarse[index >> 6] >> (index & 63)) & 1

    def fine_word(self, brick):
        word = self.fine[brick_parity(brick)][fine_word_index(brick)]
        if word is None:
            raise UnknownWord("fine bank %d word 0x%02x" % (brick_parity(brick), fine_word_index(brick)))
        return word

    def feature_entry(self, bank, word, lane):
        data = self.feature[bank][word]
        if data is None:
            raise UnknownWord("feature bank %d word 0x%02x" % (bank, word))
        return (data >> (16 * lane)) & 0xFFFF


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

class RegisterFile:

    def __init__(self):
        self.reset()

    def reset(self):
        self.resolution = [0] * 8
        self.cull_bypass = False
        self.count_hold = False
        self.candidates = 0
        self.survivors = 0
        self.samples = 0
        self.brick_errors = 0
        self.load_drops = 0
        self.brick_error = False
        self.load_drop = False

    def status(self, idle=True, core_in_reset=False):
        value = STATUS_IDLE if idle or core_in_reset else 0
        if self.brick_error:
            value |= STATUS_BRICK_ERROR
        if self.load_drop:
            value |= STATUS_LOAD_DROP
        if core_in_reset:
            value |= STATUS_CORE_RESET
        return value

    def read(self, address, idle=True, core_in_reset=False):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.status(idle, core_in_reset)
        counters = {
            REG_CANDIDATES: self.candidates,
            REG_SURVIVORS: self.survivors,
            REG_SAMPLES: self.samples,
            REG_BRICK_ERRORS: self.brick_errors,
            REG_LOAD_DROPS: self.load_drops,
        }
        if address in counters:
            return counters[address] & MASK32
        if address in REG_RES:
            return self.resolution[REG_RES.index(address)]
        if address == REG_CONTROL:
            return ((CONTROL_CULL_BYPASS if self.cull_bypass else 0)
                    | (CONTROL_COUNT_HOLD if self.count_hold else 0))
        return 0

    def write(self, address, value):
        if address == REG_STATUS:
            if value & STATUS_BRICK_ERROR:
                self.brick_error = False
            if value & STATUS_LOAD_DROP:
                self.load_drop = False
        elif address in REG_RES:
            self.resolution[REG_RES.index(address)] = value & 0xFFF
        elif address == REG_CONTROL:
            self.cull_bypass = bool(value & CONTROL_CULL_BYPASS)
            self.count_hold = bool(value & CONTROL_COUNT_HOLD)

    def count(self, candidates=0, survivors=0, samples=0, brick_errors=0, load_drops=0):
        # COUNT_HOLD stops the five counters; STATUS is set as before.
        if brick_errors:
            self.brick_error = True
        if load_drops:
            self.load_drop = True
        if self.count_hold:
            return
        self.candidates = (self.candidates + candidates) & MASK32
        self.survivors = (self.survivors + survivors) & MASK32
        self.samples = (self.samples + samples) & MASK32
        self.brick_errors = (self.brick_errors + brick_errors) & MASK32
        self.load_drops = (self.load_drops + load_drops) & MASK32


# ----------------------------------------------------------------------------
# Cull and interpolation
# ----------------------------------------------------------------------------

class CullResult:

    def __init__(self):
        self.present = []
        self.candidates = []
        self.survivors = []
        self.errors = []
        self.coarse_culled = []
        self.fine_culled = []


def cull(tables, lanes, bypass=False):
    result = CullResult()
    bricks = {}
    for index, lane in enumerate(lanes):
        if not lane["present"]:
            continue
        result.present.append(index)
        brick = brick_of(lane["x"], lane["y"], lane["z"])
        bricks[index] = brick
        if bypass or tables.coarse_bit(brick):
            result.candidates.append(index)
        else:
            result.coarse_culled.append(index)

    # reference lane of each parity
    reference = {}
    for index in result.candidates:
        reference.setdefault(brick_parity(bricks[index]), index)

    # The bypass keeps every candidate, so its fine words are not needed.
    words = {}
    if not bypass:
        words = {parity: tables.fine_word(bricks[index]) for parity, index in reference.items()}

    for index in result.candidates:
        brick = bricks[index]
        parity = brick_parity(brick)
        if brick != bricks[reference[parity]]:
            result.errors.append(index)
            result.survivors.append(index)
            continue
        if bypass:
            result.survivors.append(index)
            continue
        lane = lanes[index]
        bit = fine_bit_index(cell_in_brick(lane["x"], lane["y"], lane["z"]))
        if (words[parity] >> bit) & 1:
            result.survivors.append(index)
        else:
            result.fine_culled.append(index)
    return result


def level_sums(tables, x, y, z, resolution, level):
    """Exact sum in units of 2^-21 for each feature, None where a corner is NaN."""
    sums = [0, 0]
    nan = [False, False]
    for bank, word, lane, weight in level_corners(x, y, z, resolution, level):
        entry = tables.feature_entry(bank, word, lane)
        for feature in range(2):
            value = e4m3_value((entry >> (8 * feature)) & 0xFF)
            if value is None:
                nan[feature] = True
            else:
                sums[feature] += weight * value
    return [None if nan[feature] else sums[feature] for feature in range(2)]


def encode(tables, resolutions, x, y, z):
    """256-bit feature sample; feature k = 2 * level + feature in [16k+15:16k]."""
    data = 0
    for level in range(8):
        sums = level_sums(tables, x, y, z, resolutions[level], level)
        for feature in range(2):
            total = sums[feature]
            bits = BF16_NAN if total is None else bf16_round(total)
            data |= bits << (16 * (2 * level + feature))
    return data


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

class Block:
    """Tables and registers, as seen between transfers and after every drain."""

    def __init__(self):
        self.tables = TableState()
        self.registers = RegisterFile()

    def core_reset(self):
        self.tables.core_reset()

    def cfg_reset(self):
        self.registers.reset()

    def load(self, address, data):
        kind = self.tables.load(address, data)
        if kind == "dropped":
            self.registers.count(load_drops=1)
        return kind

    def read(self, address, idle=True, core_in_reset=False):
        return self.registers.read(address, idle, core_in_reset)

    def write(self, address, value):
        self.registers.write(address, value)

    def batch(self, data):
        """Cull one batch; return (cull result, [(tag, features)]) in output order."""
        lanes = unpack_batch(data)
        result = cull(self.tables, lanes, self.registers.cull_bypass)
        samples = []
        for index in result.survivors:
            lane = lanes[index]
            features = encode(self.tables, self.registers.resolution, lane["x"], lane["y"], lane["z"])
            samples.append((lane["tag"], features))
        self.registers.count(candidates=len(result.present),
                             survivors=len(result.survivors),
                             samples=len(result.survivors),
                             brick_errors=len(result.errors))
        return result, samples
