import argparse
import functools
import json
import sys
from dataclasses import dataclass
from typing import NamedTuple

# SIZES
LANES = 6
MAX_LANES = 8
SLOTS = 8
WINDOW_SAMPLES = 128
BEAT_SAMPLES = 8
WINDOW_BEATS = WINDOW_SAMPLES // BEAT_SAMPLES
BANK_WORDS = 1024
TILE_PIXELS = 128
TILE_COLUMNS = 4
TILE_DEPTHS = 32
ACCUMULATOR_WORDS = 2 * TILE_PIXELS
ROOT_ITERATIONS = 12
FILTER_TAPS = 15
FILTER_FRACTION_BITS = 14
MAX_SIGNALS = 4096
MAX_TILES = 512
MAX_SHIFT = 31
ROOT_LIMIT = 2896
ROOT_SUM_LIMIT = MAX_SIGNALS * ROOT_LIMIT         # 11,862,016, below 2^24
MAGNITUDE_SUM_LIMIT = MAX_SIGNALS * 32768         # 2^27
ROOT_SUM_BITS = 25
MAGNITUDE_SUM_BITS = 28
FINALIZE_BITS = 48
DEFAULT_COEFFICIENTS = (0, 0, 0, 0, 0, 0, 0, 0x4000)


class ModelError(Exception):
    pass


# TWO'S COMPLEMENT
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed16(value):
    return signed(value, 16)


def saturate16(value):
    return max(-32768, min(32767, value))


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# CONFIGURATION
@dataclass(frozen=True)
class Config:
    signal_count: int = MAX_SIGNALS
    shift: int = 0
    strip_tiles: int = 1
    frame_tiles: int = 1
    coefficients: tuple = DEFAULT_COEFFICIENTS
    lanes: int = LANES

    def __post_init__(self):
        if not 1 <= self.lanes <= MAX_LANES:
            raise ValueError(f"lanes {self.lanes} outside 1 to {MAX_LANES}")
        if not 1 <= self.signal_count <= MAX_SIGNALS:
            raise ValueError(f"signal count {self.signal_count} outside 1 to {MAX_SIGNALS}")
        if not 0 <= self.shift <= MAX_SHIFT:
            raise ValueError(f"shift {self.shift} outside 0 to {MAX_SHIFT}")
        if not 1 <= self.strip_tiles <= MAX_TILES:
            raise ValueError(f"strip tiles {self.strip_tiles} outside 1 to {MAX_TILES}")
        if not 1 <= self.frame_tiles <= MAX_TILES:
            raise ValueError(f"frame tiles {self.frame_tiles} outside 1 to {MAX_TILES}")
        coefficients = tuple(self.coefficients)
        if len(coefficients) != 8:
            raise ValueError("eight coefficients are needed")
        for value in coefficients:
            if not -32768 <= value <= 0xFFFF:
                raise ValueError(f"coefficient {value} is not a 16-bit value")
        object.__setattr__(self, "coefficients", tuple(signed16(value) for value in coefficients))

    @property
    def passes(self):
        return passes_per_tile(self.signal_count, self.lanes)

    def strip_start(self, tile):
        return tile % self.strip_tiles == 0


# SIGNED ROOT
def restoring_square_root(radicand, iterations=ROOT_ITERATIONS):
    if not 0 <= radicand < 1 << (2 * iterations):
        raise ValueError(f"radicand {radicand} needs more than {2 * iterations} bits")
    root = 0
    remainder = 0
    for step in range(iterations):
        pair = (radicand >> (2 * (iterations - 1 - step))) & 3
        remainder = (remainder << 2) | pair
        trial = (root << 2) | 1
        if remainder >= trial:
            remainder -= trial
            root = (root << 1) | 1
        else:
            root <<= 1
    return root, remainder


@functools.lru_cache(maxsize=None)
def signed_root(sample):
    if not -32768 <= sample <= 32767:
        raise ValueError(f"sample {sample} is not a signed 16-bit value")
    magnitude = abs(sample)
    root, _ = restoring_square_root(magnitude << 8)
    if sample < 0:
        root = -root
    return root, magnitude


