#!/usr/bin/env python3
"""Survivors of the mutant check's draw over all modules against the listed ones."""
import argparse
import csv
import sys


def read_known(path):
    known = []
    with open(path, newline='') as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith('#'):
                known.append(line)
    if not known:
        raise ValueError(f'{path} lists no survivor')
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mutants', required=True, help="the mutant check's mutants.csv")
    parser.add_argument('--known', required=True, help='changes of the listed survivors, one a line')
    parser.add_argument('--draw', default='all')
    parser.add_argument('--caught', type=int, default=25, help='fewest caught of the draw')
    parser.add_argument('--undecided', help='listed survivors whose proof of equivalence the check cuts in '
                        'some calls; each that survives lowers --caught by one')
    args = parser.parse_args()

    try:
        known = read_known(args.known)
        undecided = read_known(args.undecided) if args.undecided else []
        with open(args.mutants, newline='') as handle:
            rows = list(csv.DictReader(handle))
    except (OSError, ValueError, csv.Error) as error:
        print(f'MUTANTS FAIL: cannot run: {error}')
        return 2

    verdicts = {'caught', 'survived', 'equivalent', 'set aside'}
    drawn = [row for row in rows if row.get('draw') == args.draw]
    odd = [row for row in drawn if row.get('verdict') not in verdicts or not row.get('change')]
    if not drawn or odd:
        print(f'MUTANTS FAIL: cannot run: {len(drawn)} rows of draw {args.draw}, {len(odd)} unparsed')
        return 2

    # A mutant proved equivalent is replaced by a further draw, which the bench may catch, so one
    # that stays undecided takes that catch away.
    failures = []
    unlisted = [change for change in undecided if change not in known]
    if unlisted:
        failures.append(f'undecided survivor not listed as known: {unlisted[0]}')
    cut = sum(row['verdict'] == 'survived' and row['change'] in undecided for row in drawn)
    wanted = args.caught - cut
    caught = sum(row['verdict'] == 'caught' for row in drawn)
    if caught < wanted:
        reason = f' ({args.caught} less {cut} undecided)' if cut else ''
        failures.append(f'{caught} of {len(drawn)} caught, at least {wanted} wanted{reason}')
    for row in drawn:
        if row['verdict'] == 'survived' and row['change'] not in known:
            failures.append(f"survivor {row['number']} is not listed: {row['change']}")

    survived = sum(row['verdict'] == 'survived' for row in drawn)
    print(f'draw {args.draw}: {caught} caught, {survived} survived, '
          f"{sum(row['verdict'] == 'set aside' for row in drawn)} set aside, "
          f"{sum(row['verdict'] == 'equivalent' for row in drawn)} equivalent")
    for failure in failures:
        print(f'MUTANTS FAIL: {failure}')
    if failures:
        return 1
    print('MUTANTS PASS: every survivor is listed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
