Run r4: the top's tree on the routed slice's views (stopped)
============================================================

Run t22's placed top carried through the clock tree and global route with
the slices seen through the timing views of run r2's routed slice, each
corner written in a session of its own from the slice's tree and extracted
wires (commit abdb825). The views give the slice's clock insertion as
247 ps (min) to 386 ps (max) at SS. Make was told to take run r2's slice
as it stands (``-o`` on its database and parasitics), so the run rests on
that layout; six router threads.

The tree builder now clocks the slice pins about 400 ps ahead of the top's
own registers, as planned, but the top's registers end deeper than in run
r3 (597 against 455 ps mean at SS)::

    slow: 15157 registers at 580.5 to 604.6 ps, mean 596.7   (after the tree)
    slow: 15157 registers at 626.5 to 716.9 ps, mean 678.0   (global route)
    u_slice3 clock pin 184.4 ps                              (after the tree)

After the tree the worst ends are the slice 3 ``scan_in`` pins (-292.3 ps),
whose inputs are timed from the mean arrival of the top's registers while
the slice captures them through its early branch. At global route the
registers' spread grows from 24 to 90 ps, hold repair finds 16,601 failing
ends (worst -98.9 ps at ``u_stack.received[53]``, a branch input register)
and stops at its buffer limit after 16,716 hold buffers, most of them on
the ``opnd_`` outputs in the 6.48 um south strip. Global route then asks
up to 1,713% of capacity near (347.7, 6.8) um with 38,647 gcell edges
short, and setup falls to -1,412.1 ps (a repeater segment to
``u_slice0/op_mask[24]`` at 1,470 ps). Detailed routing left 290,567
violations after its first pass and was stopped.

=============================  ==================  =================
figure                         r3                  r4
=============================  ==================  =================
registers, SS, after the tree  445.6 to 464.2 ps   580.5 to 604.6 ps
slice clock pins, SS           with the registers  about 184 ps
setup WNS after the tree       -238.1 ps           -292.3 ps
hold after the tree            -65.4 ps            -85.4 ps
hold ends at global route      n/a                 16,601
cells after global route       94,758              98,385
gcell edges short              0                   38,647
=============================  ==================  =================

What this decides: balancing the slices' insertion works, but it adds
some 140 ps to the top's own tree, and on-chip variation over 600 ps of
tree that the slices and the top do not share costs each interface path
tens of picoseconds of hold. The hold repair at global route must not run
unbounded into the south strip, the clock nets must keep their skew
through global route, and the slices' interface ports need hold margin in
their own constraints. None of that is done; the top's routed results of
record stay those of run r3.
