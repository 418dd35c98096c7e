#!/usr/bin/env python3
"""Puts the block's derates into its timing model and bounds the data inputs' load for hold.

The layout program writes the setup and hold arcs of a model with the derates of the constraints,
but its clock-to-output and clock tree arcs without them. Those arcs come in pairs, the early one
marked by an sdf_cond, so the early arcs are scaled by the early derate and the others by the late
one. A top that applies no derate to the model then sees the block's on-chip variation.

Each data input carries the capacitance of the whole net behind it, which slows the chip's driver.
That is pessimistic for setup and optimistic for hold, because in the flat block the driver sees
only part of the net. The lower end of each data input's capacitance range is therefore 0, so that
hold is timed with the driver unloaded.
"""
import argparse
import re
import sys
from pathlib import Path

DERATE = re.compile(r'^set_timing_derate -(early|late) (\S+)$')
GROUP = re.compile(r'^\s*timing\(\)\s*\{\s*$')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall)\(\S*\)\s*\{\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
QUOTED = re.compile(r'"[^"]*"')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')
PIN = re.compile(r'^\s*pin\("[^"]+"\)\s*\{\s*$')
RANGE = re.compile(r'^(\s*)(rise|fall)_capacitance_range \((\S+), (\S+)\);$')
SCALED = ('rising_edge', 'falling_edge', 'min_clock_tree_path', 'max_clock_tree_path')


def derates(sdc):
    found = {}
    for line in sdc.read_text().split('\n'):
        line = ' '.join(line.split())
        if not line.startswith('set_timing_derate'):
            continue
        match = DERATE.match(line)
        if not match:
            raise SystemExit(f'{sdc}: a derate other than one factor early and one late: {line}')
        found[match.group(1)] = float(match.group(2))
    if set(found) != {'early', 'late'}:
        raise SystemExit(f'{sdc}: early and late derates wanted, found {sorted(found)}')
    return found


def closing(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count('{') - lines[index].count('}')
        if depth == 0:
            return index
    raise SystemExit(f'the group opened on line {start + 1} is never closed')


def scale_values(lines, factor):
    """Scales the numbers of every values(...) in a table, whose indexes stay as they are."""
    out = []
    inside = False
    for line in lines:
        inside = inside or bool(re.match(r'^\s*values\(', line))
        if inside:
            line = QUOTED.sub(lambda text: NUMBER.sub(lambda number: f'{float(number.group(0)) * factor:.6g}',
                                                      text.group(0)), line)
            inside = not line.rstrip().endswith(');')
        out.append(line)
    return out


def derate_group(lines, factors, counts):
    kinds = [match.group(1) for match in map(TYPE.match, lines) if match]
    if len(kinds) != 1:
        raise SystemExit(f'a timing group with {len(kinds)} timing types: {lines[0].strip()}')
    kind = kinds[0]
    if kind not in SCALED:
        return lines
    if kind.endswith('clock_tree_path'):
        side = 'early' if kind.startswith('min') else 'late'
    else:
        side = 'early' if any(re.match(r'^\s*sdf_cond\s*:', line) for line in lines) else 'late'
    counts[(kind, side)] = counts.get((kind, side), 0) + 1
    out = []
    index = 0
    while index < len(lines):
        if TABLE.match(lines[index]):
            end = closing(lines, index)
            out.extend(scale_values(lines[index:end + 1], factors[side]))
            index = end + 1
        else:
            out.append(lines[index])
            index += 1
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sdc', type=Path, required=True, help='constraints that the model was written from')
    parser.add_argument('--model', type=Path, required=True, help='model as the layout program wrote it')
    parser.add_argument('--out', type=Path, required=True)
    options = parser.parse_args()

    factors = derates(options.sdc)
    lines = options.model.read_text().split('\n')
    out = []
    counts = {}
    inputs = 0
    pin = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        if GROUP.match(line):
            end = closing(lines, index)
            out.extend(derate_group(lines[index:end + 1], factors, counts))
            index = end + 1
            continue
        if PIN.match(line):
            pin = {}
        elif re.match(r'^\s*direction\s*:\s*input\s*;', line):
            pin['input'] = True
        elif re.match(r'^\s*clock\s*:\s*true\s*;', line):
            pin['clock'] = True
        elif RANGE.match(line) and pin.get('input') and not pin.get('clock'):
            indent, edge, _, largest = RANGE.match(line).groups()
            line = f'{indent}{edge}_capacitance_range (0.0, {largest});'
            inputs += edge == 'rise'
        out.append(line)
        if line.startswith('library ('):
            out.append(f'  /* Clock-to-output and clock tree arcs are derated by {factors["early"]:g} early and '
                       f'{factors["late"]:g} late, as the setup and hold arcs are. Data inputs take no capacitance '
                       f'for hold. */')
        index += 1

    edges = {side: sum(count for (kind, which), count in counts.items() if kind.endswith('edge') and which == side)
             for side in ('early', 'late')}
    if not edges['late'] or edges['early'] != edges['late']:
        raise SystemExit(f'{options.model}: {edges["early"]} early and {edges["late"]} late clock-to-output arcs, '
                         f'pairs wanted')
    if not inputs:
        raise SystemExit(f'{options.model}: no data input with a capacitance range')
    options.out.write_text('\n'.join(out))
    print(f'{options.out}: {edges["late"]} pairs of clock-to-output arcs and '
          f'{sum(count for (kind, _), count in counts.items() if kind.endswith("path"))} clock tree arcs derated by '
          f'{factors["early"]:g} and {factors["late"]:g}, {inputs} data inputs without capacitance for hold')
    return 0


if __name__ == '__main__':
    sys.exit(main())
