Third pass to GDS, from the frozen RTL
======================================

The frozen RTL (commit a639193) was built from synthesis to GDS at the
flow of commits 149b5f9 to ba300e0: ``make synth``, ``place`` and ``cts``
on eight threads, ``make grt`` on eight, ``make route`` on twelve, then the
ECO stage (``make eco``) on twelve. The first full pass's sign-off findings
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
ECO                              TBD        TBD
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
