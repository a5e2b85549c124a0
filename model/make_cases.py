#!/usr/bin/env python3
"""Writes the testbench case files of tests/cases from the model."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
from collections import namedtuple

import prach_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")

Path = namedtuple("Path", "delay phase amplitude")
Occasion = namedtuple("Occasion", "root format length symbol port paths noise purpose")

# Roots: (Zadoff-Chu index, prime, length), or None for the unit root
ROOTS = [
    (129, 839, 839),
    (25, 839, 839),
    (11, 139, 139),
    (5, 1021, 1024),
    None,
]


def even_windows(first, length, count):
    return [((first + length * i) % model.POINTS, length) for i in range(count)]


TABLES = [
    even_windows(0, 16, 64),
    even_windows(100, 13, 8),
    even_windows(1002, 4, 64),
    [(500, 1024)],
    [(40, 60), (200, 4), (210, 300), (600, 5), (700, 300)],
    [(0, 16), (16, 16), (24, 8), (64, 960)],
    [(3, 9), (77, 21), (333, 5), (640, 131)],
]

# Delays are in eighths of a sample and phases in degrees
OCCASIONS = [
    # L = 839 on root 0
    Occasion(0, 0, 839, 0, 0, [Path(8, 30, 12000)], 300, "delay 1, near 0"),
    Occasion(0, 0, 839, 1, 1, [Path(8176, 200, 12000)], 300, "delay 1022, near 1023"),
    Occasion(0, 0, 839, 2, 2, [Path(0, 0, 20000)], 0, "clean path at delay 0, large"),
    Occasion(0, 0, 839, 3, 3, [Path(2400, 90, 3000)], 100, "small, shift 0 in stage 0"),
    Occasion(0, 0, 839, 4, 0, [Path(4136, 135, 25000)], 1000, "large, shift 2 in stage 0"),
    Occasion(0, 0, 839, 5, 1, [Path(512, 0, 10000), Path(560, 250, 6000)], 400,
             "two paths, delays 64 and 70"),
    Occasion(0, 0, 839, 6, 2, [Path(2004, 60, 14000)], 300, "delay 250.5, between samples"),
    Occasion(0, 0, 839, 7, 3, [Path(7200, 315, 400)], 40, "tiny, delay 900"),
    Occasion(0, 0, 839, 8, 0, [], 2000, "noise only"),
    Occasion(0, 0, 839, 9, 1, [Path(120, 20, 9000), Path(128, 160, 9000)], 200,
             "equal paths at 15 and 16, across a window edge"),
    Occasion(0, 0, 839, 10, 2, [Path(6136, 10, 9000)], 2000, "low SNR, delay 767"),
    Occasion(0, 0, 839, 11, 3,
             [Path(1600, 0, 8000), Path(1624, 90, 5000), Path(3840, 180, 4000)], 200,
             "three paths, delays 200, 203 and 480"),
    Occasion(0, 0, 839, 12, 0, [Path(2664, 45, 40000)], 0, "over full scale, saturates"),

    # L = 839 on root 1
    Occasion(1, 0, 839, 0, 1, [Path(320, 0, 12000)], 300, "second root, delay 40"),
    Occasion(1, 0, 839, 1, 2, [Path(4880, 70, 20000)], 500, "second root, delay 610"),
    Occasion(1, 0, 839, 2, 3, [Path(8000, 140, 5000)], 100, "second root, delay 1000"),
    Occasion(1, 0, 839, 3, 0, [Path(1024, 210, 16000)], 300, "second root, delay 128"),

    # L = 139 on root 2
    Occasion(2, 1, 139, 0, 0, [Path(16, 0, 12000)], 300, "delay 2"),
    Occasion(2, 1, 139, 1, 1, [Path(8168, 90, 12000)], 300, "delay 1021"),
    Occasion(2, 1, 139, 2, 2, [Path(616, 180, 3000)], 100, "small, delay 77"),
    Occasion(2, 1, 139, 3, 3, [Path(4096, 270, 24000)], 800, "large, delay 512"),
    Occasion(2, 1, 139, 4, 0, [Path(800, 30, 9000), Path(840, 120, 7000)], 300,
             "two paths, delays 100 and 105"),
    Occasion(2, 1, 139, 5, 1, [Path(2760, 300, 15000)], 600, "delay 345"),
    Occasion(2, 1, 139, 6, 2, [], 3000, "noise only"),
    Occasion(2, 1, 139, 7, 3, [Path(5636, 45, 10000)], 200, "delay 704.5"),

    # L = 139 on root 0, for mixed runs on one bank
    Occasion(0, 1, 139, 8, 0, [Path(40, 0, 12000)], 300, "root 0 prefix, delay 5"),
    Occasion(0, 1, 139, 9, 1, [Path(3200, 60, 20000)], 300, "root 0 prefix, delay 400"),
    Occasion(0, 1, 139, 10, 2, [Path(6400, 120, 6000)], 300, "root 0 prefix, delay 800"),
    Occasion(0, 1, 139, 11, 3, [Path(7800, 240, 14000)], 300, "root 0 prefix, delay 975"),

    # SRS on root 3
    Occasion(3, 2, 624, 0, 0, [Path(24, 0, 12000)], 300, "SRS 624, delay 3"),
    Occasion(3, 2, 624, 1, 1, [Path(8184, 100, 20000)], 500, "SRS 624, delay 1023"),
    Occasion(3, 2, 624, 2, 2, [Path(2048, 200, 3000)], 100, "SRS 624, small, delay 256"),
    Occasion(3, 2, 624, 3, 3, [Path(4400, 300, 9000), Path(4480, 30, 9000)], 300,
             "SRS 624, two paths, delays 550 and 560"),
    Occasion(3, 2, 1024, 4, 0, [Path(0, 90, 12000)], 300, "SRS 1024, delay 0"),
    Occasion(3, 2, 1024, 5, 1, [Path(5000, 45, 24000)], 1000, "SRS 1024, large, delay 625"),
    Occasion(3, 2, 1024, 6, 2, [Path(7992, 180, 2000)], 100, "SRS 1024, small, delay 999"),
    Occasion(3, 2, 1024, 7, 3, [Path(3000, 10, 15000)], 300, "SRS 1024, delay 375"),

    # Overflow vectors on the unit root
    Occasion(4, 2, 1024, 0, 0, "pair", 0, "products at bins 128 and 640"),
    Occasion(4, 2, 1024, 1, 1, "tone", 0, "delay 4, phase 45, modulus 20,000"),
    Occasion(4, 2, 1024, 2, 2, "full", 0, "full-scale subcarrier on every bin"),

    # Reserved format, dropped
    Occasion(0, 3, 839, 0, 0, [Path(800, 0, 12000)], 300, "reserved format, 839 beats"),
    Occasion(2, 3, 139, 1, 1, [Path(800, 0, 12000)], 300, "reserved format, 139 beats"),
    Occasion(3, 3, 1024, 2, 2, [Path(800, 0, 12000)], 300, "reserved format, 1,024 beats"),
]


def build_root(index):
    if ROOTS[index] is None:
        return model.unit_root()
    return model.zadoff_chu(*ROOTS[index])


def quantize(value):
    return max(-32768, min(32767, model.round_half_up(value)))


def gaussian(rng):
    # Sum twelve uniforms rather than call gauss(), because only random() keeps its
    # sequence across Python versions
    return sum(rng.random() for _ in range(12)) - 6.0


def received(number, occasion, root):
    length = occasion.length
    if occasion.paths == "pair":
        subcarriers = [(0, 0)] * model.POINTS
        subcarriers[128] = (16383, -16383)
        subcarriers[640] = (-16383, 16383)
        return subcarriers
    if occasion.paths == "tone":
        tone = []
        for k in range(length):
            angle = math.pi / 4 - 2 * math.pi * ((4 * k) % model.POINTS) / model.POINTS
            tone.append((quantize(20000 * math.cos(angle)), quantize(20000 * math.sin(angle))))
        return tone
    if occasion.paths == "full":
        return [(32767, 32767)] * model.POINTS

    rng = random.Random(1000 + number)
    subcarriers = []
    for k in range(length):
        channel = 0j
        for path in occasion.paths:
            turns = path.phase / 360 - ((k * path.delay) % 8192) / 8192
            channel += path.amplitude * complex(math.cos(2 * math.pi * turns),
                                                math.sin(2 * math.pi * turns))
        value = complex(*root[k]) / 32767 * channel
        value += occasion.noise * complex(gaussian(rng), gaussian(rng))
        subcarriers.append((quantize(value.real), quantize(value.imag)))
    return subcarriers + [(0, 0)] * (model.POINTS - length)


def write_lines(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("// generated by model/make_cases.py, do not edit\n")
        for value in values:
            handle.write(f"{value:0{digits}X}\n")


def catalogue_line(occasion):
    tag = model.make_tag(occasion.format, occasion.symbol, occasion.port)
    srs_length = occasion.length if occasion.format == 2 else 0
    return occasion.root << 56 | tag << 48 | occasion.length << 32 | srs_length << 16


def table_lines(table):
    lines = [len(table)] + [(length << 16) | start for start, length in table]
    return lines + [0] * (65 - len(lines))


def generate(folder):
    twiddles = model.twiddle_table()
    write_lines(folder, "twiddle.hex", [model.pack_complex(entry) for entry in twiddles], 8)
    write_lines(folder, "latency.hex", [model.LATENCY], 8)

    roots = [build_root(index) for index in range(len(ROOTS))]
    for index, root in enumerate(roots):
        write_lines(folder, f"root_{index}.hex", [model.pack_complex(x) for x in root], 8)

    for index, table in enumerate(TABLES):
        write_lines(folder, f"table_{index}.hex", table_lines(table), 8)

    catalogue = [(1 << 64) - 1] * 64
    stage0_shifts = set()
    later_shifts = set()
    for number, occasion in enumerate(OCCASIONS):
        catalogue[number] = catalogue_line(occasion)
        root = roots[occasion.root]
        subcarriers = received(number, occasion, root)
        write_lines(folder, f"occ_{number}.hex", [model.pack_complex(y) for y in subcarriers], 8)
        if occasion.format == 3:
            print(f"occasion {number:2d}  dropped")
            continue

        result = model.analyze(subcarriers, root, occasion.length, twiddles)
        write_lines(folder, f"prof_{number}.hex", result.profile, 4)
        tag = model.make_tag(occasion.format, occasion.symbol, occasion.port)
        for index, table in enumerate(TABLES):
            words, final_reads = model.records(result, tag, table)
            write_lines(folder, f"exp_{number}_{index}.hex", words + [(1 << 64) - 1], 16)
            write_lines(folder, f"fin_{number}_{index}.hex", final_reads + [0xFFF], 3)

        shifts = result.transform.shifts
        stage0_shifts.add(shifts[0])
        later_shifts.update(shifts[1:])
        peak = max(range(model.POINTS), key=lambda d: result.power[d])
        print(f"occasion {number:2d}  M0 {result.largest:5d}  shifts {' '.join(map(str, shifts))}"
              f"  E {result.transform.exponent:2d}  peak {peak:4d}  {occasion.purpose}")
    write_lines(folder, "catalogue.hex", catalogue, 16)

    # Every shift value must appear in stage 0 and in a later stage
    if stage0_shifts != {0, 1, 2} or later_shifts != {0, 1, 2}:
        sys.exit(f"shift coverage incomplete: stage 0 {sorted(stage0_shifts)}, "
                 f"later {sorted(later_shifts)}")


def compare(reference, candidate):
    names = sorted(set(os.listdir(reference)) | set(os.listdir(candidate)))
    different = []
    for name in names:
        if not name.endswith(".hex"):
            continue
        left = os.path.join(reference, name)
        right = os.path.join(candidate, name)
        if not (os.path.isfile(left) and os.path.isfile(right)
                and filecmp.cmp(left, right, shallow=False)):
            different.append(name)
    return different


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--output", default=CASES, help="case folder")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as folder:
            generate(folder)
            different = compare(arguments.output, folder)
        if different:
            print(f"{len(different)} case files differ from their generator:")
            for name in different:
                print(f"  {name}")
            return 1
        print("case files match their generator")
        return 0

    os.makedirs(arguments.output, exist_ok=True)
    for name in os.listdir(arguments.output):
        if name.endswith(".hex"):
            os.remove(os.path.join(arguments.output, name))
    generate(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
