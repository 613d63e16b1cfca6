Run r10: the slice's first recorded sign-off
============================================

``signoff run signoff/vrf_slice.toml --record`` judged run r8's routed
slice in 133 minutes on four cores, from 07:25. The slice's RTL,
constraints and flow are those of commit 9239377, which HEAD keeps; the
bench gained the one-edge reset test (commit 46804fe) while the run was
under way, before its mutant check. It wrote
the run's 22 main figures to ``runs/signoff.csv``, which later runs are
compared with. It ended::

    SIGNOFF FAIL vrf_slice (not signed off): 21 passed; failed: record; open: routing, ir, drc, lvs, parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The one failure was the pending row for the record itself, which the run
made void, and which is removed. Everything else that failed stands in
``signoff/pending``:

============  ==============================================================
check         run r10
============  ==============================================================
routing       5,442 markers, 4,742 of them on M4 and M5 within 0.6 um of the
              macros' pin edges (metal spacing 2,060, shorts 728, end-of-line
              1,370, corner spacing 310), and one open net
drc           37 markers in the 82 windows that the deck drew (16 M4.S.2,
              16 M5.S.2, 4 V4, 1 V5)
lvs           67 shorts, one of them VDD to VSS through two pin nets at a
              macro pin edge, and the one open net
parasitics    the open net only
ir            0.733% on VDD and 0.705% on VSS at bank clock buffers, against
              0.6%
slack         setup -108.2 ps at SS (1,691 of 31,474 ends, ``op_mask[14]`` to
              ``u_regroup.loaded_nonempty``) and -25.0 ps at TT; hold and the
              shift mode pass
electrical    0.382 ns of slew on one clock gate's SE pin, and ``op_data[7]``
              without a port buffer
============  ==============================================================

The timing audit (clocks, sdc, constrained, exceptions) passed within the
run at patience 6, as did equiv, rtl, crossings, gatesim (20 of 20),
mutants, coverage, bench, macros, grid, power and structure.

The routing and lvs markers at the macros come from the kit's abstract of
``fakeregfile_128x64``. Each M4 pin stands 0.024 um from the end of one of
the macro's own supply rails on M4, so a route into the pin on M4 breaks
the spacing and end-of-line rules against the rail, and where it overlaps
the rail it shorts. Routing into the pins from M5 with the vias held in the
pin (``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4``) left 7,728
violations in a trial route, against 5,541, and was not taken. The rails
have no drawn shapes, since the macro has no GDS, so the deck does not
see them.
