Third pass to GDS, from the frozen RTL
======================================

The frozen RTL (commit a639193) was built from synthesis to GDS at the
flow of commits 149b5f9 to ba300e0: ``make synth``, ``place`` and ``cts``
on eight threads, ``make grt`` on eight and ``make route`` on twelve. The
final stage ran as ORFS's ``do-finish`` and ``do-gds``, because the changed
reset constraints (below) would otherwise have made ORFS start again from
synthesis. The first full pass's sign-off findings
went into the flow before the tree was built: leaf nets wider than 45 um cut
in two, 30 ps of flow-only hold uncertainty between the two clocks and a
60 ps flow-only slew limit on outputs (commit 149b5f9). The scan chains are
stitched again by clock leaf after the tree (run record *Scan chains
stitched again after the tree*), which the first pass did not have.

================================ ========== =====================================
Step                             Time       Result
================================ ========== =====================================
Synthesis                        2.5 min    50,384 cells, 15,233 um2
Floorplan and placement          15.5 min   54% after placement, setup met at
                                            the placement estimate
Clock trees and repair           7.5 min    35 leaf nets cut in two, 14
                                            ``axi_clk`` root buffers, 427 hold
                                            buffers, hold +2.9 ps
Global route and repair          13 min     0 overflow, 384 slew buffers, 210
                                            hold buffers, 59,614 cells
Detailed route                   200 min    0 violations, 447,661 um of
                                            wire, 647,100 vias, 26.3 GB peak
Fill, final database and GDS     8 min      ``6_final.gds``
================================ ========== =====================================

Clock trees
-----------

The hook prints::

    wide leaves: 35 nets cut in two
    axi_clk root: 1 stages, clk arrives 307.2 ps after axi_clk (327.2 before)
    axi_clk root: 14 stages, clk arrives -7.1 ps after axi_clk (327.2 before)
    FLW-0947 Scan restitched by clock leaf: leaf runs 7900 -> 2309,
             scan wire 19893 -> 43573 um, 50 repair buffers removed.
    worst slack max -139.21     (constraints read again, before repair)
    worst slack min -81.99
    RSZ-0046 Found 1773 endpoints with hold violations.
    RSZ-0032 Inserted 427 hold buffers.
    worst slack max -14.11      (after repair and legalisation)
    worst slack min 2.93

The setup misses before repair were on ``scan_out`` ports (the restitched
chains end farther from their pins) and on clock-gate enables in the
packer's output FIFO. The -14 ps left after repair was on the set pins of
the reset synchronisers, see below.

Reset bound
-----------

Global routing ended at -24.6 ps on four endpoints, all of them the
asynchronous set pins of the two reset synchronisers::

    Startpoint: axi_rst_n (input port clocked by axi_clk)
    Endpoint: u_axi_reset.ready_stage$_DFF_PN1_
    501.13 ^ u_axi_regs.s_axi_rdata[17]$_SDFFE_PP0P_/CLK   (reference pin)
      0.00  501.13 ^ input external delay
     18.05  522.11 ^ input27/Y (BUFx3_ASAP7_75t_SL)
    500.00  500.00   max_delay
    -11.41   slack (VIOLATED)

The reset inputs took their input delay at the registers' mean clock
arrival, like the port budgets, so the 500 ps bound was spent on the tree
(about 500 ps at SS on this pass, 440 on the first) and the 20 ps wire
failed it. The constraints now take the reset inputs' delay at the ideal
clock edge (commit fee39ce). The wire itself did not change, so the routed
database was kept. The early sign-off run on the placed database passed
``sdc`` (23 of 23), ``constrained`` (19 of 19) and ``exceptions`` (3 of
3) with the change.

Detailed route
--------------

