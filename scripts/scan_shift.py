#!/usr/bin/env python3
import argparse
import os
import re
import sys

CLOCKS = ("clk", "pclk")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")
VT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit(f"scan shift: {message}")


def read_rows(path, fields):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != fields:
                fail(f"{path}:{number}: expected {fields} fields, read '{text}'")
            rows.append((number, words))
    if not rows:
        fail(f"{path} lists no chain")
    return rows


def read_segments(where, text):
    """[(clock, flops), ...] from the clocks field, such as pclk:120,clk:724"""
    segments = []
    for part in text.split(","):
        clock, _, count = part.partition(":")
        if clock not in CLOCKS or not count.isdigit() or int(count) == 0:
            fail(f"{where}: cannot read clock and flop count from '{part}'")
        if segments and segments[-1][0] == clock:
            fail(f"{where}: {clock} follows itself in '{text}'")
        segments.append((clock, int(count)))
    return segments


def read_chains(summary_path, order_path):
    chains = {}
    for number, (chain, clocks, length, scan_in, scan_out, lockup) in read_rows(summary_path, 6):
        where = f"{summary_path}:{number}"
        if not chain.isdigit() or not length.isdigit():
            fail(f"{where}: chain and length must be numbers")
        index = int(chain)
        if index in chains:
            fail(f"{where}: chain {index} listed twice")
        segments = read_segments(where, clocks)
        if sum(count for _, count in segments) != int(length):
            fail(f"{where}: chain {index} has {length} flops, but its clocks give {clocks}")
        # one lockup latch hands a chain from its first clock to its second
        if len(segments) > 2 or (len(segments) == 2) != (lockup != "-"):
            fail(f"{where}: chain {index} on {clocks} with lockup latch {lockup}")
        if scan_in != f"scan_in[{index}]" or scan_out != f"scan_out[{index}]":
            fail(f"{where}: chain {index} runs from {scan_in} to {scan_out}")
        chains[index] = {"first_clock": segments[0][0], "last_clock": segments[-1][0], "length": int(length),
                         "lockup": None if lockup == "-" else lockup, "flops": []}
    if sorted(chains) != list(range(len(chains))):
        fail(f"{summary_path}: chains are not numbered from 0 without gaps")

    seen = set()
    for number, (chain, position, instance) in read_rows(order_path, 3):
        if not chain.isdigit() or not position.isdigit():
            fail(f"{order_path}:{number}: chain and position must be numbers")
        index = int(chain)
        if index not in chains:
            fail(f"{order_path}:{number}: chain {index} is not in {summary_path}")
        flops = chains[index]["flops"]
        if int(position) != len(flops):
            fail(f"{order_path}:{number}: chain {index} position {position} out of order")
        if instance in seen:
            fail(f"{order_path}:{number}: {instance} listed twice")
        seen.add(instance)
        flops.append(instance)

    for index, chain in sorted(chains.items()):
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} has {chain['length']} flops in {summary_path} "
                 f"and {len(chain['flops'])} in {order_path}")
    return chains


def read_instances(netlist_path):
    if not os.path.isfile(netlist_path):
        fail(f"no netlist {netlist_path}")
    with open(netlist_path) as handle:
        text = handle.read()
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        instances[name.lstrip("\\")] = master
    if not instances:
        fail(f"no cell instance read from {netlist_path}")
    return instances


def split_models(model_dir):
    """Every module and primitive of the kit's cell models, by name."""
    if not os.path.isdir(model_dir):
        fail(f"no cell model folder {model_dir}")
    modules = {}
    primitives = {}
    pattern = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", re.M | re.S)
    for file_name in sorted(os.listdir(model_dir)):
        # dff.v repeats flops of the sequential file in a form for another simulator
        if not file_name.endswith(".v") or file_name == "dff.v":
            continue
        with open(os.path.join(model_dir, file_name)) as handle:
            text = handle.read()
        for match in pattern.finditer(text):
            kind, name = match.group(1), match.group(2)
            target = modules if kind == "module" else primitives
            target.setdefault(name, match.group(0))
    return modules, primitives


def write_cells(instances, model_dir, path):
    modules, primitives = split_models(model_dir)
    masters = sorted(set(instances.values()) - set(MACROS))
    missing = []
    text = []
    used_primitives = set()
    for master in masters:
        match = VT_SUFFIX.match(master)
        model = modules.get(f"{match.group(1)}_ASAP7_75t_R") if match else None
        if model is None:
            missing.append(master)
            continue
        # the kit models only the RVT flavour; LVT and SLVT cells share its function
        renamed = re.sub(r"^module\s+\w+", f"module {master}", model, count=1)
        text.append(f"`celldefine\n{renamed}\n`endcelldefine\n")
        used_primitives.update(name for name in primitives if re.search(rf"\b{name}\b", model))
    if missing:
        fail(f"no cell model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write(f"// generated by scripts/scan_shift.py from the cell models in {model_dir}\n")
        handle.write("`timescale 1ns/10ps\n")
        for name in sorted(used_primitives):
            handle.write(primitives[name] + "\n")
        handle.write("\n".join(text))
    return len(masters)


def escaped(instance):
    if re.fullmatch(r"[A-Za-z_]\w*", instance):
        return instance
    return f"\\{instance} "


def pclk_flags(chains, key):
    return ", ".join("1'b1" if chains[index][key] == "pclk" else "1'b0" for index in range(len(chains)))


def write_chains(chains, instances, path):
    missing = [flop for chain in chains.values() for flop in chain["flops"] if flop not in instances]
    if missing:
        fail(f"{len(missing)} flops of the chain order are not in the netlist, first {missing[0]}")
    for index, chain in sorted(chains.items()):
        if chain["lockup"] is not None and chain["lockup"] not in instances:
            fail(f"lockup latch {chain['lockup']} of chain {index} is not in the netlist")
    count = len(chains)
    longest = max(chain["length"] for chain in chains.values())
    lengths = ", ".join(str(chains[index]["length"]) for index in range(count))
    lines = [
        "// generated by scripts/scan_shift.py from the flow's chain reports",
        f"localparam int CHAINS = {count};",
        f"localparam int LONGEST = {longest};",
        f"localparam int FLOPS = {sum(chain['length'] for chain in chains.values())};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit IN_PCLK [CHAINS] = '{{{pclk_flags(chains, 'first_clock')}}};",
        f"localparam bit OUT_PCLK [CHAINS] = '{{{pclk_flags(chains, 'last_clock')}}};",
        "",
        "// QN of every flop, position 0 next to scan_in",
        "task automatic read_chain(input int chain, output logic [LONGEST-1:0] state);",
        "  state = 'x;",
        "  case (chain)",
    ]
    for index in range(count):
        lines.append(f"    {index}: begin")
        for position, flop in enumerate(chains[index]["flops"]):
            lines.append(f"      state[{position}] = dut.{escaped(flop)}.QN;")
        lines.append("    end")
    lines += ["    default: ;", "  endcase", "endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains, args.order)
    instances = read_instances(args.netlist)
    os.makedirs(args.out, exist_ok=True)
    masters = write_cells(instances, args.models, os.path.join(args.out, "cells.v"))
    write_chains(chains, instances, os.path.join(args.out, "lae_scan_chains.svh"))
    flops = sum(chain["length"] for chain in chains.values())
    print(f"scan shift inputs: {len(chains)} chains, {flops} flops, {masters} cell masters, in {args.out}")


if __name__ == "__main__":
    main()
