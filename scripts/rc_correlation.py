#!/usr/bin/env python3
"""Tabulate scripts/rc_correlation.tcl's value files against extraction as reStructuredText."""
import argparse
import math
import re
import statistics
import sys


def read_values(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            # the source label of an estimate is a braced pair, {placement stock}
            if words[0] == 'extraction':
                source, rest = 'extraction', words[1:]
            elif words[0].startswith('{') and words[1].endswith('}'):
                source, rest = ' '.join(words[:2]).strip('{}'), words[2:]
            else:
                sys.exit(f'{path}: cannot read line: {line.strip()}')
            if rest[0] == 'worst' and len(rest) == 2:
                values[(source, 'worst')] = float(rest[1])
            elif rest[0] == 'worst_hold' and len(rest) == 3:
                values[(source, 'worst_hold', rest[1])] = float(rest[2])
            elif len(rest) == 4:
                kind, corner, pin, value = rest
                # a load is printed as a range over the pin capacitance, low-high, and the high end is taken
                match = re.fullmatch(r'(-?[0-9.]+)(?:-([0-9.]+))?', value)
                if not match:
                    sys.exit(f'{path}: cannot read value: {line.strip()}')
                values[(source, kind, corner, pin)] = float(match.group(2) or match.group(1))
            else:
                sys.exit(f'{path}: cannot read line: {line.strip()}')
    return values


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return '\n'.join(lines + [rule])


def percentile(values, share):
    """nearest rank: the smallest value with at least share of the values at or below it"""
    ordered = sorted(values)
    return ordered[max(math.ceil(share * len(ordered)) - 1, 0)]


def hold_tables(values, estimates, count):
    corners = [corner for corner in ('slow', 'typ', 'fast') if ('extraction', 'worst_hold', corner) in values]
    rows = []
    for corner in corners:
        slacks = sorted((value, key[3]) for key, value in values.items()
                        if key[0] == 'extraction' and key[1] == 'hold' and key[2] == corner)
        endpoints = [pin for value, pin in slacks[:count]]
        if not endpoints:
            sys.exit(f'no hold endpoints at {corner}')
        reference = [values[('extraction', 'hold', corner, pin)] for pin in endpoints]
        rows.append(['extraction', corner, len(endpoints), f"{values[('extraction', 'worst_hold', corner)]:.3f}",
                     f'{reference[0]:.3f}', '', '', '', '', ''])
        for source in estimates:
            differences = []
            for pin, slack in zip(endpoints, reference):
                key = (source, 'hold', corner, pin)
                if key not in values:
                    sys.exit(f'{source}: no hold slack for {pin} at {corner}')
                differences.append(values[key] - slack)
            rows.append([source, corner, len(endpoints), f"{values[(source, 'worst_hold', corner)]:.3f}",
                         f"{values[(source, 'hold', corner, endpoints[0])]:.3f}", f'{statistics.mean(differences):+.3f}',
                         f'{percentile(differences, 0.75):+.3f}', f'{percentile(differences, 0.9):+.3f}',
                         f'{max(differences):+.3f}', sum(difference > 0 for difference in differences)])
    print(f'Hold over the {count} worst endpoints of extraction at each corner (ns)\n')
    print(table(['source', 'corner', 'endpoints', 'design worst', 'extraction worst endpoint', 'mean difference',
                 '75th percentile', '90th percentile', 'largest difference', 'optimistic'], rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('files', nargs='+')
    parser.add_argument('--endpoints', type=int, default=100)
    arguments = parser.parse_args()
    values = {}
    for path in arguments.files:
        values.update(read_values(path))
    estimates = sorted({key[0] for key in values if key[0] != 'extraction'})
    if not estimates:
        sys.exit('no estimate values')
    if any(key[:2] == ('extraction', 'worst_hold') for key in values):
        hold_tables(values, estimates, arguments.endpoints)
        return
    if ('extraction', 'worst') not in values:
        sys.exit('no extraction values')

    endpoints = sorted((value, key[3]) for key, value in values.items() if key[0] == 'extraction' and key[1] == 'slack')
    endpoints = [pin for value, pin in endpoints[:arguments.endpoints]]
    rows = [['extraction', f"{values[('extraction', 'worst')]:.3f}", f"{values[('extraction', 'slack', 'slow', endpoints[0])]:.3f}", '', '', '']]
    for source in estimates:
        differences = []
        for pin in endpoints:
            key = (source, 'slack', 'slow', pin)
            if key not in values:
                sys.exit(f'{source}: no slack for {pin}')
            differences.append(values[key] - values[('extraction', 'slack', 'slow', pin)])
        rows.append([source, f"{values[(source, 'worst')]:.3f}", f"{values[(source, 'slack', 'slow', endpoints[0])]:.3f}",
                     f'{statistics.mean(differences):+.3f}', f'{max(differences, key=abs):+.3f}', f'{max(max(differences), 0):.3f}'])
    print(f'Setup at slow over the {len(endpoints)} worst endpoints of extraction (ns)\n')
    print(table(['source', 'design worst', 'extraction worst endpoint', 'mean difference', 'largest difference', 'margin needed'], rows))

    for kind, unit in (('slew', 'ns'), ('load', 'pF')):
        pins = sorted({(key[2], key[3]) for key in values if key[0] == 'extraction' and key[1] == kind})
        if not pins:
            continue
        rows = []
        for corner in sorted({corner for corner, pin in pins}):
            selected = [pin for c, pin in pins if c == corner]
            reference = [values[('extraction', kind, corner, pin)] for pin in selected]
            rows.append(['extraction', corner, len(selected), f'{statistics.mean(reference):.3f}', '', ''])
            for source in estimates:
                estimate = [values[(source, kind, corner, pin)] for pin in selected]
                ratios = [e / r for e, r in zip(estimate, reference)]
                rows.append([source, corner, len(selected), f'{statistics.mean(estimate):.3f}',
                             f'{statistics.mean(ratios):.3f}', f'{min(ratios):.3f}'])
        print(f'\n{kind.capitalize()} at the violators of extraction ({unit})\n')
        print(table(['source', 'corner', 'pins', 'mean', 'mean ratio to extraction', 'lowest ratio'], rows))


if __name__ == '__main__':
    main()
