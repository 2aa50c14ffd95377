#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases as cases
import lae_model as lae


# The testbench takes block_cycles from the two passes itself. A measure line would make the
# main bench ask for the whole frame load of its workload run.
def build_read_order(engines):
    case = cases.parameter_workload(engines, "read_order", 16, 48,
                                    "rows a multiple of 16 blocks wide, for the block time under each read order",
                                    0x5400 + engines)
    case.measures.clear()
    return case


# Estimate passes of 16x2, 48x2, 8x2, 40x2 and 16x6 blocks of one panning frame pair, each run
# alone, twice over. The first two give block_cycles as in the read order case; the rows of 8 and
# 40 blocks and the six-row pass add the other row start-ups, after which read data of both IDs
# is in flight at once.
DRAWN_PASSES = ((16, 2), (48, 2), (8, 2), (40, 2), (16, 6))
DRAWN_SETS = 2


def build_read_drawn(engines):
    case = cases.Case("read_drawn", engines, 0x00_6000_0000, [
        f"estimate passes at N = {engines} of a frame pair with a pan of (+5.4, -3.3) pixels: 16x2, 48x2,",
        "8x2, 40x2 and 16x6 blocks, twice, for the waits inside rows under drawn read latencies",
    ], 0x5500 + engines)
    wide = max(bw for bw, _ in DRAWN_PASSES)
    high = max(bh for _, bh in DRAWN_PASSES)
    current, reference = cases.pan_pair(12, 8 * wide, 8 * high, 86, -53)
    reference_address, stride = case.frame(reference)
    current_address, _ = case.frame(current)
    for number in range(DRAWN_SETS):
        for bw, bh in DRAWN_PASSES:
            case.add(lae.KIND_ESTIMATE, bw, bh, current_address, reference_address, case.records(bw, bh), stride,
                     note=f"set {number + 1}: estimate {bw}x{bh} blocks")
    return case


def main():
    parser = argparse.ArgumentParser(description="write the read order cases from the reference model")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--engines", type=int, default=lae.ENGINES_DEFAULT)
    parser.add_argument("--case", choices=("read_order", "read_drawn"), default="read_order")
    arguments = parser.parse_args()
    lae.search_size(arguments.engines)
    builder = build_read_drawn if arguments.case == "read_drawn" else build_read_order
    cases.emit(builder, arguments.engines, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
