Runs t36 to t38: the top's supply straps, its repair on the routed database and its north inputs
=================================================================================================

Run t36 rebuilt the top from its floorplan with one change, the M8 straps'
offset (``m8_offset`` 1.0 to 2.275 um, commit 0b16e28): with the old offset a
VSS M8 strap crossed each slice's south edge (y 6.48 um) and another its
north edge (y 292.95 um), and on each the core's and the slices' M7 VSS
straps ended 0.032 um apart, each grid with its own V7 array. pdngen alone
on run t35's floorplan showed the new offset leaving both edges in gaps
between M8 straps, 0.265 um from the nearest, with every M7 strap ending on
an M8 strap of its own grid. Run t36 was stopped during its global route
repair, as run t37 carries the same floorplan and power grid.

Run t37 is run t36 with the route stage and a new repair stage on the routed
database (commit 52e88eb; the scripts' comments were reworded after the
run):

- global route reads the constraints again before its setup repair and runs
  no hold repair of its own. The router's setup repair still padded the
  hold misses it met (4,181 buffers);
- the repair stage (``flow/vrf_top/eco.tcl``, stage ``5_3_eco``) extracts
  the routed wires, walks back from the data pin of each end within 20 ps
  of a setup miss over single-fanout buffers and delay cells, and takes out
  the hold buffers among them, one for each 35 ps of hold slack over a
  10 ps margin; then it sizes and routes the touched nets again.

Why: on run t35's layout, global route read the load scatter's gated clock
branch as 73 ps from the gate to its first buffer at FF, where the
extracted wires give 35 ps, and hold repair padded the north inputs for it:
``ld_data[472]`` reached its register through two delay cells and ten hold
buffers, with 148 ps of hold slack left at FF in flat timing and a setup
miss of 224.5 ps at SS. A trial of the repair stage on run t35's routed
database that also repaired hold on the extracted wires (scan enable free,
10 ps margin) found 7,567 ends, added 21,426 buffers and left hold at
-70.6 ps, so the stage repairs no hold.

=======================  ===================  ===================
figure                   run t35              run t37
=======================  ===================  ===================
placed WNS               -5.9 ps              +6.3 ps
after the tree           -71.9 ps             -69.6 ps
global route, hold       -215.0, -112.2 ps    -180.9, -93.7 ps
register clock at SS     560 to 716 ps        589 to 727 ps
router violations        854                  0
repair stage, extracted  n/a                  -219.7 / -49.2 ps routed, -180.5 / -49.2 ps after (608 buffers out before 335 ends)
=======================  ===================  ===================

Flat timing of the two routed levels (``make flat-timing``)::

    FLAT TIMING func SS: setup -168.0 ps (TNS -37.3 ns), hold -56.6 ps, 4 slices by path FAIL
    FLAT TIMING func FF: setup 33.8 ps (TNS 0.0 ns), hold -52.1 ps, 4 slices by path FAIL
    FLAT TIMING shift SS: setup 503.3 ps (TNS 0.0 ns), hold -56.6 ps, 4 slices by path FAIL
    FLAT TIMING shift FF: setup 667.4 ps (TNS 0.0 ns), hold -52.1 ps, 4 slices by path FAIL
    R9 FAR-SLICE DISPATCH func SS: -83.6 ps through the op_ inputs of u_slice3, from u_stack.g_probe[3].top_hit_q[2]$_DFF_P_/QN FAIL

against -224.5, -68.7, +39.7, -54.8 and -101.6 ps in run t35. The worst setup
ends are still the load scatter's, now behind logic: on the extracted wires
of run t35 with the same stage, ``ld_warp[3]`` reached ``ld_ready_q``
through two delay cells (172 ps at SS), five hold buffers inside the logic
(where the walk stops) and a register clocked 73 ps before the reference
register that the port budgets count from. The top's clock tree, which
spreads its registers over 139 ps at SS on the global routes against 18 ps
as built, stays the cause of most of what is open.

Run t38
-------

