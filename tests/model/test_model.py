"""Tests of the reference model, the encoder, the case files and the SystemVerilog port."""

import os
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fbcd_encoder as encoder  # noqa: E402
import fbcd_model as model  # noqa: E402
import make_cases  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
CASE_NAMES = ["ratio2", "modes", "widths", "badlen", "surplus", "boundary", "ways"]
BUILD = ROOT / "build" / "model"
PACKAGE = ROOT / "tb" / "fbcd_ref_pkg.sv"
HARNESS = Path(__file__).resolve().parent / "fbcd_ref_harness.sv"


def read_hex(path):
    """Values of a $readmemh file, with // comments."""
    values = []
    for line in path.read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def hex_lines(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("//")]


# hand-worked example
#
# Quadrant 0 has length 2, step codes R 1 and G 3, quant mode 0. Width codes
# are 4 for subblock 0 R and 8 for subblock 0 G, 0 elsewhere, so the stream
# holds 12 bits for each pixel of subblock 0 (R then G) and needs 64 + 16 * 12
# = 256 bits. The other quadrants have length 1 and all widths 0, so every
# pixel there is 128 in every channel.
#
# R residuals (shift 1): row 0 is 3, -2, 1, 0 and row 1 is 2, 4, -8, 7.
#   (0,0) corner      128 + 6            = 134
#   (1,0) a           134 - 4            = 130
#   (2,0) a           130 + 2            = 132
#   (0,1) b           134 + 4            = 138
#   (1,1) a=138 b=130 c=134, c between:   a + b - c = 134, + 8 = 142
#   (2,1) a=142 b=132 c=130, c <= min:    max = 142, - 16 = 126
#   (3,1) a=126 b=132 c=132, c >= max:    min = 126, + 14 = 140
#   (4,1) a=140 b=132 c=132, c <= min:    max = 140
# G residuals (shift 3): 127 at (0,0), -128 at (1,0), 0 elsewhere.
#   (0,0) 128 + 1016 clamps to 255, (1,0) 255 - 1024 clamps to 0,
#   (0,1) b = 255, (1,1) a=255 b=0 c=255, c >= max: min = 0.

HAND_HEADER = 0x0000000D_01010102
HAND_PAYLOAD = bytes([0x84, 0, 0, 0, 0, 0, 0, 0,
                      0xF3, 0xE7, 0x80, 0x01, 0x00, 0x00, 0x02, 0x40,
                      0x00, 0x08, 0x70]) + bytes(13)
HAND_R = {(0, 0): 134, (1, 0): 130, (2, 0): 132, (3, 0): 132, (7, 0): 132,
          (0, 1): 138, (1, 1): 142, (2, 1): 126, (3, 1): 140, (4, 1): 140, (7, 1): 140,
          (0, 2): 138, (1, 2): 142, (2, 2): 126, (3, 2): 140, (7, 7): 140}
HAND_G = {(0, 0): 255, (1, 0): 0, (7, 0): 0, (0, 1): 255, (1, 1): 0, (0, 7): 255, (5, 5): 0}
HAND_QUAD_00 = 0x8080008E_8080FF8A_80800082_8080FF86


def hand_tile():
    return model.decode_tile(HAND_HEADER, [HAND_PAYLOAD, bytes(16), bytes(16), bytes(16)], 0)


def test_hand_example_pixels():
    tile = hand_tile()
    assert not tile.error
    for (x, y), value in HAND_R.items():
        assert model.unpack_pixel(tile.pixels[16 * y + x])[0] == value, (x, y)
    for (x, y), value in HAND_G.items():
        assert model.unpack_pixel(tile.pixels[16 * y + x])[1] == value, (x, y)
    for y in range(8):
        for x in range(8):
            assert model.unpack_pixel(tile.pixels[16 * y + x])[2:] == [128, 128]
    for y in range(16):
        for x in range(16):
            if x >= 8 or y >= 8:
                assert tile.pixels[16 * y + x] == 0x80808080


