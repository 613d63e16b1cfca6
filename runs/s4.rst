Run s4: channel regions
=======================

The first run on the committed slice RTL (commit 71b274e) and its first
synthesis. Besides the lane pair regions, every cell that feeds the macros of
one channel alone was fenced into that channel, and ``repair_timing`` was
added to placement.

The write crossbar's column multiplexers went into the channels with their
sixteen lane pair inputs each, so 1,024 write data nets had to drop into
each 12 um channel. Global route found 85% of the die over capacity, up to
937% near (53.6, 205.2) um at the top of a channel, and 93,591 gcell edges
short of free tracks. Legalization moved cells by up to 235 um, for the
reason found in run s2::

    max displacement          234.7 u
    setup wns -597.6 ps, tns -611419.1 ps

The channel regions were dropped. The write crossbar belongs in the north
band, where its outputs are only the 64 bits of each column.

====================  ============
figure                placement
====================  ============
WNS                   -597.6 ps
TNS                   -611.4 ns
cells                 87,436
cell area             12,646 um2
====================  ============
