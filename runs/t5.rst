Run t5: stack and dispatch in the west column
=============================================

Run t4 with the stack and dispatch held in the west column from 110 um up,
and nothing of theirs in the north band. The edges short fell to 2,294, all
at the mouth of the column into the band, and the west cut still carries a
third more routes than it has tracks::

    3% of the die asks for more than detailed routing can fill, up to 388%
    near (46.7, 262.2) um ... and 2294 gcell edges short of free tracks

    cut      layer    routes   tracks    usage
    west     M4         1643     1086   151.3%
    channel0 M4          782     1086    72.0%

Of the 2,828 nets across the west cut, 2,048 are unnamed nets between the
stack's or dispatch's registers and cells just east of the column, at
x = 57 to 65 um. Synthesis moves logic across unit borders and names what it
moves at the top level, so these cells matched no region pattern. Being
outside the region, they were pushed to its edge, into the band. In run t6
a cell without a unit in its name joins the region of the cells that it
mostly meets.

==============  ============  ============
figure          t4            t5
==============  ============  ============
placed WNS      -368.2 ps     -419.9 ps
routed WNS      -288.4 ps     -387.3 ps
placed TNS      -67.1 ns      -80.9 ns
edges short     50,876        2,294
cells           75,024        74,203
==============  ============  ============
