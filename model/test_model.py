import random
import unittest

import decoder
import encoder
import make_cases
import ofmt_format as fmt
from encoder import TilePlan


def random_tile(rng, depth, spread):
    largest = (1 << depth) - 1
    samples = {}
    for name in fmt.COMPONENTS:
        width, height = fmt.COMPONENT_SHAPE[name]
        level = rng.randint(0, largest)
        values = []
        for _ in range(width * height):
            level = min(max(level + rng.randint(-spread, spread), 0), largest)
            values.append(level)
        samples[name] = values
    return samples


def tile_header(code, length=None):
    if length is None:
        length = code.beats() - 1
    return encoder.pack_header(0, length, code)


def decode_code(code, depth, length=None):
    return decoder.decode_payload(tile_header(code, length), code.writer.value, depth)


def small_frame(width, height, depth, fill):
    frame = encoder.Frame(width, height, depth)
    for y in range(height):
        for x in range(width):
            frame.y[y][x] = fill("y", x, y)
    for c in range(height // 2):
        for cx in range(width // 2):
            frame.cb[c][cx] = fill("cb", cx, c)
            frame.cr[c][cx] = fill("cr", cx, c)
    return frame


def column_fill(luma, cb, cr):
    def fill(name, x, y):
        if name == "y":
            return luma
        return {"cb": cb, "cr": cr}[name][y]

    return fill


def run_frame(frame, plan_for, out_10bit, alpha, crop=None, errors=()):
    rng = random.Random(5)
    memory = encoder.MemoryImage(0)
    allocator = encoder.PayloadAllocator(0x10000)
    records = encoder.encode_frame(frame, memory, 0x1000, 0x10000, allocator, plan_for, rng)
    registers = encoder.frame_registers(frame, 0x1000, 0x10000, out_10bit, alpha, crop)
    result = decoder.decode_frame(decoder.Memory(memory.words, 0, errors), dict(registers))
    return result, records


def first_pixels(result, beats_per_line):
    return [data & 0xFFFFFFFF for flags, data in result.beats[::beats_per_line]]


class RoundTrip(unittest.TestCase):
    def check_tiles(self, depth, mode):
        rng = random.Random(depth * 10 + len(mode))
        checked = 0
        for spread in (0, 1, 3, 12, 40, 1 << depth):
            samples = random_tile(rng, depth, spread)
            code = encoder.choose_code(samples, depth, mode, None)
            if code.beats() > fmt.MAX_PAYLOAD_BEATS:
                continue
            self.assertEqual(decode_code(code, depth), samples)
            checked += 1
        self.assertGreaterEqual(checked, 4)

    def test_raw_8(self):
        self.check_tiles(8, "raw")

    def test_raw_10(self):
        self.check_tiles(10, "raw")

    def test_predicted_8(self):
        self.check_tiles(8, "predicted")

    def test_predicted_10(self):
        self.check_tiles(10, "predicted")

    def test_escapes(self):
        rng = random.Random(7)
        for depth in (8, 10):
            samples = random_tile(rng, depth, 2)
            samples["y"][5] = 0
            samples["y"][6] = (1 << depth) - 1
            code = encoder.encode_predicted(samples, depth, {"y": 1, "cb": 1, "cr": 1})
            self.assertGreater(code.escapes, 0)
            self.assertLessEqual(code.beats(), fmt.MAX_PAYLOAD_BEATS)
            self.assertEqual(decode_code(code, depth), samples)

    def test_frame_samples(self):
        rng = random.Random(11)
        frame = small_frame(128, 8, 10, lambda name, x, y: rng.randint(300, 700))
        result, records = run_frame(frame, make_cases.mixed, 1, 0)
        self.assertEqual(result.status, 0)
        for number, (flags, data) in enumerate(result.beats):
            y = number // 16
            x0 = 8 * (number % 16)
            for i in range(8):
                word = (data >> (32 * i)) & 0xFFFFFFFF
                self.assertEqual((word >> 10) & 0x3FF, frame.y[y][x0 + i])
                if y % 2:
                    self.assertEqual(word & 0x3FF, frame.cb[y // 2][(x0 + i) // 2])
                    self.assertEqual((word >> 20) & 0x3FF, frame.cr[y // 2][(x0 + i) // 2])


class Faults(unittest.TestCase):
    def setUp(self):
        rng = random.Random(3)
        self.samples = random_tile(rng, 10, 30)
        self.code = encoder.encode_predicted(self.samples, 10, encoder.best_ks(self.samples, 10))
        self.header = tile_header(self.code)

    def test_good_header(self):
        self.assertIsNone(decoder.header_fault(self.header, 10))

    def test_reserved_bits(self):
        for bit in [35] + list(range(48, 64)):
            self.assertEqual(decoder.header_fault(self.header | (1 << bit), 10), "reserved")

    def test_raw_length(self):
        raw = encoder.encode_raw(self.samples, 10)
        for length in range(4):
            fault = decoder.header_fault(tile_header(raw, length), 10)
            self.assertEqual(fault, None if length == 3 else "raw_length")
            fault = decoder.header_fault(tile_header(raw, length), 8)
            self.assertEqual(fault, None if length == 2 else "raw_length")

    def test_raw_ignores_k(self):
        raw = encoder.encode_raw(self.samples, 8, {"y": 15, "cb": 15, "cr": 15})
        self.assertIsNone(decoder.header_fault(tile_header(raw, 2), 8))

    def test_k_range(self):
        for field in (fmt.FIELD_K_Y, fmt.FIELD_K_CB, fmt.FIELD_K_CR):
            self.assertIsNone(decoder.header_fault(fmt.set_field(self.header, field, 9), 10))
            self.assertEqual(decoder.header_fault(fmt.set_field(self.header, field, 10), 10), "k_range")
            self.assertIsNone(decoder.header_fault(fmt.set_field(self.header, field, 7), 8))
            self.assertEqual(decoder.header_fault(fmt.set_field(self.header, field, 8), 8), "k_range")

    def test_overrun_short(self):
        self.assertGreaterEqual(self.code.beats(), 2)
        with self.assertRaises(decoder.PayloadOverrun):
            decode_code(self.code, 10, self.code.beats() - 2)

    def test_overrun_zero(self):
        header = encoder.pack_header(0, 0, self.code)
        with self.assertRaises(decoder.PayloadOverrun):
            decoder.decode_payload(header, 0, 10)

    def test_exact_fit(self):
        code = exact_fit_code(512)
        self.assertEqual(code.bits(), 512)
        self.assertEqual(len(decode_code(code, 10, 1)["y"]), 64)
        with self.assertRaises(decoder.PayloadOverrun):
            decode_code(code, 10, 0)

    def test_frame_errors(self):
        specials = {
            (0, 0): TilePlan(corrupt=("reserved_bit", 35)),
            (1, 0): TilePlan(corrupt=("overrun_zero",)),
            (5, 1): TilePlan(mode="raw"),
        }
        frame = small_frame(128, 8, 10, lambda name, x, y: 400 + 3 * x + y)
        rng = random.Random(2)
        memory = encoder.MemoryImage(0)
        allocator = encoder.PayloadAllocator(0x10000)
        records = encoder.encode_frame(frame, memory, 0x1000, 0x10000, allocator,
                                       make_cases.plans(specials), rng)
        registers = dict(encoder.frame_registers(frame, 0x1000, 0x10000, 1, 0))
        payload_word = fmt.word_index(records[(5, 1)].payload_beat_address(2))
        header_word = fmt.word_index(records[(4, 0)].header_address)
        errors = [payload_word, header_word]
        result = decoder.decode_frame(decoder.Memory(memory.words, 0, errors), registers)
        self.assertEqual(result.outcomes[(0, 0)], "header")
        self.assertEqual(result.outcomes[(1, 0)], "payload")
        self.assertEqual(result.outcomes[(5, 1)], "axi")
        self.assertEqual([result.outcomes[(tx, 0)] for tx in range(4, 8)], ["axi"] * 4)
        self.assertEqual(result.status, fmt.ERR_HEADER | fmt.ERR_PAYLOAD | fmt.ERR_AXI)
        self.assertEqual(result.planes.y[0][0], 512)
        self.assertEqual(result.planes.cr[3][5 * 8], 512)

    def test_outside_window(self):
        frame = small_frame(64, 4, 8, lambda name, x, y: 10)
        rng = random.Random(2)
        memory = encoder.MemoryImage(0)
        encoder.encode_frame(frame, memory, 0x1000, 0x10000, encoder.PayloadAllocator(0x10000),
                             make_cases.plans(), rng)
        registers = dict(encoder.frame_registers(frame, 0x1000, 0x10000, 0, 0))
        registers[fmt.REG_HDR_BASE_HI] = 1
        result = decoder.decode_frame(decoder.Memory(memory.words, 0), registers)
        self.assertEqual(result.status, fmt.ERR_AXI)


def exact_fit_code(target):
    """A predicted 10-bit tile of exactly target bits, found by changing its last luma sample."""
    rng = random.Random(17)
    while True:
        samples = random_tile(rng, 10, 12)
        ks = encoder.best_ks(samples, 10)
        for value in range(1024):
            samples["y"][63] = value
            code = encoder.encode_predicted(samples, 10, ks)
            if code.bits() == target:
                return code


class Upsample(unittest.TestCase):
    def test_8_to_10(self):
        # Chroma lines 0..3 at pixel pair 0: Cb 10, 21, 40, 41 and Cr 200, 201, 100, 255; Y 100; ALPHA 0x3FF.
        cb = [10, 21, 40, 41]
        cr = [200, 201, 100, 255]
        frame = small_frame(64, 8, 8, column_fill(100, cb, cr))
        result, records = run_frame(frame, make_cases.alternate, 1, 0x3FF)
        typed = [0xF2064028, 0xF2064028, 0xF2464040, 0xF2464054,
                 0xE5C6407C, 0xD90640A0, 0xEC8640A4, 0xFFC640A4]
        self.assertEqual(first_pixels(result, 8), typed)

    def test_10_to_8(self):
        # Chroma lines 0..1: Cb 1000, 1003 and Cr 0, 5; Y 1000; ALPHA 0x0FF.
        cb = [1000, 1003]
        cr = [0, 5]
        frame = small_frame(64, 4, 10, column_fill(1000, cb, cr))
        result, records = run_frame(frame, make_cases.alternate, 0, 0x0FF)
        typed = [0x3F00FAFA, 0x3F00FAFA, 0x3F01FAFB, 0x3F01FAFB]
        self.assertEqual(first_pixels(result, 8), typed)

    def test_crop_top_needs_row_above(self):
        frame = small_frame(64, 16, 8, lambda name, x, y: 8 * y + x % 8)
        result, records = run_frame(frame, make_cases.mixed, 0, 0, crop=(8, 24, 8, 10))
        self.assertEqual(len(result.beats), 4)
        self.assertEqual([flags for flags, data in result.beats], [6, 1, 0, 1])
        self.assertNotIn((0, 0), result.outcomes)
        self.assertIn((0, 1), result.outcomes)
        # Line 8 averages chroma lines 3 and 4 (28 and 36 at chroma column 4).
        self.assertEqual(result.beats[0][1] & 0xFF, 32)


class FullScale(unittest.TestCase):
    def test_typed_table(self):
        memory, frame, registers, records = make_cases.build_fullscale()
        result = decoder.decode_frame(decoder.Memory(memory.words, 0), dict(registers))
        make_cases.check_fullscale(result)
        for value, expected in make_cases.FULLSCALE_TO_8BIT.items():
            self.assertEqual(decoder.requantize(value, 10, 8), expected)


if __name__ == "__main__":
    unittest.main()
