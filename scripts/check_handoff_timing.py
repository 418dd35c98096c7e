#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ('slow', 'typ', 'fast')
CHECKS = {'max': 'setup', 'min': 'hold'}
SESSION = Path(__file__).with_name('check_handoff_timing.tcl')
BLOCK = 'maxixe_tnr'
WRAPPER = 'maxixe_tnr_top'
INSTANCE = 'u_block'

DELAY = re.compile(r'set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]+)\}\] -(min|max) -add_delay'
                   r'(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$')
CLOCK = re.compile(r'create_clock -name (\S+) -period \S+( -waveform \{[^}]*\})? \[get_ports \{([^}]+)\}\]$')
DRIVER = re.compile(r'set_driving_cell -lib_cell \S+ -pin \{\S+\} \[get_ports \{[^}]+\}\]$')
DERATE = re.compile(r'set_timing_derate -(early|late) \S+$')
UNLATCHED = re.compile(r'set_max_delay -ignore_clock_latency -from (\[list .*\]|\[get_ports \{[^}]+\}\]) \S+$')
KNOWN = [CLOCK, DRIVER, DERATE, UNLATCHED] + [re.compile(pattern) for pattern in (
    r'current_design \S+$',
    r'set_clock_uncertainty -(setup|hold) \S+ \S+$',
    r'set_propagated_clock \[get_clocks \{[^}]+\}\]$',
    r'set_(max_delay|min_delay|false_path|multicycle_path)( -[a-z_]+)*( -(from|to|through) \[.+\])+( \S+)?$',
    r'set_load -pin_load \S+ \[get_ports \{[^}]+\}\]$',
    r'set_case_analysis [01] \[get_ports \{[^}]+\}\]$',
)]


class Failures:
    def __init__(self):
        self.count = 0

    def add(self, text):
        self.count += 1
        print('FAIL ' + text, flush=True)


def readable(path):
    if not Path(path).is_file():
        raise SystemExit(f'{path}: cannot be read')
    return Path(path)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f'{where}: {text!r} is not a number')


def read_sdc(path, failures):
    """The commands of a hand-off SDC, its reference pins and arrivals, and its port delays."""
    readable(path)
    sdc = {'references': {}, 'arrivals': {}, 'delays': {}, 'commands': [], 'clock_ports': {}, 'unlatched': set()}
    for index, line in enumerate(path.read_text().replace('\\\n', ' ').split('\n'), 1):
        line = ' '.join(line.split())
        where = f'{path}, command {index}'
        if not line:
            continue
        if line.startswith('#'):
            words = line[1:].split()
            if words[:1] == ['reference'] and len(words) == 3:
                sdc['references'][words[1]] = words[2]
            elif words[:1] == ['arrival'] and len(words) == 5:
                if words[2] not in CORNERS:
                    failures.add(f'{where}: unknown corner {words[2]}')
                sdc['arrivals'][(words[1], words[2])] = (number(words[3], where), number(words[4], where))
            continue
        match = DELAY.match(line)
        if match:
            direction, value, clock, side, pin, port = match.groups()
            key = (direction, port, clock, side)
            if key in sdc['delays']:
                failures.add(f'{where}: a second {side} {direction} delay on {port}')
            sdc['delays'][key] = (number(value, where), pin)
            sdc['commands'].append(('delay', key))
            continue
        if not any(pattern.match(line) for pattern in KNOWN):
            failures.add(f'{where}: unparsed line: {line[:120]}')
            continue
        clock = CLOCK.match(line)
        if clock:
            sdc['clock_ports'][clock.group(3)] = clock.group(1)
        unlatched = UNLATCHED.match(line)
        if unlatched:
            sdc['unlatched'].update(re.findall(r'get_ports \{([^}]+)\}', unlatched.group(1)))
        sdc['commands'].append(('other', line))
    for (direction, port, clock, side), (value, pin) in sdc['delays'].items():
        if pin is not None and sdc['references'].get(clock) != pin:
            failures.add(f'{path}: the delays of {port} count from {pin}, not from the stated reference pin of {clock}')
    for clock in sdc['references']:
        for corner in CORNERS:
            if (clock, corner) not in sdc['arrivals']:
                failures.add(f'{path}: no arrival of {clock} stated at the {corner} corner')
    return sdc


