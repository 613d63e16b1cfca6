Runs s22 to s27: the slice's macro pins, ports and clock gates
===============================================================

Run r10 left the routed slice with 5,442 router markers, 4,742 of them at
the register file macros' pin edges, a setup miss of 108.2 ps on
``op_mask`` into ``u_regroup.loaded_nonempty``, slew on a clock gate's SE
pin and one input without a port buffer. The rebuild of commit 6e6a489
gave the same slice: 5,541 router violations and -100.9 ps on global
routes. These runs take the causes one at a time. Each is the whole slice
flow, synthesis to the routed GDS, on the commit named.

Macro pins
----------

The router reached each M4 pin of ``fakeregfile_128x64`` with a V4 via
dropped 4 nm beside the pin's centre. The via's M4 enclosure (104 nm long)
reaches 36 nm into the macro, past the end of the macro's own supply rail
(0.024 um from the pin) and into its M4 obstruction::

    violation type: Metal Spacing
        srcs: net:_07087_ inst:u_bank_array.g_column\[0\].u_column.u_even.u_macro
        bbox = (8.8000, 89.3280) - (8.8690, 89.3520) on Layer M4

A strip of V4 obstruction along each pin column, 0.1 um into the macro
and 0.3 um out (``flow/common/macro_access.tcl``), leaves the router one
way in: along the pin's own M4 track from the channel, with the via
outside the strip. A trial route of the rebuilt tree with only that change
ended with no violation, against 5,541. From run s22 on the floorplan
makes the strips, and every routed slice since has had none.

Ports and clock gates
---------------------

=====  ========  ==================================================================
run    commit    change
=====  ========  ==================================================================
s22    1a8dbbf   the strips; the ``op_`` inputs' minimum delay of 75 ps; scan_en
                 and test_mode buffered by the router's repair of case-held ports;
                 every port net held from placement on
s23    44eb37b   port nets held only after placement repair, inputs given one port
                 buffer again there
s24    732fc51   the port fix-ups after the repair on global routes instead
s25    1cc9758   the operand output's clock gates open on register outputs
                 (RTL); ``wr_`` inputs' minimum delay of 30 ps
s26    8989685   no DC clock gates
s27    9731d48   run s26 with M5 straps at 2.7 um in place of 5.4 um
=====  ========  ==================================================================

Holding the port nets from the start kept placement repair off the input
paths: run s22 placed at -56.1 ps, and ``opnd_ready`` reached the operand
output's clock gate through a 26.7 fF port net. Moving the fix-ups to after
the repair on global routes (run s24) left that path as the worst,
-203.5 ps, which showed its cause: the gate's clock pin stands about
200 ps ahead of the 2,000 registers it feeds, and a DC gate's enable setup
is about 85 ps, so the 400 ps port budget of ``opnd_ready`` left 130 ps
for the wire and the enable logic. The RTL change of run s25 moves
``opnd_ready`` from the enable to the registers' data select (about 4,200
more cells and 670 um2), and run s26 keeps the resizer off the DC gates,
whose enable setup is twice that of the other gates of the same drive.
The entry gates of the window had been next on the list for that reason.

The ``wr_`` inputs had a minimum delay of 0. The top's path, from the load
scatter's register through the write multiplexer to the slice pin, takes
about 50 ps at FF (flat timing on run r21's top), and hold repair had
added about 5,700 buffers at the write registers in run s24 (2,909 of them
stopped by its buffer limit after the tree).

=====  =============================  ====================  ========  ===========  =======  =========
run    WNS placed / tree / global     TNS placed / global   hold      short edges  cells    area (um2)
       route (ps)                     route (ns)            (ps)                   placed   placed
=====  =============================  ====================  ========  ===========  =======  =========
s22    -56.1 / -243.9 / -256.3        -14.9 / -37.2         8.2       not read     79,877   11,988
s23    -42.0 / -143.2 / -171.6        -4.5 / -72.2          6.2       not read     80,073   12,017
s24    -30.0 / -205.9 / -203.5        -4.5 / -10.6          6.4       not read     80,069   12,017
s25    +12.6 / -25.6 / -35.4          0 / -10.1             8.3       1,742        84,436   12,687
s26    +12.8 / -15.8 / -28.0          0 / -6.3              8.5       185          84,469   12,689
s27    +13.1 / -19.4 / -32.0          0 / -11.3             6.5       886          84,323   12,672
=====  =============================  ====================  ========  ===========  =======  =========

Hold is the worst at global route at the fast corner. Short edges are the
gcell edges over the router's adjusted capacity after repair, all with
free tracks. Every run routed with no violation.

Run s26's worst paths on global routes are the window's inputs:
``op_mask`` through a 32-input OR into ``u_regroup.loaded_nonempty``
(-28.0 ps) and ``op_data``'s PC into the match registers (-24.9 ps), the
dispatch path of design review R9.

Sign-off's single checks
------------------------

``signoff run signoff/vrf_slice.toml --only
slack,electrical,ir,routing,lvs,parasitics,grid,placement -j 4 --out ..``
on run s25's layout read:

============  ==============================================================
check         run s25
============  ==============================================================
lvs           7 of 8 items; only the pending row of run r10 failed (no short,
              no open), 1,400 s
electrical    13 of 14 items; only the pending row failed (no slew over the
              limit, every input behind a port buffer)
parasitics    3 of 4 items; only the pending row failed
slack         32 of 36 items: setup -23.2 ps at SS in func mode (493 ends,
              ``op_data[10]`` to a match register); hold in the shift mode
              -29.8 ps at SS, -22.6 ps at TT, -23.6 ps at FF (``op_mask`` to
              the window's mask registers)
ir            VDD 0.61%, VSS 0.65% (limit 0.6%)
grid          7 of 7 items
placement     4 of 4 items
============  ==============================================================

The shift mode's hold misses came with the minimum delays of the ``op_``
and ``wr_`` inputs: shift keeps a minimum of 0 at every port, and the kit's
scan flop states a hold check at D without its SE condition. Scan flops
load SI throughout shift, so the shift constraints now leave out the hold
check from these inputs to the scan flops' D pins, with that reason (commit
7ce599f). On run s26's layout, with placement wires, the shift mode's
worst hold at FF is then +5.0 ps.

The same ``--only ir`` on a layout with M5 straps at 2.7 um (the flow of
commit a69a35d with that setting) read VDD 0.52% and VSS 0.54%, so run s27
takes them. The denser straps cost about 4 ps on global routes and left
more gcell edges over the adjusted capacity, all with free tracks, and
detailed routing still ended with no violation.

Run s27's layout is the one of the slice's whole sign-off, run r23.