def test_hand_example_quad():
    tile = hand_tile()
    assert model.quad_data(tile, 0, 0) == HAND_QUAD_00
    assert model.quad_data(tile, 4, 0) == int("80808080" * 4, 16)


def test_hand_example_encoder_packs_same_stream():
    widths = [4, 8] + [0] * 14
    residuals = [[[0] * 8 for _ in range(8)] for _ in range(4)]
    for x, value in enumerate([3, -2, 1, 0]):
        residuals[0][0][x] = value
    for x, value in enumerate([2, 4, -8, 7]):
        residuals[0][1][x] = value
    residuals[1][0][0] = 127
    residuals[1][0][1] = -128
    assert encoder.pack_quadrant(widths, residuals) == HAND_PAYLOAD


# format details

def test_header_fields():
    steps = [[0, 1, 2, 3], [3, 2, 1, 0], [1, 1, 2, 2], [0, 3, 0, 3]]
    word = model.pack_header([1, 17, 5, 255], steps)
    assert word & 0xFFFFFFFF == 0xFF_05_11_01
    assert (word >> (32 + 8 * 2 + 2 * 3)) & 3 == 2
    assert (word >> (32 + 8 * 3 + 2 * 1)) & 3 == 3
    fields = model.Header.parse(word)
    assert fields.lengths == (1, 17, 5, 255)
    assert [list(s) for s in fields.steps] == steps


def test_stream_bit_order_and_signed_residuals():
    payload = bytes([0b1010_0110, 0b0000_0001])
    assert model.stream_bits(payload, 0, 4) == 0b0110
    assert model.stream_bits(payload, 5, 4) == 0b1101
    assert model.to_signed(0b1, 1) == -1
    assert model.to_signed(0b0, 1) == 0
    assert model.to_signed(0x80, 8) == -128
    assert model.to_signed(0x7F, 8) == 127
    assert model.to_signed(0, 0) == 0


def test_width_code_order():
    payload = bytearray(16)
    payload[0] = 0x21
    payload[7] = 0x80
    codes = model.width_codes(bytes(payload))
    assert codes[0] == 1 and codes[1] == 2 and codes[15] == 8
    assert model.needed_bits(codes) == 64 + 16 * 11


def test_prediction_rules():
    plane = [[10, 20, 0, 0, 0, 0, 0, 0], [30, 0, 0, 0, 0, 0, 0, 0]] + [[0] * 8 for _ in range(6)]
    assert model.predict(plane, 0, 0) == 128
    assert model.predict(plane, 1, 0) == 10
    assert model.predict(plane, 0, 1) == 10
    assert model.median_edge(200, 100, 50) == 200
    assert model.median_edge(200, 100, 250) == 100
    assert model.median_edge(200, 100, 150) == 150
    assert model.median_edge(100, 200, 150) == 150
    assert model.median_edge(100, 100, 100) == 100


def test_rebuild_clamps_and_shifts():
    assert model.rebuild(128, 127, 6) == 255
    assert model.rebuild(128, -128, 6) == 0
    assert model.rebuild(10, -3, 2) == 0
    assert model.rebuild(100, -3, 2) == 88
    assert model.rebuild(250, 1, 0) == 251


def test_quad_layout():
    tile = model.Tile(False, list(range(256)))
    data = model.quad_data(tile, 3, 5)
    for dy in range(2):
        for dx in range(2):
            pixel = (data >> (64 * dy + 32 * dx)) & 0xFFFFFFFF
            assert pixel == 16 * (2 * 5 + dy) + 2 * 3 + dx


