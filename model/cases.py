"""Test cases for the testbench, written as hex files under tests/cases/."""

import random
from pathlib import Path

import stream

BENCH_LINE_LIMIT = 65536

RANDOM_SPLIT = {128: 0.9, 64: 0.8, 32: 0.6, 16: 0.5}


def workload():
    return stream.all_intra_8x8("workload", 0x5101, 192, 64)


def modes():
    return stream.modes_stream("modes", 0x5102)


def random_case():
    return stream.random_stream("random", 0x5103, 64, 256, 128, RANDOM_SPLIT, 0.3)


def ctu128():
    # Fewer splits at 128 and 64, so 32x32 TUs in luma and chroma are common
    return stream.random_stream("ctu128", 0x5104, 128, 256, 256,
                                {128: 0.75, 64: 0.5, 32: 0.5, 16: 0.5}, 0.3)


def loop():
    return stream.loop_stream("loop", 0x5105)


def small_a():
    return stream.random_stream("small_a", 0x5106, 32, 64, 64, RANDOM_SPLIT, 0.3)


def small_b():
    return stream.random_stream("small_b", 0x5107, 32, 64, 64, RANDOM_SPLIT, 0.3)


# Line buffer over several CTU rows at each CTU size. Each width ends in a part column whose
# luma stream finishes inside the column's full words, and each height in a CTU row of 8.
def line32():
    return stream.random_stream("line32", 0x5109, 32, 208, 72, {32: 0.9, 16: 0.7}, 0.5)


def line64():
    return stream.random_stream("line64", 0x510a, 64, 176, 136,
                                {64: 1.0, 32: 0.8, 16: 0.6}, 0.4)


def line128():
    return stream.random_stream("line128", 0x510b, 128, 160, 136,
                                {128: 1.0, 64: 0.9, 32: 0.6, 16: 0.5}, 0.3)


# A 16-wide picture in which every 16x16 CU sits below two 8x8 CUs. Its left and
# above-right are outside the picture, so it depends on the right 8x8 CU through
# the above group alone.
def column():
    return stream.pattern_stream("column", 0x510c, 32, 16, 512,
                                 lambda x, y, size: size > 16 or y % 32 == 0)


# Two CTU columns over a CTU row of 8. The short row's first CTU fits in the matrix whole, so
# the next CTU's fetch command reaches column 1's owner while its fetch for that row still runs.
def corner(name, seed):
    return stream.random_stream(name, seed, 32, 64, 40, {32: 0.9, 16: 0.7}, 0.5)


# CUs of 32 and 16 in DC alone, so that the round-robin pick gives every pipe DC TUs of 16 and 32,
# whose sums take more than one group of the edge
def dc():
    rng = random.Random(0x5119)
    units = stream.random_layout(rng, 64, 256, 64, {64: 1.0, 32: 0.5, 16: 0.0}, 0.0)
    tus = stream.transform_units(units)
    for tu in tus:
        tu.mode = 1
    return stream.build("dc", 64, 256, 64, tus, rng)


# Single-CTU pictures for runs of many pictures back to back. Pairs differ, so the bench can
# tell a beat of one picture from the beat at the same place in the next.
def tiny(name, seed, ctu_size, width, height):
    return stream.random_stream(name, seed, ctu_size, width, height, {16: 0.75}, 0.3)


CASES = {
    "workload": workload,
    "modes": modes,
    "random": random_case,
    "ctu128": ctu128,
    "loop": loop,
    "small_a": small_a,
    "small_b": small_b,
    "line32": line32,
    "line64": line64,
    "line128": line128,
    "column": column,
    "corner_a": lambda: corner("corner_a", 0x510e),
    "corner_b": lambda: corner("corner_b", 0x510f),
    "tiny16_a": lambda: tiny("tiny16_a", 0x5111, 64, 16, 16),
    "tiny16_b": lambda: tiny("tiny16_b", 0x5112, 64, 16, 16),
    "tiny8_a": lambda: tiny("tiny8_a", 0x5113, 32, 8, 8),
    "tiny8_b": lambda: tiny("tiny8_b", 0x5114, 32, 8, 8),
    "tiny8x16_a": lambda: tiny("tiny8x16_a", 0x5115, 128, 8, 16),
    "tiny8x16_b": lambda: tiny("tiny8x16_b", 0x5116, 128, 8, 16),
    "tiny16x8_a": lambda: tiny("tiny16x8_a", 0x5117, 32, 16, 8),
    "tiny16x8_b": lambda: tiny("tiny16x8_b", 0x5118, 32, 16, 8),
    "dc": dc,
}


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(case_stream, folder):
    itx = stream.itx_beats(case_stream)
    expected = stream.expected_beats(case_stream)
    for name, lines in (("itx", itx), ("expected", expected)):
        if len(lines) > BENCH_LINE_LIMIT:
            raise ValueError(f"{case_stream.name}: {len(lines)} {name} beats, "
                             f"over the bench limit of {BENCH_LINE_LIMIT}")
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "meta.hex", stream.meta_lines(case_stream), 8)
    write_hex(folder / "itx.hex", itx, 32)
    write_hex(folder / "expected.hex", expected, 32)
    return len(itx), len(expected)


def write_all(root):
    sizes = {}
    for name, make in CASES.items():
        case_stream = make()
        sizes[name] = (case_stream,) + write_case(case_stream, Path(root) / name)
    return sizes
