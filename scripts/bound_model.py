#!/usr/bin/env python3
"""Puts the block's derates into its timing model and bounds the model by the flat block.

The layout program writes the setup and hold arcs of a model with the derates of the constraints,
but its clock-to-output and clock tree arcs without them. Those arcs come in pairs, the early one
marked by an sdf_cond, so the early arcs are scaled by the early derate and the others by the late
one. A top that applies no derate to the model then sees the block's on-chip variation.

The layout program's delay calculation is not the sign-off timer's, and on some gates it gives
another slew, so a clock-to-output arc can come out later for hold or earlier for setup than the
block timed flat. Each arc is therefore looked up at the conditions of the hand-off constraints
(ideal clock pin, the output's load plus its own pin capacitance) and compared with the sign-off
timer's arrival at that output in the flat block, for the same clock edge and transition, with the
block's derates and the corner's parasitics. Where the early arc is later, its whole table is
lowered by the difference, and where the late arc is earlier, raised by it. No arc is moved the
other way, and the slope of each table over clock slew and load stays the layout program's. Only
paths launched by a register count in the flat arrivals, as in the arcs.

Each data input carries the capacitance of the whole net behind it, which slows the chip's driver.
That is pessimistic for setup and optimistic for hold, because in the flat block the driver sees
only part of the net. The lower end of each data input's capacitance range is therefore 0, so that
hold is timed with the driver unloaded.
"""
import argparse
import bisect
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

