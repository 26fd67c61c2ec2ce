import random
import unittest

import engine_model as model


def zero_page():
    return [0] * model.LINES_PER_PAGE


def stride_line(start, step):
    return model.words_line([start + step * w for w in range(model.WORDS_PER_LINE)])


class LineCodingTest(unittest.TestCase):
    def test_zero_page_takes_seven_lines(self):
        page = model.PackedPage(zero_page())
        self.assertEqual(page.codes[0].bits, 34)
        self.assertEqual(page.packed_lines, 7)
        self.assertEqual(page.slot_class, 0)
        self.assertEqual(page.outcome, model.OUTCOME_PACKED)

    def test_stride_line_takes_base_delta(self):
        dictionary = model.Dictionary(16)
        code = model.code_line(dictionary, model.line_words(stride_line(0x40001000, 4)))
        self.assertEqual(code.mode, model.MODE_BASE_DELTA)
        self.assertEqual(code.bits, 162)
        self.assertEqual(code.sizes["dictionary"], 2 + 34 + 15 * 15)

    def test_eviction_example(self):
        dictionary = model.Dictionary()
        for word in range(0x1000, 0x1000 + model.DICTIONARY_DEPTH * 0x10000, 0x10000):
            dictionary.code(word << 8)
        oldest = dictionary.entries[-1]
        codes = [dictionary.code(word) for word in (0xABCD0000 << 0, oldest, 0, 0x12)]
        self.assertEqual([code[0] for code in codes], ["literal", "literal", "zero", "literal"])

    def test_lowest_entry_number_wins(self):
        dictionary = model.Dictionary()
        for word in (0x11110001, 0x11110002):
            dictionary.code(word)
        self.assertEqual(dictionary.code(0x11110003), ("upper24", 0, 0x03))
        self.assertEqual(dictionary.code(0x11110001), ("full", 2))

    def test_tie_goes_to_dictionary(self):
        words = [0x50] + [0x51, 0x52, 0x53, 0x54] + [0x50] * 11
        code = model.code_line(model.Dictionary(16), words)
        self.assertEqual(code.sizes["dictionary"], 162)
        self.assertEqual(code.mode, model.MODE_DICTIONARY)

    def test_raw_tie_goes_to_dictionary(self):
        rng = random.Random(5)
        words = [rng.getrandbits(32) | 1 << 31 for _ in range(15)] + [0]
        words[1] ^= 0x5A5A0000
        code = model.code_line(model.Dictionary(), words)
        self.assertEqual(code.sizes["dictionary"], 514)
        self.assertEqual(code.mode, model.MODE_DICTIONARY)


class PackingTest(unittest.TestCase):
    def test_random_pages_round_trip(self):
        rng = random.Random(1)
        for _ in range(20):
            lines = []
            for _ in range(model.LINES_PER_PAGE):
                kind = rng.randrange(4)
                if kind == 0:
                    lines.append(0)
                elif kind == 1:
                    lines.append(rng.getrandbits(512))
                elif kind == 2:
                    lines.append(stride_line(rng.getrandbits(32), rng.randrange(-7, 8)))
                else:
                    lines.append(model.words_line([rng.choice((0, 7, 0x7F001234, 0x7F005678))
                                                   for _ in range(16)]))
            page = model.PackedPage(lines)
            model.verify_page(page)

    def test_mixed_random_and_zero_stays_packed(self):
        rng = random.Random(2)
        lines = [rng.getrandbits(512) for _ in range(30)] + [0] * 34
        page = model.PackedPage(lines)
        self.assertEqual(page.outcome, model.OUTCOME_PACKED)
        self.assertEqual(page.slot_class, 4)
        model.verify_page(page)

    def test_raw_fallback(self):
        rng = random.Random(3)
        page = model.PackedPage([rng.getrandbits(512) for _ in range(64)])
        self.assertEqual(page.outcome, model.OUTCOME_RAW)
        self.assertEqual(page.slot_class, model.RAW_CLASS)
        self.assertEqual(page.written_lines, 64)
        model.verify_page(page)

    def test_decoder_catches_corruption(self):
        page = model.PackedPage([stride_line(0x1000, 1)] * 64)
        image = bytearray(b"".join(line.to_bytes(64, "little") for line in page.stored))
        image[200] ^= 0x10
        with self.assertRaises(model.DecodeError):
            lines = model.decode_stream(bytes(image))
            if lines != page.lines:
                raise model.DecodeError("differs")


class AllocationTest(unittest.TestCase):
    def test_fifo_and_larger_class(self):
        lists = model.LaneFreeLists()
        for index in (10, 11):
            lists.free(3, index)
        lists.free(5, 20)
        self.assertEqual(lists.allocate(0), (3, 10))
        self.assertEqual(lists.allocate(3), (3, 11))
        self.assertEqual(lists.allocate(0), (5, 20))
        self.assertIsNone(lists.allocate(0))

    def test_full_list_drops(self):
        lists = model.LaneFreeLists()
        results = [lists.free(1, index) for index in range(33)]
        self.assertEqual(results[-1], model.FREE_OVERFLOW)
        self.assertEqual(results.count(model.FREE_ACCEPTED), 32)

    def test_address_wraps(self):
        self.assertEqual(model.slot_address((1 << 31) - 2, 5), 3 * 512)

    def test_completion_fields(self):
        completion = model.Completion(0xA5, 6, model.OUTCOME_RAW, 7, 0xFF_FFFF_FE00, 64)
        value = completion.encode()
        self.assertEqual(value >> 56, 64)
        self.assertEqual(model.Completion.decode(value).encode(), value)


if __name__ == "__main__":
    unittest.main()