def test_request_words():
    word = model.texture_request(0xABCDE, 5, 6, reserved=0x3FFFF)
    assert word >> 44 == 0
    assert word & 0xFFFFF == 0xABCDE
    assert (word >> 20) & 7 == 5 and (word >> 23) & 7 == 6
    packet = model.config_packet(2, 0x12_3456_7891)
    assert packet >> 44 == 1 and (packet >> 40) & 0xF == 2
    assert model.decode_request(word)[1] == {"tile": 0xABCDE, "qx": 5, "qy": 6}


def test_config_fields_and_wrap():
    config = model.Config()
    config.apply(model.REG_HEADER_BASE, 0xFF_FFFF_FFFF)
    config.apply(model.REG_PAYLOAD_BASE, 0x00_0000_107F)
    config.apply(model.REG_TILE_PITCH, 0xFFF)
    config.apply(model.REG_QUANT_MODE, 0x7)
    assert config.header_base == 0xFF_FFFF_FFC0
    assert config.payload_base == 0x1040
    assert config.tile_pitch == 0x3FF
    assert config.quant_mode == 3
    assert config.header_address(9) == 0x8
    assert config.quadrant_address(2, 3) == 0x1040 + 2 * 0x3FF * 64 + 3 * 0x3FF * 16

    before = model.Config(**vars(config))
    config.apply(9, 0x12345)
    assert config == before


# encoder round trips

def shifts_of(encoded, q, c):
    return encoded.steps[q][c] + encoded.quant_mode


def check_round_trip(encoded, image):
    decoded = model.decode_tile(encoded.header, encoded.payloads, encoded.quant_mode)
    assert not decoded.error
    assert decoded.pixels == encoder.image_pixels(encoded.rebuilt)
    if encoded.clamped:
        return
    for q in range(4):
        x0, y0 = model.quadrant_origin(q)
        for c in range(4):
            bound = (1 << shifts_of(encoded, q, c)) >> 1
            error = np.abs(encoded.rebuilt[y0:y0 + 8, x0:x0 + 8, c].astype(int)
                           - image[y0:y0 + 8, x0:x0 + 8, c].astype(int)).max()
            assert error <= bound, (q, c, error, bound)


@pytest.mark.parametrize("kind", encoder.IMAGE_KINDS)
@pytest.mark.parametrize("mode", range(4))
def test_ratio2_round_trip(kind, mode):
    image = encoder.make_image(kind, 40 + mode)
    encoded = encoder.encode_tile(image, quant_mode=mode)
    assert max(encoded.lengths) <= encoder.RATIO2_UNITS
    assert encoded.payload_bytes <= 512
    check_round_trip(encoded, image)


@pytest.mark.parametrize("kind", encoder.IMAGE_KINDS)
def test_shift_zero_is_exact_where_widths_allow(kind):
    image = encoder.make_image(kind, 5)
    encoded = encoder.encode_tile(image, budget_units=None)
    decoded = model.decode_tile(encoded.header, encoded.payloads, 0)
    exact = decoded.pixels == encoder.image_pixels(image)
    assert exact == (not encoded.clamped)
    if kind in ("gradient", "smooth"):
        assert exact


def test_shift_zero_needs_nine_bits_for_noise():
    image = encoder.make_image("noise", 5)
    encoded = encoder.encode_tile(image, budget_units=None)
    assert encoded.clamped
    check_round_trip(encoded, image)


@pytest.mark.parametrize("width", range(9))
def test_forced_widths(width):
    image = encoder.make_image("mixed", 60 + width)
    encoded = encoder.encode_tile(image, forced_width=width, steps=[[1, 0, 2, 3]] * 4)
    for q in range(4):
        assert model.width_codes(encoded.payloads[q]) == [width] * 16
        assert encoded.lengths[q] == model.needed_units([width] * 16)
    check_round_trip(encoded, image)


def test_widths_zero_give_flat_tile():
    encoded = encoder.encode_tile(encoder.make_image("noise", 1), forced_width=0, steps=[[3] * 4] * 4)
    decoded = model.decode_tile(encoded.header, encoded.payloads, 3)
    assert decoded.pixels == [0x80808080] * 256