def port_delays(text):
    found = {}
    for line in text.replace('\\\n', ' ').split('\n'):
        match = DELAY.match(' '.join(line.split()))
        if match:
            direction, value, clock, side, pin, port = match.groups()
            found[(direction, port, clock, side)] = float(value)
    return found


def clock_port_sdc(sdc, corner, top, drivers):
    """The constraints with every port delay counted from its clock port, as the header says.

    In a top the model instance is not derated, while the drivers at its inputs keep the derates."""
    lines = []
    for kind, item in sdc['commands']:
        if kind == 'other':
            if item.startswith('current_design'):
                lines.append(f'current_design {top}')
            elif drivers or not DRIVER.match(item):
                lines.append(item)
            continue
        direction, port, clock, side = item
        value, pin = sdc['delays'][item]
        if pin is not None:
            early, late = sdc['arrivals'][(clock, corner)]
            arrival = late if side == 'max' else early
            value = value + arrival if direction == 'input' else value - arrival
        lines.append(f'set_{direction}_delay {value:.6f} -clock [get_clocks {{{clock}}}] -{side} -add_delay '
                     f'[get_ports {{{port}}}]')
    if top == WRAPPER:
        lines += [f'set_timing_derate -{side} 1.0 -cell_delay [get_cells {{{INSTANCE}}}]' for side in ('early', 'late')]
    return '\n'.join(lines) + '\n'


def wrapper(netlist):
    """A top with the block's own ports and one instance of its timing model."""
    text = Path(netlist).read_text()
    module = re.search(r'^module ' + BLOCK + r'\s*\((.*?)\);(.*?)^endmodule', text, re.S | re.M)
    if not module:
        raise SystemExit(f'{netlist}: no module {BLOCK}')
    names = []
    declarations = []
    for direction, width, listed in re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);',
                                               module.group(2), re.M):
        for name in listed.split(','):
            names.append(name.strip())
            declarations.append(f' {direction} {width + " " if width else ""}{name.strip()};')
    connections = ',\n'.join(f'  .{name}({name})' for name in names)
    return (f'module {WRAPPER} ({", ".join(names)});\n' + '\n'.join(declarations) +
            f'\n {BLOCK} {INSTANCE} (\n{connections});\nendmodule\n')


