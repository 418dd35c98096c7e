#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a flat netlist with one output port turned into a wire.")
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, flags=re.S)
    if header is None:
        sys.exit(f"{args.netlist}: no module header")
    ports = re.sub(rf",\s*{args.port}\b|\b{args.port}\s*,", "", header[1], count=1)
    if ports == header[1]:
        sys.exit(f"{args.netlist}: {args.port} is not in the port list")
    rest, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{args.port}\s*;",
                          lambda match: f"wire {match[1] or ''}{args.port};", text[header.end():], count=1)
    if count != 1:
        sys.exit(f"{args.netlist}: {args.port} is not declared as an output")
    sys.stdout.write(text[:header.start(1)] + ports + text[header.end(1):header.end()] + rest)


if __name__ == "__main__":
    main()
