Release 1.1
===========

Release 1.1 keeps release 1.0's RTL, pins, pin orders, outline and macro
places. Its clock tree is balanced at the tree stage, the tree stage and
global route repair setup to 50 ps, and the ECO stages edit no clock cell
or net. This record covers the last fix before the release (the ECO stage's
stop on a pin without access), the runs in a work folder that wrote
``runs/signoff.csv``, and the release run.

A pin without access in the ECO stage
-------------------------------------

Main's head at a6175cf had been routed in a work folder (run record
*Release run at 53e1e88*, "After the run"), and its ECO stage had stopped
in the detailed route with DRT-1231 on ``u_drain.side_word[2].word[3]$_DFFE_PP_/D``,
a pin of a register that the repairs did not touch, after adding 199
cells. The kit notes describe this stop and its cure: destroy the wires of
those nets as well and route again.

A first try (not committed) caught the error and called ``detailed_route``
again in the same session, with the pin's net (``_15507_``) freed. The
second route did not start clean: it reported the first route's 93
violations from its first tenth on and ended with the same 93 after 57
iterations (31 end-of-line keep-outs, 51 shorts, mostly between new nets
and kept ones, on M2 and M3). So the stage now stops instead, lists the
pin, and ``make eco`` (and ``make b0``) runs the round again in a new
session (commit 98acd88, ``flow/eco/eco_route.tcl``; the specification's
section *ECO on the routed database* says how). The repairs repeat
exactly, and the new round routes the listed pins' nets with the changed
nets.

On the same routed database (work folder, twelve threads, the flow files
of 98acd88) the first round stopped on the same pin after 2 minutes of
routing, as before. The second round freed ``_15507_`` with the 393 nets of
the repairs, and routed with 0 violations::

    ECO: pin u_drain.side_word\[2\].word\[3\]$_DFFE_PP_/D stopped an earlier route; net _15507_ is routed again
    ECO: 199 cells added, 0 resized, 394 nets to route again
    ECO: 0 routing violations, 418 nets rerouted, 24 of them unchanged, 1 of them clock nets, 11 minutes since the start
    ECO: clock net clknet_leaf_24_clk_regs rerouted

The repairs were 16 slew buffers on 12 nets and 183 hold buffers, with no
setup repair needed. The stage's own timing on its extraction read +56.8 ps
of setup and +4.2 ps of hold after the round. The Makefile's loop was also
run with a stand-in for ORFS that stops the first round with the marker and
passes the second: it ran the round twice, kept the first log as
``6_0_eco_stop1.log`` and went on to the report and GDS.

Sign-off in the work folder, and the record
-------------------------------------------

On that work folder's databases, from a clone whose ``build/flow`` pointed
at it:

- ``signoff run signoff/sbd.toml -j 12 --record``: **SIGNOFF PASS sbd**, 29
  groups, frozen 5 of 5. Setup +44.3 ps at SS, hold +9.2 ps at FF, port
  skew 39.3, 32.4 and 27.7 ps at SS, TT and FF.
- ``make b0 FLOW_THREADS=12``: 2 slew buffers on one net and 1 hold
  buffer, nothing resized, 5 nets routed again, 0 violations, 0 clock nets
  redrawn, 11 minutes.
- ``signoff run signoff/sbd_b0.toml -j 12 -D a0=... --record``: **SIGNOFF
  PASS sbd_b0**, 29 groups, frozen 6 of 6 with placement. Setup +47.1 ps,
  hold +5.1 ps, 0.0051% of A0's instances changed.

These two runs wrote ``runs/signoff.csv`` (commit 9224fcb), so that the
release run's record check compares with them.

The release run
---------------

``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=8`` at commit 9224fcb, in a
fresh clone whose ``build/`` was an empty folder, with the locked limits
copied in beside it so that the lock check ran (``git status`` in the clone
showed no change after the copy)::

    start 2026-12-23T05:55:20Z commit 9224fcb7dc46510bad5fd9a501bb6ee4dedf2450
    SIGNOFF PASS sbd: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sbd_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FOURSTATE PASS: every control output known after reset for 204 cycles
    end 2026-12-23T07:56:03Z rc=0

Commit 9224fcb's flow, constraints and sign-off configurations are those of
the release commit; the commits after it change documents only.

====================== ========= ==============================================
Stage                  Time      Result
====================== ========= ==============================================
Synthesis, floorplan   5 min     50,373 cells; 51.95% of the core at the
and place                        floorplan
Clock trees            8.8 min   128 hold buffers; setup +53.7 ps and hold
                                 -39.8 ps (RSZ-0064) after repair
