import copy
import json
import math
import pathlib
import random
import subprocess
import sys
from fractions import Fraction

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MODEL = ROOT / "model" / "dmas_model.py"
sys.path.insert(0, str(MODEL.parent))

import dmas_model as model  # noqa: E402

CASE_FILES = [
    "model_root.json",
    "model_finalize.json",
    "model_filter.json",
    "model_strip.json",
    "model_mapping.json",
    "model_frame_49.json",
]


def load_case(name):
    path = CASES / name
    assert path.is_file(), f"case file {path} is missing"
    with open(path) as handle:
        return json.load(handle)


# CHECKING PATH
def root_mismatches(case):
    found = []
    for entry in case["cases"]:
        result = model.signed_root(entry["sample"])
        if result != (entry["root"], entry["magnitude"]):
            found.append(f"root of {entry['sample']}: model {result}, expected {(entry['root'], entry['magnitude'])}")
    return found


def finalize_mismatches(case):
    found = []
    for entry in case["cases"]:
        result = model.finalize(entry["root_sum"], entry["magnitude_sum"], entry["shift"])
        if result != entry["value"]:
            found.append(f"finalize {entry}: model {result}")
    return found


def filter_mismatches(case):
    found = []
    for run in case["runs"]:
        fir = model.Filter(run["coefficients"])
        expected = {(tile, pixel): value for tile, pixel, value in run["expected"]}
        for tile, inputs in enumerate(run["tiles"]):
            values = [0] * model.TILE_PIXELS
            for pixel, value in inputs["values"]:
                values[pixel] = value
            for pixel, value in enumerate(values):
                result = fir.push(pixel, value, inputs["strip_start"])
                wanted = expected.get((tile, pixel), 0)
                if result != wanted:
                    found.append(f"{run['name']}, tile {tile} pixel {pixel}: model {result}, expected {wanted}")
    return found


def mapping_mismatches(case):
    found = []

    def compare(label, result, wanted):
        if result != wanted:
            found.append(f"{label}: model {result}, expected {wanted}")

    for lanes, pass_index, slot, lane, wanted in case["signal_index"]:
        compare(f"signal of lanes {lanes} pass {pass_index} slot {slot} lane {lane}",
                model.signal_index(pass_index, slot, lane, lanes), wanted)
    for lanes, count, wanted in case["passes"]:
        compare(f"passes of {count} signals on {lanes} lanes", model.passes_per_tile(count, lanes), wanted)
    for lanes, count, pass_index, slot, lane, wanted in case["masked"]:
        compare(f"mask at count {count} pass {pass_index} slot {slot} lane {lane}",
                model.lane_masked(pass_index, slot, lane, count, lanes), wanted)
    for half, slot, offset, wanted in case["bank_address"]:
        compare(f"bank address {half} {slot} {offset:#x}", model.bank_address(half, slot, offset), wanted)
    for word, offset, wanted in case["half_word"]:
        compare(f"half-word {word} {offset:#x}", model.select_half_word(int(word, 16), offset), wanted)
    for root_sum, magnitude_sum, word in case["accumulator_word"]:
        compare(f"accumulator word {root_sum} {magnitude_sum}",
                model.pack_accumulator_word(root_sum, magnitude_sum), int(word, 16))
        compare(f"accumulator fields {word}",
                model.unpack_accumulator_word(int(word, 16)), (root_sum, magnitude_sum))
    for tile, pixel, strip_tiles, column, depth in case["image_position"]:
        compare(f"position of tile {tile} pixel {pixel}", model.image_position(tile, pixel, strip_tiles), (column, depth))
    return found


