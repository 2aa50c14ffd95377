#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases as cases
import lae_model as lae

WIDTH = 240
HEIGHTS = (67, 135)
INTRA_MAX = 16384
VALUE_MAX = 16383
EXISTING_MAX = 32767


# intra log-uniform from 1 to 16,384 and inter uniform from 0 to 1.5 intra
def random_record(generator):
    intra = min(INTRA_MAX, int(2 ** generator.uniform(0, 14)))
    inter = generator.randint(0, intra * 3 // 2)
    return intra, inter, generator.randint(lae.MVX_MIN, lae.MVX_MAX), generator.randint(lae.MVY_MIN, lae.MVY_MAX)


def build_propagate_rate(engines):
    case = cases.Case("propagate_rate", engines, 0x02_4000_0000, [
        f"accumulating propagate passes of {WIDTH}x{HEIGHTS[0]} and {WIDTH}x{HEIGHTS[1]} blocks from one source frame,",
        f"intra log-uniform from 1 to {INTRA_MAX}, inter uniform from 0 to 1.5 intra, vectors uniform over",
        f"the whole range, propagate-in values from 0 to {VALUE_MAX} and existing values from 0 to {EXISTING_MAX}",
    ], 0x2A7E)
    generator = random.Random(2024)
    height = max(HEIGHTS)
    records = [random_record(generator) for _ in range(WIDTH * height)]
    source = case.records(WIDTH, height, records)
    values = case.values(WIDTH, height, [generator.randint(0, VALUE_MAX) for _ in range(WIDTH * height)])
    for rows in HEIGHTS:
        existing = [generator.randint(0, EXISTING_MAX) for _ in range(WIDTH * rows)]
        target = case.values(WIDTH, rows, existing)
        case.add(lae.KIND_PROPAGATE, WIDTH, rows, source, values, target, accumulate=True,
                 note=f"accumulate {WIDTH}x{rows} blocks")
    return case


def main():
    parser = argparse.ArgumentParser(description="write the accumulating propagate case from the reference model")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--engines", type=int, default=lae.ENGINES_DEFAULT)
    arguments = parser.parse_args()
    lae.search_size(arguments.engines)
    cases.emit(build_propagate_rate, arguments.engines, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
