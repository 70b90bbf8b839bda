First full pass to GDS
======================

The placed database of commit dea1331's RTL (the frozen RTL) was taken
through the clock trees, global and detailed routing and the final stage at
commit e99c4a5's flow: ``make cts`` (8 threads), ``make grt``, ``make route``
and ``make final`` (12 to 14 threads). This pass was built before the scan
chains were stitched again after the tree (run record *Scan chains stitched
again after the tree*), so it carries 7,867 hold buffers.

================================ ============ ============ ============
Step                             Time         Result       Notes
================================ ============ ============ ============
Clock trees and repair           12 min       setup +6.6,  7,092 hold
                                              hold +3.1 ps buffers
Global route and repair          18 min       0 overflow,  541 hold
                                              setup +2.6   buffers
Detailed route                   180 min      0 violations 26.3 GB peak
Fill, final database and GDS     8 min        6_final.gds
================================ ============ ============ ============

The detailed router's violations fell from 20,187 after the first pass to
2,499, 1,542, 27, 1, 1 and 0. Most were on M2 (end-of-line keep-out,
spacing and shorts at pin access). The first two passes each took about an
hour, and for long stretches only one of the twelve threads was busy, which
points at a few dense tiles. The densest 5 um bins of the routed
placement hold 85 to 90% cells, at the north edge over the walker and the
``mi`` port registers (x about 245 um). The second pass below has fewer
cells there.

=============================== ==============================
Figure                          Value
=============================== ==============================
Wire                            425,440 um, 643,531 vias
Instances (with taps and fill)  67,464 before fill
Cells (no taps or fill)         63,765
SLVT share                      2.96% of cells
Hold buffers                    7,867, 6.49% of cell area
Utilization, final              56.7% (52.0% at the floorplan)
=============================== ==============================

Second pass, in progress
------------------------

With the restitched chains the same placed database gave, at the same
settings (three threads), 2,264 hold buffers after the tree and 138 more
after global routing, 0 overflow, setup +2.6 ps at global route, 62,361
instances with taps, and hold buffers at 2.15% of cell area. It has not
been detail-routed yet.

Sign-off groups on the first pass
---------------------------------

The groups were run one by one, each with its own ``--out``, on A0's
configuration and on B0's (timing only):

====================== ======== ===================================================
Check                  Verdict  Figure or cause
====================== ======== ===================================================
placement              pass     4 of 4
macros                 pass     15 of 15, with the run-time record-macro abstract
grid                   pass     7 of 7
routing                pass     no router violation, no open or short
lvs                    pass     7 of 7
corners                pass     11 of 11
sdc, constrained,      pass     23, 19 and 3 items
exceptions
clocks                 fail     clock-pin slew 90.2 ps at TT on 87 pins (limit 60);
                                skew 107 ps, port skew 41.6 ps pass
slack, setup           pass     +9.6 ps ``func`` SS, +23.7 ps ``shift`` SS
slack, hold            fail     -11.7 ps at FF, 33 endpoints ``clk`` to ``axi_clk``
electrical             fail     20 pins over 150 ps at SS, worst ``rc_mi_data[93]``
                                208 ps
parasitics             fail     24 nets unannotated (clock-buffer nets named after
                                their buffers)
gatesim, equiv, rtl,   error    Yosys cannot read the final netlist: cell
structure, crossings,           sbd_axi_clk_delay_0 has the name of a net
power, ir
size                   pass     50,044 cells synthesized
drc                    pass     3 of 3, 65 of the die's 324 windows (39 minutes);
                                32,621 markers in 15 rules that stock blocks break
====================== ======== ===================================================

On a scratch copy of the final database with those 24 nets renamed, the
logic and simulation checks ran: equivalence (6 of 6), the RTL check (6 of
6) and gate simulation (22 of 22) passed, and power and IR drop were
measured: 79.5 mW on the workload (67.5 mW in the macros at the
specification's figures) and a static drop of 1.46% (9.2 mV), fed at the
132 M7 points of each rail. Structure listed the scan lockup
latch, the constant bit 0 of both AXI responses and 14 AXI input bits that no
register stores, which the configuration now allows with their reasons.
Crossings failed both resets::

    stage 1 of 2 (u_core_reset.first_stage) must feed one flip-flop of its own
    clock and nothing else, and feeds u_core_reset.rst, u_core_reset.rst_ready

The RTL was corrected at commit a639193 and frozen there. The clock-tree hook
now names the nets ``NAME_out``. Neither fix is in this layout.

Sign-off places the ``axi_clk`` registers 42 ps after the ``clk`` registers
at the slow corner (0.439 against 0.397 ns mean arrival), where the flow's
own estimate after the root buffers was 10 ps. The hold misses from ``clk``
into ``s_axi_rdata`` follow from that gap, and the 13 root buffers' nets are
among the 24 that sign-off could not annotate, so the gap is measured again
on the next pass before the root is changed.