def frame_mismatches(case):
    found = []
    config, windows, offsets = model.load_frame(case)
    beats = model.sample_stream(config, windows)
    words = model.delay_stream(config, offsets)

    if len(beats) != case["beat_count"] or model.beat_count(config) != case["beat_count"]:
        found.append(f"beats: model {len(beats)}, expected {case['beat_count']}")
    if len(words) != case["delay_word_count"] or model.delay_word_count(config) != case["delay_word_count"]:
        found.append(f"delay words: model {len(words)}, expected {case['delay_word_count']}")
    for index, samples in case["expected_beats"]:
        if index >= len(beats) or list(beats[index]) != samples:
            found.append(f"beat {index}: model {beats[index] if index < len(beats) else None}, expected {samples}")
    for index, word in case["expected_delay_words"]:
        if index >= len(words) or words[index] != int(word, 16):
            found.append(f"delay word {index}: expected {word}")

    direct = [model.tile_sums(config, windows[tile], offsets[tile]) for tile in range(config.frame_tiles)]
    streamed = list(model.stream_tile_sums(config, beats, words))
    if direct != streamed:
        found.append("pixel sums from the streams differ from those of the windows")
    for tile, pixel, root_sum, magnitude_sum in case["expected_sums"]:
        if streamed[tile][pixel] != (root_sum, magnitude_sum):
            found.append(f"sums of tile {tile} pixel {pixel}: model {streamed[tile][pixel]}, "
                         f"expected {(root_sum, magnitude_sum)}")

    pixels = model.run_streams(config, beats, words)
    expected = [model.Pixel(value, tuser, bool(tlast)) for tuser, value, tlast in case["expected"]]
    if len(pixels) != len(expected):
        found.append(f"pixel stream: model {len(pixels)} beats, expected {len(expected)}")
    for index, (result, wanted) in enumerate(zip(pixels, expected)):
        if result != wanted:
            found.append(f"pixel {index}: model {tuple(result)}, expected {tuple(wanted)}")
    return found


CHECKS = {
    "root": root_mismatches,
    "finalize": finalize_mismatches,
    "filter": filter_mismatches,
    "mapping": mapping_mismatches,
    "frame": frame_mismatches,
}


def case_mismatches(case):
    return CHECKS[case["kind"]](case)


# HAND-WORKED CASES
@pytest.mark.parametrize("name", CASE_FILES)
def test_case(name):
    case = load_case(name)
    assert "make_model_cases.py" in case["generated"]
    assert case_mismatches(case) == []


def test_cases_are_current(tmp_path):
    generator = CASES / "make_model_cases.py"
    assert generator.is_file(), f"{generator} is missing"
    before = {name: (CASES / name).read_text() for name in CASE_FILES}
    script = tmp_path / "make_model_cases.py"
    script.write_text(generator.read_text())
    subprocess.run([sys.executable, str(script)], check=True, timeout=60)
    for name, text in before.items():
        assert (tmp_path / name).read_text() == text, f"{name} differs from what its generator writes"


# BAD EXPECTED VALUES
def test_bad_root_is_reported():
    case = load_case("model_root.json")
    case["cases"][4]["root"] += 1
    assert any("root of -2" in line for line in case_mismatches(case))


def test_bad_finalize_is_reported():
    case = load_case("model_finalize.json")
    tie = next(entry for entry in case["cases"] if (entry["root_sum"], entry["shift"]) == (3, 0))
    tie["value"] = 5
    assert len(case_mismatches(case)) == 1


def test_bad_filter_is_reported():
    case = load_case("model_strip.json")
    case["runs"][0]["expected"].append([2, 19, 500])
    assert any("tile 2 pixel 19" in line for line in case_mismatches(case))


def test_bad_mapping_is_reported():
    case = load_case("model_mapping.json")
    case["signal_index"][4][-1] = 49
    assert len(case_mismatches(case)) == 1


def test_bad_frame_is_reported():
    case = load_case("model_frame_49.json")
    bad = copy.deepcopy(case)
    bad["expected"][128 + 4 * 17][1] = 32767
    bad["expected_delay_words"][0][1] = "0000000504030201"
    found = case_mismatches(bad)
    assert any(line.startswith("pixel 196:") for line in found)
    assert any(line.startswith("delay word 0:") for line in found)


# ROOT AGAINST AN INDEPENDENT SQUARE ROOT
def test_root_every_sample():
    for sample in range(-32768, 32768):
        magnitude = abs(sample)
        root = math.isqrt(256 * magnitude)
        assert model.signed_root(sample) == (root if sample >= 0 else -root, magnitude)