def read_result(path):
    result = {'ports': {}, 'worst': {}, 'pairs': {}, 'arrivals': {}}
    for line in path.read_text().split('\n'):
        fields = line.split('\t')
        if fields[0] == 'port':
            result['ports'][fields[1]] = fields[2]
        elif fields[0] in ('worst', 'pairs'):
            result[fields[0]][(fields[1], fields[2])] = None if fields[3] == 'untimed' else float(fields[3])
        elif fields[0] == 'arrival':
            result['arrivals'][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
    return result


def read_signoff(folder):
    """Port slacks of one mode and corner of the sign-off run, from the worst path of each endpoint."""
    facts = readable(folder / 'sta.tsv')
    ports = {}
    slacks = []
    sinks = {}
    for line in facts.read_text().split('\n'):
        fields = line.split('\t')
        if fields[0] == 'port':
            ports[fields[1]] = fields[2]
        elif fields[0] == 'slack':
            slacks.append(fields[1:7])
        elif fields[0] == 'sink':
            sinks.setdefault(fields[1], []).append(float(fields[3]))
    worst = {}
    pairs = []
    for side, role, at_port, slack, endpoint, startpoint in slacks:
        if endpoint in ports:
            key = (side, endpoint)
        elif startpoint in ports:
            key = (side, startpoint)
            pairs.append(f'{side}\t{startpoint}\t{endpoint}')
        else:
            continue
        worst[key] = min(worst.get(key, float('inf')), float(slack))
    means = {clock: sum(times) / len(times) for clock, times in sinks.items()}
    return {'ports': ports, 'worst': worst, 'pairs': pairs, 'means': means}


class Timer:
    def __init__(self, work, jobs):
        self.work = work
        self.pool = concurrent.futures.ThreadPoolExecutor(jobs)

    def run(self, program, name, liberty, netlist, top, spef, sdc, pairs=(), pins=()):
        result = self.work / f'{name}.tsv'
        log = self.work / f'{name}.log'
        pairs_file = self.work / f'{name}.pairs'
        pairs_file.write_text(''.join(pair + '\n' for pair in pairs))
        environment = dict(os.environ, HANDOFF_LIBERTY=' '.join(map(str, liberty)), HANDOFF_NETLIST=str(netlist),
                           HANDOFF_TOP=top, HANDOFF_SPEF=str(spef or ''), HANDOFF_SDC=str(sdc),
                           HANDOFF_RESULT=str(result), HANDOFF_PAIRS=str(pairs_file),
                           HANDOFF_PINS=' '.join('{' + pin + '}' for pin in pins))
        result.unlink(missing_ok=True)

        def session():
            with open(log, 'w') as output:
                try:
                    status = subprocess.run([program, '-no_init', '-exit', '-threads', '1', str(SESSION)],
                                            env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
                except OSError as error:
                    raise SystemExit(f'timing session {name} cannot start: {error}')
            if status != 0 or not result.is_file() or not result.read_text().endswith('end\n'):
                tail = '\n'.join(log.read_text().strip().split('\n')[-4:])
                raise SystemExit(f'timing session {name} failed (exit {status}), {log}:\n{tail}')
            return read_result(result)
        return self.pool.submit(session)


def reference_pins(text, clock):
    return sorted(set(re.findall(r'-clock \[get_clocks \{' + re.escape(clock) +
                                 r'\}\] [^\n]*-reference_pin \[get_pins \{([^}]+)\}\]', text)))


def corner_of(folder):
    corner = folder.name.split('_')[0]
    if corner not in CORNERS:
        raise SystemExit(f'{folder}: corner {corner} is unknown')
    return corner


def extreme(differences):
    if not differences:
        return '-'
    difference, port, side = max(differences, key=lambda item: abs(item[0]))
    return f'{difference:+.4f} {port} {CHECKS[side]}'


def both(tolerance):
    return {side: (tolerance, tolerance) for side in CHECKS}


def compare(failures, label, reference, other, bounds, ports, skip=()):
    """Worst slack of every port in two sessions, which may differ by (below, above) for each side."""
    differences = []
    for (side, port), slack in sorted(reference['worst'].items()):
        if port not in ports or port in skip:
            continue
        where = f'{label}: {port} {CHECKS[side]}'
        if (side, port) not in other['worst']:
            failures.add(f'{where}: no such port (missing port)')
            continue
        found = other['worst'][(side, port)]
        if (slack is None) != (found is None):
            failures.add(f'{where}: {slack} against {found} (missing port)')
            continue
        if slack is None:
            continue
        differences.append((found - slack, port, side))
        below, above = bounds[side]
        if found - slack > above or slack - found > below:
            limit = f'tolerance {above}' if above == below else f'at most {above} more and {below} less'
            failures.add(f'{where}: {found:.4f} ns against {slack:.4f} ({found - slack:+.4f}, {limit})')
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', type=Path, required=True)
    parser.add_argument('--signoff', type=Path, required=True)
    parser.add_argument('--work', type=Path, required=True)
    parser.add_argument('--timer', required=True)
    parser.add_argument('--layout-timer', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--liberty', action='append', default=[], metavar='CORNER=FILES')
    parser.add_argument('--modes', nargs='+', default=['func', 'scan_shift'])
    parser.add_argument('--corners', nargs='+', default=list(CORNERS))
    parser.add_argument('--models', nargs='*', default=[f'{mode}_{corner}' for mode in ('func', 'scan_shift')
                                                         for corner in ('slow', 'fast')])
    parser.add_argument('--sdc', action='append', default=[], metavar='MODE=FILE')
    parser.add_argument('--spef', action='append', default=[], metavar='CORNER=FILE')
    parser.add_argument('--model', action='append', default=[], metavar='MODE_CORNER=FILE')
    parser.add_argument('--readback-tolerance', type=float, required=True)
    parser.add_argument('--pin-tolerance', type=float, required=True)
    parser.add_argument('--extraction-tolerance', type=float, required=True)
    parser.add_argument('--handoff-tolerance', type=float, required=True)
    parser.add_argument('--conversion-tolerance', type=float, required=True)
    parser.add_argument('--model-tolerance', type=float, nargs=2, required=True, metavar=('LESS', 'MORE'))
    parser.add_argument('--top-setup', type=float, nargs=2, required=True, metavar=('LESS', 'MORE'))
    parser.add_argument('--top-hold', type=float, nargs=2, required=True, metavar=('LESS', 'MORE'))
    options = parser.parse_args()

    failures = Failures()
    liberty = {}
    for item in options.liberty:
        corner, files = item.split('=', 1)
        liberty[corner] = files.split()
    sdc_files = {mode: options.views / f'{BLOCK}_{mode}.sdc' for mode in options.modes}
    sdc_files.update({mode: Path(file) for mode, file in (item.split('=', 1) for item in options.sdc)})
    model_files = {model: options.views / f'{BLOCK}_{model}.lib' for model in options.models}
    model_files.update({model: Path(file) for model, file in (item.split('=', 1) for item in options.model)})
    netlist = options.views / f'{BLOCK}.v'
    spef = {corner: options.views / f'{BLOCK}_{corner}.spef' for corner in options.corners}
    spef.update({corner: Path(file) for corner, file in (item.split('=', 1) for item in options.spef)})
    for path in [netlist, *spef.values(), *model_files.values(), *[file for files in liberty.values() for file in files]]:
        readable(path)
    model_views = {}
    for model in options.models:
        mode, _, corner = model.rpartition('_')
        if mode not in options.modes or corner not in options.corners:
            raise SystemExit(f'the model {model} needs the readback of mode {mode} at the {corner} corner')
        model_views[model] = (mode, corner)
    options.work.mkdir(parents=True, exist_ok=True)
    timer = Timer(options.work, options.jobs)
    sdcs = {mode: read_sdc(sdc_files[mode], failures) for mode in options.modes}

    # readback: under the sign-off run's own conditions, without its clock-port drivers, and as handed off
    readbacks = []
    signoff_folder = {}
    for mode in options.modes:
        mode_folder = options.signoff / 'timing' / mode
        if not mode_folder.is_dir():
            raise SystemExit(f'{mode_folder}: no sign-off timing of mode {mode}')
        for folder in sorted(mode_folder.iterdir()):
            corner = corner_of(folder)
            if corner not in options.corners:
                continue
            if corner not in liberty:
                raise SystemExit(f'no Liberty given for the {corner} corner')
            signoff = read_signoff(folder)
            effective = readable(folder / 'effective.sdc').read_text()
            delays = port_delays(effective)
            for key, value in delays.items():
                if key not in sdcs[mode]['delays']:
                    failures.add(f'{mode} {corner}: the hand-off constraints have no {key[3]} {key[0]} delay on '
                                 f'{key[1]} (missing port)')
                elif abs(sdcs[mode]['delays'][key][0] - value) > 1e-6:
                    failures.add(f'{mode} {corner}: the {key[3]} {key[0]} delay on {key[1]} is '
                                 f'{sdcs[mode]["delays"][key][0]}, sign-off had {value}')
            for key in sdcs[mode]['delays']:
                if key not in delays:
                    failures.add(f'{mode} {corner}: the {key[3]} {key[0]} delay on {key[1]} is not in the sign-off run')
            drivers = [line for line in effective.split('\n') if line.startswith('set_driving_cell ')
                       and re.search(r'\[get_ports \{([^}]+)\}\]$', line).group(1) in sdcs[mode]['clock_ports']]
            with_drivers = options.work / f'{mode}_{corner}_clock_drivers.sdc'
            with_drivers.write_text(sdc_files[mode].read_text() + '\n'.join(drivers) + '\n')
            ours = list(sdcs[mode]['references'].values())
            theirs = [pin for clock in sdcs[mode]['references'] for pin in reference_pins(effective, clock)]
            own_spef = readable(options.signoff / 'parasitics' / f'{folder.name}.spef')
            run = {}
            for kind, parasitics, constraints in (('signoff', own_spef, with_drivers), ('ideal', own_spef, sdc_files[mode]),
                                                  ('handoff', spef[corner], sdc_files[mode])):
                run[kind] = timer.run(options.timer, f'{mode}_{corner}_{kind}', liberty[corner], netlist, BLOCK,
                                      parasitics, constraints, signoff['pairs'], sorted(set(ours + theirs)))
            readbacks.append((mode, corner, signoff, run))
            signoff_folder[(mode, corner)] = folder

    # timing models: conversion to the clock ports, the model in its own timer, the model as a top reads it
    models = []
    wrapper_file = options.work / f'{WRAPPER}.v'
    wrapper_file.write_text(wrapper(netlist))
    for model, (mode, corner) in model_views.items():
        run = {}
        for kind, top, drivers in (('flat', BLOCK, True), ('flat_ideal', BLOCK, False), ('model_ideal', WRAPPER, False),
                                   ('model', WRAPPER, True)):
            constraints = options.work / f'{kind}_{model}.sdc'
            constraints.write_text(clock_port_sdc(sdcs[mode], corner, top, drivers))
            program = options.layout_timer if kind.endswith('ideal') else options.timer
            if top == BLOCK:
                run[kind] = timer.run(program, f'{kind}_{model}', liberty[corner], netlist, BLOCK, spef[corner],
                                      constraints)
            else:
                run[kind] = timer.run(program, f'{kind}_{model}', [liberty[corner][0], model_files[model]],
                                      wrapper_file, WRAPPER, None, constraints)
        models.append((model, mode, corner, run))

    readback_rows = []
    handoff = {}
    for mode, corner, signoff, run in readbacks:
        results = {kind: future.result() for kind, future in run.items()}
        handoff[(mode, corner)] = results['handoff']
        label = f'{mode} {corner}'
        if set(results['handoff']['ports']) != set(signoff['ports']):
            failures.add(f'{label}: the netlist has other ports than the sign-off run: '
                         f'{sorted(set(results["handoff"]["ports"]) ^ set(signoff["ports"]))[:8]}')
        gaps = {}
        for clock, pin in sdcs[mode]['references'].items():
            theirs = reference_pins((signoff_folder[(mode, corner)] / 'effective.sdc').read_text(), clock)
            ours = results['signoff']['arrivals'].get((pin, clock))
            other = results['signoff']['arrivals'].get((theirs[0], clock)) if len(theirs) == 1 else None
            if not ours or not other:
                failures.add(f'{label}: no arrival of {clock} at {pin} or at the sign-off run\'s reference pins {theirs}')
                continue
            gaps[clock] = (ours[0] - other[0], ours[1] - other[1])
            mean = signoff['means'][clock]
            print(f'reference {label} {clock}: {pin} {ours[0]:.4f}/{ours[1]:.4f} ns, sign-off\'s {theirs[0]} '
                  f'{other[0]:.4f}/{other[1]:.4f} ns, gap {gaps[clock][0]:+.4f}/{gaps[clock][1]:+.4f} ns, '
                  f'{(ours[0] + ours[1]) / 2 - mean:+.4f} ns from the mean of the registers')
            if max(map(abs, gaps[clock])) > options.pin_tolerance:
                failures.add(f'{label}: the reference pin of {clock} is {gaps[clock][0]:+.4f}/{gaps[clock][1]:+.4f} ns '
                             f'from the sign-off run\'s (tolerance {options.pin_tolerance})')
        delay_clock = {(port, side): (direction, clock) for direction, port, clock, side in sdcs[mode]['delays']}
        figures = {'gap': [], 'residual': [], 'clock_ports': [], 'extraction': [], 'handoff': []}
        for (side, port), reference in sorted(signoff['worst'].items()):
            kind = 'worst' if signoff['ports'].get(port) == 'output' else 'pairs'
            found = {name: result[kind].get((side, port)) for name, result in results.items()}
            where = f'{label}: {port} {CHECKS[side]}'
            if None in found.values():
                failures.add(f'{where}: sign-off reports {reference:.4f} ns, the readback finds no path (missing port)')
                continue
            # The sign-off timer counts a -max delay from the late arrival at the reference pin and a -min
            # delay from the early one, outputs included, so a later pin delays inputs and gives outputs time.
            shift = 0.0
            if (port, side) in delay_clock:
                direction, clock = delay_clock[(port, side)]
                gap = gaps.get(clock, (0.0, 0.0))[1 if side == 'max' else 0]
                shift = gap if (direction == 'output') == (side == 'max') else -gap
            residual = found['signoff'] - reference - shift
            figures['gap'].append((found['signoff'] - reference, port, side))
            figures['residual'].append((residual, port, side))
            figures['clock_ports'].append((found['ideal'] - found['signoff'], port, side))
            figures['extraction'].append((found['handoff'] - found['ideal'], port, side))
            figures['handoff'].append((found['handoff'] - reference, port, side))
            if abs(residual) > options.readback_tolerance:
                failures.add(f'{where}: {found["signoff"]:.4f} ns under sign-off conditions against sign-off '
                             f'{reference:.4f}, {residual:+.4f} beyond the reference-pin gap (tolerance '
                             f'{options.readback_tolerance})')
            if abs(found['handoff'] - found['ideal']) > options.extraction_tolerance:
                failures.add(f'{where}: {found["handoff"]:.4f} ns with the hand-off parasitics against '
                             f'{found["ideal"]:.4f} with sign-off\'s ({found["handoff"] - found["ideal"]:+.4f}, tolerance '
                             f'{options.extraction_tolerance})')
            if abs(found['handoff'] - reference) > options.handoff_tolerance:
                failures.add(f'{where}: {found["handoff"]:.4f} ns as handed off against sign-off {reference:.4f} '
                             f'({found["handoff"] - reference:+.4f}, tolerance {options.handoff_tolerance})')
        unreported = [port for port, direction in signoff['ports'].items() if direction != 'clock'
                      and not any((side, port) in signoff['worst'] for side in CHECKS)]
        readback_rows.append([mode, corner, len(figures['gap']), len(unreported)] +
                             [extreme(figures[key]) for key in ('gap', 'residual', 'clock_ports', 'extraction', 'handoff')])
        for clock, pin in sdcs[mode]['references'].items():
            stated = sdcs[mode]['arrivals'].get((clock, corner))
            found = results['handoff']['arrivals'].get((pin, clock))
            if not stated or not found:
                failures.add(f'{label}: no arrival of {clock} at {pin}')
            elif max(abs(stated[0] - found[0]), abs(stated[1] - found[1])) > options.conversion_tolerance:
                failures.add(f'{label}: {clock} arrives at {pin} at {found[0]:.4f}/{found[1]:.4f} ns, the constraints '
                             f'state {stated[0]:.4f}/{stated[1]:.4f}')

    model_rows = []
    for model, mode, corner, run in models:
        results = {kind: future.result() for kind, future in run.items()}
        flat = handoff[(mode, corner)]
        ports = set(flat['ports'])
        skip = sdcs[mode]['unlatched']
        label = f'{mode} {corner}'
        conversion = compare(failures, f'clock-port delays {label}', flat, results['flat'],
                             both(options.conversion_tolerance), ports)
        own = compare(failures, f'model {label}', results['flat_ideal'], results['model_ideal'],
                      {side: tuple(options.model_tolerance) for side in CHECKS}, ports, skip)
        top = compare(failures, f'model in a top {label}', results['flat'], results['model'],
                      {'max': tuple(options.top_setup), 'min': tuple(options.top_hold)}, ports, skip)
        unlatched = [(results['model']['worst'][('max', port)] - results['flat']['worst'][('max', port)], port, 'max')
                     for port in sorted(skip) if results['flat']['worst'].get(('max', port)) is not None
                     and results['model']['worst'].get(('max', port)) is not None]
        model_rows.append([mode, corner, len(own), extreme(conversion), extreme(own), extreme(top),
                           extreme([item for item in top if item[0] > 0]), extreme(unlatched)])

    print()
    print('readback, worst difference in ns')
    print(f'{"mode":<11}{"corner":<7}{"checks":>7}{"unrep.":>7}  {"sign-off conditions":<32}{"less the pin gap":<32}'
          f'{"clock ports ideal":<32}{"hand-off parasitics":<32}{"as handed off":<32}')
    for row in readback_rows:
        print(f'{row[0]:<11}{row[1]:<7}{row[2]:>7}{row[3]:>7}  ' + ''.join(f'{column:<32}' for column in row[4:]))
    print()
    print('timing models, worst difference in ns')
    print(f'{"mode":<11}{"corner":<7}{"checks":>7}  {"clock-port delays, flat":<32}{"model, own timer":<32}'
          f'{"model in a top":<32}{"most slack in a top":<32}{"latency-free bounds":<32}')
    for row in model_rows:
        print(f'{row[0]:<11}{row[1]:<7}{row[2]:>7}  ' + ''.join(f'{column:<32}' for column in row[3:]))
    print()
    if failures.count:
        print(f'check-handoff-timing: {failures.count} failures')
        return 1
    print('check-handoff-timing: passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
