#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases as cases
import lae_model as lae


def build_propagate(engines):
    case = cases.Case("write_limit_propagate", engines, 0x01_2000_0000, [
        "write limit: one propagate pass of 240x25 blocks from zero, random records and vectors,",
        "whose drain writes a burst for each beat of 16 values",
    ], 0x1270)
    generator = random.Random(127)
    bw, bh = 240, 25
    records = cases.random_records(generator, bw, bh,
                                   lambda bx, by: (generator.randint(-48, 47), generator.randint(-25, 25)))
    source = case.records(bw, bh, records)
    values = case.values(bw, bh, [generator.randint(0, 4000) for _ in range(bw * bh)])
    target = case.values(bw, bh)
    case.add(lae.KIND_PROPAGATE, bw, bh, source, values, target, note="propagate 240x25 blocks from zero")
    return case


# One block a row makes one record beat a row, each its own burst, which is the fastest
# that the estimate pass can issue write bursts.
def build_estimate(engines, bh):
    case = cases.Case("write_limit_estimate", engines, 0x01_6000_0000, [
        f"write limit: one estimate pass of 1x{bh} blocks of a frame pair with a pan of (+5.4, -3.3)",
        "pixels, one record burst a block row",
    ], 0x1271)
    current, reference = cases.pan_pair(14, 8, 8 * bh, 86, -53)
    reference_address, stride = case.frame(reference)
    current_address, _ = case.frame(current)
    case.add(lae.KIND_ESTIMATE, 1, bh, current_address, reference_address, case.records(1, bh), stride,
             note=f"estimate 1x{bh} blocks")
    return case


def main():
    parser = argparse.ArgumentParser(description="write the write limit cases from the reference model")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--engines", type=int, default=lae.ENGINES_DEFAULT)
    parser.add_argument("--estimate-rows", type=int, default=135)
    arguments = parser.parse_args()
    lae.search_size(arguments.engines)
    cases.emit(build_propagate, arguments.engines, arguments.out)
    cases.emit(lambda engines: build_estimate(engines, arguments.estimate_rows), arguments.engines, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