def test_root_remainder():
    for radicand in (0, 1, 255, 256, 8388607, 8388608, (1 << 24) - 1):
        root, remainder = model.restoring_square_root(radicand)
        assert root == math.isqrt(radicand)
        assert remainder == radicand - root * root


def test_root_range():
    with pytest.raises(ValueError):
        model.signed_root(32768)
    with pytest.raises(ValueError):
        model.restoring_square_root(1 << 24)


# FINALIZE AGAINST EXACT FRACTIONS
def test_finalize_random():
    generator = random.Random(7)
    for _ in range(20000):
        shift = generator.randrange(32)
        root_sum = generator.randint(-model.ROOT_SUM_LIMIT, model.ROOT_SUM_LIMIT) >> generator.randrange(25)
        magnitude_sum = generator.randint(0, model.MAGNITUDE_SUM_LIMIT) >> generator.randrange(28)
        value = root_sum * root_sum - 256 * magnitude_sum
        wanted = max(-32768, min(32767, round(Fraction(value, 2 ** (shift + 1)))))
        assert model.finalize(root_sum, magnitude_sum, shift) == wanted


def test_finalize_ties_at_every_shift():
    # R = 16 k makes v = 256 (k^2 - M), so every shift from 8 on can be given an exact tie.
    for shift in range(8, 32):
        for quotient in range(-8, 8):
            target = (2 * quotient + 1) << (shift - 8)
            if target > 0:
                scale = math.isqrt(target) + 1
                root_sum, magnitude_sum = 16 * scale, scale * scale - target
            else:
                root_sum, magnitude_sum = 0, -target
            assert root_sum * root_sum - 256 * magnitude_sum == (2 * quotient + 1) << shift
            wanted = quotient if quotient % 2 == 0 else quotient + 1
            assert model.finalize(root_sum, magnitude_sum, shift) == wanted


def test_finalize_range():
    with pytest.raises(ValueError):
        model.finalize(model.ROOT_SUM_LIMIT + 1, 0, 0)
    with pytest.raises(ValueError):
        model.finalize(0, model.MAGNITUDE_SUM_LIMIT + 1, 0)
    with pytest.raises(ValueError):
        model.finalize(0, 0, 32)


# SATURATED COUNT
# Sample pairs at SHIFT 3 (divisor 16), one pixel each: samples, R, M, v, rounded quotient, counted.
# The first rounds to exactly -32,768, which saturation leaves unchanged, so it is not counted.
CLAMP_PAIRS = [
    ((33, -31836), -2763, 31869, -524295, -32768, False),      # -32768.4375
    ((32767, 32767), 5792, 65534, 16770560, 1048160, True),
    ((-32678, -33), -2983, 32711, 524273, 32767, False),       # 32767.0625
    ((32767, -32768), 0, 65535, -16776960, -1048560, True),
    ((-32641, 32), -2800, 32673, -524288, -32768, False),      # exactly -32768
    ((-30565, -35), -2891, 30600, 524281, 32768, True),        # 32767.5625, floor 32767
    ((-30258, 35), -2689, 30293, -524287, -32768, False),      # -32767.9375
    ((-32139, 33), -2777, 32172, -524303, -32769, True),       # -32768.9375
    ((0, 0), 0, 0, 0, 0, False),
    ((-32515, -33), -2976, 32548, 524288, 32768, True),        # exactly 32768
]

# Sample triples at SHIFT 8 (divisor 512), where v can be an exact tie at either bound.
CLAMP_TRIPLES = [
    ((32767, -32768, -32763), -2896, 98298, -16777472, -32768, False),   # -32768.5, floor -32769 is odd
    ((101, 26573, 32400), 5648, 59074, 16776960, 32768, True),           # 32767.5, floor 32767 is odd
    ((32767, -32768, 0), 0, 65535, -16776960, -32768, False),            # -32767.5, floor -32768 is even
    ((32767, -32768, -32765), -2896, 98300, -16777984, -32770, True),    # -32769.5, floor -32770 is even
    ((0, 0, 0), 0, 0, 0, 0, False),
    ((101, 26571, 32400), 5648, 59072, 16777472, 32768, True),           # 32768.5, floor 32768 is even
    ((101, 26574, 32400), 5648, 59075, 16776704, 32767, False),          # exactly 32767
    ((-32768, 32767, -32768), -2896, 98303, -16778752, -32771, True),
]


