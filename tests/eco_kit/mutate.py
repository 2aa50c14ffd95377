#!/usr/bin/env python3
"""Writes a faulty copy of the updated kit for one case.

Usage: mutate.py CASE INPUTS GOOD_KIT OUT_KIT SCALE LAYER...
"""

import gzip
import os
import re
import shutil
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1", newline="") as source:
        return source.read()


def write_text(path, text):
    if os.path.islink(path):
        os.remove(path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "wt", encoding="latin-1", newline="") as target:
        target.write(text)


def scale_rules(text, levels, columns, scale):
    lines = text.split("\n")
    level = kind = None
    in_table = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"]:
            level, kind = int(words[1]), words[2]
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and len(words) == 4 and level in levels and kind != "RESOVER":
            for column in columns:
                words[column] = format(float(words[column]) * scale, ".9g")
            lines[index] = " ".join(words)
    return "\n".join(lines)


def scale_layer_rc(text, layers, option, scale):
    lines = text.split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["set_layer_rc"] and "-layer" in words and words[words.index("-layer") + 1] in layers:
            lines[index] = re.sub(r"(%s\s+)(\S+)" % option,
                                  lambda match: match.group(1) + format(float(match.group(2)) * scale, ".6E"), line)
    return "\n".join(lines)


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    case, listing, good, out, scale, layers = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), sys.argv[6:]
    installed = {}
    with open(listing) as source:
        for line in source:
            kind, path = line.split()
            installed[kind] = path

    # the libraries stay links to the good copy unless the case changes one
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.join(out, "lib"))
    for name in os.listdir(os.path.join(good, "lib")):
        os.symlink(os.path.abspath(os.path.join(good, "lib", name)), os.path.join(out, "lib", name))
    shutil.copytree(os.path.join(good, "rcx"), os.path.join(out, "rcx"))
    rules = os.path.join(out, "rcx", os.path.basename(installed["rules"]))
    layer_rc = os.path.join(out, os.path.basename(installed["layer_rc"]))
    shutil.copyfile(os.path.join(good, os.path.basename(layer_rc)), layer_rc)
    shutil.copyfile(os.path.join(good, "banned.txt"), os.path.join(out, "banned.txt"))
    levels = {int(layer[1:]) for layer in layers}

    if case == "rules_unscaled":
        shutil.copyfile(installed["rules"], rules)
    elif case == "rules_twice":
        write_text(rules, scale_rules(read_text(rules), levels, (1, 2), scale))
    elif case == "rules_m1":
        write_text(rules, scale_rules(read_text(rules), {1}, (1, 2), scale))
    elif case == "rules_resistance":
        write_text(rules, scale_rules(read_text(rules), levels, (3,), scale))
    elif case == "layer_rc_unscaled":
        shutil.copyfile(installed["layer_rc"], layer_rc)
    elif case == "layer_rc_twice":
        write_text(layer_rc, scale_layer_rc(read_text(layer_rc), layers, "-capacitance", scale))
    elif case == "layer_rc_m1":
        write_text(layer_rc, scale_layer_rc(read_text(layer_rc), ["M1"], "-capacitance", scale))
    elif case == "layer_rc_resistance":
        write_text(layer_rc, scale_layer_rc(read_text(layer_rc), layers, "-resistance", scale))
    elif case in ("liberty_missing", "liberty_extra"):
        banned = {line.split()[0] for line in open(os.path.join(good, "banned.txt")) if not line.startswith("#")}
        for name in sorted(os.listdir(os.path.join(out, "lib"))):
            path = os.path.join(out, "lib", name)
            text = read_text(path)
            if "dont_use : true;" in text:
                break
        if case == "liberty_missing":
            text = re.sub(r"\n[ \t]*dont_use : true;(?=\n)", "", text, count=1)
        else:
            for match in re.finditer(r"^([ \t]*)cell \(([^)]+)\) \{\n", text, re.M):
                if match.group(2) not in banned:
                    text = text[:match.end()] + match.group(1) + "  dont_use : true;\n" + text[match.end():]
                    break
        write_text(path, text)
    else:
        sys.exit("unknown case %s" % case)


if __name__ == "__main__":
    main()
