#!/usr/bin/env python3
"""Fails when a layout holds an instance of a master that the kit update bans.

Usage: check_eco_banned.py DEF BANNED_LIST [REPORT]

BANNED_LIST has a line 'MASTER RULE' for each banned master, RULE being
slvt_flop or aoi_oai_4. A list that cannot be read, or that names no
master, fails the check, as does a DEF without a full COMPONENTS section.
"""

import sys

from eco_def import DefError, read_components

RULES = ("slvt_flop", "aoi_oai_4")


def read_banned(path):
    banned = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or words[1] not in RULES:
                raise ValueError("%s line %d is not 'MASTER RULE'" % (path, number))
            banned[words[0]] = words[1]
    if not banned:
        raise ValueError("%s names no banned master" % path)
    return banned


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    def_path, banned_path = sys.argv[1:3]
    lines = []
    try:
        banned = read_banned(banned_path)
        _, components = read_components(def_path)
    except (OSError, ValueError, DefError) as error:
        lines.append("FAIL inputs: %s" % error)
        components = None

    if components is not None:
        counts = {}
        for master, *_ in components.values():
            if master in banned:
                counts[master] = counts.get(master, 0) + 1
        lines.append("layout %s: %d instances, %d banned masters listed" % (def_path, len(components), len(banned)))
        total = 0
        for rule in RULES:
            found = sorted(master for master in counts if banned[master] == rule)
            rule_total = sum(counts[master] for master in found)
            total += rule_total
            lines.append("%-10s %6d" % (rule, rule_total))
            for master in found:
                lines.append("  %-28s %6d" % (master, counts[master]))
        if total:
            lines.append("FAIL banned: %d instances of banned masters" % total)
        else:
            lines.append("PASS banned: no instance of a banned master")

    failed = any(line.startswith("FAIL") for line in lines)
    lines.append("banned check: %s" % ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as report:
            report.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
