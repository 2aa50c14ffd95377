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


# One estimate pass of each given width and ROWS rows of the panning pair, each run alone, for the
# waits inside rows by row width (make bench-read-widths).
WIDTHS_ROWS = 4


def parse_widths(text):
    widths = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        widths.extend(range(int(first), int(last or first) + 1))
    if not widths or min(widths) < 1 or max(widths) > 240:
        raise SystemExit(f"--widths {text}: widths run from 1 to 240")
    return widths


def build_read_widths(engines, widths, rows):
    case = cases.Case("read_widths", engines, 0x00_6000_0000, [
        f"estimate passes at N = {engines} of a frame pair with a pan of (+5.4, -3.3) pixels, {rows} rows",
        "each, of widths " + ", ".join(str(width) for width in widths) + " blocks, for the waits inside rows",
    ], 0x5600 + engines)
    current, reference = cases.pan_pair(12, 8 * max(widths), 8 * rows, 86, -53)
    reference_address, stride = case.frame(reference)
    current_address, _ = case.frame(current)
    for bw in widths:
        case.add(lae.KIND_ESTIMATE, bw, rows, current_address, reference_address, case.records(bw, rows), stride,
                 note=f"estimate {bw}x{rows} blocks")
    return case


def main():
    parser = argparse.ArgumentParser(description="write the read order cases from the reference model")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--engines", type=int, default=lae.ENGINES_DEFAULT)
    parser.add_argument("--case", choices=("read_order", "read_drawn", "read_widths"), default="read_order")
    parser.add_argument("--widths", default="1-240", metavar="LIST",
                        help="read_widths: row widths in blocks, as 1-60,64 (default 1-240)")
    parser.add_argument("--rows", type=int, default=WIDTHS_ROWS, help="read_widths: rows of each pass")
    arguments = parser.parse_args()
    lae.search_size(arguments.engines)
    if arguments.case == "read_widths":
        widths = parse_widths(arguments.widths)

        def builder(engines):
            return build_read_widths(engines, widths, arguments.rows)
    elif arguments.case == "read_drawn":
        builder = build_read_drawn
    else:
        builder = build_read_order
    cases.emit(builder, arguments.engines, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