def test_encoder_picks_smallest_widths():
    image = encoder.make_image("edges", 9)
    encoded = encoder.encode_tile(image, budget_units=None, steps=[[2] * 4] * 4)
    for q in range(4):
        quadrant = encoder.quadrant_pixels(image, q)
        for c in range(4):
            code = encoder.encode_channel(quadrant[:, :, c], 2)
            for b in range(4):
                bx, by = b % 2, b // 2
                values = [code.residuals[y][x] for y in range(4 * by, 4 * by + 4)
                          for x in range(4 * bx, 4 * bx + 4)]
                width = encoded.widths[q][4 * b + c]
                assert width == encoder.smallest_width(values)


# error tiles

def good_tile(seed=3):
    rng = np.random.default_rng(seed)
    widths = [[int(w) for w in rng.integers(0, 5, size=16)] for _ in range(4)]
    payloads, units = [], []
    for q in range(4):
        payload, needed = encoder.random_quadrant(widths[q], 100 + q)
        payloads.append(payload)
        units.append(needed)
    return units, [[1, 2, 0, 3]] * 4, payloads


@pytest.mark.parametrize("length", [0, 18, 255])
@pytest.mark.parametrize("quadrant", range(4))
def test_error_length(length, quadrant):
    units, steps, payloads = good_tile()
    units[quadrant] = length
    tile = model.decode_tile(model.pack_header(units, steps), payloads, 0)
    assert tile.error and tile.reason == model.ERROR_LENGTH
    assert model.quad_data(tile, 1, 1) == 0
    assert model.texel_word(tile.error, model.quad_data(tile, 1, 1)) == 1 << 128


@pytest.mark.parametrize("code", [9, 15])
def test_error_width_code(code):
    units, steps, payloads = good_tile()
    widths = [1] * 16
    widths[11] = code
    payloads[3], _ = encoder.random_quadrant(widths, 7)
    units[3] = 17
    tile = model.decode_tile(model.pack_header(units, steps), payloads, 0)
    assert tile.error and tile.reason == model.ERROR_WIDTH_CODE


def test_error_too_short_and_exact_fit():
    units, steps, payloads = good_tile()
    payloads[1], _ = encoder.random_quadrant([1] * 12 + [0] * 4, 8)
    units[1] = 2
    assert not model.decode_tile(model.pack_header(units, steps), payloads, 0).error

    payloads[1], _ = encoder.random_quadrant([1] * 13 + [0] * 3, 8)
    tile = model.decode_tile(model.pack_header(units, steps), payloads, 0)
    assert tile.error and tile.reason == model.ERROR_TOO_SHORT

    payloads[1], _ = encoder.random_quadrant([8] * 16, 8)
    units[1] = 16
    assert model.decode_tile(model.pack_header(units, steps), payloads, 0).reason == model.ERROR_TOO_SHORT


def test_surplus_is_not_decoded():
    units, steps, payloads = good_tile()
    reference = model.decode_tile(model.pack_header(units, steps), payloads, 1)
    rng = np.random.default_rng(4)
    padded = []
    for q in range(4):
        head = payloads[q][:16 * units[q]]
        padded.append(head + bytes(rng.integers(0, 256, size=16 * (17 - units[q]), dtype=np.uint8)))
    surplus = model.decode_tile(model.pack_header([17] * 4, steps), padded, 1)
    assert not surplus.error
    assert surplus.pixels == reference.pixels


def memory_with_tile(config, tile, header, payloads):
    image = bytearray(np.random.default_rng(5).integers(0, 256, size=1 << 16, dtype=np.uint8).tobytes())
    address = config.header_address(tile)
    image[address:address + 8] = header.to_bytes(8, "little")
    lengths = model.Header.parse(header).lengths
    for q in range(4):
        address = config.quadrant_address(tile, q)
        image[address:address + 16 * lengths[q]] = payloads[q][:16 * lengths[q]]
    return image


