#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rc_fit.py     wire capacitance per micron and layer, fitted to extraction
# ----------------------------------------------------------------------
# Usage: rc_fit.py ROUTED.def NOMINAL.spef
#
# Reads each routed net's length on each layer from the DEF and its total
# capacitance and resistance from the nominal SPEF of the kit's extraction
# rules, and fits capacitance (pF/um) and resistance (ohm/um, and ohm a
# via) by least squares, separately for signal and clock nets. It also
# prints the ratio of extracted to estimated capacitance by net length for
# the figures given on the command line (--current M1 M2 M3 M4 M5), so that
# a fit can be judged against the figures it replaces. The constants of
# set_corner_rc in flow/backend.tcl come from this script's output.

import argparse
import collections
import re
import sys

import numpy as np

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']


def def_lengths(path):
    """{net: (vias, Counter(layer -> um))} from the NETS section"""
    text = open(path).read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not match or '\nNETS ' not in text:
        sys.exit(f'{path}: no units or NETS section')
    dbu = float(match.group(1))
    section = text[text.index('\nNETS '):]
    section = section[:section.index('END NETS')]
    found = {}
    for statement in section.split(';'):
        tokens = statement.split()
        if not tokens or tokens[0] != '-':
            continue
        lengths = collections.Counter()
        vias = 0
        i = 0
        while i < len(tokens):
            if tokens[i] in ('ROUTED', 'NEW', 'FIXED', 'COVER') and i + 1 < len(tokens):
                layer = tokens[i + 1]
                j = i + 2
                rest = []
                while j < len(tokens) and tokens[j] not in ('NEW', '+'):
                    rest.append(tokens[j])
                    j += 1
                if 'RECT' not in rest and 'VIRTUAL' not in rest:
                    lengths[layer] += path_length(rest) / dbu
                    vias += sum(1 for r in rest if r[0].isalpha() and 'via' in r.lower())
                i = j
            else:
                i += 1
        found[tokens[1].replace('\\', '')] = (vias, lengths)
    return found


def path_length(tokens):
    points = []
    i = 0
    while i < len(tokens) and tokens[i] == '(':
        j = tokens.index(')', i)
        points.append(tokens[i + 1:j][:2])
        i = j + 1
    total = 0.0
    last = None
    for x, y in points:
        if last is None:
            last = (float(x), float(y))
            continue
        nx = last[0] if x == '*' else float(x)
        ny = last[1] if y == '*' else float(y)
        total += abs(nx - last[0]) + abs(ny - last[1])
        last = (nx, ny)
    return total


def spef_nets(path):
    """{net: (capacitance pF, summed resistance ohm)}"""
    names, caps, res = {}, {}, collections.Counter()
    current, in_res = None, False
    units = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith('*C_UNIT') or line.startswith('*R_UNIT'):
                units[line.split()[0]] = line.split()[1:]
            elif line.startswith('*D_NET'):
                _, current, cap = line.split()[:3]
                caps[current] = float(cap)
                in_res = False
            elif line.startswith('*RES'):
                in_res = True
            elif line.startswith('*END'):
                in_res = False
            elif in_res:
                fields = line.split()
                if len(fields) == 4:
                    res[current] += float(fields[3])
            elif line.startswith('*') and line[1:2].isdigit() and len(line.split()) == 2:
                key, value = line.split()
                names[key] = value.replace('\\', '')
    if units.get('*C_UNIT') != ['1', 'PF'] or units.get('*R_UNIT') != ['1', 'OHM']:
        sys.exit(f'{path}: not a nominal SPEF in pF and ohm: {units}')
    return {names.get(k, k): (caps[k], res[k]) for k in caps}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('spef_file')
    parser.add_argument('--current', nargs=5, type=float,
                        default=[1e-10, 1.69121e-04, 1.82832e-04, 1.66454e-04, 8.57431e-05])
    args = parser.parse_args()
    lengths = def_lengths(args.def_file)
    extracted = spef_nets(args.spef_file)
    rows, caps, ress, clock = [], [], [], []
    for name, (vias, layer_lengths) in lengths.items():
        if name not in extracted:
            continue
        row = [layer_lengths.get(layer, 0.0) for layer in LAYERS]
        if sum(row) < 1.0:
            continue
        rows.append(row + [vias])
        caps.append(extracted[name][0])
        ress.append(extracted[name][1])
        clock.append('clk' in name or 'clock' in name)
    if len(rows) < 1000:
        sys.exit(f'only {len(rows)} nets matched between the DEF and the SPEF')
    a, c, r, clock = np.array(rows), np.array(caps), np.array(ress), np.array(clock)
    total = a[:, :5].sum(1)
    current = a[:, :5] @ np.array(args.current)
    print(f'{len(rows)} nets matched')
    print('extracted / current capacitance by routed length (signal and clock):')
    for low, high in [(0, 50), (50, 200), (200, 500), (500, 1000), (1000, 1e9)]:
        mask = (total >= low) & (total < high)
        print(f'  {low:5.0f} to {min(high, 99999):5.0f} um  {mask.sum():6d} nets  {c[mask].sum() / current[mask].sum():.3f}')
    for label, mask in (('signal', ~clock), ('clock', clock)):
        cap_fit, *_ = np.linalg.lstsq(a[mask, :5], c[mask], rcond=None)
        res_fit, *_ = np.linalg.lstsq(a[mask], r[mask], rcond=None)
        share = a[mask, :5].sum(0) / a[mask, :5].sum()
        print(f'{label}: {mask.sum()} nets')
        print('  length share   ' + ' '.join(f'{l}={s:.3f}' for l, s in zip(LAYERS, share)))
        print('  pF/um          ' + ' '.join(f'{l}={v:.4e}' for l, v in zip(LAYERS, cap_fit)))
        print(f'  pF/um, all     {c[mask].sum() / a[mask, :5].sum():.4e}')
        print('  ohm/um         ' + ' '.join(f'{l}={v:.4f}' for l, v in zip(LAYERS, res_fit[:5])) +
              f'  ohm/via={res_fit[5]:.2f}')
        fitted = a[mask, :5] @ cap_fit
        for low, high in [(0, 50), (200, 500), (1000, 1e9)]:
            sub = (total[mask] >= low) & (total[mask] < high)
            if sub.sum():
                print(f'  extracted / fit, {low:.0f} to {min(high, 99999):.0f} um: {c[mask][sub].sum() / fitted[sub].sum():.3f}')


if __name__ == '__main__':
    main()
