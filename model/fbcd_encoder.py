"""Test tile encoder for the FBCD format, with synthetic images."""

import itertools
from dataclasses import dataclass

import numpy as np

import fbcd_model as model

RATIO2_UNITS = 8
IMAGE_KINDS = ("gradient", "edges", "noise", "smooth", "stripes", "mixed")


# synthetic images

def make_image(kind, seed):
    """A 16x16 RGBA8 image as an array [y, x, channel]."""
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:16, 0:16].astype(float)
    image = np.zeros((16, 16, 4))

    if kind == "gradient":
        for c in range(4):
            gx, gy = rng.uniform(-12, 12, size=2)
            image[:, :, c] = rng.uniform(40, 215) + gx * (x - 7.5) + gy * (y - 7.5)
    elif kind == "edges":
        for c in range(4):
            angle = rng.uniform(0, np.pi)
            offset = rng.uniform(-4, 4)
            side = np.cos(angle) * (x - 7.5) + np.sin(angle) * (y - 7.5) > offset
            low, high = sorted(rng.integers(0, 256, size=2))
            image[:, :, c] = np.where(side, high, low)
    elif kind == "noise":
        image = rng.integers(0, 256, size=(16, 16, 4)).astype(float)
    elif kind == "smooth":
        for c in range(4):
            fx, fy = rng.uniform(0.1, 0.5, size=2)
            phase = rng.uniform(0, 2 * np.pi)
            image[:, :, c] = 128 + 90 * np.sin(fx * x + fy * y + phase)
        image += rng.normal(0, 2, size=image.shape)
    elif kind == "stripes":
        period = rng.integers(2, 6)
        for c in range(4):
            low, high = rng.integers(0, 256, size=2)
            image[:, :, c] = np.where((x // period) % 2 == 0, low, high)
    elif kind == "mixed":
        for c in range(4):
            image[:, :, c] = rng.uniform(60, 200) + rng.uniform(-6, 6) * (x - 7.5)
        edge = (x + y) > rng.integers(10, 22)
        image[edge] = rng.integers(0, 256, size=4)
        image += rng.normal(0, 6, size=image.shape)
    else:
        raise ValueError(f"unknown image kind {kind}")

    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


def quadrant_pixels(image, q):
    x0, y0 = model.quadrant_origin(q)
    return image[y0:y0 + 8, x0:x0 + 8, :]


# closed-loop coding of one channel of a quadrant

def width_range(width):
    if width == 0:
        return 0, 0
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def smallest_width(values):
    for width in range(model.MAX_WIDTH + 1):
        low, high = width_range(width)
        if all(low <= v <= high for v in values):
            return width
    return model.MAX_WIDTH


@dataclass
class ChannelCode:
    residuals: list       # residuals[y][x]
    widths: list          # width of subblocks 0 to 3
    plane: list           # rebuilt plane[y][x]
    clamped: bool         # a residual was cut to its width
    squared_error: int


def encode_channel(values, shift, caps=(8, 8, 8, 8), forced=None):
    """Code one 8x8 channel plane. caps bound each subblock's width, forced fixes it."""
    limits = list(forced) if forced is not None else list(caps)
    plane = [[0] * 8 for _ in range(8)]
    residuals = [[0] * 8 for _ in range(8)]
    clamped = False
    squared_error = 0

    for y in range(8):
        for x in range(8):
            target = int(values[y][x])
            prediction = model.predict(plane, x, y)
            step = 1 << shift
            low, high = width_range(limits[model.subblock_of(x, y)])

            # nearest rebuilt value among the two neighbouring residuals
            floor = (target - prediction) // step
            options = []
            for candidate in (floor, floor + 1):
                bounded = min(max(candidate, low), high)
                error = abs(model.rebuild(prediction, bounded, shift) - target)
                options.append((error, abs(bounded), bounded))
            error, _, residual = min(options)
            free_error = min(abs(model.rebuild(prediction, candidate, shift) - target)
                             for candidate in (floor, floor + 1))
            clamped = clamped or error > free_error

            residuals[y][x] = residual
            plane[y][x] = model.rebuild(prediction, residual, shift)
            squared_error += (plane[y][x] - target) ** 2

    if forced is not None:
        widths = list(forced)
    else:
        widths = []
        for block in range(4):
            bx, by = block % 2, block // 2
            block_values = [residuals[y][x] for y in range(4 * by, 4 * by + 4)
                            for x in range(4 * bx, 4 * bx + 4)]
            widths.append(smallest_width(block_values))
    return ChannelCode(residuals, widths, plane, clamped, squared_error)


# quadrant streams

def pack_quadrant(widths, residuals, units=None, padding=None):
    """Quadrant payload from widths[4*b + c] and residuals[c][y][x].

    Bits past the residuals are zero, or taken from the generator padding.
    """
    bits = model.needed_bits(widths)
    if units is None:
        units = model.needed_units(widths)
    payload = bytearray(model.UNIT_BYTES * units)
    position = 0

    def put(value, width):
        nonlocal position
        for i in range(width):
            if (value >> i) & 1:
                payload[(position + i) >> 3] |= 1 << ((position + i) & 7)
        position += width

    for code in widths:
        put(code, 4)
    for y in range(8):
        for x in range(8):
            block = model.subblock_of(x, y)
            for c in range(4):
                width = widths[4 * block + c]
                put(residuals[c][y][x] & ((1 << width) - 1), width)
    assert position == bits

    if padding is not None:
        for n in range(bits, 8 * len(payload)):
            if padding.integers(0, 2):
                payload[n >> 3] |= 1 << (n & 7)
    return bytes(payload)


@dataclass
class EncodedTile:
    header: int
    payloads: list        # four byte strings, one per quadrant
    lengths: list
    steps: list           # steps[q][c]
    widths: list          # widths[q][4*b + c]
    rebuilt: np.ndarray   # what the decoder must produce
    clamped: bool
    quant_mode: int

    @property
    def payload_bytes(self):
        return sum(len(p) for p in self.payloads)


def choose_steps(quadrant, quant_mode, budget_units):
    """Step codes and channel codes of a quadrant that fit budget_units at the least squared error."""
    budget = (budget_units * 8 * model.UNIT_BYTES - model.CODE_BITS) // 16
    trials = [[encode_channel(quadrant[:, :, c], step + quant_mode) for step in range(4)]
              for c in range(4)]

    best = None
    for steps in itertools.product(range(4), repeat=4):
        codes = [trials[c][steps[c]] for c in range(4)]
        if sum(sum(code.widths) for code in codes) > budget:
            continue
        cost = sum(code.squared_error for code in codes)
        if best is None or cost < best[0]:
            best = (cost, list(steps), codes)
    if best is not None:
        return best[1], best[2]

    # too busy even at the largest step, so narrow the widest subblocks
    steps = [3] * 4
    caps = [[8] * 4 for _ in range(4)]
    codes = [trials[c][3] for c in range(4)]
    while sum(sum(code.widths) for code in codes) > budget:
        c, block = max(((c, b) for c in range(4) for b in range(4)),
                       key=lambda cb: codes[cb[0]].widths[cb[1]])
        caps[c][block] = codes[c].widths[block] - 1
        codes[c] = encode_channel(quadrant[:, :, c], 3 + quant_mode, caps=caps[c])
    return steps, codes


def encode_tile(image, quant_mode=0, budget_units=RATIO2_UNITS, steps=None,
                forced_width=None, forced_widths=None, surplus_units=0, padding=None):
    """Encode a 16x16 image.

    With budget_units the step codes are chosen per quadrant and channel so that
    every quadrant fits that many units. Otherwise steps[q][c] is used as given.
    forced_width fixes every width; forced_widths[q] fixes the sixteen widths of
    quadrant q (None leaves that quadrant free). surplus_units adds units after
    the codes, filled from padding when it is given.
    """
    payloads, lengths, all_steps, all_widths = [], [], [], []
    rebuilt = np.zeros((16, 16, 4), dtype=np.uint8)
    clamped = False

    for q in range(4):
        quadrant = quadrant_pixels(image, q)
        fixed = None
        if forced_width is not None:
            fixed = [forced_width] * 16
        elif forced_widths is not None and forced_widths[q] is not None:
            fixed = list(forced_widths[q])

        if fixed is None and steps is None and budget_units is not None:
            quadrant_steps, codes = choose_steps(quadrant, quant_mode, budget_units)
        else:
            quadrant_steps = list(steps[q]) if steps is not None else [0] * 4
            codes = []
            for c in range(4):
                shift = quadrant_steps[c] + quant_mode
                channel_forced = None if fixed is None else [fixed[4 * b + c] for b in range(4)]
                codes.append(encode_channel(quadrant[:, :, c], shift, forced=channel_forced))

        widths = [codes[c].widths[b] for b in range(4) for c in range(4)]
        units = model.needed_units(widths) + surplus_units
        payload = pack_quadrant(widths, [code.residuals for code in codes], units, padding)

        x0, y0 = model.quadrant_origin(q)
        for c in range(4):
            rebuilt[y0:y0 + 8, x0:x0 + 8, c] = np.array(codes[c].plane, dtype=np.uint8)
        clamped = clamped or any(code.clamped for code in codes)
        payloads.append(payload)
        lengths.append(units)
        all_steps.append(quadrant_steps)
        all_widths.append(widths)

    header = model.pack_header(lengths, all_steps)
    return EncodedTile(header, payloads, lengths, all_steps, all_widths, rebuilt, clamped, quant_mode)


def image_pixels(image):
    """The image as 256 packed pixels in tile order."""
    return [model.pack_pixel([int(v) for v in image[y, x]]) for y in range(16) for x in range(16)]


# random streams shared with the SystemVerilog package

def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state & 0xFFFFFFFF


def random_quadrant(widths, seed):
    """Quadrant with the given sixteen widths and random residual bits.

    Returns (payload of 272 bytes, units). Bit for bit the same as
    random_quadrant in the testbench's reference package.
    """
    payload = bytearray(model.MAX_UNITS * model.UNIT_BYTES)
    for k, width in enumerate(widths):
        payload[k >> 1] |= (width & 0xF) << (4 * (k & 1))
    bits = model.needed_bits(widths)
    last_byte = min(bits // 8, len(payload))
    state = (seed ^ 0x9E3779B9) & 0xFFFFFFFF
    if state == 0:
        state = 1
    for k in range(8, last_byte):
        state = xorshift32(state)
        payload[k] = state & 0xFF
    units = min(model.needed_units(widths), model.MAX_UNITS)
    return bytes(payload), units
