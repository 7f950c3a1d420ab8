#!/usr/bin/env python3
"""Prints the [power] sources of signoff/pma_top.toml: the chip's bumps over the top's die.

Each rail has 16 um pads on its own 50 um grid. A pad sits over one M9 strap of its rail
(flow/pma_top/pdn.tcl: pitch 25 um, offset 5 um from the core, 1.6 um wide, 2 um apart, VSS
first) and touches it at three points 6 um apart along the strap.
"""
import sys

CORE_X = 1.08
STRAP_PITCH = 25.0
STRAP_OFFSET = 5.0
STRAP_WIDTH = 1.6
STRAP_SPACING = 2.0
BUMP_PITCH = 50.0
PAD_REACH = 6.0


def rail(first_x, first_y, width, height):
    points = []
    y = first_y
    while y + PAD_REACH <= height:
        x = first_x
        while x <= width:
            points += [(x, y - PAD_REACH), (x, y), (x, y + PAD_REACH)]
            x += BUMP_PITCH
        y += BUMP_PITCH
    return points


def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    vss_strap = CORE_X + STRAP_OFFSET
    vdd_strap = vss_strap + STRAP_WIDTH + STRAP_SPACING
    rails = {
        'VDD': rail(vdd_strap + STRAP_PITCH, 25.0, width, height),
        'VSS': rail(vss_strap + STRAP_PITCH, 50.0, width, height),
    }
    print('# Written by scripts/bump_sources.py %s %s' % (sys.argv[1], sys.argv[2]))
    for net, points in rails.items():
        print('sources.%s = [' % net)
        for k in range(0, len(points), 3):
            print('  ' + ', '.join('["M9", %.2f, %.1f]' % p for p in points[k:k + 3]) + ',')
        print(']')


if __name__ == '__main__':
    main()
