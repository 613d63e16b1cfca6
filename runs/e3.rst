Run e3: the guard by threads on this machine's base slice
=========================================================

The starvation guard's diverged term was changed from columns to threads
(commits 325e3f1 and 741876b): a warp is diverged when its head's pending
thread mask is neither empty nor all 32 threads. The scheduler keeps its
pending state per lane pair, so each of the 32 window entries gains a flag,
written with its mask behind the entry's clock gate, that the mask holds
all 32 threads. A warp is diverged when it is ready and its head is not
whole, and a head is whole while its entry's flag is set and every pair is
still pending.

Runs on the patched RTL, with the reference model at the thread rule:

* a case of warp 3 at ``5555_5555`` while warp 0 sends one-source ops at
  every edge at which it is ready: the column rule left warp 3 waiting for
  all 197 merges of the run, the thread rule issues it at merge 7;
* synthesis of the ECO slice: 68,805 cells and 13,898 registers (column
  rule 68,785 and 13,866, base 68,280 and 13,860), the synthesized netlist
  equal to the patched RTL (exit 0, 19 s).

The guard step (``make eco-slice``) on the base slice that this machine
rebuilt from commit 68843d5 stops with::

    kept nets missing on the base: u_regroup.lead[0], u_regroup.lead[6], u_regroup.lead[7]

The column rule's step also missed ``ready[0]`` and ``ready[7]``; the new
step rebuilds a ready bit whose net is gone from ``ready_kept``, ``loaded``
and ``loaded_nonempty`` with one OAI21. Synthesis merges ``lead[0]`` into
the equal ``ready[0]``, and the placement's repair rebuilds the drivers of
``lead[6]`` and ``lead[7]``. A repair buffer inside the group's fan-in cone
(``u_regroup._21133_``) also feeds 25 cells outside it, which the step
refuses as well.

A dry run of the step on the same base, with empty stand-in nets for the
three leads and stopped before routing, gave:

=====================================  ========================================
item                                   figure
=====================================  ========================================
cells added                            231, 38 of them registers (column rule:
                                       196)
cell count against the ECO's limit     231 of 250 (``make eco-count``)
scan shift of its netlist              32 of 32 chains; the copy with the
                                       guard's chain cut fails
setup, wires estimated from placement  -274.1 ps through the diverged nets
                                       (column rule: -333.4 ps)
op_mask to the entries' flags          -93.3 ps (``op_mask`` arrives at
                                       640 ps)
=====================================  ========================================

The three lead muxes would add one AOI22 and at most one inverter each,
about 234 to 237 cells before the repair's hold buffers (run e1's repair
added 8), so the margin to 250 is small. The ECO's routing, repair,
extracted timing, equivalence of its routed netlist and its final cell count
were not run, because the step stops on the base.