# SIGNAL MAPPING
def passes_per_tile(signal_count, lanes=LANES):
    return -(-signal_count // (SLOTS * lanes))


def signal_index(pass_index, slot, lane, lanes=LANES):
    return SLOTS * lanes * pass_index + lanes * slot + lane


def lane_masked(pass_index, slot, lane, signal_count, lanes=LANES):
    return signal_index(pass_index, slot, lane, lanes) >= signal_count


def slot_lanes(pass_index, slot, signal_count, lanes=LANES):
    return [lane for lane in range(lanes) if not lane_masked(pass_index, slot, lane, signal_count, lanes)]


# PIXEL ORDER
def pixel_column(pixel):
    return pixel % TILE_COLUMNS


def pixel_depth(pixel):
    return pixel // TILE_COLUMNS


def image_position(tile, pixel, strip_tiles):
    column = TILE_COLUMNS * (tile // strip_tiles) + pixel_column(pixel)
    depth = TILE_DEPTHS * (tile % strip_tiles) + pixel_depth(pixel)
    return column, depth


def pixel_tuser(tile, pixel):
    return TILE_PIXELS * tile + pixel


# BANK AND ACCUMULATOR WORDS
def bank_address(half, slot, offset):
    return (half << 9) | (slot << 6) | ((offset & 0x7F) >> 1)


def pack_bank_word(lower, upper):
    return ((upper & 0xFFFF) << 16) | (lower & 0xFFFF)


def select_half_word(word, offset):
    if offset & 1:
        return signed16(word >> 16)
    return signed16(word)


def pack_accumulator_word(root_sum, magnitude_sum):
    if not fits_signed(root_sum, ROOT_SUM_BITS):
        raise ModelError(f"root sum {root_sum} overflows {ROOT_SUM_BITS} bits")
    if not 0 <= magnitude_sum < 1 << MAGNITUDE_SUM_BITS:
        raise ModelError(f"magnitude sum {magnitude_sum} overflows {MAGNITUDE_SUM_BITS} bits")
    return (magnitude_sum << ROOT_SUM_BITS) | (root_sum & ((1 << ROOT_SUM_BITS) - 1))


def unpack_accumulator_word(word):
    root_sum = signed(word, ROOT_SUM_BITS)
    magnitude_sum = (word >> ROOT_SUM_BITS) & ((1 << MAGNITUDE_SUM_BITS) - 1)
    return root_sum, magnitude_sum


# FINALIZE
def rounded_quotient(root_sum, magnitude_sum, shift):
    if not -ROOT_SUM_LIMIT <= root_sum <= ROOT_SUM_LIMIT:
        raise ValueError(f"root sum {root_sum} outside +-{ROOT_SUM_LIMIT}")
    if not 0 <= magnitude_sum <= MAGNITUDE_SUM_LIMIT:
        raise ValueError(f"magnitude sum {magnitude_sum} outside 0 to {MAGNITUDE_SUM_LIMIT}")
    if not 0 <= shift <= MAX_SHIFT:
        raise ValueError(f"shift {shift} outside 0 to {MAX_SHIFT}")
    value = root_sum * root_sum - 256 * magnitude_sum
    if not fits_signed(value, FINALIZE_BITS):
        raise ModelError(f"finalize value {value} overflows {FINALIZE_BITS} bits")

    # Halving and shift form one division by 2^(shift + 1), so it rounds once.
    divisor_bits = shift + 1
    quotient = value >> divisor_bits
    remainder = value - (quotient << divisor_bits)
    half = 1 << shift
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def finalize(root_sum, magnitude_sum, shift):
    return saturate16(rounded_quotient(root_sum, magnitude_sum, shift))


# A pixel counts in SATURATED where saturation changes its rounded quotient, so a
# quotient of exactly -32,768 does not count.
def finalize_saturates(root_sum, magnitude_sum, shift):
    quotient = rounded_quotient(root_sum, magnitude_sum, shift)
    return saturate16(quotient) != quotient


# FILTER
def filter_taps(coefficients):
    centre = [signed16(value) for value in coefficients]
    return centre + centre[-2::-1]


class Filter:
    def __init__(self, coefficients=DEFAULT_COEFFICIENTS):
        self.taps = filter_taps(coefficients)
        self.clear()

    def clear(self):
        self.history = [[0] * (FILTER_TAPS - 1) for _ in range(TILE_COLUMNS)]

    def push(self, pixel, value, strip_start=False):
        if strip_start and pixel == 0:
            self.clear()
        column = pixel_column(pixel)
        samples = [value] + self.history[column]
        self.history[column] = samples[:-1]
        total = sum(tap * sample for tap, sample in zip(self.taps, samples))
        rounded = (total + (1 << (FILTER_FRACTION_BITS - 1))) >> FILTER_FRACTION_BITS
        return saturate16(rounded)


# STREAMS
def pack_beat(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0xFFFF) << (16 * index)
    return word


def unpack_beat(word):
    return tuple(signed16(word >> (16 * index)) for index in range(BEAT_SAMPLES))


def sample_stream(config, windows):
    beats = []
    for tile in range(config.frame_tiles):
        for pass_index in range(config.passes):
            for slot in range(SLOTS):
                lanes = slot_lanes(pass_index, slot, config.signal_count, config.lanes)
                signals = [signal_index(pass_index, slot, lane, config.lanes) for lane in lanes]
                for beat in range(WINDOW_BEATS):
                    first = BEAT_SAMPLES * beat
                    for signal in signals:
                        beats.append(tuple(windows[tile][signal][first:first + BEAT_SAMPLES]))
    return beats


def delay_stream(config, offsets):
    # Bytes of masked lanes and of lanes beyond the lane count are sent as zero.
    words = []
    for tile in range(config.frame_tiles):
        for pass_index in range(config.passes):
            for pixel in range(TILE_PIXELS):
                row = offsets[tile][pixel]
                for slot in range(SLOTS):
                    word = 0
                    for lane in slot_lanes(pass_index, slot, config.signal_count, config.lanes):
                        signal = signal_index(pass_index, slot, lane, config.lanes)
                        word |= (row[signal] & 0xFF) << (8 * lane)
                    words.append(word)
    return words


def beat_count(config):
    return WINDOW_BEATS * config.signal_count * config.frame_tiles


def delay_word_count(config):
    return TILE_PIXELS * SLOTS * config.passes * config.frame_tiles


# PIXEL SUMS FROM WINDOWS AND OFFSETS
def tile_sums(config, tile_windows, tile_offsets):
    sums = []
    for pixel in range(TILE_PIXELS):
        root_sum = 0
        magnitude_sum = 0
        row = tile_offsets[pixel]
        for signal in range(config.signal_count):
            root, magnitude = signed_root(tile_windows[signal][row[signal] & 0x7F])
            root_sum += root
            magnitude_sum += magnitude
        sums.append((root_sum, magnitude_sum))
    return sums


# PIXEL SUMS FROM THE STREAMS
def stream_tile_sums(config, beats, words):
    beats = iter(beats)
    words = iter(words)
    lanes = config.lanes
    passes = config.passes

    banks = [[0] * BANK_WORDS for _ in range(lanes)]
    accumulator = [None] * ACCUMULATOR_WORDS

    for tile in range(config.frame_tiles):
        buffer = tile % 2
        for pass_index in range(passes):
            half = (tile * passes + pass_index) % 2

            # FILL
            for slot in range(SLOTS):
                filled = slot_lanes(pass_index, slot, config.signal_count, lanes)
                for beat in range(WINDOW_BEATS):
                    for lane in filled:
                        samples = _next_beat(beats, tile, pass_index)
                        for pair in range(BEAT_SAMPLES // 2):
                            offset = BEAT_SAMPLES * beat + 2 * pair
                            word = pack_bank_word(samples[2 * pair], samples[2 * pair + 1])
                            banks[lane][bank_address(half, slot, offset)] = word

            # READ AND ACCUMULATE
            for pixel in range(TILE_PIXELS):
                root_sum = 0
                magnitude_sum = 0
                for slot in range(SLOTS):
                    word = _next_word(words, tile, pass_index)
                    for lane in slot_lanes(pass_index, slot, config.signal_count, lanes):
                        offset = (word >> (8 * lane)) & 0x7F
                        sample = select_half_word(banks[lane][bank_address(half, slot, offset)], offset)
                        root, magnitude = signed_root(sample)
                        root_sum += root
                        magnitude_sum += magnitude
                address = TILE_PIXELS * buffer + pixel
                if pass_index > 0:
                    previous_root, previous_magnitude = unpack_accumulator_word(accumulator[address])
                    root_sum += previous_root
                    magnitude_sum += previous_magnitude
                accumulator[address] = pack_accumulator_word(root_sum, magnitude_sum)

        # DRAIN
        yield [unpack_accumulator_word(accumulator[TILE_PIXELS * buffer + pixel]) for pixel in range(TILE_PIXELS)]

    if next(beats, None) is not None:
        raise ModelError(f"sample stream is longer than the frame's {beat_count(config)} beats")
    if next(words, None) is not None:
        raise ModelError(f"delay stream is longer than the frame's {delay_word_count(config)} words")


def _next_beat(beats, tile, pass_index):
    beat = next(beats, None)
    if beat is None:
        raise ModelError(f"sample stream ends in pass {pass_index} of tile {tile}")
    if isinstance(beat, int):
        return unpack_beat(beat)
    if len(beat) != BEAT_SAMPLES:
        raise ModelError(f"beat of {len(beat)} samples")
    return beat


def _next_word(words, tile, pass_index):
    word = next(words, None)
    if word is None:
        raise ModelError(f"delay stream ends in pass {pass_index} of tile {tile}")
    return word


# PIXEL STREAM
class Pixel(NamedTuple):
    tdata: int
    tuser: int
    tlast: bool


class Frame(NamedTuple):
    pixels: list
    saturated: int


def output_frame(config, sums_by_tile):
    pixels = []
    saturated = 0
    fir = Filter(config.coefficients)
    for tile, sums in enumerate(sums_by_tile):
        strip_start = config.strip_start(tile)
        for pixel, (root_sum, magnitude_sum) in enumerate(sums):
            quotient = rounded_quotient(root_sum, magnitude_sum, config.shift)
            value = saturate16(quotient)
            if value != quotient:
                saturated += 1
            filtered = fir.push(pixel, value, strip_start)
            pixels.append(Pixel(filtered, pixel_tuser(tile, pixel), pixel == TILE_PIXELS - 1))
    return Frame(pixels, saturated)


def output_pixels(config, sums_by_tile):
    return output_frame(config, sums_by_tile).pixels


def frame_result(config, windows, offsets):
    sums_by_tile = (tile_sums(config, windows[tile], offsets[tile]) for tile in range(config.frame_tiles))
    return output_frame(config, sums_by_tile)


def frame_pixels(config, windows, offsets):
    return frame_result(config, windows, offsets).pixels


def stream_result(config, beats, words):
    return output_frame(config, stream_tile_sums(config, beats, words))


def run_streams(config, beats, words):
    return stream_result(config, beats, words).pixels


# CASE FILES
def load_frame(description):
    config = Config(
        signal_count=description.get("signal_count", MAX_SIGNALS),
        shift=description.get("shift", 0),
        strip_tiles=description.get("strip_tiles", 1),
        frame_tiles=description.get("frame_tiles", 1),
        coefficients=tuple(description.get("coefficients", DEFAULT_COEFFICIENTS)),
        lanes=description.get("lanes", LANES),
    )
    windows = [_load_windows(config, entry) for entry in _per_tile(config, description["windows"], dict)]
    offsets = [_load_offsets(config, table) for table in _per_tile(config, description["offsets"], list, str)]
    return config, windows, offsets


def _per_tile(config, entries, kind, element=None):
    # A single entry, rather than a list of one per tile, stands for every tile.
    single = isinstance(entries, kind) and (element is None or (entries and isinstance(entries[0], element)))
    if single:
        return [entries] * config.frame_tiles
    if len(entries) != config.frame_tiles:
        raise ModelError(f"{len(entries)} tile entries for {config.frame_tiles} tiles")
    return entries


def _load_windows(config, entry):
    default = entry.get("default", 0)
    windows = [[default] * WINDOW_SAMPLES for _ in range(config.signal_count)]
    for signal, index, value in entry.get("samples", []):
        if not -32768 <= value <= 32767:
            raise ModelError(f"sample {value} of signal {signal} is not a signed 16-bit value")
        windows[signal][index] = value
    return windows


def _load_offsets(config, table):
    if len(table) != TILE_PIXELS:
        raise ModelError(f"offset table has {len(table)} rows, not {TILE_PIXELS}")
    rows = []
    for pixel, text in enumerate(table):
        row = bytes.fromhex(text)
        if len(row) != config.signal_count:
            raise ModelError(f"pixel {pixel} has {len(row)} offsets for {config.signal_count} signals")
        rows.append(list(row))
    return rows


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the pixel stream of a frame described by a JSON case file.")
    parser.add_argument("case", help="frame case file")
    parser.add_argument("--hex", action="store_true", help="print TUSER and TDATA as four hex digits")
    parser.add_argument("--samples", metavar="FILE", help="write the sample stream, one 128-bit beat in hex a line")
    parser.add_argument("--delays", metavar="FILE", help="write the delay stream, one 64-bit word in hex a line")
    parser.add_argument("--saturated", action="store_true", help="end with the frame's SATURATED count")
    arguments = parser.parse_args(argv)

    with open(arguments.case) as handle:
        description = json.load(handle)
    if description.get("kind") != "frame":
        parser.error(f"{arguments.case} does not describe a frame")
    try:
        config, windows, offsets = load_frame(description)
    except (ModelError, ValueError, KeyError) as error:
        parser.error(f"{arguments.case}: {error}")

    beats = sample_stream(config, windows)
    words = delay_stream(config, offsets)
    if arguments.samples:
        with open(arguments.samples, "w") as handle:
            handle.writelines(f"{pack_beat(beat):032x}\n" for beat in beats)
    if arguments.delays:
        with open(arguments.delays, "w") as handle:
            handle.writelines(f"{word:016x}\n" for word in words)

    frame = stream_result(config, beats, words)
    for pixel in frame.pixels:
        if arguments.hex:
            print(f"{pixel.tuser:04x} {pixel.tdata & 0xFFFF:04x} {int(pixel.tlast)}")
        else:
            print(f"{pixel.tuser} {pixel.tdata} {int(pixel.tlast)}")
    if arguments.saturated:
        print(f"saturated {frame.saturated}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
