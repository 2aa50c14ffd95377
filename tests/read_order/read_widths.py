#!/usr/bin/env python3
"""Waits inside rows by row width: runs estimate passes of every given width under each order
between IDs and each read latency, and writes the waits beyond T that each pass's rows take.

Figures only, for the specification's Throughput section (make bench-read-widths). The command
exits 1 when a run fails, gives no figure for a pass or a case cannot be written, never for a
wait."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from gen_read_order import parse_widths  # noqa: E402

PASS_LINE = re.compile(r"^FIGURE pass (\d+): (\d+) blocks, (\d+) waited inside a row, (\d+) cycles in all, "
                       r"(\d+) rows waited, at most (\d+) cycles in a row$")

# plusargs of each order name; random is the memory model's reordering with drawn choices
ORDERS = {
    "oldest": "+read_order=oldest",
    "id0": "+read_order=id0",
    "id1": "+read_order=id1",
    "newest": "+read_order=newest",
    "roundrobin": "+read_order=roundrobin",
    "random": "+reorder=1",
}


def groups_of(widths, count):
    """Split the widths into count groups of about equal block counts."""
    groups = [[] for _ in range(count)]
    loads = [0] * count
    for width in sorted(widths, reverse=True):
        index = loads.index(min(loads))
        groups[index].append(width)
        loads[index] += width
    return [sorted(group) for group in groups if group]


def ranges(widths):
    """1, 2, 3, 5 as '1-3, 5'."""
    text = []
    widths = sorted(widths)
    start = previous = None
    for width in widths + [None]:
        if start is not None and width == previous + 1:
            previous = width
            continue
        if start is not None:
            text.append(str(start) if start == previous else f"{start}-{previous}")
        start = previous = width
    return ", ".join(text)


def generate(arguments, index, group):
    folder = os.path.join(arguments.out, "cases", f"g{index}")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "read_widths.case")
    command = [sys.executable, os.path.join(HERE, "gen_read_order.py"), "--engines", str(arguments.engines),
               "--case", "read_widths", "--widths", ",".join(str(width) for width in group),
               "--rows", str(arguments.rows), "--out", folder]
    with open(os.path.join(folder, "generate.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(path):
        raise RuntimeError(f"group {index}: no case (exit status {status}), see {folder}/generate.log")
    return path


def run(arguments, case, index, group, order, latency, seed):
    name = f"g{index}_{order}_l{latency}_s{seed}"
    log_path = os.path.join(arguments.out, "logs", name + ".log")
    command = shlex.split(arguments.simulate) + [
        f"+cases={case}", "+first_inside=2", ORDERS[order], f"+latency={latency}", f"+seed={seed}", "+b_delay=10",
        f"+timeout_cycles={arguments.timeout}"]
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    text = open(log_path).read().splitlines()
    figures = {}
    for line in text:
        match = PASS_LINE.match(line)
        if match:
            number = int(match.group(1))
            figures[group[number]] = {
                "blocks": int(match.group(2)), "waiting": int(match.group(3)), "cycles": int(match.group(4)),
                "rows": int(match.group(5)), "row_max": int(match.group(6))}
    problems = []
    if status != 0 or "BENCH PASS" not in text or any("BENCH FAIL" in line for line in text):
        problems.append(f"the bench failed (exit status {status}), see {log_path}")
    missing = [width for width in group if width not in figures]
    if missing:
        problems.append(f"no figure for widths {ranges(missing)}, see {log_path}")
    for width, figure in figures.items():
        if figure["blocks"] != width * arguments.rows:
            problems.append(f"width {width}: {figure['blocks']} blocks, not {width * arguments.rows}")
    return order, latency, seed, figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--engines", type=int, required=True)
    parser.add_argument("--simulate", required=True, help="the testbench's command up to its plusargs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--widths", default="1-240")
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--orders", default="oldest,id0,id1,newest,roundrobin,random")
    parser.add_argument("--latencies", default="200,10")
    parser.add_argument("--seeds", default="1", help="seeds of the random order; the others run seed 1")
    parser.add_argument("--groups", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=40000000)
    arguments = parser.parse_args()
    widths = parse_widths(arguments.widths)
    orders = arguments.orders.split(",")
    for order in orders:
        if order not in ORDERS:
            raise SystemExit(f"order {order} is not one of {', '.join(ORDERS)}")
    latencies = [int(latency) for latency in arguments.latencies.split(",")]
    seeds = [int(seed) for seed in arguments.seeds.split(",")]
    os.makedirs(os.path.join(arguments.out, "logs"), exist_ok=True)
    groups = groups_of(widths, arguments.groups)

    failed = False
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        cases = {}
        for index, future in [(index, pool.submit(generate, arguments, index, group))
                              for index, group in enumerate(groups)]:
            try:
                cases[index] = future.result()
            except RuntimeError as error:
                print(f"FAIL: {error}")
                failed = True
        jobs = []
        for order in orders:
            for latency in latencies:
                for seed in (seeds if order == "random" else seeds[:1]):
                    for index, group in enumerate(groups):
                        if index in cases:
                            jobs.append(pool.submit(run, arguments, cases[index], index, group, order, latency, seed))
        results = {}
        for job in jobs:
            order, latency, seed, figures, problems = job.result()
            for problem in problems:
                print(f"FAIL: {order}, L = {latency}, seed {seed}: {problem}")
                failed = True
            results.setdefault((order, latency, seed), {}).update(figures)

    table = os.path.join(arguments.out, "read_widths.csv")
    with open(table, "w") as out:
        out.write("engines,order,latency,seed,width,rows,blocks_waiting,wait_cycles,rows_waiting,row_max\n")
        for (order, latency, seed), figures in sorted(results.items()):
            for width in sorted(figures):
                figure = figures[width]
                out.write(f"{arguments.engines},{order},{latency},{seed},{width},{arguments.rows},{figure['waiting']},"
                          f"{figure['cycles']},{figure['rows']},{figure['row_max']}\n")

    print(f"N = {arguments.engines}, passes of {arguments.rows} rows at widths {ranges(widths)}; "
          f"figures in {table}")
    for order in orders:
        for latency in latencies:
            for seed in (seeds if order == "random" else seeds[:1]):
                figures = results.get((order, latency, seed), {})
                waiting = sorted(width for width, figure in figures.items() if figure["cycles"] > 0)
                label = f"{order}, L = {latency}" + (f", seed {seed}" if order == "random" else "")
                missing = sorted(set(widths) - set(figures))
                if missing:
                    print(f"{label}: FAIL, no figures for widths {ranges(missing)}")
                    continue
                if not waiting:
                    print(f"{label}: no wait inside a row")
                    continue
                worst = max(figures[width]["row_max"] for width in waiting)
                at = sorted(width for width in waiting if figures[width]["row_max"] == worst)
                first = sorted(width for width in waiting if figures[width]["rows"] == arguments.rows)
                print(f"{label}: waits at {len(waiting)} widths ({ranges(waiting)}), at most {worst} cycles in a row "
                      f"(at {ranges(at)}); every row waits at {ranges(first) or 'none'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
