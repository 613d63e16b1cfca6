Runs r11 and r13: the top's timing, power, IR drop and crossings
================================================================

Run r9's top, with the slices by the views of run r8, was judged by
``signoff run signoff/vrf_top.toml --only corners,parasitics,slack,electrical,power,ir``
(128 minutes on four cores), and its crossings by ``--only crossings``
(6 minutes), each with a folder of its own::

    SIGNOFF FAIL vrf_top (not signed off): 2 passed; failed: parasitics; open: ir, slack, electrical; ...
    figures: power_mw=1281.2 period_ns=0.847 setup_slack_ns=-0.29621 hold_slack_ns=-0.11377

============  ==============================================================
check         result
============  ==============================================================
corners       pass
power         pass, 1,281 mW, each slice counted with the 299.8 mW of its
              own run
parasitics    3,973 of 130,057 loaded nets without full parasitics, the
              open nets of the unfinished route (now a pending row)
slack         setup -296.2 ps at SS (5,032 of 37,049 ends, ``scan_in[118]``
              to ``u_slice3/scan_in[22]``), output setup -117.3 ps on
              ``op_ready[9]``, hold -113.8 ps at SS and -99.1 ps at FF
              (``br_warp[1]`` to ``u_stack.received[97]``, about 5,260
              ends), minimum period on the slice clock pins (-46.6 ps)
electrical    48 pins over 0.32 ns of slew at SS, and ``br_warp[1]`` without
              a port buffer
ir            3.12% on VDD at u_slice0's pins and 4.17% on VSS at
              u_slice3's, against 2.4% (run r5: 2.99% and 4.24% on run r3's
              layout)
crossings     every crossing item passes; the pending row from run r3 (the
              first reset stage feeding more than the second) was void and
              is removed
============  ==============================================================

The hold misses are those of run r9's ports, where the early reference and
the late registers differ by about 60 ps at FF. Not run on this layout:
routing, drc, lvs, the timing audit and the function checks, so this is
no whole sign-off.
