#!/usr/bin/env python3
import argparse
import difflib
import json
import sys


def grade_text(design_path, clock, period):
    with open(design_path) as file:
        design = json.load(file)
    clocks = [entry for entry in design["clocks"] if entry["port"] == clock]
    if len(clocks) != 1:
        sys.exit(f"GRADE FAIL: {design_path} has {len(clocks)} clocks on port {clock}, not one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Writes the design description of a speed grade from design.json, with its own clk period.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float, required=True, help="clk period of the grade in ns")
    output = parser.add_mutually_exclusive_group(required=True)
    output.add_argument("--out", help="file to write")
    output.add_argument("--check", metavar="FILE", help="committed file that must equal the written one")
    args = parser.parse_args()

    text = grade_text(args.design, args.clock, args.period)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
        return

    try:
        with open(args.check) as file:
            committed = file.read()
    except OSError as error:
        sys.exit(f"GRADE FAIL: {args.check} could not be read: {error.strerror}")
    if committed != text:
        diff = difflib.unified_diff(committed.splitlines(), text.splitlines(), args.check, "written", lineterm="", n=1)
        print("\n".join(diff))
        print(f"GRADE FAIL: {args.check} differs from {args.design} with {args.clock} at {args.period} ns")
        sys.exit(1)
    print(f"GRADE PASS: {args.check} equals {args.design} with {args.clock} at {args.period} ns")


if __name__ == "__main__":
    main()
