#!/usr/bin/env python3
import argparse
import re
import sys


def instance_span(text, name):
    start = text.find(f"\\{name} ")
    if start < 0:
        match = re.search(rf"\s{re.escape(name)}\s*\(", text)
        start = match.start() if match else -1
    if start < 0:
        sys.exit(f"{name} is not in the netlist")
    return start, text.index(");", start)


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.compile(r"\.SCD\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"{name} has no SCD connection")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the flop at the position and its successor
    flops = {}
    for line in open(args.chains).read().splitlines()[1:]:
        chain, position, instance, role, _ = line.split()
        if int(chain) == args.chain and role == "flop":
            flops[int(position)] = instance
    first = flops.get(args.position)
    second = flops.get(args.position + 1)
    if not first or not second:
        sys.exit(f"chain {args.chain} has no flops at {args.position} and {args.position + 1}")

    # Swapping their scan inputs leaves the first flop in a loop of its own, so the chain is one
    # flop shorter.
    text = open(args.netlist).read()
    first_match = scan_input(text, first)
    second_match = scan_input(text, second)
    edits = sorted([(first_match, second_match.group(1)), (second_match, first_match.group(1))],
                   key=lambda edit: edit[0].start(1), reverse=True)
    for match, net in edits:
        text = text[:match.start(1)] + net + text[match.end(1):]
    open(args.out, "w").write(text)
    print(f"{first}: SCD {first_match.group(1)} -> {second_match.group(1)}")
    print(f"{second}: SCD {second_match.group(1)} -> {first_match.group(1)}")


if __name__ == "__main__":
    main()