@pytest.fixture
def placed_tile():
    config = model.Config(header_base=0x0000, payload_base=0x2000, tile_pitch=17, quant_mode=2)
    units, steps, payloads = good_tile()
    units[2] = 17
    header = model.pack_header(units, steps)
    image = memory_with_tile(config, 13, header, payloads)
    return config, image, units


def test_fetch_without_errors(placed_tile):
    config, image, _ = placed_tile
    tile = model.fetch_tile(model.Memory(image), config, 13)
    assert not tile.error


@pytest.mark.parametrize("beat", range(4))
def test_error_header_response_on_any_beat(placed_tile, beat):
    config, image, _ = placed_tile
    line = config.header_line_address(13)
    tile = model.fetch_tile(model.Memory(image, {line + 16 * beat}), config, 13)
    assert tile.error and tile.reason == model.ERROR_HEADER_RESPONSE


def test_error_payload_response_on_read_beat(placed_tile):
    config, image, units = placed_tile
    for q in range(4):
        payload = image[config.quadrant_address(13, q):]
        last = model.needed_units(model.width_codes(payload)) - 1
        beat = config.quadrant_address(13, q) + 16 * last
        tile = model.fetch_tile(model.Memory(image, {beat}), config, 13)
        assert tile.error and tile.reason == model.ERROR_PAYLOAD_RESPONSE


def test_surplus_beat_error_does_not_count(placed_tile):
    config, image, units = placed_tile
    payload = image[config.quadrant_address(13, 2):]
    needed = model.needed_units(model.width_codes(payload))
    assert needed < units[2]
    beats = {config.quadrant_address(13, 2) + 16 * k for k in range(needed, units[2])}
    tile = model.fetch_tile(model.Memory(image, beats), config, 13)
    assert not tile.error


def test_error_tile_serves_requests_with_error(placed_tile):
    config, image, _ = placed_tile
    requests = [model.config_packet(model.REG_PAYLOAD_BASE, config.payload_base),
                model.config_packet(model.REG_TILE_PITCH, config.tile_pitch),
                model.config_packet(model.REG_QUANT_MODE, config.quant_mode),
                model.texture_request(13, 0, 0), model.texture_request(13, 7, 7)]
    line = config.header_line_address(13)
    results = model.run_requests(model.Memory(image, {line}), requests)
    assert results == [1 << 128, 1 << 128]


# case files

def test_case_files_are_current(tmp_path):
    for make in make_cases.CASES:
        make().write(tmp_path)
    for name in CASE_NAMES:
        for suffix in (".mem", ".req", ".exp"):
            committed = CASES_DIR / f"{name}{suffix}"
            assert committed.exists(), committed
            assert committed.read_text() == (tmp_path / f"{name}{suffix}").read_text(), committed


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_format(name):
    for suffix, digits in ((".mem", 32), (".req", 12), (".exp", 33)):
        path = CASES_DIR / f"{name}{suffix}"
        first = path.read_text().splitlines()[0]
        assert first.startswith("// Generated by python3 model/make_cases.py")
        lines = hex_lines(path)
        assert lines
        for line in lines:
            assert len(line) == digits and all(ch in "0123456789abcdef" for ch in line), line
        if suffix == ".mem":
            assert len(lines) <= 4096
        else:
            assert all(int(line, 16) >> (4 * digits - 3) == 0 for line in lines)


def case_memory(name):
    words = read_hex(CASES_DIR / f"{name}.mem")
    data = bytearray()
    for word in words:
        data += word.to_bytes(16, "little")
    return data


def model_results(name):
    requests = read_hex(CASES_DIR / f"{name}.req")
    return model.run_requests(model.Memory(case_memory(name)), requests)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_expected_matches_model(name):
    assert read_hex(CASES_DIR / f"{name}.exp") == model_results(name)


