Closing run of A0
=================

The closing pass rebuilt A0 from the frozen RTL in an empty build folder:
``make place`` at commit f5eb63e (eight threads), ``make cts``, ``grt``,
``route`` and ``final`` at commit 33a386f (eight, eight, twelve and twelve
threads), then ``make eco`` at commit ef71d85 (twelve threads) and
``signoff run signoff/sbd.toml -j 12 --record`` on the ECO database at the
same commit. The ECO stage is now in sign-off's path: ``signoff/sbd.toml``
reads ``build/flow/results/asap7/sbd/eco/6_final.*``, and ``make signoff``
builds it.

============================ ========== =====================================
Stage                        Time       Result
============================ ========== =====================================
Synthesis to placement       15 min     16,738 um2 (54%), setup met
Clock trees and repair       19 min     setup +16.4 ps, hold +4.9 ps (flow),
                                        clock-pin slew 56.9 ps at TT
Global route and repair      7 min      0 overflow, 19.8% usage
Detailed route               95 min     0 violations, 425,106 um
Fill, report and GDS         5 min      ``base/6_final.gds``
ECO stage                    16 min     321 cells added, 9 resized,
                                        0 violations
ECO report and GDS           4 min      ``eco/6_final.gds``
Sign-off                     14 min     SIGNOFF OPEN, 27 groups pass
============================ ========== =====================================

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed, 152 s
    PASS  slack        42 of 42 items passed, 156 s
    OPEN  clocks       14 of 16 items passed, 645 s
            fail port_skew/func/SS/clk: 0.066145 ns (at most 0.05), u_drain.pop_delayed$_SDFF_PP0_/CLK at 0.5107, mean 0.4445; 10 of 1871 port registers over
            fail port_skew/func/TT/clk: 0.054457 ns (at most 0.05), u_drain.pop_delayed$_SDFF_PP0_/CLK at 0.3843, mean 0.3298; 4 of 1871 port registers over
    PASS  drc          3 of 3 items passed, 846 s
    SIGNOFF OPEN sbd (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ======================== ===========================
Figure                           Third pass (215e1b7)     Closing run (ef71d85)
================================ ======================== ===========================
Setup, worst of modes and corners +17.5 ps                +23.0 ps
Hold, worst (FF)                 -4.5 ps on 25 endpoints  +6.2 ps
Data slew over 150 ps at SS      91 pins, 298 ps          none
Clock-pin slew at TT             118.9 ps on 50 pins      53.3 ps
Clock skew at the registers      120 ps                   135 ps
Port skew at SS                  44 ps                    66.1 ps on 10 registers
Router violations                0                        0
Wire length                      447,661 um               425,106 um
Placed cells                     59,614                   59,282
Power                            79.6 mW                  79.6 mW
Static IR drop                   1.46%                    1.37% (8.6 mV)
DRC                              65 of 324 windows        65 of 324 windows, 0
Verdict                          OPEN: slack, clocks,     OPEN: clocks
                                 electrical
================================ ======================== ===========================

The record macros, the pins and the three timing classes of the third pass
are closed: see *Record macros upright on the kit's abstract*, *Pins over
their registers*, *SRAM clock arrival* and *Clock-pin slew at TT*. Detailed
routing took 93 minutes against 200 (*Detailed routing time*).

Port skew
---------

Port skew passed on the third pass (44 ps) and is the one class open now.
The tree hook's moves of the buffers above the leaves, and a repeater it
added on a far load, left the drain's branch (its output FIFO and side
words, 904 registers) 95 ps after the mean of the port registers at SS,
and the first sign-off run of this pass failed at 103 ps on 621 registers.
We made two attempts in the ECO stage:

======================================= ============ ============ =============
Attempt                                 Port skew SS Over 50 ps   Hold, setup
======================================= ============ ============ =============
None (``base`` database)                103.0 ps     621          -1.6, +27.3
Single-load buffers above the branch    75.0 ps      577          +6.4, pass
taken out (commit 0dc1cc7)
Branch hung on the tree net that brings 66.1 ps      10           +6.2, +23.0
it to 20 ps after the mean (ef71d85)
======================================= ============ ============ =============

The first gained 28 ps where 58 were estimated, because the branch then hung
on a 63 um wire. The second moved the branch to ``delaynet_13_clk``,
76.5 um away, and the ECO stage's repairs took back the setup that the
earlier clock cost. The ten registers still over are other drain registers
on split leaves of the free-register tree (``clkbuf_leaf_142_clk_regs``),
about 66 ps after the mean. The ECO's rule only looks at branches below a
single-load chain, so it does not see them. The next step is to apply the
same move to any late leaf, or better, to measure port-register arrivals in
the tree hook after its moves and correct them there. The row stays in
``signoff/pending``.

What else was not run
---------------------

The closing pass was not made with ``make signoff`` in one command: the
stages ran one after another in the same empty build folder, with the
flow scripts of the commits named above, and the ECO and sign-off were run
again after the ECO stage changed. The base variant's own sign-off run
(commit ce35ef2) is the first line of the port-skew table.