@pytest.mark.parametrize("table, shift", [(CLAMP_PAIRS, 3), (CLAMP_TRIPLES, 8)], ids=["pairs", "triples"])
def test_saturated_cases(table, shift):
    for samples, root_sum, magnitude_sum, value, quotient, counted in table:
        roots = [model.signed_root(sample) for sample in samples]
        assert sum(root for root, _ in roots) == root_sum
        assert sum(magnitude for _, magnitude in roots) == magnitude_sum
        assert root_sum * root_sum - 256 * magnitude_sum == value
        assert model.rounded_quotient(root_sum, magnitude_sum, shift) == quotient
        assert model.finalize(root_sum, magnitude_sum, shift) == max(-32768, min(32767, quotient))
        assert model.finalize_saturates(root_sum, magnitude_sum, shift) == counted


def test_saturated_bounds():
    # (R, M, SHIFT, rounded quotient, counted), at SHIFT 8 around both bounds
    for root_sum, magnitude_sum, shift, quotient, counted in [
        (4096, 2, 8, 32767, False),
        (4096, 1, 8, 32768, True),
        (4096, 0, 8, 32768, True),
        (0, 65536, 8, -32768, False),
        (0, 65537, 8, -32768, False),
        (0, 65538, 8, -32769, True),
        (0, 65539, 8, -32770, True),
    ]:
        assert model.rounded_quotient(root_sum, magnitude_sum, shift) == quotient
        assert model.finalize_saturates(root_sum, magnitude_sum, shift) == counted


# The testbench's frames of these cases: pixel p of tile t reads case (step p + t) mod K in every
# signal while p is below the limit, and the quiet case after it.
def case_frame(table, quiet, shift, tiles, step, limit, coefficients=model.DEFAULT_COEFFICIENTS):
    signals = len(table[0][0])
    config = model.Config(signal_count=signals, shift=shift, frame_tiles=tiles, coefficients=coefficients)
    windows = [[[table[index][0][signal] if index < len(table) else 0 for index in range(128)]
                for signal in range(signals)] for _ in range(tiles)]
    offsets = [[[(step * pixel + tile) % len(table) if pixel < limit else quiet] * signals for pixel in range(128)]
               for tile in range(tiles)]
    return config, windows, offsets


@pytest.mark.parametrize("table, quiet, shift, tiles, step, limit, count", [
    (CLAMP_PAIRS, 8, 3, 3, 1, 101, 151),       # odd cases count: 50 + 51 + 50
    (CLAMP_TRIPLES, 4, 8, 2, 3, 77, 77),       # odd cases count: 38 + 39
    (CLAMP_PAIRS, 8, 3, 1, 1, 3, 1),
    (CLAMP_PAIRS, 8, 3, 1, 1, 65, 32),
    (CLAMP_PAIRS, 8, 3, 1, 1, 128, 64),
    (CLAMP_PAIRS, 8, 3, 2, 1, 127, 127),       # 63 + 64
], ids=["pairs", "triples", "one", "thirty-two", "sixty-four", "two-tiles"])
def test_saturated_frames(table, quiet, shift, tiles, step, limit, count):
    config, windows, offsets = case_frame(table, quiet, shift, tiles, step, limit)
    frame = model.frame_result(config, windows, offsets)
    assert frame.saturated == count
    beats = model.sample_stream(config, windows)
    words = model.delay_stream(config, offsets)
    assert model.stream_result(config, beats, words) == frame


def test_saturated_excludes_filter():
    # Even cases only, none counted, through taps that saturate the filter
    config, windows, offsets = case_frame(CLAMP_PAIRS, 8, 3, 1, 2, 128, coefficients=(0x7FFF,) * 8)
    frame = model.frame_result(config, windows, offsets)
    assert frame.saturated == 0
    assert {pixel.tdata for pixel in frame.pixels} >= {-32768, 32767}


