#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def replace_once(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f'no line matches {pattern}')
    return changed


def later_hold(model, pin, shift):
    """The model with the early clock-to-output tables of one pin made later by shift ns."""
    start = model.find(f'    pin("{pin}") {{\n')
    end = model.find('\n    pin(', start + 1)
    if start < 0 or end < 0:
        raise SystemExit(f'no pin {pin} in the model')
    groups = model[start:end].split('      timing() {')
    early = [index for index, group in enumerate(groups) if 'sdf_cond' in group]
    if not early:
        raise SystemExit(f'no early clock-to-output arc on {pin}')

    def later(values):
        return re.sub(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', lambda number: f'{float(number.group(0)) + shift:.6g}',
                      values.group(0))
    for index in early:
        groups[index] = re.sub(r'(cell_rise|cell_fall)\(\S*\) \{\n values\([^)]*\);',
                               lambda table: re.sub(r'values\([^)]*\)', later, table.group(0)), groups[index])
    changed = model[:start] + '      timing() {'.join(groups) + model[end:]
    if changed == model:
        raise SystemExit(f'no table of {pin} was changed')
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sdc', type=Path, required=True)
    parser.add_argument('--model', type=Path, required=True, help='the slow model of scan shift')
    parser.add_argument('--out', type=Path, required=True)
    options = parser.parse_args()
    text = options.sdc.read_text()
    options.out.mkdir(parents=True, exist_ok=True)

    # one output budget 0.1 ns short
    (options.out / 'delay.sdc').write_text(replace_once(
        text, r'^set_output_delay 4\.500000 (-clock \[get_clocks \{clk\}\] -max .*\[get_ports \{m_filt_tvalid\}\])$', r'set_output_delay 4.4 \1'))

    # a command that the check does not know
    (options.out / 'unparsed.sdc').write_text(replace_once(
        text, r'^(set_propagated_clock \[get_clocks \{clk\}\])$', r'\1\nset_clock_latency -source 0.2 [get_clocks {clk}]'))

    # the delays of one port left out
    (options.out / 'missing_port.sdc').write_text(re.sub(r'^set_input_delay .*\[get_ports \{s_raw_tlast\}\]\n', '', text,
                                                          flags=re.M))

    # the late arrival of clk at the slow corner 0.1 ns late
    def later(match):
        return f'{match.group(1)}{float(match.group(2)) + 0.1:.6f}'
    (options.out / 'arrival.sdc').write_text(replace_once(text, r'^(# arrival clk slow \S+ )(\S+)$', later))

    # the hold arc of scan_out[6] 2 ps later than the flat block, twice the tolerance
    (options.out / 'optimistic.lib').write_text(later_hold(options.model.read_text(), 'scan_out[6]', 0.002))


if __name__ == '__main__':
    main()
