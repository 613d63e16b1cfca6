Runs t42 to t46: the top's tree, inputs and repairs on the mended RTL
=====================================================================

Runs t39 to t41 read every figure after placement worse than run t38 (runs
record, t39). Run t41's global route showed two causes. The router's setup
repair padded 3,037 hold buffers into the north band, whose legalization
shifted the load scatter's clock buffers so that their nets were routed
again round the new cells: ``u_scatter.g_slice[2].result_data[740]`` was
clocked at 739 ps at SS against 668 ps in the same repair without hold
buffers, and its branch nets grew from 22 to 33 fF. The north inputs into
that branch then missed hold, and the repair padded them further. Second,
the repair stage on the routed database counted the port budgets from a
reference register that the constraints chose before any parasitics, so it
saw no miss on the ``br_rpc`` inputs, whose seven hold buffers lay ahead of
the stack's compare, beyond the reach of its walk from the data pin.

Changes, each on the evidence of the run named:

* repair stage: the constraints are read again on the extracted wires
  (routed setup -117.4 ps on run t41's wires as before, -127.6 ps as the
  sign-off reads them), and the walk takes out every hold buffer on a path
  within 20 ps of a setup miss, not only those next to its data pin, while
  the hold slack through them covers their delays (run t41's ``br_rpc[21]``:
  three of seven out at 114 ps of hold slack);
* route stage: the tree's cells are fixed, once the slices' delay buffers
  are legalized, before the setup repair (run t41's tree on the same
  database: 632 to 680 ps at SS after the repair instead of 632 to 743 ps,
  274 hold buffers instead of 3,037);
* placement: every input whose port buffer feeds register data pins alone
  gets a delay cell, 348 ports, among them the scan inputs of the top's own
  chains, which the repairs could not pad (``scan_in[147]`` to
  ``u_regs.ops[107]``, -84.2 ps at global route in run t41), ``br_taken``
  and the ``op_data`` bits into the dispatch's registers;
* clock nets on M6 and M7, with the tree estimated on M6: on run t44's
  placement the routes on M4 to M7 spread the registers over 571 to 704 ps
  at SS (setup -201.6 ps, hold -147.9 ps at global route), on M6 and M7
  over 583 to 653 ps (-137.5 ps, -76.9 ps), and the router's tree repair
  took a round on the upper layers that it refused on the lower ones;
* repair stage: hold misses of over 40 ps on the extracted wires are padded
  up to that margin;
* grid: three VSS straps on M9 along the west edge (x 3.6, 7.7 and
  11.8 um), where the stack's macros stand 45 um from the nearest VSS bump
  column. Run t41's ir check read 21.8 mV at ``u_stack.u_stack_sram1``,
  13 mV at the cells beside it and 2.5 mV at x 55 um.

Run t42 has the first two changes and the scan inputs' delay cells; its
finish stage failed on four slice delay buffers that were fixed before
they were legalized. Run t43 put a second delay cell on the north inputs
as well: the north band grew to 87,330 cells, the routes spread the tree
over 581 to 724 ps and the router's tree repair changed nothing. Runs t43
and t44 also timed the setup repair on placement estimates, because the
legalization of the delay buffers switched the parasitics, and the repair
was taken back whole. Both were stopped. Run t45 is run t44 with that
mended and the clock nets on M6 and M7, and run t46 is run t45's routed
database through the repair stage with hold repair, the flow as committed.

