Spare cells in A0
=================

A0 is built again with spare cells (section *Spare cells* of the
specification) and the ID tie cells of commit e441ae8, with release 1.1's
function, pins, pin orders, outline and macro places. The spares are made
after global placement by ``flow/scripts/spare_cells.tcl``: 32 groups, 620
cells of which 12 are flops, 73.0 um2, all fixed from that stage on. This
record covers the trial that came first, the two placements of the groups,
the run that was kept and its sign-off.

Trial on a scratch placement
----------------------------

The hook was first run on a scratch global placement of the same netlist,
then legalised and taken through the tree stage (``make cts`` on four
threads in a work folder). All 620 spares and the 16 ID tie cells kept
their names, masters and places through the resizer's design repair, the
tree builder and the tree stage's timing repair, and every spare flop was
clocked by the builder on a leaf net of its clock. No step removed or
resized an unloaded spare flop, so the flops get no dont_touch after the
tree is built. On the placed scratch database with spares, sign-off's
``structure`` and ``equiv`` checks passed (``--only``, build folder only).

Two problems showed up in the tree stage:

- The builder clustered the spare flops of three groups onto leaf nets
  that also clock port registers (four ``axi_clk`` port registers on one,
  a ``clk`` port register on another). The tree stage now moves such a
  flop, right after the builder, to the ungated leaf net of its clock whose
  nearest sink is closest.
- The ``axi_clk`` build-up overshot. Its first stage read 14.8 ps and the
  next round added 12 stages of about 24 ps each, so ``axi_clk`` ended
  34.9 ps past its target (``axi_clk`` mean 17.5 ps before the ``clk``
  mean at SS, against 50.3 in release 1.1). The same step in release 1.1
  added one stage fewer only because its first stage read 16.4 ps. The
  tree stage now takes the last stage off again while that brings the mean
  nearer its target.

First placement and the trial route
-----------------------------------

The first placement of the groups judged hot spots by the cell and pin
density of 10 um windows after global placement (limits 0.55 and 13 pins
per um2). Global placement leaves both nearly flat (median 0.475 and 11.8,
99th percentile 0.523 and 13.7), and only two groups moved. A trial route
of that placement (global route and two iterations of detailed route, four
threads, 17.5 minutes) left 1,633 violations, and seven groups stood in
windows of the top tenth (more than 17 violations)::

    window x 41-51, y 71-81 um: 44 violations  spare_g08
    window x 301-311, y 11-21 um: 34 violations  spare_g29
    window x 101-111, y 71-81 um: 32 violations  spare_g11

Two of the 1,633 violations touched a spare cell, and the window counts
followed cell density and pin density with a correlation of 0.51 and 0.53
only (a net-box estimate of wire density gave 0.54). The 19 windows of the
top tenth were therefore written into the flow's settings
(``SBD_SPARE_ROUTER_HOT``) as hot, and the run was started again from
global placement. Seven groups moved 3.7 to 8 um off them, and three flop
groups moved 1 to 6.7 um away from ungated port registers.

A second trial route of the final placement left 1,601 violations, none on
a spare cell. Its windows in the top tenth differ from the first trial's:
the window counts of the two trials correlate at 0.48, so a single trial
is about half noise at this window size. No group stands in a window that
both trials put in their top tenth. ``spare_g04`` (31.0, 45.0 um, a flop
group that never moved) stands in a window with 9 and 30 violations, the
tenth of 239 windows by the mean of the two trials, and ``spare_g07`` and
``spare_g29`` in windows of the second trial's top tenth (24 and 23).

The run
-------

``make eco FLOW_THREADS=8`` in ``build/flow``, from synthesis (commit
e441ae8 with the spare changes in the working tree; the commits after it
change no A0 source). Two earlier starts in the same folder stopped on
our own faults and are not counted: the hook read ``MACRO_ROWS_HALO_X``,
which ORFS erases in the placement stages, and a start at the tree stage
was stopped to put the ``axi_clk`` correction in. The tree stage logged::

    spare flop spare_g02_flop0: leaf clknet_2_3__leaf_axi_clk_regs -> clknet_2_1__leaf_axi_clk_regs, whose nearest sink is 9.1 um away
    spare flop spare_g28_flop0: leaf clknet_leaf_100_clk_regs -> clknet_leaf_119_clk_regs, whose nearest sink is 30.8 um away
    spare flops: 6 moved off leaves that clock port registers
    axi_clk root: 12 stages, clk arrives -19.9 ps after axi_clk (260.8 before)
    axi_clk root: 11 stages after taking one off, clk arrives 4.2 ps after axi_clk

