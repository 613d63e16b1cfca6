Run t4: no write regions, stack round the north-west corner
===========================================================

Run t3 without the write regions, and with the stack and dispatch held,
for global placement, in an L round the north-west corner: the west column
from 150 um up and the north band to x = 104 um. The registers and
synchronizers took the column below. The aim was to keep the stack's paths
from the ``br_`` pins short.

The load register and the write multiplexers now sit where their pins draw
them, and the band between the slices is well inside its tracks. The arm of
the L is not: every dispatch bus, the slices' chains and the stack's own
wiring meet there, and global route stays far short, all of it between
x = 40 and 120 um::

    7% of the die asks for more than detailed routing can fill, up to 719%
    near (94.6, 263.3) um ... and 50876 gcell edges short of free tracks

    cut      layer    routes   tracks    usage
    west     M4         1544     1086   142.1%
    channel0 M4          763     1086    70.3%
    channel1 M4          858     1086    79.0%
    centre   M4          746     1086    68.7%

The cuts count the horizontal routes through the north band at the west
column's edge, in each channel and at the centre. The stack goes back into
the column alone in run t5.

==============  ============  ============
figure          t3            t4
==============  ============  ============
placed WNS      -740.4 ps     -368.2 ps
routed WNS      n/a           -288.4 ps
placed TNS      -809.0 ns     -67.1 ns
edges short     194,329       50,876
cells           84,257        75,024
==============  ============  ============