=======================  ==============  ==============  ==============  ==============
figure                   t38             t41             t45             t46
=======================  ==============  ==============  ==============  ==============
placed setup             +25.0 ps        +10.8 ps        +5.7 ps         +5.7 ps
after the tree           -46.1 ps        -26.8 ps        -52.9 ps        -52.9 ps
registers at SS, routes  618 to 671 ps   632 to 743 ps   584 to 653 ps   584 to 653 ps
global route, setup      -80.5 ps        -162.0 ps       -137.5 ps       -137.5 ps
global route, hold       -82.6 ps        -105.0 ps       -76.9 ps        -76.9 ps
edges over capacity      290             421             766             766
router violations        0               0               0               0
repair stage, setup      -27.4 ps        -94.0 ps        -91.3 ps        -97.2 ps
repair stage, hold       -87.0 ps        -90.7 ps        -77.6 ps        -46.7 ps
flat func SS             -45.6 / -66.5   -99.4 / -78.2   -92.6 / -72.1   -102.7 / -39.8
flat func SS, TNS        -1.8 ns         -45.2 ns        -73.2 ns        -77.9 ns
flat func FF             +118.3 / -40.2  +70.0 / -51.8   +81.1 / -60.3   +80.7 / -32.7
R9, flat SS              -17.7 ps        -95.3 ps        -92.6 ps        -92.5 ps
cells placed             80,172          80,752          80,944          80,944
static IR drop, VSS      3.09%           3.12%           not run         2.60%
=======================  ==============  ==============  ==============  ==============

Flat figures are setup / hold (``make flat-timing``). The repair stage of
run t45 counts its port budgets as the sign-off does, and its figures are
not comparable with those of t41 and earlier. The hold repair of run t46
added 10,606 buffers and routed 16,787 nets again, with no router
violation.

What is left. Setup at SS is set by three families of paths, none of which
the changes reach: the far slice's dispatch path (R9, ``op_mask`` and
``op_valid`` of ``u_slice3``, through six repeaters over about 520 um of
M6 and M7), ``wb_valid`` and ``ld_warp`` into the load scatter's
``load_send``, and the core reset's third stage into the clock gates'
enables across the north band (-137.5 ps at global route in run t45, where
the gates are clocked about 190 ps ahead of the registers). In run t46 the
hold repair also put three hold buffers on ``op_data[31]``, whose other
load is the stack's compare into ``g_probe[0].below_hit_q[3]``: its flat
setup went from about -90 ps to -102.7 ps, because flat timing counts its
budgets from the mean over the slices' registers as well, where the repair
stage counts them as the sign-off does. The global route's overflow grew
with the clock nets on M6 and M7 (766 edges, 421 in run t41); detailed
routing still ended with no violation, in 1,177 s against 1,586 s in run
t41.

The sign-off on run t46's layout ran in part, in two runs of their own
(``signoff run signoff/vrf_top.toml --only ir -j 3`` beside ``--only
slack,electrical,routing,grid -j 6``):

============  ==============================================================
check         run t46, ``--only``
============  ==============================================================
grid          pass, 7 of 7 items, with the west edge's VSS straps
ir            open, 1 of 2 items (1,424 s): VDD 2.15% (15.1 mV at
              ``u_stack.u_stack_sram0``), within 2.4%; VSS 2.60% (18.2 mV
              at ``u_stack.u_stack_sram1``, (4.72, 227.184) um), against
              3.12% in run t41
slack         open, 31 of 39 items: setup -91.2 ps at SS
              (``u_stack.g_probe[3].top_hit_q[6]`` to
              ``u_slice3/op_mask[3]``, 206 of 37,696 ends, 8.7 ns in all),
              output setup -19.9 ps on ``op_ready[17]`` (one end, met in
              run t41), hold -42.8 ps at SS, -36.0 ps at TT and -39.0 ps at
              FF (``wb_data`` into the load scatter, 1,065 to 1,976 ends),
              against -92.2, -76.3, -64.4 and -58.5 ps in run t41
electrical    open, 7 of 13 items: slew over 0.32 ns on 15 pins at SS (12
              at TT and at FF), the worst 1.833 ns on ``u_slice3/test_mode``
routing       pass, 6 of 7 items (3,703 s): no rule violation, open or short
              on 109,311 signal nets; the seventh item failed because the
              pending row of run t41 had nothing left under it, and the row
              was removed
============  ==============================================================

A clean ``.ci/run`` of commit 71a6b72 passed 48 of 48 parts, and its top
flow (1,831 s) rebuilt run t46's ``final.def`` bit for bit
(``c87f6e10...``). Not run on run t46: the timing audit, antenna, power,
drc, lvs, gatesim, equiv and rtl of the sign-off, levels and the record.
