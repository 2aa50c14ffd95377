#!/usr/bin/env python3
"""Compares the routing of two DEF files of one layout, layer by layer.

Usage: compare_routing.py BEFORE.def AFTER.def REPORT

Lists the nets routed again, the wire length and vias of each layer before
and after, and the layers whose shapes changed, which are the masks that a
respin of the change needs. Exits 1 when the components differ, since a
change on metal layers alone keeps every cell in place.
"""

import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = text.find("END %s" % name, start.end() if start else 0)
    if not start or end < 0:
        sys.exit("no %s section" % name)
    return text[start.end():end]


def statements(body):
    return [item.strip() for item in body.split(";") if item.strip().startswith("-")]


def via_layers(text):
    """Cut layer of each via defined in the DEF, from its LAYERS or its shapes."""
    layers = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if match:
        for item in statements(match.group(1)):
            name = item.split()[1]
            found = re.findall(r"\b(V\d+)\b", item)
            if found:
                layers[name] = found[0]
    return layers


def cut_of(via, defined):
    if via in defined:
        return defined[via]
    match = re.match(r"VIA(\d)(\d)", via, re.I)
    if match:
        return "V%s" % match.group(1)
    match = re.search(r"\b(V\d+)\b|^(V\d+)", via)
    if match:
        return match.group(1) or match.group(2)
    sys.exit("cannot tell the cut layer of via %s" % via)


def routing(item, defined):
    """Wire length and shapes by metal layer, and vias by cut layer, of one net."""
    lengths = collections.Counter()
    vias = collections.Counter()
    shapes = collections.defaultdict(list)
    parts = re.split(r"\+\s*ROUTED|\bNEW\b", item)
    for part in parts[1:]:
        part = re.split(r"\+\s*(?:SOURCE|USE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", part)[0]
        words = part.split()
        if not words:
            continue
        layer = words[0]
        shapes[layer].append(" ".join(words))
        previous = None
        rect = False
        rest = " ".join(words[1:])
        for token in re.finditer(r"\(\s*[^)]*\)|RECT|VIRTUAL|MASK\s+\d+|[A-Za-z_][\w\[\]\.\-]*", rest):
            text = token.group(0)
            if rect:
                rect = False
                continue
            if text == "RECT":
                rect = True
                continue
            if text.startswith("("):
                x, y = POINT.match(text).groups()[:2]
                if previous:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
            elif text in ("RECT", "VIRTUAL") or text.startswith("MASK") or text in ("TAPER", "STYLE"):
                continue
            else:
                vias[cut_of(text, defined)] += 1
    return lengths, vias, shapes


def read(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    defined = via_layers(text)
    components = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        components[words[1]] = " ".join(words[2:])
    nets = {}
    for item in statements(section(text, "NETS")):
        name = item.split()[1]
        nets[name] = (item, routing(item, defined))
    special = section(text, "SPECIALNETS")
    return units, components, nets, special


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    units, before_cells, before, before_special = read(sys.argv[1])
    _, after_cells, after, after_special = read(sys.argv[2])
    faults = []
    if before_cells != after_cells:
        changed = [name for name in set(before_cells) | set(after_cells)
                   if before_cells.get(name) != after_cells.get(name)]
        faults.append("%d components differ, first %s" % (len(changed), ", ".join(sorted(changed)[:5])))
    if before_special != after_special:
        faults.append("the special nets (supply grid) differ")

    length_before = collections.Counter()
    length_after = collections.Counter()
    vias_before = collections.Counter()
    vias_after = collections.Counter()
    changed_layers = collections.Counter()
    rerouted = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, ("", (collections.Counter(), collections.Counter(), {})))
        new = after.get(name, ("", (collections.Counter(), collections.Counter(), {})))
        length_before.update(old[1][0])
        length_after.update(new[1][0])
        vias_before.update(old[1][1])
        vias_after.update(new[1][1])
        layers = set(old[1][2]) | set(new[1][2])
        if old[1][1] != new[1][1] or any(sorted(old[1][2].get(layer, [])) != sorted(new[1][2].get(layer, []))
                                         for layer in layers):
            rerouted.append(name)
            for layer in set(old[1][2]) | set(new[1][2]):
                if sorted(old[1][2].get(layer, [])) != sorted(new[1][2].get(layer, [])):
                    changed_layers[layer] += 1
            for cut in set(old[1][1]) | set(new[1][1]):
                if old[1][1].get(cut, 0) != new[1][1].get(cut, 0):
                    changed_layers[cut] += 1

    lines = ["# routing of %s against %s" % (sys.argv[2], sys.argv[1])]
    lines.append("nets_before %d" % len(before))
    lines.append("nets_after %d" % len(after))
    lines.append("nets_added %d" % len(set(after) - set(before)))
    lines.append("nets_rerouted %d" % len(rerouted))
    total_before = sum(length_before.values()) / units
    total_after = sum(length_after.values()) / units
    lines.append("wire_um_before %.1f" % total_before)
    lines.append("wire_um_after %.1f" % total_after)
    lines.append("wire_um_added %.1f" % (total_after - total_before))
    lines.append("")
    lines.append("%-6s %12s %12s %10s %8s" % ("layer", "before_um", "after_um", "added_um", "nets"))
    for layer in sorted(set(length_before) | set(length_after), key=lambda n: (len(n), n)):
        lines.append("%-6s %12.1f %12.1f %10.1f %8d" % (layer, length_before[layer] / units, length_after[layer] / units,
                                                       (length_after[layer] - length_before[layer]) / units,
                                                       changed_layers[layer]))
    lines.append("")
    lines.append("%-6s %12s %12s %10s %8s" % ("cut", "vias_before", "vias_after", "added", "nets"))
    for cut in sorted(set(vias_before) | set(vias_after), key=lambda n: (len(n), n)):
        lines.append("%-6s %12d %12d %10d %8d" % (cut, vias_before[cut], vias_after[cut],
                                                 vias_after[cut] - vias_before[cut], changed_layers[cut]))
    lines.append("")
    lines.append("layers_changed %s" % " ".join(sorted(changed_layers, key=lambda n: (n[0], len(n), n))))
    lines.append("components_changed %d" % (0 if not faults else len([f for f in faults if "components" in f])))
    lines.append("")
    lines.append("# nets routed again")
    lines.extend(rerouted)
    with open(sys.argv[3], "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines[1:9]:
        print(line)
    print("layers_changed %s" % " ".join(sorted(changed_layers, key=lambda n: (n[0], len(n), n))))
    if faults:
        for fault in faults:
            print("FAIL %s" % fault)
        sys.exit(1)


if __name__ == "__main__":
    main()