Global route           4.3 min   0 overflow; port register +48.0/39.9/34.1
                                 ps at SS/TT/FF on global-route parasitics
Detailed route         48.6 min  0 violations at the end
ECO stage, to GDS      16 min    first round: 199 cells added, stopped by
                                 DRT-1231 on
                                 ``u_drain.side_word[2].word[3]$_DFFE_PP_/D``
                                 after 3.8 min; second round: 16 slew and 183
                                 hold buffers, none resized, no setup repair
                                 needed, net ``_15507_`` routed again with
                                 the changed nets, 0 violations, 418 nets
                                 rerouted, 1 clock net redrawn
A0 sign-off            12.5 min  SIGNOFF PASS, 30 groups
B0 ECO, to GDS         12 min    2 slew buffers on one net and 1 hold
                                 buffer, none resized, 5 nets routed again,
                                 0 violations, 0 clock nets redrawn
B0 sign-off            12.4 min  SIGNOFF PASS, 30 groups
Own checks             1.3 min   scan shift through 12 chains, SLVT 3.29%,
                                 hold buffers 1.96%, 51.95% at the
                                 floorplan, four-state pass
Whole invocation       121 min   exit status 0
====================== ========= ==============================================

Stage times are from the results' time stamps. Every figure of both
sign-off reports equals, to the digits printed, the one of the runs in the
work folder above, and the ECO stage stopped on the same pin and repaired
the same cells, so the flow repeated from a clean checkout.

A0, from its sign-off report::

    PASS  frozen       logic, clock_tree, pins, pin_order, outline: 0 changes
    PASS  record       every figure within its tolerance of runs/signoff.csv
    slack setup/func/SS    +44.3 ps  rc_mi_ready to u_packer.u_output_fifo.entry[3].gate.u_icg/ENA
    slack hold/func/FF     +9.2 ps   u_pred_store.bank[7].wdata[32]$_DFFE_PP_/QN to u_pred_store.bank[7].u_sram.u_macro/wd_in[32]
    port_skew/func/SS/clk  39.3 ps   u_drain.u_output_fifo.stored[3]$_SDFFE_PP0P_/CLK at 471.3, mean 432.0
    port_skew/func/TT/clk  32.4 ps   (same register) at 353.2, mean 320.8
    port_skew/func/FF/clk  27.7 ps   (same register) at 285.4, mean 257.7
    port_skew axi_clk      2.9 / 3.1 / 3.2 ps at SS / TT / FF
    slew/func/TT (clock)   51.2 ps   u_drain.request_last$_DFF_P_/CLK (at most 60)
    slew/func/SS (data)    100.3 ps  u_pred_write.buffers.region[1].side_word[1].gate.u_icg/ENA (at most 150)
    ir drop/VDD            1.37 %, 8.63 mV
    power                  79.65 mW, workload at SS; clock 3.81 mW, macros 67.45 mW

B0, from its sign-off report::

    PASS  frozen       logic, clock_tree, pins, pin_order, outline, placement: 0 changes
    PASS  record       every figure within its tolerance of runs/signoff.csv
    slack setup/func/SS    +47.1 ps
    slack hold/func/FF     +5.1 ps
    port_skew/func/SS/clk  39.3 ps
    slew/func/SS (data)    99.97 ps  u_sequencer.entry[25].unit[1]$_DFFE_PP_/SI (at most 100)
    cells                  3 added, 0 removed, 0 resized, 0 moved; 0.0051% of A0's instances

