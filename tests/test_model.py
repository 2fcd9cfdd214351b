# Reference model checks

import os
import sys
import unittest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases  # noqa: E402
import sezana_model as model  # noqa: E402

CASE_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")
IDENTITY = model.IDENTITY_TABLE


def blank(height, width):
    return [[0] * width for _ in range(height)]


def fill(image, top, left, bottom, right):
    for y in range(top, bottom):
        for x in range(left, right):
            image[y][x] = 1
    return image


def staircase():
    """Black below an edge that rises one line every four columns."""
    image = blank(16, 64)
    for y in range(16):
        for x in range(64):
            image[y][x] = int(y >= 10 - x // 4)
    return image


def slanted_edge():
    """Black right of an edge that moves one column every four lines."""
    image = blank(16, 64)
    for y in range(16):
        for x in range(64):
            image[y][x] = int(x >= 20 + y // 4)
    return image


def mirrored(image):
    return [list(reversed(row)) for row in image]


def codes_at(image, y, columns, table=IDENTITY, reach=model.REACH):
    return [model.pixel_code(image, y, x, table, reach) for x in columns]


def review_image(row_start):
    """Center at x = 3 on line 5, with x = 0 placed at column 40."""
    origin = 40
    image = blank(12, 128)
    fill(image, 4, origin + 10, 5, 128)
    fill(image, 5, origin + row_start, 6, 128)
    fill(image, 6, 0, 7, 128)
    return image


def read_hex(path):
    values = []
    with open(path) as handle:
        for row in handle:
            text = row.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


class PixelCodes(unittest.TestCase):

    def test_review_step_a(self):
        # a = 3, b = 6, ends (INTO_P, INTO_Q): h = 7/20, q = 5, k = 13
        self.assertEqual(model.pixel_code(review_image(0), 5, 43, IDENTITY), 13)

    def test_review_step_b(self):
        # a = 23, b = 6, ends (INTO_P, INTO_Q): h = min(47, 30)/60, q = 8, k = 15
        self.assertEqual(model.pixel_code(review_image(-20), 5, 43, IDENTITY), 15)

    def test_review_codes_in_every_plane(self):
        for row_start, width in ((0, 13), (-20, 15)):
            lines = [[15 * bit for bit in row] for row in review_image(row_start)]
            output = model.chip_page(lines, 128)
            self.assertEqual(model.unpack_word(output[5][43]), [width] * 4)

    def test_plain_black_interior(self):
        table = (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 11)
        image = fill(blank(12, 64), 2, 10, 9, 30)
        self.assertEqual(model.pixel_code(image, 5, 20, table), 11)

    def test_plain_black_thin_line(self):
        # Both lines and both columns beside a one-pixel dot differ, so no step applies
        table = (0,) * 15 + (9,)
        image = fill(blank(12, 64), 5, 20, 6, 21)
        self.assertEqual(model.pixel_code(image, 5, 20, table), 9)

    def test_plain_white(self):
        table = (5,) * 16
        image = fill(blank(12, 64), 2, 10, 4, 30)
        self.assertEqual(model.pixel_code(image, 8, 40, table), 0)
        self.assertEqual(model.pixel_code(image, 0, 0, table), 0)

    def test_staircase_slope_quarter(self):
        # Black line 6: a = x - 16, b = 19 - x, L = 4, ends (INTO_P, INTO_Q),
        # h = min(2a + 1, 4) / 8
        image = staircase()
        self.assertEqual(codes_at(image, 6, range(16, 20)), [10, 14, 15, 15])

        # White line 5: ends (INTO_Q, INTO_P), h = min(2b + 1, 4) / 8, k = 8 - q
        self.assertEqual(codes_at(image, 5, range(16, 20)), [0, 0, 2, 6])

        # Check the same step at the ends of the REACH range
        for reach in model.REACH_RANGE:
            self.assertEqual(codes_at(image, 6, range(16, 20), reach=reach), [10, 14, 15, 15])

    def test_vertical_phase_right(self):
        # Ink lies right of the edge for both colors, so the phase is 2
        image = slanted_edge()
        black = [model.pixel_code(image, y, 22, IDENTITY) for y in range(8, 12)]
        white = [model.pixel_code(image, y, 21, IDENTITY) for y in range(8, 12)]
        self.assertEqual(black, [0x2F, 0x2F, 0x2E, 0x2A])
        self.assertEqual(white, [0x26, 0x22, 0x00, 0x00])

    def test_vertical_phase_left(self):
        image = mirrored(slanted_edge())
        black = [model.pixel_code(image, y, 63 - 22, IDENTITY) for y in range(8, 12)]
        white = [model.pixel_code(image, y, 63 - 21, IDENTITY) for y in range(8, 12)]
        self.assertEqual(black, [0x1F, 0x1F, 0x1E, 0x1A])
        self.assertEqual(white, [0x16, 0x12, 0x00, 0x00])

    def test_tie_takes_horizontal(self):
        # Corner of a 5 x 5 square: both steps have L = 5
        image = fill(blank(16, 64), 5, 10, 10, 15)
        self.assertEqual(model.pixel_code(image, 5, 10, IDENTITY), 0x09)

    def test_longer_step_wins(self):
        # Corner of a 5 tall, 3 wide block: vertical L = 5 against horizontal L = 3
        image = fill(blank(16, 64), 5, 10, 10, 13)
        self.assertEqual(model.pixel_code(image, 5, 10, IDENTITY), 0x28)

    def test_open_ends(self):
        # Left edge of a 6 tall block: one end past the vertical reach, h = 3/24
        image = fill(blank(16, 64), 5, 10, 11, 13)
        self.assertEqual(model.pixel_code(image, 6, 10, IDENTITY), 0x2A)
        self.assertEqual(model.pixel_code(image, 9, 10, IDENTITY), 0x2A)

    def test_white_step_uses_entry_zero(self):
        # A white pixel with h = 1/2 looks up T[0], unlike a plain white pixel
        table = (5,) + IDENTITY[1:]
        self.assertEqual(model.pixel_code(staircase(), 5, 16, table), 5)

    def test_zero_width_clears_phase(self):
        table = (0,) * 16
        self.assertEqual(model.pixel_code(slanted_edge(), 8, 22, table), 0)


class CodeStream(unittest.TestCase):

    def test_disabled_planes(self):
        image = staircase()
        lines = [[15 * bit for bit in row] for row in image]
        output = model.chip_page(lines, 64, enables=0b0101)
        expected = model.plane_codes(image + blank(4, 64), 16, IDENTITY)
        fields = [[model.unpack_word(word) for word in line] for line in output]
        self.assertTrue(any(any(code for code in line) for line in expected))
        for y in range(16):
            for x in range(64):
                self.assertEqual(fields[y][x], [expected[y][x], 0, expected[y][x], 0])

    def test_tables_per_plane(self):
        image = staircase()
        lines = [[15 * bit for bit in row] for row in image]
        tables = [IDENTITY, tuple(reversed(IDENTITY)), (3,) * 16, (0,) * 16]
        fields = model.unpack_word(model.chip_page(lines, 64, tables=tables)[6][17])
        self.assertEqual(fields, [14, 1, 3, 0])

    def test_short_line_padded(self):
        lines = [[8] * 64 for _ in range(8)]
        short = [line[:40] for line in lines]
        padded = [line[:40] + [0] * 24 for line in lines]
        self.assertEqual(model.chip_page(short, 64), model.chip_page(padded, 64))
        self.assertNotEqual(model.chip_page(short, 64), model.chip_page(lines, 64))

    def test_long_line_cut(self):
        lines = [[8] * 64 + [1] * 30 for _ in range(8)]
        cut = [line[:64] for line in lines]
        output = model.chip_page(lines, 64)
        self.assertEqual(output, model.chip_page(cut, 64))
        self.assertEqual({len(line) for line in output}, {64})

    def test_closing_white_lines(self):
        # A black page ends on white: its last line sees the closing lines below
        lines = [[8] * 64 for _ in range(6)]
        output = model.chip_page(lines, 64)
        self.assertEqual(len(output), 6)
        self.assertEqual(model.unpack_word(output[2][40]), [0, 0, 0, 15])
        self.assertEqual(model.unpack_word(output[5][0]), [0, 0, 0, 8])

    def test_length_clamped(self):
        lines = [[8] * 20 for _ in range(5)]
        self.assertEqual({len(line) for line in model.chip_page(lines, 10)}, {64})
        self.assertEqual(model.active_length(20000), 10240)

    def test_reach_range(self):
        with self.assertRaises(ValueError):
            model.chip_page([[0] * 64], 64, reach=20)


class CommittedCases(unittest.TestCase):

    def test_cases_match_model(self):
        for name, build in gen_cases.CASES.items():
            print(f"checking case {name}", file=sys.stderr, flush=True)
            settings = build()
            texts = gen_cases.case_texts(name, settings["lines"], settings["length"],
                                         settings["enables"], settings["tables"])
            for file_name, text in texts.items():
                with open(os.path.join(CASE_DIRECTORY, file_name)) as handle:
                    self.assertEqual(handle.read(), text, file_name)

    def test_case_files_frame(self):
        for name in gen_cases.CASES:
            configuration = read_hex(os.path.join(CASE_DIRECTORY, f"{name}.cfg.hex"))
            pixels = read_hex(os.path.join(CASE_DIRECTORY, f"{name}.in.hex"))
            codes = read_hex(os.path.join(CASE_DIRECTORY, f"{name}.out.hex"))
            height, width, length, enables = configuration[:4]
            self.assertEqual(len(configuration), 13, name)
            self.assertEqual(configuration[12], model.REACH, name)
            self.assertEqual(len(pixels), height * width, name)
            self.assertEqual(len(codes), height * length, name)

            # Check that every output line starts with ink in an enabled plane
            for line in range(height):
                fields = model.unpack_word(codes[line * length])
                enabled = [fields[plane] for plane in range(4) if (enables >> plane) & 1]
                self.assertTrue(any(enabled), f"{name} line {line}")


if __name__ == "__main__":
    unittest.main(verbosity=2)
