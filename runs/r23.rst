Run r23: the slice's whole sign-off on run s27's layout
=======================================================

``signoff run signoff/vrf_slice.toml --record -j 6`` on commit 8e01f4c,
from 06:02, judged run s27's routed slice (the slice runs record, runs s22
to s27), with the machine shared by a top build and helper runs (a load
of about 20 on 15 cores).

============  ==============================================================
check         run r23
============  ==============================================================
lock          pass, 2 of 2 items
design        pass, 14 of 14 items
size          pass, 2 of 2 items (66,530 of the 140,000 cells planned)
structure     pass, 7 of 7 items
placement     pass, 4 of 4 items
equiv         pass, 6 of 6 items, with ``scan_en`` at 0
coverage      pass, 3 of 3 items
bench         pass, 13 of 13 items, through the top's bench
crossings     pass, 2 of 2 items
lvs           pass, 7 of 7 items (run r10: 67 shorts and one open)
rtl           pass, 6 of 6 items
grid          pass, 7 of 7 items
macros        pass, 7 of 7 items
power         pass, 3 of 3 items
electrical    pass, 13 of 13 items (run r10: a slew of 0.382 ns and an
              input without a port buffer)
parasitics    pass, 3 of 3 items
corners       pass, 11 of 11 items
gatesim       pass, 20 of 20 items
ir            pass, 2 of 2 items (run r10: 0.733% and 0.705%)
routing       pass, 6 of 6 items (run r10: 5,442 markers and one open)
drc           pass, 3 of 3 items (run r10: 37 markers)
mutants       pass, 2 of 2 items
slack         open, 35 of 36 items: setup -20.0 ps at SS in func mode
frozen        not applicable, the configuration freezes nothing
rebuilt       not applicable, no view is listed
antenna       not applicable, the kit has no antenna rules
============  ==============================================================

The timing audit ran from about 07:00 to 09:17 in both modes (11,740 s
into the run) and ended the run::

    FAIL  constrained  18 of 19 items passed, 11733 s
        fail port_hold: 1315 ports are timed against a clock for setup, with
        hold cut (give an asynchronous one a set_max_delay): op_data[10], ...
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vrf_slice (not signed off): 26 passed; failed: constrained;
    open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failure is the shift mode's hold exception of commit 7ce599f: the
audit takes the ``op_`` and ``wr_`` inputs as ports with their hold check
cut. The exception goes, and the shift mode's hold at those inputs needs
padding that stays off the functional setup paths; until then the item
stands in ``signoff/pending``. The record's figures are committed in
``runs/signoff.csv``.

The open item::

    OPEN  slack        35 of 36 items passed, 3456 s
        fail setup/func/SS: -0.019972 ns (at least 0), op_data[3] to
        u_regroup.g_match_row[0].g_match[2].same[4]$_DFF_P_/D; 524 of 31474
        endpoints miss, by 5.318 ns in all

The path is the PC compare of design review R9: ``op_data`` arrives 470 ps
after the mean clock arrival, goes through its port buffer, an inverter
with a fan-out of nine, an XOR and an OR tree (about 300 ps) into a match
register that the tree clocks 47 ps ahead of the mean. Hold passes in both
modes, the shift mode's with the exception above (run s25 had missed it
by 29.8 ps without it).

Two attempts on the routed database followed, neither taken:

* ``flow/vrf_slice/eco.tcl`` (commit 3371c1d): extraction, then repair by
  sizes, buffers and pin swaps with the touched nets routed again. It read
  -26.6 ps on the extracted wires and took back every step, as none gained
  (no cell changed).
* The match registers, ``loaded_nonempty`` and ``loaded_pairs`` (465
  registers on 37 leaves) clocked one BUFx2 later, then hold repair with
  the scan enable free: -26.6 ps to -18.3 ps on the extracted wires, the
  router clean again, but the hold repair added 1,746 buffers and 2,105
  cells changed or moved in all. It was not kept.

The cause remains the budget: closing the path needs the top to send the
mask summary and a decision from registered compares with each op, as the
plan's dispatch change says, which is open.
