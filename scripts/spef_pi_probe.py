#!/usr/bin/env python3
"""Probe, not a check: the hops' transitions with each long wire as a pi model.

The extraction writes a straight wire as one resistor, splits its ground
capacitance between the two end nodes, and puts its coupling capacitance on
one of them. On a 180 um hop across a slice that places most of the net's
capacitance behind the whole resistance. This script writes a copy of a SPEF
in which half of every coupling capacitance on an end node of a resistor
above a threshold moves to the resistor's other end, so that the same timing
run can be repeated on it. Its figures are estimates for diagnosis; sign-off
reads its own extraction unchanged.

usage: spef_pi_probe.py IN.spef OUT.spef [MIN_OHM]
"""
import collections
import sys


def split_section(section, net_id, min_ohm):
    """Returns the section with its coupling capacitances split, and the count."""
    try:
        cap_at = section.index('*CAP')
    except ValueError:
        raise SystemExit(f'spef_pi_probe: net {net_id} has no *CAP block')
    res_at = section.index('*RES') if '*RES' in section else len(section) - 1
    neighbours = collections.defaultdict(list)
    for line in section[res_at + 1:-1]:
        fields = line.split()
        if len(fields) == 4:
            neighbours[fields[1]].append((fields[2], float(fields[3])))
            neighbours[fields[2]].append((fields[1], float(fields[3])))
        elif fields:
            raise SystemExit(f'spef_pi_probe: net {net_id}: unparsed resistor line: {line}')
    caps, moved = [], 0
    for line in section[cap_at + 1:res_at]:
        fields = line.split()
        if len(fields) == 4:
            a, b, value = fields[1], fields[2], float(fields[3])
            own = b if b.split(':')[0] == net_id else a
            other = a if own is b else b
            long_wires = [(node, ohm) for node, ohm in neighbours.get(own, []) if ohm > min_ohm]
            if long_wires and value > 0:
                far = max(long_wires, key=lambda item: item[1])[0]
                caps += [(other, own, value / 2), (other, far, value / 2)]
                moved += 1
            else:
                caps.append((a, b, value))
        elif len(fields) == 3:
            caps.append((fields[1], fields[2]))
        elif fields:
            raise SystemExit(f'spef_pi_probe: net {net_id}: unparsed capacitance line: {line}')
    written = []
    for number, entry in enumerate(caps, 1):
        value = f' {entry[2]:.6g}' if len(entry) == 3 else ''
        written.append(f'{number} {entry[0]} {entry[1]}{value}')
    return section[:cap_at + 1] + written + section[res_at:], moved


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    min_ohm = float(sys.argv[3]) if len(sys.argv) == 4 else 500.0
    lines = open(source).read().split('\n')
    out, nets, moved, index = [], 0, 0, 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith('*D_NET'):
            out.append(line)
            index += 1
            continue
        end = index
        while end < len(lines) and not lines[end].startswith('*END'):
            end += 1
        if end == len(lines):
            raise SystemExit(f'spef_pi_probe: {line} has no *END')
        section, count = split_section(lines[index:end + 1], line.split()[1], min_ohm)
        out += section
        nets += 1
        moved += count
        index = end + 1
    if nets == 0:
        raise SystemExit(f'spef_pi_probe: {source} has no *D_NET section')
    with open(target, 'w') as channel:
        channel.write('\n'.join(out))
    print(f'spef_pi_probe: {nets} nets, {moved} coupling capacitances split over resistors above {min_ohm:g} ohm')


if __name__ == '__main__':
    main()