The router's violations fell from 22,161 after the first pass to 2,810,
1,980, 50, 5 and 5, and a stubborn-tiles pass cleared the last five (M3
spacing to the grid's via landings). The first three passes took 34, 50 and
42 minutes on twelve threads, with about nine of them busy, so the run is
bound by the amount of pin access on M2 and M3 rather than by a few tiles.

Congestion
----------

Global route, before its repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              597892        209051           34.96%             0 /  0 /  0
    M3              804019        224573           27.93%             0 /  0 /  0
    M4              622438        176637           28.38%             0 /  0 /  0
    M5              690453         79079           11.45%             0 /  0 /  0
    M6              526282         78206           14.86%             0 /  0 /  0
    M7              526344         10276            1.95%             0 /  0 /  0
    Total          3767428        777822           20.65%             0 /  0 /  0

Sign-off
--------

``signoff run signoff/sbd.toml -j 12 --record`` on this database took 26.5
minutes and wrote ``runs/signoff.csv``. Its verdict was FAIL, but eight of
the nine failed groups (gatesim, equiv, rtl, structure, crossings, power,
ir, parasitics) and ``record`` failed only because ``signoff/pending``
still held the first pass's rows for them, and a row under which nothing
fails is itself a failure. Those rows are removed, and a second full run
(``signoff run signoff/sbd.toml -j 12`` at commit 215e1b7, 26 minutes)
ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN sbd (not signed off): 26 passed; open: slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the recorded run. What is left open:

====================== ======== ===================================================
Check                  Verdict  Figure or cause
====================== ======== ===================================================
slack, setup           pass     +17.5 ps (worst of both modes and all corners)
slack, hold            open     -4.5 ps at FF on 25 endpoints in both modes, 20 of
                                them data inputs of bank 7, 3 of bank 6
clocks                 open     clock-pin slew 118.9 ps at TT on 50 of 10,081 pins
                                (limit 60), worst
                                ``u_pred_write.writer.beat_side_word[18]``
electrical             open     91 pins over 150 ps at SS (55 at TT, 37 at FF),
                                worst ``rc_mi_data[32]`` at 298 ps
power, ir              pass     79.6 mW, static drop 1.46% (9.2 mV)
clock skew             pass     120 ps at the registers, 44 ps between the ports
drc                    pass     65 of the die's 324 windows
all other groups       pass     lock, design, bench, size, placement, grid,
                                coverage, macros, parasitics, corners, equiv,
                                lvs, exceptions, constrained, sdc, routing,
                                gatesim (22 of 22), structure, crossings,
                                mutants, rtl, goals, record
====================== ======== ===================================================

The hold misses come from the SRAM clock of bank 7. Its clock buffer
(``sbd_sram_clock_8``, BUFx4) drives 25 fF and takes 50 ps at FF, so the
macro is clocked 40 ps after its write-data registers instead of 25 ps
before them::

    0.2662 ^ u_pred_store.bank[7].wdata[20]$_DFFE_PP_/CLK
    0.3487 v u_pred_store.bank[7].u_sram.u_macro/wd_in[20]      data arrival
    0.2538 ^ clkbuf_4_13__f_clk_regs/Y
    0.3035 ^ sbd_sram_clock_8/Y (BUFx4_ASAP7_75t_L)
    0.3066 ^ u_pred_store.bank[7].u_sram.u_macro/clk
    0.0500   library hold time
    -0.0045  slack (VIOLATED)

The hook measured the buffer with placement parasitics and left bank 7
16 ps late at the slow corner already. A stronger buffer, and a target
corrected by the buffer's measured delay, are the fix for the next pass.

The clock-slew misses are not on wide leaves (the 35 cut in two passed).
The worst net's twelve registers lie within 16 um of each other at x = 86
to 92 um, but its driver, a level-4 buffer of the writer's beat clock, was
legalised at (148.4, 50.8) um in the channel between two banks, 60 um away,
with its three siblings beside it. A leaf driver that far from its
registers must be moved to their centre after the tree is built.

The slew misses are the ``rc_mi`` outputs. Their pins lie on the south edge
at x = 76 to 140 um, under the middle of the bank row as planned for the
``rc`` pins, while the packer's output registers sit near x = 220 um. Each
pin's net is one buffer driving about 126 um of wire::

    place12388/Y (BUFx5_ASAP7_75t_L)   31.18 fF   70.8 ps
    rc_mi_data[32] (out)                          297.8 ps

``repair_design``, given sign-off's parasitics of this database, reported
the net repaired and left it unchanged (a scratch session), so no repair
of the flow buffers a net that ends on an output port. The ``rc_mi`` pins
must move east toward the packer, or repeaters must be placed on these
nets by hand.

ECO on the routed database
--------------------------

``make eco`` was first run on the first pass's database, where its
extraction matched sign-off's exactly (``rc_mi_data[93]`` at 208.34 ps, B0
hold -16.74 ps). On this pass it found 151 slew nets and 304 hold endpoints
at B0's figures and added 391 cells, but the detailed router reported
805,195 violations a third of the way through its first pass over the die
and was stopped. The incremental global route had given every net fresh
guides, so the router laid new wires over every net's old ones. A second
run keeps guides on the changed nets only, which cut the router's track
assignment from 265,168 to 2,582 vertical wires, but it too reported 805,216
violations at 30% of its first pass, and was stopped. So the fresh guides
were not the cause. The count is nearly the same in both runs and appears at
the same point of the pass. The input, ``5_route.odb``, still has the cells
added by the tree and the repairs unjoined to the supply nets (the flow runs
``global_connect`` only in its final report), but a third run with
``global_connect`` ahead of everything else (a scratch copy of the script)
reached 805,101 at the same point, so that is not the cause either. The
cause is not found.

DRC
---

The sign-off deck ran on 65 of the die's 324 windows and passed (3 of 3
items). It reported 33,631 markers in 15 rules that stock blocks of the
kit break too, which it does not judge::

    8402 V4.M5.AUX.2     3311 V5.M6.AUX.2      134 M5.S.5
    6437 V6.M7.AUX.2     1591 M4.S.5            67 V0.S.1
    4376 M1.S.2           834 V1.S.4            26 M4.S.3
    4106 LIG.S.4-5        242 GATE.S.1          12 M4.S.4
    3895 V2.M3.AUX.2      194 M1.S.6             4 GATE.ACTIVE.S.4

The other 259 windows were not checked. ``--seed`` draws others.
