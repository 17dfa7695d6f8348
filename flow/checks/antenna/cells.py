"""Strict antenna items by cell: the points of a strict check's report, and the table of cells.tcl summed.

Usage: cells.py points REPORT.lyrdb POINTS     (one line per marked gate shape: x y worst cumulative ratio)
       cells.py table CELLS                     (prints the cells, grouped by where they sit and what drives them)
"""
import collections
import re
import sys
import xml.etree.ElementTree as ET


def points(report, out):
    root = ET.parse(report).getroot()
    items = root.find('items')
    if items is None:
        sys.exit(f"{report}: no items section")
    seen = {}
    for item in items.findall('item'):
        values = [v.text or '' for v in item.find('values').findall('value')]
        polygon = next((v for v in values if v.startswith('polygon:')), None)
        if polygon is None:
            sys.exit(f"{report}: an item without a polygon")
        coords = [tuple(map(float, p.split(','))) for p in polygon[polygon.index('(') + 1:polygon.rindex(')')].split(';')]
        x = sum(c[0] for c in coords) / len(coords)
        y = sum(c[1] for c in coords) / len(coords)
        ratios = [float(m.group(1)) for v in values for m in [re.match(r'\[#sum_m1_\w+\] float: (\S+)', v)] if m]
        if not ratios:
            sys.exit(f"{report}: an item without a cumulative ratio")
        key = (round(x, 3), round(y, 3))
        seen[key] = max(seen.get(key, 0.0), max(ratios))
    with open(out, 'w') as f:
        for (x, y), ratio in sorted(seen.items()):
            f.write(f"{x} {y} {ratio:.1f}\n")
    print(f"{len(items.findall('item'))} items, {len(seen)} gate shapes")


def table(cells):
    rows = {}
    for line in open(cells):
        level, name, master, ratio, pins = line.rstrip('\n').split('\t')
        key = (level, name)
        if key not in rows or float(ratio) > float(rows[key][2]):
            rows[key] = (master, pins, ratio)
    groups = collections.Counter()
    for (level, name), (master, pins, ratio) in sorted(rows.items(), key=lambda r: -float(r[1][2])):
        where = 'top' if level == 'top' else 'partition'
        drivers = sorted({p.split('/')[-2] for p in pins.split(',') if p})
        groups[(where, '+'.join(drivers))] += 1
        print(f"{level:8} {name:60} {master:20} ratio {float(ratio):7.1f}  {pins}")
    print()
    for (where, drivers), n in sorted(groups.items()):
        print(f"{n:4} cells in the {where}, input nets driven by: {drivers}")
    print(f"{len(rows):4} cells in all")


if __name__ == '__main__':
    if len(sys.argv) == 4 and sys.argv[1] == 'points':
        points(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == 'table':
        table(sys.argv[2])
    else:
        sys.exit(__doc__)
