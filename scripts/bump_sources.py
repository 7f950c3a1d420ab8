#!/usr/bin/env python3
"""Prints the [power] sources of signoff/pma_top.toml: the chip's bumps over the top's die.

Usage: bump_sources.py WIDTH HEIGHT MIDDLE, where MIDDLE is the x of the middle of the slices'
supply pins (flow/pma_top/pdn.tcl reports it as FLW-0993).

Each rail has 16 um pads on its own 50 um grid. flow/pma_top/pdn.tcl puts a VSS and a VDD strap
on M9 1.5 um to either side of MIDDLE, 2 um wide on a 10 um pitch for each rail, and one column
of pads of each rail stands on those two straps. A pad touches the strap under it at three points
6 um apart. The VSS grid lies 25 um north of the VDD grid.
"""
import sys

RAIL_OFFSET = 1.5
BUMP_PITCH = 50.0
PAD_REACH = 6.0
POINT_HALF = 0.8


def rail(column, first_y, width, height):
    while column - BUMP_PITCH - POINT_HALF >= 0:
        column -= BUMP_PITCH
    points = []
    y = first_y
    while y + PAD_REACH <= height:
        x = column
        while x + POINT_HALF <= width:
            points += [(x, y - PAD_REACH), (x, y), (x, y + PAD_REACH)]
            x += BUMP_PITCH
        y += BUMP_PITCH
    return points


def main():
    width, height, middle = (float(value) for value in sys.argv[1:4])
    rails = {
        'VDD': rail(middle + RAIL_OFFSET, 25.0, width, height),
        'VSS': rail(middle - RAIL_OFFSET, 50.0, width, height),
    }
    print('# Written by scripts/bump_sources.py %s %s %s' % tuple(sys.argv[1:4]))
    for net, points in rails.items():
        print('sources.%s = [' % net)
        for k in range(0, len(points), 3):
            print('  ' + ', '.join('["M9", %.3f, %.1f]' % p for p in points[k:k + 3]) + ',')
        print(']')


if __name__ == '__main__':
    main()
