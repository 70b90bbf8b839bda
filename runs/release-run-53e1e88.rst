Release run at 53e1e88
======================

This was meant to be release 1.1: 1.0's RTL, pins, pin orders, outline and
macro places, with the clock tree balanced at the tree stage, the output
FIFOs' clock gates driving their leaf buffers directly, the tree stage and
global route repairing setup to 50 ps, and the ECO stage repairing data
slew, hold and setup (to 25 ps) with every clock cell and net frozen. A0
met every margin that the release aims at, but B0 failed sign-off on data
slew, so 1.0 stays the release.

The run
-------

``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=8`` at commit 53e1e88, in a
fresh clone whose ``build/`` was an empty folder, with the locked limits
beside it so that the lock check ran::

    start Tue Dec 22 22:58:37 UTC 2026 commit 53e1e88
    SIGNOFF FAIL sbd (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL sbd_b0 (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults
    end Wed Dec 23 01:20:16 UTC 2026 rc=2 minutes=141 commit 53e1e88

====================== ========= ==============================================
Stage                  Time      Result
====================== ========= ==============================================
Synthesis              1 min     50,373 cells
Floorplan and place    5.5 min   51.95% of the core at the floorplan
Clock trees            11.5 min  15 gates drive their leaf buffers; 85 hold
                                 buffers; worst setup +53.1 ps after repair
Global route           5.4 min   0 overflow; port register +49.3/41.3/35.7 ps
                                 at SS/TT/FF on global-route parasitics
Detailed route         54 min    0 violations at the end
ECO stage, to GDS      15 min    26 slew and 165 hold buffers, none resized,
                                 no setup repair needed; one route, 0
                                 violations, 0 clock nets redrawn (11 min to
                                 the routed result)
A0 sign-off            14.6 min  29 groups pass, record fails (below)
B0 ECO, to GDS         15.5 min  2 hold buffers, none resized, 4 nets routed
                                 again, 0 violations, 0 clock nets redrawn
B0 sign-off            18 min    28 groups pass, electrical and record
                                 fail (below)
Own checks             2 min     scan shift fails: no simulation model
                                 for ICGx5; SLVT 3.35%, hold buffers 1.99%,
                                 51.95% at the floorplan, four-state pass
Whole invocation       141 min   exit status 2
====================== ========= ==============================================

A0::

    PASS  frozen       5 of 5 items passed, 176 s
    PASS  slack        42 of 42 items passed, 354 s
    PASS  clocks       16 of 16 items passed, 748 s
    PASS  drc          3 of 3 items passed, 788 s
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.049874, recorded as 0.012618 (within 0.02)
    figures: bench_unit_cycles=768 synth_cells=50373 die_area_um2=32306 core_area_um2=31100 cell_area_um2=8445.7 wire_length_um=4.2941e+05 power_mw=79.646 period_ns=1 setup_slack_ns=0.049874 hold_slack_ns=0.008649 timed_endpoints=43138 exceptions=6 excepted_endpoints=16 max_delays_ns=0.5

B0::

    PASS  frozen       6 of 6 items passed, 488 s
    FAIL  electrical   11 of 13 items passed, 375 s
            fail slew/func/SS: 55 pins over; worst clkbuf_4_13__f_u_packer.u_output_fifo.entry[1].entry_clk/A 0.1127 ns (at most 0.1), clkbuf_4_15__f_u_packer.u_output_fifo.entry[1].entry_clk/A 0.1123 ns (at most 0.1)
            fail slew/shift/SS: 55 pins over; (the same pins)
    FAIL  record       15 of 17 items passed, 0 s
            fail b0_changed_pct: 0.0033897, recorded as 0.18853 (within 0.00377)
            fail setup_slack_ns: 0.049874, recorded as 0.011431 (within 0.02)
    figures: ... cell_area_um2=8445.8 wire_length_um=4.2941e+05 power_mw=79.646 period_ns=1 setup_slack_ns=0.049874 hold_slack_ns=0.005032 ... b0_changed_pct=0.0033897
    SIGNOFF FAIL sbd_b0 (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

A0's record check failed because its setup moved by 37.3 ps from 1.0's
``runs/signoff.csv``, more than the 20 ps (2% of the period) that the check
allows. That was expected. A0 was then signed off with ``--record`` on the
same database, from a clone of commit 16dced1 whose ``build/`` is the
release clone's (16dced1 differs from 53e1e88 in documents, report scripts
and B0's sign-off configuration, in no file that the flow reads)::

    SIGNOFF PASS sbd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

That run's ``runs/signoff.csv`` was not committed, because main's head no
longer builds this database (below), and ``--release`` was not run.

B0 fails on data slew. B0's constraints hold every pin outside the clock
paths to 100 ps (A0's to 150 ps), and the nets from the packer's six clock
gates to their 16 leaf buffers each, which the shallow gated trees made,
reached up to 112.7 ps at SS. Those nets are inside the frozen clock tree,
so B0's stage cannot repair them. A0 passes with them at 150 ps.

The own scan-shift check could not trace the chains, because its cell
models include ``ICGx1`` but not the ``ICGx5`` that the shallow gated trees
put in, so it failed, as a check that cannot run must.

B0's repairs added 2 hold buffers and resized or removed no cell of A0
(1.0: 112 added), so its frozen check now keeps ``placement`` as well
(commit 16dced1), and that check passed with six items in the ``--record``
run of B0 on the same database.

Margins
-------

Read from each revision's sign-off report of the run and from ``make
clock-report`` on A0's signed-off database with sign-off's parasitics.
Sign-off's own limits are as locked.

=============================== =================== =================== ===============
Margin                          53e1e88             1.0                 Aim
=============================== =================== =================== ===============
Port skew, SS / TT / FF         36.6 / 30.2 /       48.2 / 41.1 /       at most 40 ps
                                25.8 ps             36.8 ps
``axi_clk`` less ``clk`` mean,  -6.7 / -6.6 /       +81 ps at SS        within 10 ps
SS / TT / FF                    -8.9 ps
Setup at SS, A0                 +49.9 ps            +12.6 ps            at least +20 ps
Setup at SS, B0                 +49.9 ps          +11.4 ps            at least +15 ps
Hold at FF, A0 (5 ps)           +8.6 ps             +5.7 ps             0 or more
Hold at FF, B0 (10 ps)          +5.0 ps           +5.0 ps             0 or more
=============================== =================== =================== ===============

=============================== =================== ===================
Figure                          53e1e88             1.0
=============================== =================== ===================
Hold buffers, A0                2,300               2,784
Added by B0                     2                   112
Clock-tree buffers, A0          1,543 (340.1 um2)   not recorded
Clock gates                     145 (38.9 um2)      145
Clock power, A0, workload       3.80 mW             not recorded
``clk`` mean insertion delay,   432 / 321 / 257 ps  444 / 329 / 264 ps
SS / TT / FF
``axi_clk`` mean insertion      425 / 314 / 248 ps  525 / 388 / 306 ps
delay, SS / TT / FF
ECO stage, to GDS               15 min              40.5 min
Placed cells, A0                59,003              59,406
Cell area, A0                   8,445.7 um2         8,488.3 um2
Power, A0, workload             79.6 mW             79.6 mW
=============================== =================== ===================

Hold buffers are the cells named ``hold*`` and clock-tree cells those that
drive a clock net, counted on each final database by
``scripts/clock_cells.tcl``. Release 1.0's databases were not kept, and its
run record gives neither its clock-tree cells nor its clock power.

CI
--

``.ci/run`` in a clean clone of 53e1e88, with an empty ``HOME``, at low
priority beside the run's detailed route, ended with status 0 in 1,361 s.
The same in a clean clone of 8e693a4, main's head with the shallow gated
trees taken out, ended with status 0 in 1,316 s.

Pin orders
----------

``make pin-order`` on this run's A0 and B0 databases wrote pin orders equal
to the committed ones of release 1.0 on all three edges (``git status``
showed no change in ``doc/``), and B0's equal A0's.

A0's hand-off views (``make handoff-a0``) were rebuilt and read back: the
netlist with its parasitics read +50.45 ps of setup in ``func`` at SS and
+8.65 ps of hold at FF (sign-off +49.9 and +8.6), and the FF model's
clock-to-output is at most 61% of the SS model's. B0's views were not
built, and no picture was drawn from these databases.

Worst paths
-----------

``make worst-paths`` times a revision again from the inputs of its
sign-off run (liberty, database, parasitics and constraints, read in
sign-off's order) and lists the five worst setup paths at SS and hold
paths at FF in ``func``. Its worst slacks equal sign-off's. The launch
arrival of a path from an input port is that of the register whose clock
pin the constraints use for the ``clk`` mean (the reference pin), to which
the port's budget is added.

A0, setup at SS::

      +49.9 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[1].gate.u_icg
              launch clk  462.4 ps at u_pred_write.writer.bank_column[2].entry[1].stored_word[56]$_DFFE_PP_/CLK
              capture clk  289.0 ps at u_packer.u_output_fifo.entry[1].gate.u_icg/CLK
      +51.9 ps  rc_mi_ready -> u_packer.u_output_fifo.out_data[105]$_DFFE_PP_
              launch clk  462.4 ps at u_pred_write.writer.bank_column[2].entry[1].stored_word[56]$_DFFE_PP_/CLK
              capture clk  386.2 ps at u_packer.u_output_fifo.out_data[105]$_DFFE_PP_/CLK
      +53.0 ps  rc_mi_ready -> u_packer.u_output_fifo.out_data[113]$_DFFE_PP_
              launch clk  462.4 ps at u_pred_write.writer.bank_column[2].entry[1].stored_word[56]$_DFFE_PP_/CLK
              capture clk  386.3 ps at u_packer.u_output_fifo.out_data[113]$_DFFE_PP_/CLK
      +53.0 ps  rc_mi_ready -> u_packer.u_output_fifo.out_data[121]$_DFFE_PP_
              launch clk  462.4 ps at u_pred_write.writer.bank_column[2].entry[1].stored_word[56]$_DFFE_PP_/CLK
              capture clk  386.6 ps at u_packer.u_output_fifo.out_data[121]$_DFFE_PP_/CLK
      +53.6 ps  rc_mi_ready -> u_packer.u_output_fifo.out_data[120]$_DFFE_PP_
              launch clk  462.4 ps at u_pred_write.writer.bank_column[2].entry[1].stored_word[56]$_DFFE_PP_/CLK
              capture clk  386.6 ps at u_packer.u_output_fifo.out_data[120]$_DFFE_PP_/CLK

A0, hold at FF::

       +8.6 ps  u_record_store.wdata[77]$_DFFE_PP_ -> u_record_store.slot[0].u_sram.u_macro
              launch clk  234.9 ps at u_record_store.wdata[77]$_DFFE_PP_/CLK
              capture clk  244.8 ps at u_record_store.slot[0].u_sram.u_macro/clk
      +10.0 ps  u_pred_write.walker.out_data[1]$_DFF_P_ -> u_pred_write.walker.w_data[1]$_DFF_P_
              launch clk  251.6 ps at u_pred_write.walker.out_data[1]$_DFF_P_/CLK
              capture clk  296.4 ps at u_pred_write.walker.w_data[1]$_DFF_P_/CLK
      +10.0 ps  u_sequencer.entry[26].geom[8]$_DFFE_PP_ -> u_sequencer.entry[33].geom[8]$_DFFE_PP_
              launch clk  241.3 ps at u_sequencer.entry[26].geom[8]$_DFFE_PP_/CLK
              capture clk  276.1 ps at u_sequencer.entry[33].geom[8]$_DFFE_PP_/CLK
      +10.0 ps  u_drain.u_output_fifo.entry[2].data[78]$_DFFE_PP_ -> u_drain.capture_data[76]$_DFFE_PP_
              launch clk  249.8 ps at u_drain.u_output_fifo.entry[2].data[78]$_DFFE_PP_/CLK
              capture clk  290.4 ps at u_drain.capture_data[76]$_DFFE_PP_/CLK
      +10.1 ps  u_drain.u_output_fifo.entry[1].data[32]$_DFFE_PP_ -> u_drain.u_output_fifo.entry[5].data[32]$_DFFE_PP_
              launch clk  250.0 ps at u_drain.u_output_fifo.entry[1].data[32]$_DFFE_PP_/CLK
              capture clk  289.7 ps at u_drain.u_output_fifo.entry[5].data[32]$_DFFE_PP_/CLK

B0, setup at SS::

      +49.9 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[1].gate.u_icg
              launch clk  462.4 ps at u_pred_write.writer.bank_column[2].entry[1].stored_word[56]$_DFFE_PP_/CLK
              capture clk  289.0 ps at u_packer.u_output_fifo.entry[1].gate.u_icg/CLK
      +51.9 ps  rc_mi_ready -> u_packer.u_output_fifo.out_data[105]$_DFFE_PP_
              launch clk  462.4 ps at u_pred_write.writer.bank_column[2].entry[1].stored_word[56]$_DFFE_PP_/CLK
              capture clk  386.2 ps at u_packer.u_output_fifo.out_data[105]$_DFFE_PP_/CLK
      +53.0 ps  rc_mi_ready -> u_packer.u_output_fifo.out_data[113]$_DFFE_PP_
              launch clk  462.4 ps at u_pred_write.writer.bank_column[2].entry[1].stored_word[56]$_DFFE_PP_/CLK
              capture clk  386.3 ps at u_packer.u_output_fifo.out_data[113]$_DFFE_PP_/CLK
      +53.0 ps  rc_mi_ready -> u_packer.u_output_fifo.out_data[121]$_DFFE_PP_
              launch clk  462.4 ps at u_pred_write.writer.bank_column[2].entry[1].stored_word[56]$_DFFE_PP_/CLK
              capture clk  386.6 ps at u_packer.u_output_fifo.out_data[121]$_DFFE_PP_/CLK
      +53.6 ps  rc_mi_ready -> u_packer.u_output_fifo.out_data[120]$_DFFE_PP_
              launch clk  462.4 ps at u_pred_write.writer.bank_column[2].entry[1].stored_word[56]$_DFFE_PP_/CLK
              capture clk  386.6 ps at u_packer.u_output_fifo.out_data[120]$_DFFE_PP_/CLK

B0, hold at FF::

       +5.0 ps  u_sequencer.entry[26].geom[8]$_DFFE_PP_ -> u_sequencer.entry[33].geom[8]$_DFFE_PP_
              launch clk  241.3 ps at u_sequencer.entry[26].geom[8]$_DFFE_PP_/CLK
              capture clk  276.1 ps at u_sequencer.entry[33].geom[8]$_DFFE_PP_/CLK
       +5.0 ps  u_drain.u_output_fifo.entry[2].data[78]$_DFFE_PP_ -> u_drain.capture_data[76]$_DFFE_PP_
              launch clk  249.8 ps at u_drain.u_output_fifo.entry[2].data[78]$_DFFE_PP_/CLK
              capture clk  290.4 ps at u_drain.capture_data[76]$_DFFE_PP_/CLK
       +5.1 ps  u_drain.u_output_fifo.entry[1].data[32]$_DFFE_PP_ -> u_drain.u_output_fifo.entry[5].data[32]$_DFFE_PP_
              launch clk  250.0 ps at u_drain.u_output_fifo.entry[1].data[32]$_DFFE_PP_/CLK
              capture clk  289.7 ps at u_drain.u_output_fifo.entry[5].data[32]$_DFFE_PP_/CLK
       +5.1 ps  u_pred_write.buffers.region[1].side_word[10].lanes[57]$_DFFE_PP_ -> u_pred_write.buffers.region[0].side_word[7].lanes[55]$_DFFE_PP_
              launch clk  230.9 ps at u_pred_write.buffers.region[1].side_word[10].lanes[57]$_DFFE_PP_/CLK
              capture clk  263.3 ps at u_pred_write.buffers.region[0].side_word[7].lanes[55]$_DFFE_PP_/CLK
       +5.1 ps  u_packer.u_output_fifo.out_data[19]$_DFFE_PP_ -> u_packer.u_output_fifo.entry[4].data[128]$_DFFE_PP_
              launch clk  222.7 ps at u_packer.u_output_fifo.out_data[19]$_DFFE_PP_/CLK
              capture clk  259.6 ps at u_packer.u_output_fifo.entry[4].data[128]$_DFFE_PP_/CLK

The five worst setup paths all start at ``rc_mi_ready``. The worst ends at
the enable of ``u_packer.u_output_fifo.entry[1].gate``, whose clock pin is
at 289.0 ps, 143 ps before the ``clk`` mean, as on tree D. The gain over
tree D came from the 50 ps repair, which took the logic from the ready to
the enable from 330 to 292 ps (``OR3x4`` and the two fan-out buffers in
SLVT and larger sizes), and not from the shallow gated trees, which left
the packer's gates 122 to 125 ps before the mean. The ECO stage's hold
buffer on ``rc_mi_ready`` (``hold27903``, 21 ps) is still on these paths.

After the run
-------------

Main's head (a6175cf) takes the shallow gated trees out and keeps the rest.
Its tree stage, run on the placed database of the run at 53e1e88, gave a
``4_cts.odb`` byte-identical to that of 53e1e88's flow with the gate list
left empty: +53.7 ps of setup after repair, 128 hold buffers, and at global
route the worst port register at +48.0, 39.9 and 34.1 ps at SS, TT and FF,
as on tree D. It was routed in a work folder with 0 violations (the ECO
stage's own timing read +74.1 ps of setup before its repairs), but its ECO
stage then stopped in the detailed route with DRT-1231, a pin without an
access point (``u_drain.side_word[2].word[3]$_DFFE_PP_/D``), after adding
199 cells. So main's head has no signed-off A0 or B0 yet.