Global route had no overflow, +50.4 ps of setup and +5.0 ps of hold after
repair, and the worst port register at +40.8, +31.2 and +25.1 ps at SS, TT
and FF (release 1.1: +48.0, +39.9, +34.1). The detailed route took 68.5
minutes on eight threads and ended with 0 violations. The ECO stage added
95 cells (26 slew and 69 hold buffers), resized one and routed 181 nets
again in one round with 0 violations.

The first sign-off of that database failed ``grid`` and ``ir``::

    fail pins: 32 supply pins are on no net of their kind (global_connect ties cells that were added late): u_axi_regs.revision_tie[0].u_high.u_tie/VDD, ...

The ID tie cells are made dont_touch in the floorplan hook, before the
grid is built, and ``global_connect`` skips dont_touch cells
(ODB-0383), so their supply pins were never joined. The spare hook now
frees them for its own ``global_connect``, which fixes every database
from global placement on, and A0's ECO stage frees every dont_touch cell
for its final ``global_connect``. Only the ECO stage was run again for
this build (same repairs, same route), so ``base/`` still has the loose
tie pins and ``eco/6_final.odb`` has none. The second sign-off
(``make signoff-a0 SIGNOFF_THREADS=6``, 16.7 minutes) ended::

    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.064259, recorded as 0.044252 (within 0.02)
    SIGNOFF FAIL sbd (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, frozen (5 of 5) and DRC included. The record
check compares with release 1.1's ``runs/signoff.csv``, which has not been
written again for this build. From the report::

    port_skew/func/SS/clk  0.042825 ns (at most 0.05), u_pred_write.port_data[11]$_DFFE_PP_/CLK at 0.4607, mean 0.4179
    port_skew/func/TT/clk  0.033047 ns, (same register)
    port_skew/func/FF/clk  0.026986 ns, (same register)
    setup/func/SS          0.067142 ns, rc_px_ready to u_drain.u_output_fifo.entry[4].gate.u_icg/ENA
    output_setup/func/SS   0.064259 ns, u_pred_store.bank[5].addr[1]$_DFF_P_/QN to scan_out[8]
    hold/func/FF           0.00995 ns, u_pred_write.walker.out_data[63]$_DFF_P_/QN to u_pred_write.fifo.entry[6].data[86]$_DFFE_PP_/D

Port skew at SS misses the release's 40 ps aim by 2.8 ps. The whole
``u_pred_write.port_gate`` branch (80 port registers, north band) is late:
+35.9 ps at the tree stage and +39.6 ps at global route, against +2.3 and
+2.9 in release 1.1, and its gate is clocked 33 ps later than in 1.1. The
branch balance step ended with one branch still delayed and nothing left
to bypass above it. No spare flop is on that branch (the nearest flop
groups are in the control ends), and the spare gates carry no clock, so
we have not found a path from the spares to this branch other than the
changed placement. This was not diagnosed further.

The outline is not release 1.1's. Synthesis of e441ae8's RTL gave 50,569
cells (1.1: 50,373), and the floorplan hook sizes the core from the cell
area, so the die is 359.478 by 89.91 um against 359.316 by 89.91 um (three
sites wider). The spares are made after the floorplan and do not enter
this.

B0
--

``make b0 FLOW_THREADS=8`` on that database stopped on its own check
after a clean route::

    B0: 0 routing violations, 13 nets rerouted, 0 of them clock nets, 12 minutes since the start
    Error: b0_eco.tcl, 449 B0: setup missed by 25.02 ps

The path is ``scan_en`` to the test enable of ``u_record_store.wdata_gate``,
which only the flow's constraints time: the flow leaves ``scan_en`` free
so that shift paths get hold repair, while sign-off holds it at 0 in
``func`` and at 1 in ``shift``. A0's ECO stage had put two hold buffers on
that input (``hold28191``, ``hold28192``) with its repairs estimated on
wire-load models (EST-0027), and its own timing after the route already
read -4.4 ps there. B0's slew repair then added two more buffers to the
same tree (``wire28264``, ``load_slew28263``) and resized two cells. Release
1.1's A0 ECO stage ended at +56.8 ps on its own timing, so this path had
not shown before. We ran the report and GDS steps on B0's written
``6_1_fill.odb`` by hand (``do-6_report do-gds FLOW_VARIANT=b0``) and
signed that off for its figures only. It is not the flow's result.

Spare check and scan checks
---------------------------

``make check-spares`` passed on all eleven databases of the run from
``base/4_0_cts_tree.odb`` to ``b0/6_final.odb`` (620 spare cells and 16 ID
tie cells each, names, masters, places, orientations and FIRM status equal
to ``3_place.odb``'s, one load on each ID pair). It was seen to fail on
copies of a scratch run: one with ``spare_g05_nand2`` moved by one site in
``base/4_cts.odb`` and one with ``spare_g10_buf4`` swapped to ``BUFx2`` in
``eco/6_final.odb``::

    spare_cells: base/4_cts.odb: spare_g05_nand2 changed: spare_g05_nand2 NAND2x1_ASAP7_75t_L 30.402 73.440 MX FIRM -> NAND2x1_ASAP7_75t_L 30.456 73.440 MX FIRM
    spare_cells: eco/6_final.odb: spare_g10_buf4 changed: spare_g10_buf4 BUFx4_ASAP7_75t_L 75.330 74.250 R0 FIRM -> BUFx2_ASAP7_75t_L 75.330 74.250 R0 FIRM

and the target then wrote its ``spare_cells`` row and exited 2. The scan
shift simulation passed through all 12 chains (839 to 840 flops) with
"12 spare flops, none on a chain", and failed on its trace with one spare
flop entered as chained. The floorplan check passed on ``3_place.odb``
("spare flops are plain flops on clk or axi_clk, off the chains (12)") and
failed on a copy with one spare flop's clock pin disconnected.
``make own-checks`` passed (SLVT 3.48%, hold buffers 2.28% of cell area,
51.98% at the floorplan, four-state pass), and ``signoff/pending`` stayed
empty.

Figures
-------

A0 and B0 below are this build's sign-off reports (B0 on the database
signed off for its figures only, above). Hold buffers and clock-tree cells
were counted by ``scripts/clock_cells.tcl`` on the final databases.

=============================== ===================== =====================
Figure                          Release 1.1           With spares
=============================== ===================== =====================
Setup at SS, A0                 +44.3 ps              +64.3 ps
Setup at SS, B0                 +47.1 ps              +63.8 ps
Hold at FF, A0 / B0             +9.2 / +5.1 ps        +10.0 / +5.0 ps
Port skew, SS / TT / FF         39.3 / 32.4 / 27.7 ps 42.8 / 33.0 / 27.0 ps
``axi_clk`` port skew, SS       2.9 ps                2.3 ps
Die                             359.316 x 89.91 um    359.478 x 89.91 um
Placed cells, A0 / B0           59,032 / 59,035       60,428 / 60,436
Spare cells                     none                  620 in 32 groups,
                                                      12 flops, 73.0 um2
Cell area, A0                   8,458.4 um2           8,592.4 um2
Hold buffers, A0 / added by B0  2,270 / 1             2,690 / 3
Clock-tree buffers, A0          1,605 (354.7 um2)     1,647 (355.9 um2)
Clock gates, A0                 145 (38.1 um2)        145 (38.1 um2)
A0 ECO stage                    199 added             95 added, 1 resized
B0 changes                      3 added (0.0051%)     8 added, 1 resized
                                                      (0.0149%)
Verdict, A0 / B0                PASS / PASS           FAIL / FAIL (record)
=============================== ===================== =====================

Without its spares A0 places 59,808 cells, 776 more than 1.1. Most of
that is hold buffers: the tree stage started its hold repair at
-13,951 ps of hold TNS against 1.1's -9,005 and left 2,422 hold buffers
(1.1: 1,937), mostly on scan paths. We did not find the cause.

Stage times on eight threads: synthesis and floorplan 1.5 minutes,
placement 3.6, tree stage 10.1, global route 4.3, detailed route 68.5,
ECO stage to GDS 15.3, A0 sign-off 16.7, B0 stage 13.5 (stopped), B0
sign-off 17.7, own checks 2.3.

Not done or not checked
-----------------------

- ``runs/signoff.csv`` was not written again, so both sign-offs fail only
  on the record check.
- Port skew at SS (42.8 ps) misses the 40 ps aim, and the outline is not
  1.1's. Neither is fixed here.
- The B0 stage's stop on the ``scan_en`` path is not fixed, and B0's
  figures come from a database that the stage did not release.
- ``base/`` databases of this build still hold the 16 ID tie cells with
  loose supply pins. The fixed hook was tried on the scratch placement
  only (0 loose supply pins), not in a full run.
- ``make signoff`` was not run as one invocation, and no clean clone was
  used.
- The pin orders were not compared with 1.1's (``make pin-order``).
