#!/usr/bin/env python3

import argparse
import re
import sys

CHECKS = ('output', 'output_early', 'setup', 'hold')
TOLERANCE = 0.015  # ns, for the view's interpolation between its table points and the two timers


def group_body(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError(f'unclosed group at {start}')


def groups(text, keyword):
    for match in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        yield match.group(1), group_body(text, match.start())


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            fraction = (x - points[index]) / (points[index + 1] - points[index])
            return values[index] + fraction * (values[index + 1] - values[index])


class Library:
    def __init__(self, path):
        self.text = open(path).read()
        self.templates = {}
        for name, body in groups(self.text, 'lu_table_template'):
            variables = dict(re.findall(r'variable_(\d)\s*:\s*(\w+)\s*;', body))
            indices = {number: [float(x) for x in values.split(',')]
                       for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
            if set(variables) != set(indices):
                raise ValueError(f'template {name} has variables {sorted(variables)} and indices {sorted(indices)}')
            self.templates[name] = (variables, indices)
        cells = list(groups(self.text, 'cell'))
        if len(cells) != 1:
            raise ValueError(f'{len(cells)} cells in the library')
        self.cell, body = cells[0]
        self.pins = dict(groups(body, 'pin'))

    def table(self, template, body, point):
        variables, indices = self.templates[template]
        rows = [[float(x) for x in row.split(',')]
                for row in re.findall(r'"([^"]*)"', re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1))]
        if '2' in variables:
            column = [interpolate(indices['2'], row, point[variables['2']]) for row in rows]
            return interpolate(indices['1'], column, point[variables['1']])
        return interpolate(indices['1'], rows[0], point[variables['1']])

    def arcs(self, load):
        found = {}
        for pin, body in self.pins.items():
            capacitance = re.search(r'^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;', body, re.M)
            for _, timing in groups(body, 'timing'):
                kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', timing).group(1)
                check = {'rising_edge': 'output', 'setup_rising': 'setup', 'hold_rising': 'hold'}.get(kind)
                if check is None:
                    continue
                related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', timing).group(1)
                point = {
                    'input_net_transition': 0.0,
                    'related_pin_transition': 0.0,
                    'constrained_pin_transition': 0.0,
                    'total_output_net_capacitance': load + float(capacitance.group(1)) if capacitance else None,
                }
                tables = re.finditer(r'\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)\s*\{', timing)
                values = [self.table(table.group(2), group_body(timing, table.start()), point) for table in tables]
                if not values:
                    raise ValueError(f'{pin}: a {kind} arc without tables')
                sides = [(check, max)]
                if check == 'output':
                    sides.append(('output_early', min))
                for name, pick in sides:
                    key = (name, pin)
                    value = pick(values)
                    if key in found and found[key][0] != related:
                        raise ValueError(f'{pin}: {name} arcs on {found[key][0]} and {related}')
                    found[key] = (related, pick(value, found[key][1]) if key in found else value)
        return found


def read_measured(path):
    measured = {}
    unchecked = set()
    corner = None
    load = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 2 and words[0] == 'corner':
            corner = words[1]
        elif len(words) == 2 and words[0] == 'load':
            load = float(words[1])
        elif len(words) == 3 and words[0] == 'unchecked' and words[1] in ('setup', 'hold'):
            unchecked.add((words[1], words[2]))
        elif len(words) == 4 and words[0] in CHECKS:
            measured[(words[0], words[1])] = (words[2], float(words[3]))
        else:
            sys.exit(f'check_view_timing: FAIL, {path} line {number} not understood: {line.rstrip()}')
    if corner is None or load is None or not measured:
        sys.exit(f'check_view_timing: FAIL, {path} holds no corner, no load or no arc')
    return corner, load, measured, unchecked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('pairs', nargs='+', help='LIBERTY=TIMING for each corner')
    args = parser.parse_args()

    failed = False
    for pair in args.pairs:
        liberty, timing = pair.split('=', 1)
        corner, load, measured, unchecked = read_measured(timing)
        if corner not in liberty:
            sys.exit(f'check_view_timing: FAIL, {timing} was timed at {corner} and the view is {liberty}')
        try:
            model = Library(liberty).arcs(load)
        except (ValueError, AttributeError, KeyError) as error:
            sys.exit(f'check_view_timing: FAIL, {liberty} not understood: {error}')

        faults = []
        worst = {}
        for key in sorted(set(model) | set(measured)):
            check, pin = key
            if key in unchecked:
                continue
            if key not in model:
                faults.append(f'{check} {pin}: timed in the block, no arc in the view')
                continue
            if key not in measured:
                faults.append(f'{check} {pin}: an arc in the view, no path in the block')
                continue
            if model[key][0] != measured[key][0]:
                faults.append(f'{check} {pin}: view on {model[key][0]}, block on {measured[key][0]}')
                continue
            difference = model[key][1] - measured[key][1]
            if check not in worst or abs(difference) > abs(worst[check][1]):
                worst[check] = (pin, difference, model[key][1], measured[key][1])
            if abs(difference) > TOLERANCE:
                faults.append(f'{check} {pin}: view {model[key][1]:.4f} ns, block {measured[key][1]:.4f} ns, '
                              f'{difference * 1000:+.1f} ps')

        counts = ', '.join(f'{sum(1 for key in model if key[0] == check)} {check}'
                           for check in CHECKS)
        print(f'{corner}: {counts} arcs in {liberty}')
        if unchecked:
            names = ', '.join(f'{check} {pin}' for check, pin in sorted(unchecked))
            print(f'  not compared, since the block bounds them by a path delay and not at a register: {names}')
        for check, (pin, difference, view, block) in sorted(worst.items()):
            print(f'  {check:12} largest difference {difference * 1000:+.1f} ps at {pin} '
                  f'(view {view:.4f} ns, block {block:.4f} ns)')
        if faults:
            failed = True
            print(f'  {len(faults)} arcs differ by more than {TOLERANCE * 1000:.0f} ps or are missing, for example:')
            for fault in faults[:10]:
                print(f'    {fault}')

    if failed:
        print('check_view_timing: FAIL')
        sys.exit(1)
    print(f'check_view_timing: PASS, every arc within {TOLERANCE * 1000:.0f} ps')


if __name__ == '__main__':
    main()
