#!/usr/bin/env python3
"""Writes a bad input of the floorplan check's port_cells item: a copy of a placed or routed DEF in which
the first cell of one port (s_raw_tvalid unless --port names another) stands at the middle of the die,
far from its pin, or with --unconnect is taken off the port's net, so that the port reaches no cell. The
check must fail on that port alone. The DEF is written at run time and not committed."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--port", default="s_raw_tvalid")
    parser.add_argument("--out", required=True)
    parser.add_argument("--unconnect", action="store_true", help="take the cell off the port's net instead")
    args = parser.parse_args()

    text = open(args.def_file).read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    nets = text[text.index("\nNETS "):]
    # the net whose connections hold ( PIN port ), and its one cell
    for statement in nets.split(";"):
        if re.search(r"\(\s*PIN\s+" + re.escape(args.port) + r"\s*\)", statement):
            cells = [name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement) if name != "PIN"]
            break
    else:
        sys.exit(f"no net reaches the pin {args.port}")
    if len(cells) != 1:
        sys.exit(f"{args.port} reaches {len(cells)} cells, not one")
    if args.unconnect:
        cut = re.sub(r"\(\s*" + re.escape(cells[0]) + r"\s+\S+\s*\)\s*", "", statement, count=1)
        text = text.replace(statement, cut, 1)
        open(args.out, "w").write(text)
        print(f"took {cells[0]} off the net of {args.port}")
        return
    x = (int(die[1]) + int(die[3])) // 2 // 480 * 480
    y = (int(die[2]) + int(die[4])) // 2 // 3780 * 3780
    pattern = re.compile(r"(-\s+" + re.escape(cells[0]) + r"\s+\S+(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(?:PLACED|FIXED)\s*\(\s*)"
                         r"-?\d+\s+-?\d+(\s*\))")
    text, count = pattern.subn(lambda match: f"{match[1]}{x} {y}{match[2]}", text)
    if count != 1:
        sys.exit(f"found {count} placements of {cells[0]}, not one")
    open(args.out, "w").write(text)
    print(f"moved {cells[0]}, the first cell of {args.port}, to ({x}, {y}) in database units")


if __name__ == "__main__":
    main()
