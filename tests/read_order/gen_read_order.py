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


def main():
    parser = argparse.ArgumentParser(description="write the read order case from the reference model")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--engines", type=int, default=lae.ENGINES_DEFAULT)
    arguments = parser.parse_args()
    lae.search_size(arguments.engines)
    cases.emit(build_read_order, arguments.engines, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
