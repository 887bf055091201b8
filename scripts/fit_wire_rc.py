#!/usr/bin/env python3
"""Fit the wire capacitance per um of each routing layer to a routed level's extraction.

Reads the routed DEF (wire length per net and layer) and the extracted SPEF (total
capacitance per net), fits capacitance = sum over layers of c * length + a constant over
signal nets longer than 2 um, and prints the figures for the level's flow configuration.
"""
import argparse
import re
import sys


def routed_lengths(path):
    lengths = {}
    units = 1000.0
    in_nets = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('NETS '):
                in_nets = True
            elif line.startswith('END NETS'):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith('- '):
                    name = text.split()[1]
                    lengths[name] = {}
                    continue
                match = re.match(r'^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$', text)
                if not match or name is None:
                    continue
                previous = None
                total = 0.0
                for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', match.group(2)):
                    point = (previous[0] if x == '*' else float(x), previous[1] if y == '*' else float(y))
                    if previous is not None:
                        total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
                if total > 0:
                    layer = match.group(1)
                    lengths[name][layer] = lengths[name].get(layer, 0.0) + total / units
    if not in_nets:
        sys.exit(f'fit_wire_rc: no NETS section in {path}')
    return lengths


def net_capacitance(path):
    names = {}
    capacitance = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                scale = float(value) * {'FF': 1.0, 'PF': 1000.0}[unit.upper()]
            elif line.startswith('*D_NET'):
                fields = line.split()
                capacitance[names.get(fields[1], fields[1])] = float(fields[2])
            else:
                match = re.match(r'^(\*\d+)\s+(\S+)\s*$', line)
                if match:
                    names[match.group(1)] = match.group(2)
    if scale is None or not capacitance:
        sys.exit(f'fit_wire_rc: no unit or no nets in {path}')
    return {name: value * scale for name, value in capacitance.items()}


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if abs(rows[column][column]) < 1e-12:
            sys.exit('fit_wire_rc: a layer has no routed length to fit')
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--min-length', type=float, default=2.0)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    capacitance = net_capacitance(args.spef)
    nets = [name for name, layers in lengths.items()
            if name in capacitance and not name.startswith('clknet') and sum(layers.values()) > args.min_length]
    if len(nets) < 100:
        sys.exit(f'fit_wire_rc: only {len(nets)} nets to fit')
    layers = sorted({layer for name in nets for layer in lengths[name]})
    columns = layers + ['constant']
    normal = [[0.0] * len(columns) for _ in columns]
    right = [0.0] * len(columns)
    for name in nets:
        row = [lengths[name].get(layer, 0.0) for layer in layers] + [1.0]
        for i, a in enumerate(row):
            right[i] += a * capacitance[name]
            for j, b in enumerate(row):
                normal[i][j] += a * b
    fitted = solve(normal, right)
    routed = {layer: sum(lengths[name].get(layer, 0.0) for name in nets) for layer in layers}
    mean = sum(fitted[i] * routed[layer] for i, layer in enumerate(layers)) / sum(routed.values())
    print(f'# {len(nets)} nets, constant {fitted[-1]:.3f} fF')
    for i, layer in enumerate(layers):
        print(f'# {layer} {routed[layer]:.0f} um routed')
    print('set wire_capacitance {' + ' '.join(f'{layer} {fitted[i]:.3f}' for i, layer in enumerate(layers)) + '}')
    print(f'set signal_capacitance {mean:.3f}')


if __name__ == '__main__':
    main()