def test_saturated_frame_at_the_tile_limit():
    # Samples of 2,048 or more in magnitude have roots of 724 or more, so |v| exceeds 1,000,000 whatever the
    # signs, twice 16 * 32,768.
    generator = random.Random(5)
    config = model.Config(signal_count=2, shift=3, strip_tiles=64, frame_tiles=model.MAX_TILES)
    windows = [[[generator.choice((-1, 1)) * generator.randint(2048, 32767) for _ in range(128)] for _ in range(2)]
               for _ in range(config.frame_tiles)]
    offsets = [[[generator.randrange(256) for _ in range(2)] for _ in range(128)] for _ in range(config.frame_tiles)]
    frame = model.frame_result(config, windows, offsets)
    assert frame.saturated == 65536
    assert {pixel.tdata for pixel in frame.pixels} >= {-32768, 32767}


def test_saturated_count_of_one_signal_is_zero():
    # With one signal v = r^2 - 256 m lies between -2 r and 0, so nothing saturates.
    for sample in (-32768, -32767, -1, 0, 1, 32767):
        root, magnitude = model.signed_root(sample)
        for shift in (0, 31):
            assert not model.finalize_saturates(root, magnitude, shift)


# FILTER AGAINST A DIRECT CONVOLUTION
def test_filter_random():
    generator = random.Random(11)
    coefficients = [generator.randint(-32768, 32767) for _ in range(8)]
    taps = coefficients + coefficients[-2::-1]
    strip_tiles = 3
    columns = [[] for _ in range(4)]
    fir = model.Filter(coefficients)
    for tile in range(7):
        strip_start = tile % strip_tiles == 0
        if strip_start:
            columns = [[] for _ in range(4)]
        for pixel in range(128):
            value = generator.randint(-32768, 32767)
            column = columns[pixel % 4]
            column.append(value)
            depth = len(column) - 1
            total = sum(taps[j] * column[depth - j] for j in range(15) if depth - j >= 0)
            assert -(1 << 34) <= total < (1 << 34)
            wanted = max(-32768, min(32767, math.floor(Fraction(total + 8192, 16384))))
            assert fir.push(pixel, value, strip_start) == wanted


# STREAMS AGAINST DIRECT SUMS
def random_frame(generator, lanes, signal_count, frame_tiles, strip_tiles):
    config = model.Config(signal_count=signal_count, shift=generator.randrange(32), strip_tiles=strip_tiles,
                          frame_tiles=frame_tiles, lanes=lanes,
                          coefficients=tuple(generator.randint(-8192, 8192) for _ in range(8)))
    windows = [[[generator.randint(-32768, 32767) for _ in range(128)] for _ in range(signal_count)]
               for _ in range(frame_tiles)]
    offsets = [[[generator.randrange(256) for _ in range(signal_count)] for _ in range(128)]
               for _ in range(frame_tiles)]
    return config, windows, offsets


@pytest.mark.parametrize("lanes, signal_count, frame_tiles, strip_tiles", [
    (6, 1, 2, 1),
    (6, 47, 1, 1),
    (6, 48, 3, 2),
    (6, 49, 2, 2),
    (6, 97, 2, 1),
    (4, 33, 2, 2),
    (5, 81, 3, 3),
    (7, 57, 2, 1),
    (6, 4093, 1, 1),
])
def test_streams_match_windows(lanes, signal_count, frame_tiles, strip_tiles):
    generator = random.Random(signal_count * 10 + lanes)
    config, windows, offsets = random_frame(generator, lanes, signal_count, frame_tiles, strip_tiles)
    beats = model.sample_stream(config, windows)
    words = model.delay_stream(config, offsets)
    assert len(beats) == 16 * signal_count * frame_tiles
    assert len(words) == 1024 * config.passes * frame_tiles
    assert model.stream_result(config, beats, words) == model.frame_result(config, windows, offsets)


