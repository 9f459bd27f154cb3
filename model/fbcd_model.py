"""Reference model of the FBCD tile format and texel port."""

from dataclasses import dataclass, field

ADDRESS_BITS = 40
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
UNIT_BYTES = 16
BEAT_BYTES = 16
LINE_BYTES = 64
MAX_UNITS = 17
MAX_WIDTH = 8
CODE_BITS = 64
TILE_SIZE = 16
QUADRANT_SIZE = 8
CHANNELS = 4
CORNER_PREDICTION = 128

REG_HEADER_BASE = 0
REG_PAYLOAD_BASE = 1
REG_TILE_PITCH = 2
REG_QUANT_MODE = 3

KIND_TEXTURE = 0
KIND_CONFIG = 1

# error reasons, in the order the checks run
ERROR_HEADER_RESPONSE = "header_response"
ERROR_LENGTH = "length"
ERROR_WIDTH_CODE = "width_code"
ERROR_TOO_SHORT = "too_short"
ERROR_PAYLOAD_RESPONSE = "payload_response"


# header

@dataclass(frozen=True)
class Header:
    lengths: tuple
    steps: tuple

    @classmethod
    def parse(cls, word):
        lengths = tuple((word >> (8 * q)) & 0xFF for q in range(4))
        steps = tuple(
            tuple((word >> (32 + 8 * q + 2 * c)) & 0x3 for c in range(CHANNELS))
            for q in range(4)
        )
        return cls(lengths, steps)

    def pack(self):
        word = 0
        for q in range(4):
            word |= (self.lengths[q] & 0xFF) << (8 * q)
            for c in range(CHANNELS):
                word |= (self.steps[q][c] & 0x3) << (32 + 8 * q + 2 * c)
        return word


def pack_header(lengths, steps):
    return Header(tuple(lengths), tuple(tuple(s) for s in steps)).pack()


# quadrant bit stream

def stream_bits(payload, position, width):
    value = 0
    for i in range(width):
        n = position + i
        value |= ((payload[n >> 3] >> (n & 7)) & 1) << i
    return value


def to_signed(value, width):
    if width == 0:
        return 0
    if value >> (width - 1):
        return value - (1 << width)
    return value


def width_codes(payload):
    return [stream_bits(payload, 4 * k, 4) for k in range(16)]


def needed_bits(widths):
    return CODE_BITS + 16 * sum(widths)


def needed_units(widths):
    return (needed_bits(widths) + 8 * UNIT_BYTES - 1) // (8 * UNIT_BYTES)