def test_case_request_counts():
    texture = [len(read_hex(CASES_DIR / f"{name}.exp")) for name in CASE_NAMES]
    assert sum(texture) <= 400
    errors = sum(value >> 128 for value in read_hex(CASES_DIR / "badlen.exp"))
    assert 0 < errors < len(read_hex(CASES_DIR / "badlen.exp"))


def test_cases_cross_4kb_boundary():
    requests = read_hex(CASES_DIR / "boundary.req")
    memory = model.Memory(case_memory("boundary"))
    config = model.Config()
    crossings = 0
    for word in requests:
        kind, fields = model.decode_request(word)
        if kind == model.KIND_CONFIG:
            config.apply(fields["register"], fields["value"])
            continue
        header = model.Header.parse(memory.read_word(config.header_address(fields["tile"])))
        for q in range(4):
            start = config.quadrant_address(fields["tile"], q)
            if start // 4096 != (start + 16 * header.lengths[q] - 1) // 4096:
                crossings += 1
    assert crossings > 0


def test_ways_case_shares_header_set():
    tiles = set()
    for word in read_hex(CASES_DIR / "ways.req"):
        kind, fields = model.decode_request(word)
        if kind == model.KIND_TEXTURE:
            tiles.add(fields["tile"])
    set5 = {tile for tile in tiles if tile & 0x3F == 5}
    assert {0x05, 0x45, 0x85, 0x00005, 0x01005} <= set5


# SystemVerilog port

def run(command, cwd, timeout=600):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return result.stdout


@pytest.fixture(scope="session")
def verilator_harness():
    assert shutil.which("verilator"), "verilator is not on PATH"
    directory = BUILD / "verilator"
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    run(["verilator", "--binary", "--timing", "-Wall", "-j", "2", "--top-module", "fbcd_ref_harness",
         "--Mdir", str(directory), "-o", "harness", str(PACKAGE), str(HARNESS)], ROOT)
    binary = directory / "harness"

    def simulate(*plusargs):
        return run([str(binary), *plusargs], ROOT)
    return simulate


@pytest.fixture(scope="session")
def simulator_harness():
    # the project's simulator command comes from the tool make include (SIM)
    command = os.environ.get("SIM", "").split()
    assert command, "SIM is not set; run the model tests through make"
    assert shutil.which(command[0]), f"{command[0]} is not on PATH"
    directory = BUILD / "simulator"
    directory.mkdir(parents=True, exist_ok=True)

    def simulate(*plusargs):
        return run([*command, str(PACKAGE), str(HARNESS), "--top", "fbcd_ref_harness", "--seed", "1",
                    *plusargs], directory)
    return simulate


def parse_case_output(output):
    results = {}
    closing = None
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["RESULT"]:
            results[int(words[1])] = int(words[2], 16)
        elif words[:1] == ["CASE"]:
            closing = dict(zip(words[2::2], (int(w) for w in words[3::2])))
    assert closing is not None, "no closing CASE line"
    return [results[n] for n in range(len(results))], closing


@pytest.mark.parametrize("simulator", ["verilator_harness", "simulator_harness"])
@pytest.mark.parametrize("name", CASE_NAMES)
def test_package_matches_model_on_case(request, simulator, name):
    simulate = request.getfixturevalue(simulator)
    results, closing = parse_case_output(simulate(f"+case={CASES_DIR / name}"))
    assert closing == {"requests": len(results), "mismatches": 0, "range_errors": 0}
    assert results == model_results(name)


