import unittest

import _path  # noqa: F401
import cases
import stream
from ipr_model import LUMA, reads_corner

GROUPS = {
    "left": lambda x, y, s: [(x - 1, y + j) for j in range(s)],
    "above": lambda x, y, s: [(x + i, y - 1) for i in range(s)],
    "above_left": lambda x, y, s: [(x - 1, y - 1)],
    "above_right": lambda x, y, s: [(x + s + i, y - 1) for i in range(s)],
    "below_left": lambda x, y, s: [(x - 1, y + s + j) for j in range(s)],
}


def decode_order(case_stream):
    """Index of the TU that covers each sample, per plane."""
    order = [{}, {}, {}]
    for index, tu in enumerate(case_stream.tus):
        for y in range(tu.y, tu.y + tu.size):
            for x in range(tu.x, tu.x + tu.size):
                if (x, y) in order[tu.plane]:
                    raise AssertionError(f"sample ({x},{y}) covered twice")
                order[tu.plane][(x, y)] = index
    return order


class Streams(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.streams = {name: make() for name, make in cases.CASES.items()
                       if name != "modes"}
        cls.modes = cases.modes()
        cls.streams["modes"] = cls.modes

    def test_availability_never_claims_undecoded_samples(self):
        for name, case_stream in self.streams.items():
            order = decode_order(case_stream)
            for index, tu in enumerate(case_stream.tus):
                for group, points in GROUPS.items():
                    decoded = all(order[tu.plane].get(p, len(case_stream.tus)) < index
                                  for p in points(tu.x, tu.y, tu.size))
                    self.assertEqual(getattr(tu.available, group), decoded,
                                     f"{name} TU {index} {group}")

    def test_pictures_are_covered(self):
        for name, case_stream in self.streams.items():
            if name == "loop":
                continue
            order = decode_order(case_stream)
            width, height = case_stream.width, case_stream.height
            self.assertEqual(len(order[LUMA]), width * height, name)
            self.assertEqual(len(order[1]), width * height // 4, name)
            self.assertEqual(len(order[2]), width * height // 4, name)

    def test_tu_rules(self):
        for name, case_stream in self.streams.items():
            for tu in case_stream.tus:
                self.assertIn(tu.size, (4, 8, 16, 32))
                self.assertEqual(tu.x % tu.size, 0)
                self.assertEqual(tu.y % tu.size, 0)
                self.assertTrue(0 <= tu.mode <= 66)
                for row in tu.residual:
                    for value in row:
                        self.assertTrue(-2048 <= value <= 2047)

    def test_beats_fit_the_bench(self):
        total = 0
        for name, case_stream in self.streams.items():
            itx = stream.itx_beats(case_stream)
            expected = stream.expected_beats(case_stream)
            self.assertLessEqual(len(itx), cases.BENCH_LINE_LIMIT, name)
            self.assertLessEqual(len(expected), cases.BENCH_LINE_LIMIT, name)
            descriptors = [beat for beat in itx if beat >> 127]
            self.assertEqual(len(descriptors), len(case_stream.tus))
            self.assertEqual([(beat >> 126) & 1 for beat in descriptors],
                             [0] * (len(descriptors) - 1) + [1])
            total += len(itx)
        self.assertLess(total, 90000)

    def test_workload_is_all_intra_8x8(self):
        case_stream = self.streams["workload"]
        self.assertEqual((case_stream.ctu_size, case_stream.width, case_stream.height),
                         (32, 192, 64))
        for tu in case_stream.tus:
            self.assertEqual(tu.size, 8 if tu.plane == LUMA else 4)

    def test_loop_pair(self):
        first, second = self.streams["loop"].tus
        self.assertEqual((first.x, first.y, second.x, second.y), (0, 0, 8, 0))
        self.assertTrue(second.available.left)
        self.assertFalse(any(first.available.bits()))

    def test_ctu128_has_32x32_tus(self):
        sizes = {(tu.plane, tu.size) for tu in self.streams["ctu128"].tus}
        for plane in (0, 1, 2):
            self.assertIn((plane, 32), sizes)

    def test_random_sizes(self):
        sizes = {tu.size for tu in self.streams["random"].tus if tu.plane == LUMA}
        self.assertEqual(sizes, {4, 8, 16, 32})

    def test_modes_cover_every_mode_and_size(self):
        seen = {(tu.plane == LUMA, tu.size, tu.mode) for tu in self.modes.tus}
        for luma in (True, False):
            for size in (4, 8, 16, 32):
                for mode in range(67):
                    self.assertIn((luma, size, mode), seen)

    def test_modes_corner_positions(self):
        count = 0
        for tu in self.modes.tus:
            if tu.tags & {"Y3", "ctu_first"}:
                self.assertTrue(reads_corner(tu.plane, tu.size, tu.mode), tu)
                count += 1
                if "Y3" in tu.tags:
                    self.assertTrue(tu.available.above_left)
        self.assertGreater(count, 48 + 34)
        corner_ctus = [tu for tu in self.modes.tus
                       if "ctu_first" in tu.tags and tu.available.above_left]
        self.assertEqual(len(corner_ctus), 7 * 5)

    def test_deterministic(self):
        again = cases.small_b()
        self.assertEqual(stream.itx_beats(again), stream.itx_beats(self.streams["small_b"]))
        self.assertEqual(stream.expected_beats(again),
                         stream.expected_beats(self.streams["small_b"]))
        self.assertNotEqual(stream.itx_beats(self.streams["small_a"]),
                            stream.itx_beats(self.streams["small_b"]))


if __name__ == "__main__":
    unittest.main()
