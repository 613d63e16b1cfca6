#!/usr/bin/env python3
"""Print the top's IR feed points, one at the centre of each M9 bump pad of each rail in a DEF.

usage: scripts/ir_sources.py DEF > points.toml

A pad is a 16 um square M9 shape of its supply net, so each point lies on the net's own metal.
"""
import re
import sys

PAD_WIDTH = 16000

def pads(text, net):
    specials = text[text.index('\nSPECIALNETS'):text.index('END SPECIALNETS')]
    for block in re.split(r'\n\s*- ', specials):
        if block.split()[0] != net:
            continue
        found = re.findall(r'M9 %d \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)' % PAD_WIDTH, block)
        return sorted(((int(x1) + int(x2)) / 2000, (int(y1) + int(y2)) / 2000) for x1, y1, x2, y2 in found)
    return []

def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    for net in ('VDD', 'VSS'):
        points = pads(text, net)
        if not points:
            sys.exit(f'ir_sources: no M9 bump pads of {net} in {sys.argv[1]}')
        print(f'sources.{net} = [')
        for index in range(0, len(points), 4):
            row = ', '.join(f'["M9", {x:.1f}, {y:.1f}]' for x, y in points[index:index + 4])
            print(f'  {row},')
        print(']')

if __name__ == '__main__':
    main()
