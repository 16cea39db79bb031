#!/usr/bin/env python3
"""Copy of the routed DEF for the GDS stream.

The detailed router leaves a few route ends on M2 and M3 as segments of 3 nm whose end has no
extension. OpenROAD's database puts the default extension on the far side of such a segment, while
the DEF that it writes gives it to neither, so the GDS streamed from that DEF lacks a 9 nm stub that
the database holds (sign-off's gds/wires item, run S5). Those ends get the default extension here,
which draws the database's shape.
"""
import re
import sys

SHORT = 9  # dbu below which a zero-extension end segment is redrawn

point_pair = re.compile(r'\(\s*(\d+|\*)\s+(\d+|\*)\s*\)(\s*)\(\s*(\d+|\*)\s+(\d+|\*)\s+0\s*\)')


def redraw(match):
    x1, y1, space, x2, y2 = match.groups()
    if y2 == '*' and '*' not in (x1, x2):
        length = abs(int(x2) - int(x1))
    elif x2 == '*' and '*' not in (y1, y2):
        length = abs(int(y2) - int(y1))
    else:
        return match.group(0)
    if length >= SHORT:
        return match.group(0)
    redraw.count += 1
    return f'( {x1} {y1} ){space}( {x2} {y2} )'


redraw.count = 0

source, target = sys.argv[1:3]
text = open(source).read()
text = point_pair.sub(redraw, text)
open(target, 'w').write(text)
print(f'stream_def: {redraw.count} short zero-extension ends redrawn')