DERATE = re.compile(r'^set_timing_derate -(early|late) (\S+)$')
GROUP = re.compile(r'^\s*timing\(\)\s*\{\s*$')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall)\((\S*)\)\s*\{\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
QUOTED = re.compile(r'"[^"]*"')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')
PIN = re.compile(r'^\s*(?:pin|bus)\("([^"]+)"\)\s*\{\s*$')
RANGE = re.compile(r'^(\s*)(rise|fall)_capacitance_range \((\S+), (\S+)\);$')
CAPACITANCE = re.compile(r'^\s*(rise_|fall_|)capacitance\s*:\s*(\S+)\s*;')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TEMPLATE = re.compile(r'^\s*lu_table_template\((\S+)\)\s*\{\s*$')
VARIABLE = re.compile(r'^\s*variable_(\d)\s*:\s*(\w+)\s*;')
INDEX = re.compile(r'^\s*index_(\d)\s*\(\s*"([^"]*)"\s*\)\s*;')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
CLOCK = re.compile(r'create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]$')
LOAD = re.compile(r'set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]$')
ARRIVAL = re.compile(r'\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)')
SESSION = Path(__file__).with_suffix('.tcl')
SCALED = ('rising_edge', 'falling_edge', 'min_clock_tree_path', 'max_clock_tree_path')
EDGES = {'rising_edge': '^', 'falling_edge': 'v'}


def sdc_commands(sdc):
    return [' '.join(line.split()) for line in sdc.read_text().replace('\\\n', ' ').split('\n')]


def derates(sdc):
    found = {}
    for line in sdc_commands(sdc):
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


def change_values(lines, change):
    """Applies change to the numbers of every values(...) in a table, whose indexes stay as they are."""
    out = []
    inside = False
    for line in lines:
        inside = inside or bool(re.match(r'^\s*values\(', line))
        if inside:
            line = QUOTED.sub(lambda text: NUMBER.sub(lambda number: f'{change(float(number.group(0))):.6g}',
                                                      text.group(0)), line)
            inside = not line.rstrip().endswith(');')
        out.append(line)
    return out


def templates(lines):
    found = {}
    for index, line in enumerate(lines):
        match = TEMPLATE.match(line)
        if match:
            found[match.group(1)] = axes(lines[index:closing(lines, index) + 1], {})
    return found


def axes(lines, template):
    """Variables and indexes of a table, those it states itself taking the place of its template's."""
    variables = dict(template.get('variables', {}))
    indexes = dict(template.get('indexes', {}))
    for line in lines:
        variable = VARIABLE.match(line)
        if variable:
            variables[int(variable.group(1))] = variable.group(2)
        index = INDEX.match(line)
        if index:
            indexes[int(index.group(1))] = [float(value) for value in index.group(2).split(',')]
    return {'variables': variables, 'indexes': indexes}


def position(index, value):
    """Segment of an index and the fraction along it, extrapolated past either end as the timer does."""
    if len(index) == 1:
        return 0, 0.0
    segment = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return segment, (value - index[segment]) / (index[segment + 1] - index[segment])


def lookup(indexes, values, point):
    if not indexes:
        return values
    segment, fraction = position(indexes[0], point[0])
    low = lookup(indexes[1:], values[segment], point[1:])
    if len(indexes[0]) == 1:
        return low
    return low + fraction * (lookup(indexes[1:], values[segment + 1], point[1:]) - low)


def table_value(lines, table_axes, conditions, where):
    rows = [[float(number) for number in NUMBER.findall(text)]
            for text in QUOTED.findall(''.join(line for line in lines if '"' in line and 'index_' not in line))]
    variables = [table_axes['variables'].get(number) for number in sorted(table_axes['variables'])]
    indexes = [table_axes['indexes'].get(number) for number in sorted(table_axes['variables'])]
    if not variables or None in indexes or any(variable not in conditions for variable in variables):
        raise SystemExit(f'{where}: a table over {variables} cannot be looked up')
    values = rows if len(variables) == 2 else rows[0]
    return lookup(indexes, values, [conditions[variable] for variable in variables])


def flat_arrivals(options, cell, commands):
    """Early and late arrival of every output in the flat block, by clock, edge and transition."""
    with tempfile.TemporaryDirectory() as folder:
        sdc = Path(folder) / 'registers.sdc'
        sdc.write_text('\n'.join(line for line in commands if not line.startswith('set_input_delay')) + '\n')
        result = Path(folder) / 'arrivals.tsv'
        environment = dict(os.environ, BOUND_LIBERTY=' '.join(map(str, options.liberty)),
                           BOUND_NETLIST=str(options.netlist), BOUND_TOP=cell, BOUND_SPEF=str(options.spef),
                           BOUND_SDC=str(sdc), BOUND_RESULT=str(result))
        try:
            run = subprocess.run([options.timer, '-no_init', '-exit', '-threads', '1', str(SESSION)],
                                 env=environment, capture_output=True, text=True)
        except OSError as error:
            raise SystemExit(f'the flat timing session cannot start: {error}')
        text = result.read_text() if result.is_file() else ''
        if run.returncode != 0 or not text.endswith('end\n'):
            tail = '\n'.join((run.stdout + run.stderr).strip().split('\n')[-6:])
            raise SystemExit(f'the flat timing session failed (exit {run.returncode}):\n{tail}')
    found = {}
    for line in text.split('\n'):
        fields = line.split('\t')
        if fields[0] != 'arrival':
            continue
        port, report = fields[1], fields[2]
        for clock, edge, *times in ARRIVAL.findall(report):
            try:
                rise_early, rise_late, fall_early, fall_late = map(float, times)
            except ValueError:
                raise SystemExit(f'{port}: arrival of {clock} {edge} not read from {report!r}')
            found[(port, clock, edge)] = {('cell_rise', 'early'): rise_early, ('cell_rise', 'late'): rise_late,
                                          ('cell_fall', 'early'): fall_early, ('cell_fall', 'late'): fall_late}
    if not found:
        raise SystemExit('the flat timing session gave no arrival at any output')
    return found


def derate_group(lines, factors, counts):
    kinds = [match.group(1) for match in map(TYPE.match, lines) if match]
    if len(kinds) != 1:
        raise SystemExit(f'a timing group with {len(kinds)} timing types: {lines[0].strip()}')
    kind = kinds[0]
    if kind not in SCALED:
        return lines, kind, None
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
            out.extend(change_values(lines[index:end + 1], lambda value: value * factors[side]))
            index = end + 1
        else:
            out.append(lines[index])
            index += 1
    return out, kind, side


def bound_group(lines, kind, side, pin, bounds, moves):
    """Moves each table of a clock-to-output arc by as much as it is optimistic against the flat block."""
    related = [match.group(1) for match in map(RELATED.match, lines) if match]
    where = f'{pin["name"]} {kind} {side}'
    if len(related) != 1 or related[0] not in bounds['clocks']:
        raise SystemExit(f'{where}: related pin {related} is no clock port of the constraints')
    arrivals = bounds['arrivals'].get((pin['name'], bounds['clocks'][related[0]], EDGES[kind]))
    if arrivals is None:
        raise SystemExit(f'{where}: the flat block has no arrival at {pin["name"]} from that clock edge')
    out = []
    index = 0
    while index < len(lines):
        table = TABLE.match(lines[index])
        if not table:
            out.append(lines[index])
            index += 1
            continue
        end = closing(lines, index)
        transition, template = table.groups()
        if template not in bounds['templates']:
            raise SystemExit(f'{where}: {transition} names the unknown template {template}')
        own = pin.get(transition.replace('cell_', '') + '_capacitance', pin.get('capacitance'))
        if own is None:
            raise SystemExit(f'{where}: the pin states no capacitance')
        load = bounds['loads'].get(pin['name'], 0.0) + own
        conditions = {'input_net_transition': 0.0, 'related_pin_transition': 0.0,
                      'total_output_net_capacitance': load}
        value = table_value(lines[index:end + 1], axes(lines[index:end + 1], bounds['templates'][template]),
                            conditions, f'{where} {transition}')
        flat = arrivals[(transition, side)]
        shift = min(flat - value, 0.0) if side == 'early' else max(flat - value, 0.0)
        if shift:
            moves.setdefault(side, []).append((abs(shift), f'{pin["name"]} {transition}'))
            out.extend(change_values(lines[index:end + 1], lambda number: number + shift))
        else:
            out.extend(lines[index:end + 1])
        index = end + 1
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sdc', type=Path, required=True, help='constraints that the model was written from')
    parser.add_argument('--model', type=Path, required=True, help='model as the layout program wrote it')
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--timer', required=True, help='the sign-off timer')
    parser.add_argument('--liberty', type=Path, nargs='+', required=True, help='cell and macro models of the corner')
    parser.add_argument('--netlist', type=Path, required=True)
    parser.add_argument('--spef', type=Path, required=True, help='parasitics of the corner')
    options = parser.parse_args()

    for path in [options.sdc, options.model, options.netlist, options.spef, *options.liberty]:
        if not path.is_file():
            raise SystemExit(f'{path}: cannot be read')
    factors = derates(options.sdc)
    commands = sdc_commands(options.sdc)
    lines = options.model.read_text().split('\n')
    cells = [match.group(1) for match in map(CELL.match, lines) if match]
    if len(cells) != 1:
        raise SystemExit(f'{options.model}: {len(cells)} cells, one wanted')
    bounds = {'templates': templates(lines),
              'clocks': {match.group(2): match.group(1) for match in map(CLOCK.match, commands) if match},
              'loads': {match.group(2): float(match.group(1)) for match in map(LOAD.match, commands) if match},
              'arrivals': flat_arrivals(options, cells[0], commands)}

    out = []
    counts = {}
    moves = {}
    inputs = 0
    pin = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        if GROUP.match(line):
            end = closing(lines, index)
            group, kind, side = derate_group(lines[index:end + 1], factors, counts)
            if kind in EDGES:
                if not pin.get('output'):
                    raise SystemExit(f'{options.model}: a clock-to-output arc outside an output pin, line {index + 1}')
                group = bound_group(group, kind, side, pin, bounds, moves)
            out.extend(group)
            index = end + 1
            continue
        pin_start = PIN.match(line)
        capacitance = CAPACITANCE.match(line)
        if pin_start:
            pin = {'name': pin_start.group(1)}
        elif re.match(r'^\s*direction\s*:\s*input\s*;', line):
            pin['input'] = True
        elif re.match(r'^\s*direction\s*:\s*output\s*;', line):
            pin['output'] = True
        elif re.match(r'^\s*clock\s*:\s*true\s*;', line):
            pin['clock'] = True
        elif capacitance:
            pin[capacitance.group(1) + 'capacitance'] = float(capacitance.group(2))
        elif RANGE.match(line) and pin.get('input') and not pin.get('clock'):
            indent, edge, _, largest = RANGE.match(line).groups()
            line = f'{indent}{edge}_capacitance_range (0.0, {largest});'
            inputs += edge == 'rise'
        out.append(line)
        if line.startswith('library ('):
            out.append(f'  /* Clock-to-output and clock tree arcs are derated by {factors["early"]:g} early and '
                       f'{factors["late"]:g} late, as the setup and hold arcs are. Clock-to-output arcs are no '
                       f'earlier for setup and no later for hold than the flat block in the sign-off timer at an '
                       f'ideal clock pin and the constraints\' load. Data inputs take no capacitance for hold. */')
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
    for side, verb in (('early', 'lowered'), ('late', 'raised')):
        found = moves.get(side, [])
        largest = max(found, default=(0.0, '-'))
        print(f'{options.out}: {len(found)} {side} tables {verb} to the flat arrivals, by up to {largest[0]:.4f} ns '
              f'({largest[1]})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
