#!/usr/bin/env python3
"""Fails when the ECO layout left under 90% of the frozen instances in place.

Usage: check_eco_moved.py FROZEN_DEF ECO_DEF [--signoff REPORT_JSON] [--report FILE]

An instance stays in place if the ECO layout has one of the same name at the
same origin and orientation; a master swap in place counts as staying, and a
removed instance as moved. The judged figure counts the standard cells and
memories. Fill, decap and tap cells are left out, because fill and decap are
laid anew after every ECO and taps are fixed from the floorplan on. The share
over every instance is printed beside it. With --signoff, the sign-off
command's cells_moved and cells_removed of its run on the ECO are printed too.
"""

import argparse
import fnmatch
import json
import os
import subprocess
import sys

from eco_def import DefError, read_components

UNMOVED_MIN = 0.90


def physical_patterns():
    script = "source flow/settings.tcl\nputs [join $filler_masters \\n]\nputs ---\nputs $tap_master\n"
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    fill, tap = out.split("---\n")
    return fill.split(), tap.split()


def compare(frozen, eco, names):
    moved = removed = resized = 0
    for name in names:
        master, x, y, orient, _ = frozen[name]
        now = eco.get(name)
        if now is None:
            removed += 1
            continue
        if now[0] != master:
            resized += 1
        if now[1:4] != (x, y, orient):
            moved += 1
    unmoved = len(names) - moved - removed
    return {"count": len(names), "moved": moved, "removed": removed, "resized": resized,
            "unmoved": unmoved, "share": unmoved / len(names) if names else 0.0}


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--signoff")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    try:
        fill, tap = physical_patterns()
        frozen_units, frozen = read_components(args.frozen)
        eco_units, eco = read_components(args.eco)
        if frozen_units != eco_units:
            raise DefError("the layouts have %d and %d database units a micron" % (frozen_units, eco_units))
    except (OSError, subprocess.CalledProcessError, DefError) as error:
        lines.append("FAIL inputs: %s" % error)
        frozen = None

    if frozen is not None:
        physical = set()
        for name, (master, *_) in frozen.items():
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in fill + tap):
                physical.add(name)
        judged = compare(frozen, eco, [name for name in frozen if name not in physical])
        every = compare(frozen, eco, list(frozen))
        lines.append("%-36s %8s %8s %8s %8s %8s" % ("frozen instances", "count", "moved", "removed", "resized",
                                                    "unmoved"))
        for title, figures in (("cells and memories", judged), ("with fill, decap and taps", every)):
            lines.append("%-36s %8d %8d %8d %8d %7.2f%%" % (title, figures["count"], figures["moved"],
                                                          figures["removed"], figures["resized"],
                                                          100.0 * figures["share"]))
        if args.signoff:
            if os.path.isfile(args.signoff):
                with open(args.signoff) as source:
                    figures = json.load(source).get("figures", {})
                lines.append("sign-off: cells_moved %s, cells_removed %s, cells_added %s, cells_resized %s"
                             % tuple(figures.get(key, "missing") for key in
                                     ("cells_moved", "cells_removed", "cells_added", "cells_resized")))
            else:
                lines.append("note: no sign-off report %s to compare with" % args.signoff)
        if judged["count"] == 0:
            lines.append("FAIL unmoved: the frozen layout has no cells")
        elif judged["share"] < UNMOVED_MIN:
            lines.append("FAIL unmoved: %.2f%% of %d frozen cells in place, under %.0f%%"
                         % (100.0 * judged["share"], judged["count"], 100.0 * UNMOVED_MIN))
        else:
            lines.append("PASS unmoved: %.2f%% of %d frozen cells in place, at least %.0f%%"
                         % (100.0 * judged["share"], judged["count"], 100.0 * UNMOVED_MIN))

    failed = any(line.startswith("FAIL") for line in lines)
    lines.append("moved check: %s" % ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
