#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from report_spares import CHUNK, InputError, read_def, read_lefs, read_settings, reach_table, sort_layout


def cluster_distances(points, spots, owners, clusters):
    # distance to the nearest spare of each cluster, infinite where it has none
    order = numpy.argsort(owners, kind="stable")
    owned = numpy.array(owners)[order]
    starts = numpy.flatnonzero(numpy.r_[True, owned[1:] != owned[:-1]])
    columns = [clusters.index(cluster) for cluster in owned[starts]]
    table = numpy.full((len(points), len(clusters)), numpy.inf)
    for start in range(0, len(points), CHUNK):
        block = points[start:start + CHUNK]
        span = (numpy.abs(block[:, None, 0] - spots[None, order, 0]) +
                numpy.abs(block[:, None, 1] - spots[None, order, 1]))
        table[start:start + len(block), columns] = numpy.minimum.reduceat(span, starts, axis=1)
    return table


def rewrite(text, name, change):
    header = re.search(r"^(\s*%s\s+)(\d+)(\s*;)" % name, text, re.M)
    end = re.search(r"^\s*END\s+%s\b" % name, text, re.M)
    if not header or not end:
        raise InputError("no %s section to rewrite" % name)
    parts = text[header.end():end.start()].split(";")
    kept = [part for part in map(change, parts[:-1]) if part is not None]
    body = "".join(part + ";" for part in kept) + parts[-1]
    return (text[:header.start()] + header.group(1) + str(len(kept)) + header.group(3) + body +
            text[end.start():])


def main():
    parser = argparse.ArgumentParser(description="a layout without the spare cluster whose loss hurts reach most")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        macros, _ = read_lefs(args.lef)
        layout = read_def(args.layout, settings.prefix)
        found = sort_layout(settings, layout, macros)
        cells, points, targets = reach_table(settings, layout, macros, found)
        clusters = sorted(set(found.ties) | {cluster for cluster, _, _ in found.spares.values()})
        if len(clusters) < 2 or not len(points):
            raise InputError("%d clusters and %d placed cells, too few to drop one" % (len(clusters), len(points)))

        # worst distance of every kind with each cluster gone
        before = 0.0
        after = numpy.zeros(len(clusters))
        after_kind = [""] * len(clusters)
        for kind, (spots, _, owners) in targets.items():
            if not len(spots):
                raise InputError("no placed spare of kind %s" % kind)
            table = cluster_distances(points, spots, owners, clusters)
            first = table.argmin(axis=1)
            nearest = table[numpy.arange(len(points)), first]
            second = numpy.partition(table, 1, axis=1)[:, 1] if len(clusters) > 1 else numpy.full(len(points),
                                                                                                numpy.inf)
            before = max(before, nearest.max())
            for column in range(len(clusters)):
                mine = first == column
                worst = max(nearest[~mine].max(initial=0.0), second[mine].max(initial=0.0))
                if worst > after[column]:
                    after[column] = worst
                    after_kind[column] = kind
        column = int(after.argmax())
        cluster = clusters[column]

        removed = re.compile(r"^%s_%d_" % (re.escape(settings.prefix), cluster))
        gone = {name for name in layout.components if removed.match(name)}
        with open(args.layout) as source:
            text = source.read()
    except (InputError, OSError) as error:
        sys.exit("cannot drop a cluster: %s" % error)

    def component(part):
        words = part.split()
        return None if len(words) > 1 and words[1] in gone else part

    # a net left without a connection goes too
    def net(part):
        split = re.search(r"\s\+\s", part)
        head, tail = (part[:split.start()], part[split.start():]) if split else (part, "")
        cut = re.sub(r"\s*\(\s*(\S+)\s+\S+\s*\)", lambda pin: "" if pin.group(1) in gone else pin.group(0), head)
        if cut == head:
            return part
        return cut + tail if "(" in cut else None

    text = rewrite(text, "COMPONENTS", component)
    text = rewrite(text, "NETS", net)
    with open(args.out, "w") as out:
        out.write(text)
    print("dropped cluster %d (%d instances): worst distance %.2f um before, %.2f um after (%s)"
          % (cluster, len(gone), before, after[column], after_kind[column]))


if __name__ == "__main__":
    main()
