#!/usr/bin/env python3
"""Compare the patch step's capacitance estimate with the ECO's sign-off extraction, net by net.

Reads the step's estimate of the nets that it touched, the base partition's and the ECO's sign-off parasitics of the
slow corner, and the step's list of touched nets. Prints the ratio of extracted to estimated total capacitance over
the touched nets, and the frozen nets whose extracted capacitance changed from the base to the ECO. Exits non-zero
when a file is missing, holds no net, or the files' capacitance units differ.
"""
import argparse
import re
import statistics
import sys


def total_caps(path):
    names, caps, unit = {}, {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                unit = tuple(line.split()[1:3])
            elif line.startswith('*D_NET'):
                _, net, cap = line.split()[:3]
                caps[names.get(net, net).replace('\\', '')] = float(cap)
            else:
                match = re.match(r'^(\*\d+) (\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2)
    if not caps or unit is None:
        sys.exit(f'parasitics: no nets or no capacitance unit in {path}')
    return caps, unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--estimate', required=True)
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--touched', required=True)
    parser.add_argument('--floor', type=float, default=0.005, help='smallest estimate compared, pF')
    parser.add_argument('--changed', type=float, default=0.002, help='frozen change reported, pF')
    args = parser.parse_args()
    estimate, unit_estimate = total_caps(args.estimate)
    base, unit_base = total_caps(args.base)
    eco, unit_eco = total_caps(args.eco)
    if not unit_estimate == unit_base == unit_eco:
        sys.exit(f'parasitics: capacitance units differ: {unit_estimate} {unit_base} {unit_eco}')
    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    if not touched:
        sys.exit(f'parasitics: no touched nets in {args.touched}')

    ratios = sorted((eco[net] / estimate[net], net, estimate[net], eco[net])
                    for net in estimate if net in eco and estimate[net] >= args.floor)
    if not ratios:
        sys.exit('parasitics: no touched net in both the estimate and the sign-off parasitics')
    large = [entry for entry in ratios if entry[2] >= 0.03]
    print(f'parasitics: {len(touched)} touched nets, {len(ratios)} of them estimated at {args.floor * 1000:g} fF or more '
          f'and extracted; extracted over estimated capacitance: median {statistics.median(r[0] for r in ratios):.3f}, '
          f'lowest {ratios[0][0]:.3f}, highest {ratios[-1][0]:.3f}')
    if large:
        print(f'parasitics: {len(large)} touched nets estimated at 30 fF or more: median '
              f'{statistics.median(r[0] for r in large):.3f}')
    for ratio, net, before, after in ratios[-5:][::-1]:
        print(f'parasitics:   {net} estimated {before * 1000:.1f} fF, extracted {after * 1000:.1f} fF ({ratio:.2f})')

    frozen = [(eco[net] - base[net], net, base[net], eco[net]) for net in base if net in eco and net not in touched]
    changed = sorted((entry for entry in frozen if abs(entry[0]) > args.changed), reverse=True)
    print(f'parasitics: {len(frozen)} frozen nets in both extractions, {len(changed)} changed by more than '
          f'{args.changed * 1000:g} fF ({sum(1 for entry in changed if entry[0] > 0)} up)')
    for delta, net, before, after in changed[:5]:
        print(f'parasitics:   {net} {before * 1000:.1f} -> {after * 1000:.1f} fF')


if __name__ == '__main__':
    main()