def subblock_of(x, y):
    return (y // 4) * 2 + (x // 4)


def residual_positions(widths):
    """Stream bit position and width of every residual, keyed by (x, y, channel)."""
    positions = {}
    position = CODE_BITS
    for y in range(QUADRANT_SIZE):
        for x in range(QUADRANT_SIZE):
            block = subblock_of(x, y)
            for c in range(CHANNELS):
                width = widths[4 * block + c]
                positions[(x, y, c)] = (position, width)
                position += width
    return positions


# prediction and reconstruction

def median_edge(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def predict(plane, x, y):
    """Prediction of one channel at (x, y) from the rebuilt plane[y][x] of its quadrant."""
    if x == 0 and y == 0:
        return CORNER_PREDICTION
    if y == 0:
        return plane[y][x - 1]
    if x == 0:
        return plane[y - 1][x]
    return median_edge(plane[y][x - 1], plane[y - 1][x], plane[y - 1][x - 1])


def rebuild(prediction, residual, shift):
    return min(max(prediction + residual * (1 << shift), 0), 255)


def pack_pixel(channels):
    return channels[0] | (channels[1] << 8) | (channels[2] << 16) | (channels[3] << 24)


def unpack_pixel(pixel):
    return [(pixel >> (8 * c)) & 0xFF for c in range(CHANNELS)]


@dataclass
class QuadrantDecode:
    error: str = None
    widths: list = field(default_factory=list)
    planes: list = None   # planes[c][y][x]


def check_quadrant(payload, length):
    """Width codes and length checks of one quadrant. Returns (error, widths)."""
    if not 1 <= length <= MAX_UNITS:
        return ERROR_LENGTH, []
    widths = width_codes(payload)
    if any(w > MAX_WIDTH for w in widths):
        return ERROR_WIDTH_CODE, widths
    if needed_bits(widths) > 8 * UNIT_BYTES * length:
        return ERROR_TOO_SHORT, widths
    return None, widths


def decode_quadrant(payload, length, steps, quant_mode):
    error, widths = check_quadrant(payload, length)
    result = QuadrantDecode(error=error, widths=widths)
    if error:
        return result

    positions = residual_positions(widths)
    planes = [[[0] * QUADRANT_SIZE for _ in range(QUADRANT_SIZE)] for _ in range(CHANNELS)]
    for y in range(QUADRANT_SIZE):
        for x in range(QUADRANT_SIZE):
            for c in range(CHANNELS):
                position, width = positions[(x, y, c)]
                residual = to_signed(stream_bits(payload, position, width), width)
                shift = steps[c] + quant_mode
                planes[c][y][x] = rebuild(predict(planes[c], x, y), residual, shift)
    result.planes = planes
    return result


# tiles

@dataclass
class Tile:
    error: bool
    pixels: list          # 256 packed pixels, pixels[16 * y + x]
    reason: str = None
    quadrant: int = None


def quadrant_origin(q):
    return QUADRANT_SIZE * (q % 2), QUADRANT_SIZE * (q // 2)


def decode_tile(header, payloads, quant_mode):
    """Decode a tile from its 64-bit header and the four quadrant payloads (bytes)."""
    fields = Header.parse(header)

    for q in range(4):
        if not 1 <= fields.lengths[q] <= MAX_UNITS:
            return Tile(True, [0] * 256, ERROR_LENGTH, q)

    pixels = [0] * 256
    for q in range(4):
        length = fields.lengths[q]
        payload = bytes(payloads[q][:UNIT_BYTES * length])
        payload = payload + bytes(UNIT_BYTES * length - len(payload))
        quadrant = decode_quadrant(payload, length, fields.steps[q], quant_mode & 3)
        if quadrant.error:
            return Tile(True, [0] * 256, quadrant.error, q)
        x0, y0 = quadrant_origin(q)
        for y in range(QUADRANT_SIZE):
            for x in range(QUADRANT_SIZE):
                channels = [quadrant.planes[c][y][x] for c in range(CHANNELS)]
                pixels[TILE_SIZE * (y0 + y) + x0 + x] = pack_pixel(channels)
    return Tile(False, pixels)


def quad_pixels(tile, qx, qy):
    """The four pixels of quad (qx, qy) in the order dx + 2*dy."""
    return [tile.pixels[TILE_SIZE * (2 * qy + dy) + 2 * qx + dx]
            for dy in range(2) for dx in range(2)]


def quad_data(tile, qx, qy):
    """tex_data of a quad: pixel (2qx+dx, 2qy+dy) at bits [64dy+32dx+31 : 64dy+32dx]."""
    if tile.error:
        return 0
    data = 0
    for index, pixel in enumerate(quad_pixels(tile, qx, qy)):
        data |= pixel << (32 * index)
    return data


# configuration and addresses

@dataclass
class Config:
    header_base: int = 0
    payload_base: int = 0
    tile_pitch: int = 0
    quant_mode: int = 0

    def apply(self, register, value):
        value &= ADDRESS_MASK
        if register == REG_HEADER_BASE:
            self.header_base = value & ~(LINE_BYTES - 1)
        elif register == REG_PAYLOAD_BASE:
            self.payload_base = value & ~(LINE_BYTES - 1)
        elif register == REG_TILE_PITCH:
            self.tile_pitch = value & 0x3FF
        elif register == REG_QUANT_MODE:
            self.quant_mode = value & 0x3

    def header_address(self, tile):
        return (self.header_base + 8 * tile) & ADDRESS_MASK

    def header_line_address(self, tile):
        return self.header_address(tile) & ~(LINE_BYTES - 1)

    def quadrant_address(self, tile, q):
        pitch = self.tile_pitch
        return (self.payload_base + tile * pitch * 64 + q * pitch * 16) & ADDRESS_MASK


class Memory:
    """Byte memory from address 0, with an optional set of beat addresses that answer with an error."""

    def __init__(self, data, error_beats=()):
        self.data = bytearray(data)
        self.error_beats = {address & ~(BEAT_BYTES - 1) for address in error_beats}

    def read(self, address, count):
        out = bytearray()
        for k in range(count):
            byte_address = (address + k) & ADDRESS_MASK
            if byte_address >= len(self.data):
                raise IndexError(f"address {byte_address:#x} outside the memory image")
            out.append(self.data[byte_address])
        return bytes(out)

    def read_word(self, address):
        return int.from_bytes(self.read(address, 8), "little")

    def beat_error(self, address, count):
        first = address & ~(BEAT_BYTES - 1)
        for k in range(0, count + (address - first), BEAT_BYTES):
            if ((first + k) & ADDRESS_MASK) in self.error_beats:
                return True
        return False


def fetch_tile(memory, config, tile):
    """Fetch and decode a tile the way the texel port sees it, response errors included."""
    line = config.header_line_address(tile)
    if memory.beat_error(line, LINE_BYTES):
        return Tile(True, [0] * 256, ERROR_HEADER_RESPONSE)
    header = memory.read_word(config.header_address(tile))
    fields = Header.parse(header)

    for q in range(4):
        if not 1 <= fields.lengths[q] <= MAX_UNITS:
            return Tile(True, [0] * 256, ERROR_LENGTH, q)

    payloads = [memory.read(config.quadrant_address(tile, q), UNIT_BYTES * fields.lengths[q])
                for q in range(4)]
    decoded = decode_tile(header, payloads, config.quant_mode)
    if decoded.error:
        return decoded

    # only the units that the codes need count, never the surplus
    for q in range(4):
        widths = width_codes(payloads[q])
        units = needed_units(widths)
        if memory.beat_error(config.quadrant_address(tile, q), UNIT_BYTES * units):
            return Tile(True, [0] * 256, ERROR_PAYLOAD_RESPONSE, q)
    return decoded


# request port and texel port words

def texture_request(tile, qx, qy, reserved=0):
    data = (tile & 0xFFFFF) | ((qx & 7) << 20) | ((qy & 7) << 23) | ((reserved & 0x3FFFF) << 26)
    return (KIND_TEXTURE << 44) | data


def config_packet(register, value):
    data = ((register & 0xF) << 40) | (value & ADDRESS_MASK)
    return (KIND_CONFIG << 44) | data


def decode_request(word):
    kind = (word >> 44) & 1
    data = word & ((1 << 44) - 1)
    if kind == KIND_CONFIG:
        return kind, {"register": data >> 40, "value": data & ADDRESS_MASK}
    return kind, {"tile": data & 0xFFFFF, "qx": (data >> 20) & 7, "qy": (data >> 23) & 7}


def texel_word(error, data):
    return (int(bool(error)) << 128) | (data & ((1 << 128) - 1))


def run_requests(memory, requests):
    """Expected texel words for a request stream, registers starting from reset."""
    config = Config()
    results = []
    cache = {}
    for word in requests:
        kind, fields = decode_request(word)
        if kind == KIND_CONFIG:
            config.apply(fields["register"], fields["value"])
            cache.clear()
            continue
        tile_index = fields["tile"]
        if tile_index not in cache:
            cache[tile_index] = fetch_tile(memory, config, tile_index)
        tile = cache[tile_index]
        results.append(texel_word(tile.error, quad_data(tile, fields["qx"], fields["qy"])))
    return results
