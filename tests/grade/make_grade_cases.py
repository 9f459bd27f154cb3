#!/usr/bin/env python3
"""Write the chunk-order cases chunks, unequal and pages into tests/cases/."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fbcd_encoder as encoder  # noqa: E402
import fbcd_model as model  # noqa: E402
import make_cases  # noqa: E402

COMMAND = "python3 tests/grade/make_grade_cases.py"
FOUR_KB = make_cases.FOUR_KB

# quads at the corners of every quadrant
CORNER_QUADS = make_cases.CORNER_QUADS


def widths_for(rng, units):
    """Sixteen widths whose codes need exactly the given number of units."""
    low = max(0, 8 * units - 11)
    high = min(16 * model.MAX_WIDTH, 8 * units - 4)
    total = int(rng.integers(low, high + 1))
    widths = [0] * 16
    while total > 0:
        k = int(rng.integers(0, 16))
        if widths[k] < model.MAX_WIDTH:
            widths[k] += 1
            total -= 1
    make_cases.check(model.needed_units(widths) == units, f"widths for {units} units")
    return widths


def build_tile(rng, lengths, needed=None, steps=None):
    """Header and payloads of a tile with the given lengths. A quadrant that needs fewer units than
    its length carries random surplus words."""
    needed = lengths if needed is None else needed
    steps = steps or [[int(s) for s in rng.integers(0, 4, size=4)] for _ in range(4)]
    payloads = []
    for q in range(4):
        payload, units = encoder.random_quadrant(widths_for(rng, needed[q]), int(rng.integers(0, 1 << 32)))
        make_cases.check(units == needed[q], "random quadrant length")
        payload = bytearray(payload)
        surplus = model.UNIT_BYTES * units
        payload[surplus:] = rng.integers(0, 256, size=len(payload) - surplus, dtype=np.uint8).tobytes()
        payloads.append(bytes(payload))
    return model.pack_header(lengths, steps), payloads


def place(case, tile, header, payloads, text):
    case.memory.place_tile(case.config, tile, header, payloads)
    case.note(f"tile {tile:#05x}: {text}")


def quads_of(rng, count=2):
    """The corner quads of every quadrant and a few random ones."""
    extra = [(int(rng.integers(0, 8)), int(rng.integers(0, 8))) for _ in range(count)]
    return CORNER_QUADS + extra


# cases

def case_chunks():
    case = make_cases.Case("chunks", 81)
    pitch = 17
    case.note("every quadrant length 1 to 17 in every quadrant, exact lengths, quant mode 0")
    case.setup(0x0000, 0x0400, pitch, 0)
    rng = np.random.default_rng(82)

    # quadrant q of tile t is (t + 4q) mod 17 + 1 units long
    tiles = []
    for t in range(17):
        lengths = [(t + 4 * q) % 17 + 1 for q in range(4)]
        header, payloads = build_tile(rng, lengths)
        place(case, t, header, payloads, f"lengths {lengths}")
        tiles.append(t)

    for t in tiles:
        case.read(t, quads_of(rng, 1))
    return case


def case_unequal():
    case = make_cases.Case("unequal", 91)
    pitch = 17
    case.note("unequal quadrant lengths, with and without surplus, quant mode 2")
    case.setup(0x0000, 0x0400, pitch, 2)
    rng = np.random.default_rng(92)

    # (lengths, units the codes need)
    shapes = [
        ([1, 17, 5, 9], None),
        ([17, 1, 1, 17], None),
        ([1, 1, 1, 17], None),
        ([17, 1, 1, 1], None),
        ([4, 4, 4, 17], None),
        ([8, 8, 16, 17], None),
        ([5, 9, 13, 2], None),
        ([3, 12, 1, 16], None),
        ([2, 6, 10, 14], None),
        ([13, 5, 17, 4], None),
        ([17, 17, 17, 1], None),
        ([1, 5, 2, 9], [1, 2, 2, 3]),
        ([17, 1, 9, 17], [1, 1, 3, 16]),
        ([4, 17, 1, 8], [4, 2, 1, 5]),
        ([17, 17, 1, 17], [17, 1, 1, 9]),
    ]
    for t, (lengths, needed) in enumerate(shapes):
        header, payloads = build_tile(rng, lengths, needed)
        what = f"lengths {lengths}" + (f", codes need {needed}" if needed else "")
        place(case, t, header, payloads, what)

    order = list(range(len(shapes)))
    for t in order:
        case.read(t, quads_of(rng))
    case.note("again, in another order, after eight other tiles took the slots")
    for t in [3, 0, 12, 7, 14, 1]:
        case.read(t, [(int(rng.integers(0, 8)), int(rng.integers(0, 8)))])
    return case


def case_pages():
    case = make_cases.Case("pages", 101)
    rng = np.random.default_rng(102)
    case.note("one tile a scene, each with one quadrant across a 4 KB boundary")
    case.setup(0x0000, 0x1000, 17, 0)

    # (quadrant, words before the boundary). Quadrant 2 starts at a multiple of 32 bytes, so only
    # even offsets reach it. The boundaries of quadrant 0 fall between chunks of 4.
    wanted = [(q, d) for q in (1, 3) for d in range(1, 17) if d % 4 != 0]
    wanted += [(2, d) for d in (2, 6, 10, 14)]
    wanted += [(0, d) for d in (4, 8, 16)]

    pitches = [17, 18, 19, 21, 22, 23]
    quant_mode = 0
    for tile, (q, d) in enumerate(wanted):
        pitch = next(p for p in pitches[tile % 3:] + pitches if (d + q * p) % 4 == 0)
        boundary = (tile + 2) * FOUR_KB
        payload_base = boundary - model.UNIT_BYTES * d - q * pitch * 16 - tile * pitch * 64
        make_cases.check(payload_base % model.LINE_BYTES == 0, "pages payload base alignment")
        case.configure(model.REG_PAYLOAD_BASE, payload_base)
        case.configure(model.REG_TILE_PITCH, pitch)
        if tile % 8 == 7:
            quant_mode = (quant_mode + 1) % 4
            case.configure(model.REG_QUANT_MODE, quant_mode)

        lengths = [int(rng.integers(1, 18)) for _ in range(4)]
        lengths[q] = int(rng.integers(d + 1, 18))
        needed = [length if rng.random() < 0.7 else int(rng.integers(1, length + 1)) for length in lengths]
        header, payloads = build_tile(rng, lengths, needed)
        address = case.config.quadrant_address(tile, q)
        make_cases.check(make_cases.crossing(address, lengths[q]) == d, f"pages tile {tile} quadrant {q}")
        place(case, tile, header, payloads,
              f"payload base {payload_base:#07x}, pitch {pitch}, lengths {lengths}, "
              f"quadrant {q} at {address:#07x} crosses after {d} words")
        case.read(tile, quads_of(rng, 1))
    return case


CASES = [case_chunks, case_unequal, case_pages]


def verify(case, directory):
    """Read the files back and replay them through the reference model."""
    lines = {}
    for suffix in ("mem", "req", "exp"):
        text = (directory / f"{case.name}.{suffix}").read_text().splitlines()
        make_cases.check(text[0].startswith(f"// Generated by {COMMAND}."), f"{case.name}.{suffix} title line")
        lines[suffix] = [int(line, 16) for line in text if not line.startswith("//")]
    image = bytearray()
    for word in lines["mem"]:
        image += word.to_bytes(16, "little")
    expected = model.run_requests(model.Memory(image), lines["req"])
    make_cases.check(expected == lines["exp"], f"{case.name}.exp differs from the model")

    # every tile of these cases decodes without error
    for position, tile in case.tiles().items():
        make_cases.check(not tile.error, f"{case.name} request {position} is an error tile ({tile.reason})")
    return sum(1 for word in lines["exp"] if word >> 128)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    # the page case reaches past the 64 KB image of the other cases
    make_cases.COMMAND = COMMAND
    make_cases.IMAGE_BYTES = 1 << 18
    for make in CASES:
        case = make()
        words, count = case.write(args.out)
        errors = verify(case, args.out)
        print(f"{case.name:8s} {words:5d} words {len(case.requests):4d} requests {count:4d} texture {errors} error"
              f"  -> {args.out / case.name}.mem/.req/.exp")


if __name__ == "__main__":
    main()
