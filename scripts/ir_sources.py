#!/usr/bin/env python3
"""Print the top's IR feed points: where each rail's M9 straps in a DEF pass under that rail's bump pads.

usage: scripts/ir_sources.py DEF [SETTINGS] > points.toml

The bumps are not drawn in the layout. Their pitch, size and origin are read from the flow settings
(flow/vrf_top/settings.tcl by default), VDD's pads from the origin and VSS's offset by half the pitch in x and
y, each pad whole inside the die. Every strap of the pad's rail that runs under the pad gets three points,
midway across the part of the strap under the pad, at the pad's centre and 6 um either side of it.
"""
import re
import sys

def setting(text, name):
    found = re.search(r'^set %s\s+(\S+)' % name, text, re.M)
    if not found:
        sys.exit(f'ir_sources: no {name} in the settings')
    return float(found.group(1))

def die_size(text):
    found = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M)
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    x1, y1, x2, y2 = (int(value) for value in found.groups())
    return (x2 - x1) / units, (y2 - y1) / units, units

def straps(text, net, units):
    specials = text[text.index('\nSPECIALNETS'):text.index('END SPECIALNETS')]
    edges = set()
    for block in re.split(r'\n\s*- ', specials):
        if block.split()[0] != net:
            continue
        for width, x1, x2 in re.findall(r'M9 (\d+) \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+|\*) \d+ \)', block):
            centre = int(x1) if x2 == '*' else (int(x1) + int(x2)) / 2
            edges.add(((centre - int(width) / 2) / units, (centre + int(width) / 2) / units))
    return sorted(edges)

def pads(origin, pitch, half, width, height):
    x = origin
    while x + half <= width:
        y = origin
        while y + half <= height:
            yield x, y
            y += pitch
        x += pitch

def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    settings = open(sys.argv[2] if len(sys.argv) == 3 else 'flow/vrf_top/settings.tcl').read()
    pitch = setting(settings, 'bump_pitch')
    half = setting(settings, 'bump_size') / 2
    origin = setting(settings, 'bump_origin')
    width, height, units = die_size(text)
    for net, shift in (('VDD', 0.0), ('VSS', pitch / 2)):
        edges = straps(text, net, units)
        points = []
        for pad_x, pad_y in pads(origin + shift, pitch, half, width, height):
            under = [(max(left, pad_x - half), min(right, pad_x + half)) for left, right in edges]
            under = [(left + right) / 2 for left, right in under if right > left]
            if not any(abs(x - pad_x) < 1e-6 for x in under):
                sys.exit(f'ir_sources: no M9 strap of {net} centred under the pad at ({pad_x}, {pad_y})')
            for x in under:
                points += [(x, pad_y + along) for along in (-6.0, 0.0, 6.0)]
        print(f'sources.{net} = [')
        for index in range(0, len(points), 4):
            row = ', '.join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[index:index + 4])
            print(f'  {row},')
        print(']')

if __name__ == '__main__':
    main()
