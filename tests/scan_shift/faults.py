#!/usr/bin/env python3
import argparse
import os
import re
import sys

BROKEN_CHAIN = 4
SWAPPED_CHAINS = (2, 9)
SHORTENED_CHAIN = 11
UNLOCKED_CHAIN = 15

# flops past a fault may by chance still hold the bit expected of them
MATCH_SLACK = 32


def fail(message):
    sys.exit(f"scan shift fault: {message}")


def read_order(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            chains.setdefault(int(words[0]), []).append(words[2])
    for chain in (BROKEN_CHAIN, SHORTENED_CHAIN, UNLOCKED_CHAIN) + SWAPPED_CHAINS:
        if len(chains.get(chain, [])) < 8:
            fail(f"chain {chain} is missing or too short in {path}")
    return chains


def read_lockup(path):
    """lockup latch of UNLOCKED_CHAIN and the number of flops ahead of it"""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 6 and words[0] == str(UNLOCKED_CHAIN) and words[5] != "-":
                first = words[1].split(",")[0]
                return words[5], int(first.partition(":")[2])
    fail(f"chain {UNLOCKED_CHAIN} has no lockup latch in {path}")


def positions(chains):
    first, second = SWAPPED_CHAINS
    return {
        "broken": len(chains[BROKEN_CHAIN]) // 2,
        "swapped": min(len(chains[first]), len(chains[second])) // 3,
        "shortened": len(chains[SHORTENED_CHAIN]) // 4,
    }


def pin_span(text, instance, pin_name="SI"):
    name = re.escape(instance)
    pattern = re.compile(rf"^\s*\w+\s+(?:\\{name} |{name}\b)\s*\((.*?)\);", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {instance} in the netlist")
    block = matches[0]
    pin = re.search(rf"\.{pin_name}\(([^()]*)\)", block.group(1))
    if pin is None:
        fail(f"{instance} has no {pin_name} pin")
    start = block.start(1) + pin.start(1)
    return start, start + len(pin.group(1))


def replace(text, edits):
    """text with each (start, end, new) span replaced"""
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def make(args):
    chains = read_order(args.order)
    place = positions(chains)
    with open(args.netlist) as handle:
        text = handle.read()

    # open SI in the middle of a chain
    flop = chains[BROKEN_CHAIN][place["broken"]]
    start, end = pin_span(text, flop)
    write(os.path.join(args.out, "broken", "netlist.v"), replace(text, [(start, end, "")]))
    print(f"broken: SI of chain {BROKEN_CHAIN} position {place['broken']} ({flop}) left open, was {text[start:end]}")

    # two chains exchange their tails
    first, second = SWAPPED_CHAINS
    start_a, end_a = pin_span(text, chains[first][place["swapped"]])
    start_b, end_b = pin_span(text, chains[second][place["swapped"]])
    net_a = text[start_a:end_a]
    net_b = text[start_b:end_b]
    write(os.path.join(args.out, "swapped", "netlist.v"),
          replace(text, [(start_a, end_a, net_b), (start_b, end_b, net_a)]))
    print(f"swapped: SI of chains {first} and {second} at position {place['swapped']} exchanged ({net_a} and {net_b})")

    # one flop bypassed, the next one taking its SI net
    bypassed = chains[SHORTENED_CHAIN][place["shortened"]]
    start, end = pin_span(text, bypassed)
    start_next, end_next = pin_span(text, chains[SHORTENED_CHAIN][place["shortened"] + 1])
    write(os.path.join(args.out, "shortened", "netlist.v"), replace(text, [(start_next, end_next, text[start:end])]))
    print(f"shortened: chain {SHORTENED_CHAIN} position {place['shortened']} ({bypassed}) bypassed")

    # the lockup latch bypassed, its clk flop taking the last pclk flop's output
    lockup, after = read_lockup(args.chains)
    start, end = pin_span(text, chains[UNLOCKED_CHAIN][after])
    start_d, end_d = pin_span(text, lockup, "D")
    write(os.path.join(args.out, "unlocked", "netlist.v"), replace(text, [(start, end, text[start_d:end_d])]))
    print(f"unlocked: chain {UNLOCKED_CHAIN} lockup latch {lockup} bypassed at position {after}")


def read_run(folder):
    log = os.path.join(folder, "shift.log")
    status = os.path.join(folder, "status")
    if not os.path.isfile(log) or not os.path.isfile(status):
        fail(f"no run in {folder}")
    with open(status) as handle:
        code = handle.read().strip()
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith("scan shift:")]
    return code, lines, verdicts[-1] if verdicts else ""


def failing_chains(verdict):
    match = re.search(r"FAIL on chains? ([\d ]+)$", verdict)
    return sorted(int(word) for word in match.group(1).split()) if match else []


def first_off(lines, chain):
    pattern = re.compile(rf"ERROR chain {chain} \(.*flops off the loaded pattern, first at position (\d+)")
    for line in lines:
        match = pattern.match(line)
        if match:
            return int(match.group(1))
    return None


def judge_case(name, folder, expected_chains, texts, first_bad):
    """first_bad maps a chain to the range in which its first bad flop must lie"""
    code, lines, verdict = read_run(folder)
    problems = []
    if code == "0":
        problems.append("the simulation passed")
    if failing_chains(verdict) != sorted(expected_chains):
        problems.append(f"expected a failure on chains {sorted(expected_chains)}, read '{verdict or 'no verdict'}'")
    for text in texts:
        if not any(line.startswith("ERROR") and text in line for line in lines):
            problems.append(f"no error line with '{text}'")
    for chain, allowed in first_bad.items():
        position = first_off(lines, chain)
        if position not in allowed:
            problems.append(f"chain {chain} first bad flop at {position}, expected {allowed.start} to {allowed.stop - 1}")
    if problems:
        print(f"scan shift fault {name}: not caught for the right reason: {'; '.join(problems)}")
        return False
    print(f"scan shift fault {name}: caught, {verdict}")
    for line in lines:
        if line.startswith("ERROR"):
            print(f"  {line}")
    return True


def judge(args):
    chains = read_order(args.order)
    place = positions(chains)
    first, second = SWAPPED_CHAINS
    broken = place["broken"]
    swap = place["swapped"]
    short_length = len(chains[SHORTENED_CHAIN]) - 1
    _, after = read_lockup(args.chains)
    unlocked_length = len(chains[UNLOCKED_CHAIN]) - 1

    caught = [
        judge_case("broken", os.path.join(args.out, "broken"), [BROKEN_CHAIN],
                   [f"scan_out[{BROKEN_CHAIN}] returns no scan_in stream"],
                   {BROKEN_CHAIN: range(broken, broken + 1)}),
        judge_case("swapped", os.path.join(args.out, "swapped"), [first, second],
                   [f"scan_out[{first}] returns scan_in[{second}] after {len(chains[first])} cycles",
                    f"scan_out[{second}] returns scan_in[{first}] after {len(chains[second])} cycles"],
                   {first: range(swap, swap + MATCH_SLACK), second: range(swap, swap + MATCH_SLACK)}),
        judge_case("shortened", os.path.join(args.out, "shortened"), [SHORTENED_CHAIN],
                   [f"scan_out[{SHORTENED_CHAIN}] known after {short_length} cycles, before the chain length",
                    f"scan_out[{SHORTENED_CHAIN}] returns scan_in[{SHORTENED_CHAIN}] after {short_length} cycles"],
                   {}),
        judge_case("unlocked", os.path.join(args.out, "unlocked"), [UNLOCKED_CHAIN],
                   [f"scan_out[{UNLOCKED_CHAIN}] known after {unlocked_length} cycles, before the chain length",
                    f"scan_out[{UNLOCKED_CHAIN}] returns scan_in[{UNLOCKED_CHAIN}] after {unlocked_length} cycles"],
                   {UNLOCKED_CHAIN: range(after, after + MATCH_SLACK)}),
    ]
    if not all(caught):
        sys.exit(1)
    print(f"scan shift fault: all {len(caught)} bad netlists fail the check on their own chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("make", "judge"))
    parser.add_argument("--netlist")
    parser.add_argument("--order", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.action == "make":
        if not args.netlist:
            fail("make needs --netlist")
        make(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