B0's worst setup path is A0's. It reads 2.8 ps better in B0's sign-off
because that run took another register as the reference for the input
budgets (launch clock at 459.6 against 462.4 ps; the ``clk`` mean
moved by 0.004 ps with B0's three cells), so A0's +44.3 ps is the margin of
both revisions. The hand-off views, whose constraints fix the reference
register once for both corners, read +44.0 ps in both (below).

Record and release bars
-----------------------

On the same databases, each run with its own ``--out``:

::

    signoff run signoff/sbd.toml -j 6 --record
        SIGNOFF PASS sbd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff run signoff/sbd_b0.toml -j 6 -D a0=build/flow/results/asap7/sbd/eco --record
        SIGNOFF PASS sbd_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff run signoff/sbd.toml -j 6 --release
        SIGNOFF PASS sbd: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/sbd_b0.toml -j 6 -D a0=build/flow/results/asap7/sbd/eco --release
        SIGNOFF PASS sbd_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two ``--record`` runs wrote ``runs/signoff.csv`` again, and ``git
diff`` in the clone showed no change to it: the release databases give the
figures that the work folder's databases gave, to the digits recorded.

Margins
-------

Read from each revision's sign-off report of the release run. Sign-off's
own limits are as locked; the margins are not written into sign-off.

=============================== =================== =================== ===============
Margin                          1.1                 1.0                 Aim
=============================== =================== =================== ===============
Port skew, SS / TT / FF         39.3 / 32.4 /       48.2 / 41.1 /       at most 40 ps
                                27.7 ps             36.8 ps
``axi_clk`` less ``clk`` mean,  -6.6 / -6.8 /       +81 ps at SS        within 10 ps
SS / TT / FF                    -9.3 ps
Setup at SS, A0                 +44.3 ps            +12.6 ps            at least +20 ps
Setup at SS, B0                 +47.1 ps            +11.4 ps            at least +15 ps
Hold at FF, A0 (5 ps)           +9.2 ps             +5.7 ps             0 or more
Hold at FF, B0 (10 ps)          +5.1 ps             +5.0 ps             0 or more
=============================== =================== =================== ===============

Every margin meets its aim and none is worse than 1.0's. Port skew at SS
meets the aim with 0.7 ps to spare.

=============================== =================== ===================
Figure                          1.1                 1.0
=============================== =================== ===================
Hold buffers, A0                2,270 (165.5 um2)   2,784
Added by B0                     1 hold, 2 slew      112
Clock-tree buffers, A0          1,605 (354.7 um2)   not recorded
Clock gates                     145 (38.1 um2)      145
Clock power, A0, workload       3.81 mW             not recorded
``clk`` mean insertion delay,   432.0 / 320.8 /     444 / 329 / 264 ps
SS / TT / FF                    257.7 ps
``axi_clk`` mean insertion      425.4 / 314.0 /     525 / 388 / 306 ps
delay, SS / TT / FF             248.4 ps
ECO stage, to GDS               16 min (two         40.5 min
                                rounds)
Placed cells, A0 / B0           59,032 / 59,035     59,406 / 59,518
Cell area, A0                   8,458.4 um2         8,488.3 um2
Power, A0, workload             79.6 mW             79.6 mW
Whole release run               121 min             173 min
=============================== =================== ===================

Hold buffers and clock-tree cells were counted on each final database by
``scripts/clock_cells.tcl`` (clock-tree cells are those that drive a clock
net; B0 has the same 1,605 buffers and 145 gates). Clock power is sign-off's
``clock_power_mw`` figure. Release 1.0's databases were not kept, and its
run record gives neither its clock-tree cells nor its clock power.

Worst paths
-----------

``make worst-paths`` times a revision again from the inputs of its
sign-off run (liberty, database, parasitics and constraints, read in
sign-off's order) and lists the five worst setup paths at SS and hold
paths at FF in ``func``, with the clock arrivals at launch and capture as
the path reports give them, sign-off's derates included. Its worst slacks
equal sign-off's. The launch arrival of a path from an input port is that
of the register whose clock pin the constraints use for the ``clk`` mean
(the reference pin), to which the port's budget is added.

A0, setup at SS::

      +44.3 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[3].gate.u_icg
              launch clk  462.4 ps at u_pred_write.fifo.entry[3].data[10]$_DFFE_PP_/CLK
              capture clk  288.6 ps at u_packer.u_output_fifo.entry[3].gate.u_icg/CLK
      +47.5 ps  rc_mi_ready -> u_packer.u_output_fifo.head_gate.u_icg
              launch clk  462.4 ps at u_pred_write.fifo.entry[3].data[10]$_DFFE_PP_/CLK
              capture clk  287.4 ps at u_packer.u_output_fifo.head_gate.u_icg/CLK
      +48.1 ps  rc_px_ready -> u_drain.u_output_fifo.entry[3].gate.u_icg
              launch clk  462.4 ps at u_pred_write.fifo.entry[3].data[10]$_DFFE_PP_/CLK
              capture clk  339.9 ps at u_drain.u_output_fifo.entry[3].gate.u_icg/CLK
      +50.1 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[1].gate.u_icg
              launch clk  462.4 ps at u_pred_write.fifo.entry[3].data[10]$_DFFE_PP_/CLK
              capture clk  288.5 ps at u_packer.u_output_fifo.entry[1].gate.u_icg/CLK
      +52.6 ps  rc_px_ready -> u_drain.u_output_fifo.entry[4].gate.u_icg
              launch clk  462.4 ps at u_pred_write.fifo.entry[3].data[10]$_DFFE_PP_/CLK
              capture clk  340.1 ps at u_drain.u_output_fifo.entry[4].gate.u_icg/CLK

A0, hold at FF::

       +9.2 ps  u_pred_store.bank[7].wdata[32]$_DFFE_PP_ -> u_pred_store.bank[7].u_sram.u_macro
              launch clk  226.9 ps at u_pred_store.bank[7].wdata[32]$_DFFE_PP_/CLK
              capture clk  233.3 ps at u_pred_store.bank[7].u_sram.u_macro/clk
      +10.1 ps  u_pred_store.bank[0].wdata[1]$_DFFE_PP_ -> u_pred_store.bank[0].u_sram.u_macro
              launch clk  243.4 ps at u_pred_store.bank[0].wdata[1]$_DFFE_PP_/CLK
              capture clk  254.2 ps at u_pred_store.bank[0].u_sram.u_macro/clk
      +10.1 ps  u_packer.u_output_fifo.entry[4].data[98]$_DFFE_PP_ -> u_packer.u_output_fifo.entry[4].data[99]$_DFFE_PP_
              launch clk  232.5 ps at u_packer.u_output_fifo.entry[4].data[98]$_DFFE_PP_/CLK
              capture clk  269.7 ps at u_packer.u_output_fifo.entry[4].data[99]$_DFFE_PP_/CLK
      +10.1 ps  u_sequencer.entry[51].geom[5]$_DFFE_PP_ -> u_sequencer.entry[46].geom[16]$_DFFE_PP_
              launch clk  235.8 ps at u_sequencer.entry[51].geom[5]$_DFFE_PP_/CLK
              capture clk  270.5 ps at u_sequencer.entry[46].geom[16]$_DFFE_PP_/CLK
      +10.1 ps  u_sequencer.entry[30].geom[1]$_DFFE_PP_ -> u_sequencer.entry[19].geom[11]$_DFFE_PP_
              launch clk  236.6 ps at u_sequencer.entry[30].geom[1]$_DFFE_PP_/CLK
              capture clk  272.5 ps at u_sequencer.entry[19].geom[11]$_DFFE_PP_/CLK

B0, setup at SS::

      +47.1 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[3].gate.u_icg
              launch clk  459.6 ps at u_sequencer.entry_valid[43]$_SDFFE_PP0P_/CLK
              capture clk  288.6 ps at u_packer.u_output_fifo.entry[3].gate.u_icg/CLK
      +50.3 ps  rc_mi_ready -> u_packer.u_output_fifo.head_gate.u_icg
              launch clk  459.6 ps at u_sequencer.entry_valid[43]$_SDFFE_PP0P_/CLK
              capture clk  287.4 ps at u_packer.u_output_fifo.head_gate.u_icg/CLK
      +50.9 ps  rc_px_ready -> u_drain.u_output_fifo.entry[3].gate.u_icg
              launch clk  459.6 ps at u_sequencer.entry_valid[43]$_SDFFE_PP0P_/CLK
              capture clk  339.9 ps at u_drain.u_output_fifo.entry[3].gate.u_icg/CLK
      +53.0 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[1].gate.u_icg
              launch clk  459.6 ps at u_sequencer.entry_valid[43]$_SDFFE_PP0P_/CLK
              capture clk  288.5 ps at u_packer.u_output_fifo.entry[1].gate.u_icg/CLK
      +55.4 ps  rc_px_ready -> u_drain.u_output_fifo.entry[4].gate.u_icg
              launch clk  459.6 ps at u_sequencer.entry_valid[43]$_SDFFE_PP0P_/CLK
              capture clk  340.1 ps at u_drain.u_output_fifo.entry[4].gate.u_icg/CLK

B0, hold at FF::

       +5.1 ps  u_pred_store.bank[0].wdata[1]$_DFFE_PP_ -> u_pred_store.bank[0].u_sram.u_macro
              launch clk  243.4 ps at u_pred_store.bank[0].wdata[1]$_DFFE_PP_/CLK
              capture clk  254.2 ps at u_pred_store.bank[0].u_sram.u_macro/clk
       +5.1 ps  u_packer.u_output_fifo.entry[4].data[98]$_DFFE_PP_ -> u_packer.u_output_fifo.entry[4].data[99]$_DFFE_PP_
              launch clk  232.5 ps at u_packer.u_output_fifo.entry[4].data[98]$_DFFE_PP_/CLK
              capture clk  269.7 ps at u_packer.u_output_fifo.entry[4].data[99]$_DFFE_PP_/CLK
       +5.1 ps  u_sequencer.entry[51].geom[5]$_DFFE_PP_ -> u_sequencer.entry[46].geom[16]$_DFFE_PP_
              launch clk  235.8 ps at u_sequencer.entry[51].geom[5]$_DFFE_PP_/CLK
              capture clk  270.5 ps at u_sequencer.entry[46].geom[16]$_DFFE_PP_/CLK
       +5.1 ps  u_sequencer.entry[30].geom[1]$_DFFE_PP_ -> u_sequencer.entry[19].geom[11]$_DFFE_PP_
              launch clk  236.6 ps at u_sequencer.entry[30].geom[1]$_DFFE_PP_/CLK
              capture clk  272.5 ps at u_sequencer.entry[19].geom[11]$_DFFE_PP_/CLK
       +5.1 ps  u_pred_store.bank[0].wdata[62]$_DFFE_PP_ -> u_pred_store.bank[0].u_sram.u_macro
              launch clk  241.7 ps at u_pred_store.bank[0].wdata[62]$_DFFE_PP_/CLK
              capture clk  254.2 ps at u_pred_store.bank[0].u_sram.u_macro/clk

Every setup path of the ten runs from ``rc_mi_ready`` or ``rc_px_ready``
(400 ps budgets) to the enable of an output FIFO's clock gate. The packer's
gates are clocked 122 to 125 ps before the ``clk`` mean at SS and the
drain's 68 to 69 ps before it (``make clock-report``), because a gate's
clock pin sits ahead of the leaf buffers that drive its registers, and
those registers are balanced to the mean (the 129 port registers behind
the packer's ``entry[3]`` gate at -9.6 ps). A registered
ready in the packer and the drain would take these paths off the gates, but
this release changes no RTL.

The worst hold paths end at an SRAM's write data (bank 7 in A0, bank 0 in
B0) or between registers of one tree; B0's hold uncertainty is 10 ps
against A0's 5, so the same paths read 5 ps less.

Clock report
------------

``make clock-report`` on A0's signed-off database with sign-off's
parasitics, against each clock's mean (ps)::

    corner  clk mean  axi_clk mean  axi less clk  worst clk port reg  clk registers
    SS      432.0     425.4         -6.6          +39.3               -25.6 to +48.8
    TT      320.8     314.0         -6.8          +32.4               -18.2 to +42.1
    FF      257.7     248.4         -9.3          +27.7               -14.6 to +37.7

    port registers at SS by branch: free 43 (-8.7 to +31.6), split leaves 3
    (+38.6 to +39.3), gated 1,820 (-23.1 to +27.5), axi_clk 86 (-2.9 to +2.7)

The integration notes give the full tables. Every SRAM is clocked ahead of
its write registers at SS, by 32.3 to 63.0 ps.

Pin orders, hand-off views and picture
--------------------------------------

``make pin-order`` on the release databases wrote pin orders equal to the
committed ones on all three edges (``git status`` in the clone showed no
change in ``doc/`` but the picture), and B0's equal A0's. The pin orders
have not changed since release 1.0.

``make -j 6 handoff HANDOFF_THREADS=2`` rebuilt both revisions' views and
read them back::

    A0  mode func at SS: worst slack max 43.98, min 23.62
        mode func at FF: worst slack max 261.17, min 9.22
    B0  mode func at SS: worst slack max 43.98, min 18.62
        mode func at FF: worst slack max 261.17, min 5.06
    both  abstract 359.316 x 89.91 um, 634 signal pins, VDD and VSS; models
          with every port, 902 arc sets; gds 173 cells; FF against SS
          clock-to-output on 330 outputs at most 0.61

``make picture`` drew ``doc/layout.png`` from A0's release database.

CI
--

``.ci/run`` in a clean clone of 9224fcb, the release run's commit, with
``HOME`` unset, ended with status 0 in 1,007 s, before the release run.
The same in a clean clone of 565838d, the first commit of this record,
ended with status 0 in 718 s, after the release run.

What is open
------------

- Port skew at SS is 39.3 ps, 0.7 ps inside the release's aim of 40 ps.
  The three port registers on split leaves are the latest; the rest of the
  port registers lie within 31.6 ps of the mean.
- The ECO stage's router redrew the wires of one clock net
  (``clknet_leaf_24_clk_regs``) beside a new wire; its cells and sinks are
  unchanged, as sign-off's frozen check holds.
- The setup paths above, which a registered ready would take off the
  clock gates (an RTL change, not made).
- Release 1.0's clock-tree cells and clock power were not recorded, so
  those two rows have no 1.0 figure.