def test_packed_streams_match():
    generator = random.Random(3)
    config, windows, offsets = random_frame(generator, 6, 50, 1, 1)
    beats = model.sample_stream(config, windows)
    words = model.delay_stream(config, offsets)
    packed = [model.pack_beat(beat) for beat in beats]
    assert [model.unpack_beat(word) for word in packed] == beats
    assert model.run_streams(config, packed, words) == model.run_streams(config, beats, words)


def test_short_and_long_streams_fail():
    case = load_case("model_frame_49.json")
    config, windows, offsets = model.load_frame(case)
    beats = model.sample_stream(config, windows)
    words = model.delay_stream(config, offsets)
    with pytest.raises(model.ModelError, match="sample stream ends"):
        model.run_streams(config, beats[:-1], words)
    with pytest.raises(model.ModelError, match="delay stream ends"):
        model.run_streams(config, beats, words[:-1])
    with pytest.raises(model.ModelError, match="sample stream is longer"):
        model.run_streams(config, beats + beats[:1], words)
    with pytest.raises(model.ModelError, match="delay stream is longer"):
        model.run_streams(config, beats, words + [0])


def test_misordered_stream_changes_pixels():
    # Sending tile 1's last pass ahead of its first pairs the windows with the wrong offsets.
    case = load_case("model_frame_49.json")
    config, windows, offsets = model.load_frame(case)
    beats = model.sample_stream(config, windows)
    words = model.delay_stream(config, offsets)
    swapped = beats[:784] + beats[1552:1568] + beats[784:1552] + beats[1568:]
    pixels = model.run_streams(config, swapped, words)
    expected = [model.Pixel(value, tuser, bool(tlast)) for tuser, value, tlast in case["expected"]]
    assert pixels[:128] == expected[:128]
    assert pixels[128:256] != expected[128:256]


def test_config_range():
    for settings in ({"signal_count": 0}, {"signal_count": 4097}, {"shift": 32}, {"frame_tiles": 0},
                     {"strip_tiles": 513}, {"coefficients": (0,) * 7}):
        with pytest.raises(ValueError):
            model.Config(**settings)
    assert model.Config(coefficients=(0xFFFF,) * 8).coefficients == (-1,) * 8


# COMMAND LINE
def test_command_line(tmp_path):
    case = load_case("model_frame_49.json")
    samples = tmp_path / "samples.hex"
    delays = tmp_path / "delays.hex"
    result = subprocess.run(
        [sys.executable, str(MODEL), str(CASES / "model_frame_49.json"), "--samples", str(samples), "--delays", str(delays)],
        capture_output=True, text=True, timeout=120, check=True)
    lines = result.stdout.splitlines()
    assert lines == [f"{tuser} {value} {int(tlast)}" for tuser, value, tlast in case["expected"]]
    assert lines[0] == "0 0 0"
    assert lines[127] == "127 -384 1"

    beat_lines = samples.read_text().splitlines()
    word_lines = delays.read_text().splitlines()
    assert len(beat_lines) == 2352
    assert beat_lines[0] == "00000000000000000000000000000002"
    assert beat_lines[49] == "000000000000000000000000fffe0000"
    assert len(word_lines) == 6144
    assert word_lines[0] == "0000050403020100"

    hexadecimal = subprocess.run([sys.executable, str(MODEL), str(CASES / "model_frame_49.json"), "--hex"],
                                 capture_output=True, text=True, timeout=120, check=True)
    assert hexadecimal.stdout.splitlines()[255] == "00ff fa00 1"

    counted = subprocess.run([sys.executable, str(MODEL), str(CASES / "model_frame_49.json"), "--saturated"],
                             capture_output=True, text=True, timeout=120, check=True)
    config, windows, offsets = model.load_frame(case)
    assert counted.stdout.splitlines()[:-1] == lines
    assert counted.stdout.splitlines()[-1] == f"saturated {model.frame_result(config, windows, offsets).saturated}"


def test_command_line_refuses_other_kinds():
    result = subprocess.run([sys.executable, str(MODEL), str(CASES / "model_root.json")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "does not describe a frame" in result.stderr