Run t38 is run t37 with one delay cell in place of two on each north data
input (``wb_data``, ``wb_map``, ``wb_mask``, ``wb_dst``, ``ld_data``,
``ld_mask``, ``ld_warp``, ``ld_dst``; commit 7f655e7), rebuilt from
placement. The two cells took 165 ps at SS (80.8 and 84.8 ps on
``ld_warp[3]`` in run t37's flat timing), where the early and late derates
on about 600 ps of tree want some 80 ps, and no repair may take them out.
One cell takes about 80 ps at SS and 35 ps at FF.

=======================  ===================  ===================
figure                   run t37              run t38
=======================  ===================  ===================
placed WNS               +6.3 ps              +25.0 ps
after the tree           -69.6 ps             -46.1 ps
global route, hold       -180.9, -93.7 ps     -80.5, -82.6 ps
register clock at SS     589 to 727 ps        618 to 671 ps
router violations        0                    0
repair stage, extracted  -219.7 / -49.2 ps    -43.2 / -87.0 ps routed,
                         routed, -180.5 /     -27.4 / -87.0 ps after
                         -49.2 ps after       (no buffer out, 53 cells
                                              sized)
cells placed             86,143               80,172
=======================  ===================  ===================

Flat timing of the two routed levels::

    FLAT TIMING func SS: setup -45.6 ps (TNS -1.8 ns), hold -66.5 ps, 4 slices by path FAIL
    FLAT TIMING func FF: setup 118.3 ps (TNS 0.0 ns), hold -40.2 ps, 4 slices by path FAIL
    FLAT TIMING shift SS: setup 519.9 ps (TNS 0.0 ns), hold -66.5 ps, 4 slices by path FAIL
    FLAT TIMING shift FF: setup 675.3 ps (TNS 0.0 ns), hold -40.2 ps, 4 slices by path FAIL
    R9 FAR-SLICE DISPATCH func SS: -17.7 ps through the op_ inputs of u_slice3, from u_stack.g_probe[3].top_hit_q[6]$_DFF_P_/QN FAIL

The worst setup ends are now the load scatter's clock-gate enable
(``u_scatter.u_load_gate.u_icg/ENA``, -45.6 ps) and the stack's probe
registers (``below_hit_q``, about -37 ps); the worst hold ends are scan
hops into the APB registers and the stack (``u_regs.ops[120]/SI``,
-66.5 ps at SS; ``u_regs.snap_ops[122]/SI``, -40.2 ps at FF). The hold
padding that the router's setup repairs add did not reach them, global
route runs no hold repair of its own, and the repair stage on the routed
database repairs none. The top's sign-off was
not run on this layout.

Two readings of run t38's hold, not yet acted on. In the repair stage's
own timing (slices by their views), 7,579 ends miss hold, 5,863 of them
data pins in the load scatter; there the port budgets count from the
reference register that the constraints chose when they were read, before
any parasitics, and on the extracted wires that register
(``u_scatter.g_slice[1].result_data[129]``, 519 ps at SS) is clocked about
90 ps before the top's registers that ``scan_in`` and the north inputs
reach. In flat timing the constraints are read after the parasitics, and
the reference is a slice register (``u_slice2`` ``skid_beat[643]``, 539 ps
early arrival); the worst hold ends are ``scan_in`` ports into the top's
APB and stack registers, clocked at about 610 ps, -66.5 ps at SS. The
top's sign-off, which counts the mean over the top's own registers, was
not run on this layout.

The sign-off's ir check alone on run t38's layout
(``signoff run signoff/vrf_top.toml --only ir -j 4``, its own output
folder) read 2.15% on VDD, within 2.4%, and 3.09% on VSS, against 2.4%,
both worst at the stack macros (run r22: 2.02% and 3.36%)::

    OPEN  ir           1 of 2 items passed, 3303 s
        fail drop/VSS: 3.0854 % (at most 2.4), 21.6 mV at u_stack.u_stack_sram1.u_macro (4.72, 227.184)

