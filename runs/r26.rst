Run r26: the slice's whole sign-off on the repaired layout
==========================================================

``signoff run signoff/vrf_slice.toml --record -j 10`` on commit 7c5de31,
from 22:06 to about 00:50, judged the slice that ``make final-slice``
builds: run s28's routed slice after the repair stage on the routed
database (``flow/vrf_slice/eco.tcl``, stage ``5_3_eco``), the layout on
which run r25's single checks had passed (``final.def`` checksum
66beb842...). Part of it ran beside the top's runs t36 to t38. It ended::

    SIGNOFF PASS vrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed; the six not applicable are those with nothing to judge
on this configuration (nothing frozen, no antenna rules in the kit, no
rebuilt view, no hardened block inside the slice, no listed fault, and the
record, whose 22 figures went to ``runs/signoff.csv``). The timing audit
ran 9,776 s of the run.

============  ==============================================================
check         run r26
============  ==============================================================
lock          pass, 2 of 2 items
size          pass, 2 of 2 items (68,019 cells, 140,000 planned)
design        pass, 14 of 14 items
structure     pass, 7 of 7 items
bench         pass, 13 of 13 items, through the top's bench
placement     pass, 4 of 4 items
coverage      pass, 3 of 3 items
grid          pass, 7 of 7 items
equiv, rtl    pass, 6 of 6 items each, with ``scan_en`` at 0
crossings     pass, 2 of 2 items
lvs           pass, 7 of 7 items (no short, none of 102,481 nets open)
macros        pass, 7 of 7 items
gatesim       pass, 20 of 20 items (ten tests on the synthesized and on
              the routed netlist, each from four start states)
electrical    pass, 13 of 13 items (worst slew 0.289 ns against 0.32)
parasitics    pass, 3 of 3 items
corners       pass, 11 of 11 items
slack         pass, 36 of 36 items
drc           pass, 3 of 3 items (no marker beyond the stock block's, in
              82 of 406 windows)
mutants       pass, 2 of 2 items (30 of 30; 17 of 20 control mutants)
power         pass, 3 of 3 items (306.3 mW on the workload at TT)
ir            pass, 2 of 2 items: 0.523% on VDD, 0.542% on VSS (limit 0.6%)
routing       pass, 6 of 6 items, no violation, no open, no short
exceptions    pass, 3 of 3 items
clocks        pass, 10 of 10 items (port skew 30.7 ps at SS, limit 42.4)
constrained   pass, 19 of 19 items
sdc           pass, 20 of 20 items
goals         pass, 2 of 2 items
============  ==============================================================

From its report, the slack items at the bounds::

    setup/func/SS  pass 0.002508 ns (at least 0), op_data[24] to u_regroup.g_match_row[1].g_match[2].same_hi[0]$_DFF_P_/D
    hold/func/SS   pass 0.020476 ns (at least 0), u_regroup.g_entry[30].field[83]$_DFF_P_/QN to u_regroup.g_entry[6].field[83]$_DFF_P_/SI
    hold/func/FF   pass 0.006337 ns (at least 0), u_operand_out.out_beat[171]$_DFFE_PP_/QN to u_operand_out.out_beat[168]$_DFFE_PP_/SI
    setup/shift/SS pass 4.4713 ns (at least 0), rst_n to u_operand_out.out_beat[61]$_DFFE_PP_/D

Setup at SS is +2.5 ps and hold +6.3 ps at FF, as in run r25: the
slice has little margin at both bounds, and any change to its layout or
to the top's use of its ports needs this run again.