def random_inputs(path, tiles, streams, seed):
    """Random tiles (legal and not) and random quadrant generator inputs for the harness."""
    rng = np.random.default_rng(seed)
    records = []
    tile_bytes = bytearray()
    for n in range(tiles):
        mode = int(rng.integers(0, 4))
        steps = [[int(s) for s in rng.integers(0, 4, size=4)] for _ in range(4)]
        payloads, lengths = [], []
        for q in range(4):
            widths = [int(w) for w in rng.integers(0, 9, size=16)]
            payload, units = encoder.random_quadrant(widths, int(rng.integers(0, 1 << 32)))
            payload = bytearray(payload)
            payload[16 * units:] = bytes(rng.integers(0, 256, size=272 - 16 * units, dtype=np.uint8))
            units = min(17, units + int(rng.integers(0, 3)))
            payloads.append(bytes(payload))
            lengths.append(units)

        fault = rng.integers(0, 8)
        q = int(rng.integers(0, 4))
        if fault == 0:
            lengths[q] = int(rng.choice([0, 18, 255]))
        elif fault == 1:
            lengths[q] = max(1, model.needed_units(model.width_codes(payloads[q])) - 1)
        elif fault == 2:
            payload = bytearray(payloads[q])
            payload[int(rng.integers(0, 8))] |= 0x90
            payloads[q] = bytes(payload)

        header = model.pack_header(lengths, steps)
        records.append((header, payloads, mode))
        tile_bytes += header.to_bytes(8, "little") + bytes([mode]) + b"".join(payloads)

    generator = []
    stream_bytes = bytearray()
    for n in range(streams):
        widths = [int(w) for w in rng.integers(0, 9, size=16)]
        if n % 8 == 3:
            widths = [8] * 16
        elif n % 8 == 5:
            widths = [0] * 16
        seed_value = int(rng.integers(0, 1 << 32)) if n % 16 else 0
        generator.append((widths, seed_value))
        packed = bytearray(8)
        for k, width in enumerate(widths):
            packed[k >> 1] |= width << (4 * (k & 1))
        stream_bytes += packed + seed_value.to_bytes(4, "little")

    Path(f"{path}.tiles").write_text("".join(f"{b:02x}\n" for b in tile_bytes))
    Path(f"{path}.streams").write_text("".join(f"{b:02x}\n" for b in stream_bytes))
    return records, generator


def pixels_from_hex(text):
    value = int(text, 16)
    return [(value >> (32 * i)) & 0xFFFFFFFF for i in range(256)]


@pytest.mark.parametrize("simulator", ["verilator_harness", "simulator_harness"])
def test_package_matches_model_on_random_streams(request, simulator, tmp_path):
    simulate = request.getfixturevalue(simulator)
    tiles, streams = 160, 64
    records, generator = random_inputs(tmp_path / "random", tiles, streams, seed=2024)
    output = simulate(f"+random={tmp_path / 'random'}", f"+tiles={tiles}", f"+streams={streams}")

    seen = {"TILE": 0, "STREAM": 0, "STREAMTILE": 0}
    errors = 0
    expected_streams = [encoder.random_quadrant(widths, seed) for widths, seed in generator]
    for line in output.splitlines():
        words = line.split()
        if not words or words[0] not in seen:
            continue
        seen[words[0]] += 1
        n = int(words[1])
        if words[0] == "TILE":
            header, payloads, mode = records[n]
            tile = model.decode_tile(header, payloads, mode)
            errors += tile.error
            assert int(words[2]) == int(tile.error), n
            assert pixels_from_hex(words[3]) == tile.pixels, n
        elif words[0] == "STREAM":
            payload, units = expected_streams[n]
            assert int(words[2]) == units, n
            assert int(words[3], 16).to_bytes(272, "little") == payload, n
        else:
            group = expected_streams[4 * n:4 * n + 4]
            first_seed = generator[4 * n][1]
            header = model.pack_header([units for _, units in group], [[0] * 4] * 4) | (first_seed << 32)
            tile = model.decode_tile(header, [payload for payload, _ in group], first_seed & 3)
            assert int(words[2]) == int(tile.error), n
            assert pixels_from_hex(words[3]) == tile.pixels, n

    assert seen == {"TILE": tiles, "STREAM": streams, "STREAMTILE": streams // 4}
    assert 0 < errors < tiles
