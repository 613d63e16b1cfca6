Run r22: the top's sign-off on run r21's layout
===============================================

``make -j2 final-top build/vrf_slice/final.png`` on commit 6e6a489 (the
flow as committed), from an empty build folder on a replaced machine,
eight router threads a run, rebuilt run r8's slice and run r21's top in
70 minutes of wall time: the same figures at each stage read (placed -61.5 ps,
-166.7 ps after the tree, -304.9 ps and a worst hold of -130.6 ps at global
route, 2,160 router violations, a picture of the same size). The router's
count fell to 1,166 in its last round but one and rose to 2,160 in the
last. On that layout:

* ``signoff run signoff/vrf_top.toml --record -j 6`` started at 23:06 (the
  whole run), with each slice by the views of run r8's routed slice;
* ``signoff run signoff/vrf_top.toml --only drc,lvs,routing -j 4 --out
  build/so_r22_layout`` and ``--only ir -j 4 --out build/so_r22_ir`` were
  started beside it, at 00:20 and 01:30, so that the layout checks' and the
  drop's figures would be read even if the whole run did not end in time;
* ``make flat-timing`` (both routed netlists, each slice instance's SPEF by
  path), ``tests/layout_checks.sh vrf_top build/vrf_top/final.def`` and
  ``tests/scan/run.sh vrf_top``.

Whole run
---------

============  ==============================================================
check         run r22, whole run
============  ==============================================================
lock          pass, 2 of 2 items
size          pass, 2 of 2 items
structure     pass, 7 of 7 items
design        pass, 14 of 14 items
equiv         pass, 6 of 6 items, compared with ``scan_en`` at 0; the 160
              ``scan_out`` ports are not compared
bench         pass, 14 of 14 runs
coverage      pass, 3 of 3 items
rtl           pass, 6 of 6 items
placement     pass, 4 of 4 items
gatesim       pass, 20 of 20 items
mutants       pass, 2 of 2 items (1,582 s)
grid          pass, 7 of 7 items
corners       pass, 11 of 11 items
parasitics    open, 0 of 3 items: one net (``net24``) without parasitics
electrical    open, 7 of 13 items: slew in both modes at each corner
slack         open, 28 of 39 items: the table below
frozen        not applicable
rebuilt       not applicable
antenna       not applicable
============  ==============================================================

Checks that the whole run had not reported when this record was written:
crossings, power, ir, routing, drc, lvs, the
timing audit (clocks, sdc, constrained, exceptions; it had run in the shift
mode at SS since 00:52), levels and the record. The run was left going; a
run that does not end gives no verdict and no record, and these checks
stay open in ``signoff/pending``.

Slack
-----

The timing views of the slice are run r8's, so the slices' own paths are
judged by their views; flat timing below reads them by their netlists.

==================  ==========================================================
item                run r22
==================  ==========================================================
setup, func, SS     -294.4 ps, ``scan_in[123]`` to ``u_slice3/scan_in[27]``;
                    1,848 of 37,049 ends miss, by 93.9 ns in all
setup, func, TT     -143.8 ps, the same path; 59 ends
setup, func, FF     -60.4 ps, the same path; 19 ends
output setup, SS    -6.9 ps, ``u_stack.g_probe[1].top_hit_q[3]`` to
                    ``op_ready[10]``; 2 ends
hold, SS, both      -90.7 ps, ``u_scatter.g_slice[1].result_mask[17]`` to
modes               ``u_scatter.load_mask[19]`` (SI); 860 ends
hold, TT, both      -64.0 ps, ``scan_in[128]`` to ``u_regs.snap_ack`` (SI);
modes               1,124 ends
hold, FF, both      -57.5 ps, the same path; 2,412 ends
minimum period      -46.6 ps on each slice's ``clk`` pin: the slice's view
                    asks for 893.6 ps, from the slice's own setup miss
electrical          slew over 0.32 ns on 57 pins at SS (22 at TT, 15 at FF),
                    the worst 0.786 ns on the SE pin of
                    ``u_scatter.g_slice[3].u_result_gate.u_icg``; every port
                    now has a buffer
parasitics          1 of 111,797 loaded nets (``net24``, the router's open
                    net) has no or partial parasitics
==================  ==========================================================

The worst setup path is the scan path of the functional mode: the
specification's scan budget of 40% leaves 508 ps from the west edge to the
far slice's chain, about 660 um away, and the slice's scan input logic
takes the rest. The slices' scan inputs come straight from the ports, so
that the equivalence check sees the RTL's wiring. Hold misses sit on scan
hops between registers of the load scatter, clocked behind its gates, and
on the ``scan_in`` ports of the APB chain.

Layout checks
-------------

The runs of single checks read:

============  ==============================================================
check         run r22, ``--only``
============  ==============================================================
lvs           open, 5 of 7 items (3,450 s): 35 shorts, among them VDD to
              VSS through ``_00007_`` and ``_00011_`` at (33.240,
              173.310) um on M4 beside the stack macros and pairs of north
              input nets (``ld_data[715]`` to ``ld_data[862]``,
              ``ld_data[838]`` to ``ld_mask[12]``); one open, ``net24``,
              the SE pin of ``u_scatter.g_slice[2].result_data[20]`` at
              (395.631, 337.455) um. Run r17 had 348 shorts
ir            open, 1 of 2 items (2,894 s): VDD 2.02% (14.1 mV at
              ``u_stack.u_stack_sram0``, (4.72, 193.968) um), within 2.4%;
              VSS 3.36% (23.5 mV at ``u_stack.u_stack_sram1``, (4.72,
              227.184) um). Run r11 read 3.12% and 4.17%, worst at the
              slices' pins
routing       open, 3 of 32 items (8,602 s): 1,419 rule violations and
              the open net ``net24``; 857 of the violations lie on M4 at
              the stack macros' pin edge (x = 8.861 um, the supply rails
              of the macro's abstract against the pin nets), 561 in the
              north band at the load-return pins (x about 350 to 400 um:
              cut spacing on V3 to V6, end-of-line keep-out on M2 to M5)
drc           still running when this record was written
============  ==============================================================

``tests/layout_checks.sh vrf_top`` on the final DEF: channels 10.476 um
(at most 12), 3,612 of 10,834 reserved M7 tracks with no M7 shape on or
beside them, 0% SLVT of 95,599 cells, outline 693.36 x 346.68 um at
2.000:1, 3 of 3 passed. ``tests/scan/run.sh vrf_top``: 160 of 160 chains
returned the pattern.

Flat timing
-----------

=============  ==============================  ============
run            setup (ps)                      hold (ps)
=============  ==============================  ============
func SS        -303.0 (TNS -415.6 ns)          -96.6
func FF        -65.6 (TNS -0.6 ns)             -53.1
shift SS       +536.1                          -96.6
shift FF       +682.9                          -53.1
=============  ==============================  ============

The worst setup path is the scan path above, read by the slice's netlist
(``u_slice3/u_regroup.g_entry[3].mask[28]`` SI). The far slice's dispatch
path (design review R9) misses by 162.0 ps at SS: from
``u_stack.g_probe[3].plain_q[0]`` through dispatch's decision (about
360 ps of logic after a clock at 577.7 ps), six BUFx12f repeaters
(389 ps) and the slice's input hold padding (73 ps) to
``u_slice3/u_regroup.loaded_nonempty``, captured at 552.6 ps.
