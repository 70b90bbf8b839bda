A0, B0 and B1 at the frozen outline
===================================

The spare build of the run record *Spare cells in A0* left three misses
against release 1.1's aims: the outline had grown by three sites, port
skew at SS was 42.8 ps against 40, and ``make b0`` stopped on its own
setup check on the ``scan_en`` path. This record covers the fixes and the
work-folder build that followed: ``make eco``, ``signoff run --record`` of
A0, ``make b0``, ``signoff run --record`` of B0, ``make b1`` and
``signoff run --record`` of B1, all at commit 8009f13's flow (B1's layers
at the commit that lands this record) with ``FLOW_THREADS=12``, the thread
count of the release runs.

Outline
-------

The floorplan hook sized the core from the synthesised cell area at 52%,
so a netlist with more cells got a wider die. The outline was fixed at RTL
freeze and handed to the neighbours with the pin orders, so it is now a
setting (``SBD_CORE_SIZE``, core 356.616 by 87.210 um) that every later
netlist keeps. The hook still reports the size that the formula gives, and
stops when the netlist fills the frozen core to more than a point off 52%::

    [INFO FLW-0904] Core from the cell area 356.778 x 87.210 um, frozen outline 356.616 x 87.210 um.
    [INFO FLW-0903] Cells 7384.9 um2, macros 8788.0 um2, core 356.62 x 87.21 um (52.0%), die 359.32 x 89.91 um (4.00:1).

The stop was seen once on a scratch floorplan of the same netlist with a
340 um core (``SBD_CORE_SIZE="340.0 87.21"``)::

    [ERROR FLW-0905] Utilization 54.54% in the frozen outline is more than a point from 52%.

B0's setup check
----------------

The flow leaves ``scan_en`` free so that the shift paths get hold repair,
and its SDC then also times ``scan_en`` to the clock gates' test enables
within one core cycle. Sign-off holds ``scan_en`` at 0 in ``func`` and
shifts at 10 ns, so that path is timed by the flow alone. B0's stage now
reports the free figure and judges setup with ``scan_en`` held low, as
sign-off's ``func`` mode does. On this build both read the same::

    after B0
    worst slack max 57.20
    worst slack min 5.01
    after B0, scan_en held low
    worst slack max 57.20

A0
--

``make eco FLOW_THREADS=12`` ran from the RTL to A0's GDS in 111 minutes:
synthesis and floorplan 2.3 minutes, placement 5.2, tree stage 12.5,
global route 3.5, detailed route 67.5 (25.7 GB peak), and the ECO stage
with its report and GDS 20. The ECO stage ran one round: 124 cells added,
none resized, 263 nets routed again with 0 violations, and one clock net
redrawn beside a new wire (``clknet_4_0__leaf_u_record_store.wdata_clk``).

``signoff run signoff/sbd.toml --record`` (14 jobs, 11.5 minutes) ended::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       5 of 5 items passed
    SIGNOFF PASS sbd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    port_skew/func/SS/clk  0.019153 ns (at most 0.05), u_packer.u_output_fifo.out_data[38]$_DFFE_PP_/CLK at 0.4237, mean 0.4429
    port_skew/func/TT/clk  0.017971 ns, u_mi_in.port_buffer.out_data[34]$_DFFE_PP_/CLK at 0.3138, mean 0.3317
    port_skew/func/FF/clk  0.017128 ns, u_drain.pop_delayed$_SDFF_PP0_/CLK at 0.2857, mean 0.2686
    port_skew/func/SS/axi_clk  0.0022459 ns

Port skew came down from 42.8 to 19.2 ps at SS. The clock report at
global route already shows it: every port register on ``clk`` lies within
-24.5 to +23.8 ps of the mean, and the ``u_pred_write.port_gate`` branch
that was 39.6 ps late in the last build is 5.1 ps early. The hold buffers
came back to 1.1's count as well (2,280 against 2,690 in the last build and
2,270 in 1.1). This build differs from the last in two things, the outline
(three sites narrower) and the thread count (12 against 8), and both move
every placement after synthesis. We did not run the two apart, so which of
them moved port skew and the hold buffers is not known. The figures are
this placement's, and the release run repeats them only at the same
thread count.

B0
--

``make b0 FLOW_THREADS=12`` added one hold buffer in ``u_frag_queue``
(0.0017% of A0's cells), resized and removed nothing, routed 2 nets again
with 0 violations and redrew no clock net, in 16 minutes to GDS. A first
start beside A0's sign-off was stopped after five minutes, when the two
together left under 2 GB of free memory. ``signoff run
signoff/sbd_b0.toml --record`` (11 minutes) ended ``SIGNOFF PASS sbd_b0``
with frozen 6 of 6 (placement kept), setup +49.7 ps and hold +2.6 ps at
10 ps of uncertainty.

Pins
----

``make pin-order`` writes each revision's pin orders from its database and
compares them with the ones in ``doc/``, which went to the neighbours with
release 1.0. On this A0 and B0 the west edge is equal, and the north and
south edges keep their order but not their places::

    pin order: a0 differs from doc/pin_order_north.txt
    pin order: a0 differs from doc/pin_order_south.txt
    pin order: a0 equals doc/pin_order_west.txt

    <   north  1     pred_valid             input     M5     14.748
    >   north  1     pred_valid             input     M5     7.212

Every north pin moved west by 1.2 or 7.5 um and every south pin by 6.6 or
11.3 um. The pin hook places each interface's pins centred over the mean x
of its port registers in a placement made without pins, and that
placement moved with the netlist's 196 new cells. Sign-off's frozen check
did not see it, because A0's table compares with A0's own routed base, and
B0's with that A0. The spare build had the same hook, and its pins were not
compared either.

So this A0 and B0 do not keep release 1.1's pins, and their figures come
from a placement whose port registers followed the moved pins. The pin
hook now places the north and south pins at the x that the handed-over
orders give (``SBD_PIN_ORDER_DIR``, error FLW-0918 for a port that they
lack), and reports the register means beside them. A scratch
``make place`` (12 threads) with it placed the pins so that
``scripts/pin_order.tcl`` on its ``3_2_place_iop.odb`` wrote orders equal
to ``doc/`` on all three edges::

    [INFO FLW-0916] pred_   north edge,  89 pins from x 14.5 to 57.2 um, over 94 registers at x 28.3 um
    [INFO FLW-0916] rc_mi_  south edge, 131 pins from x 263.2 to 326.1 um, over 792 registers at x 288.0 um
    north equal
    south equal
    west equal

The hook's stop was seen once, on a copy of the orders without
``pred_data[2]``::

    [ERROR FLW-0918] Port pred_data[2] has no place in the pin orders of /var/cache/pins_bad.

A0 and B0 must be built again with it, and every figure of this record is
to be read as that of a build with moved pins.

B1
--

``make b1`` first stopped on its own layer plan, before any routing::

    B1: longest patch net b1_record_errors_reset_n spans 29.4 um; the patch nets' wires reach M6
    B1: layers needed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
    Error: b1_eco.tcl, 591 B1: the plan needs V5, which B1_LAYERS leaves out

The mapping is the last build's (19 spares from groups g00, g01 and g04,
one of them the ``axi_clk`` flop ``spare_g01_flop1``), but on this B0 the
core reset net ``net23919``, which the patch takes over at the
``record_errors`` counter, runs on M5 and M6. The patch routes each of its
nets again in full, so ``B1_LAYERS`` became M1 to M6 with V1 to V5, and
``signoff/sbd_b1.toml`` now holds V6, M7, V7, M8, V8, M9, V9 and Pad. The
two lists were changed together, before the next run.

The next run did not settle. Its tries, each a route of the patch nets
with every other net held as special wiring, then the router's check of
the merged wiring::

    B1: route 1: 13 violations at the patch, 13 held nets in them
    B1: route 2: 6 violations at the patch, 2 held nets in them
    B1: route 3: 8 violations at the patch, 8 held nets in them
    B1: route 4: 13 violations at the patch, 1 held nets in them
    B1: route 5: 10 violations at the patch, 0 held nets in them
    Error: b1_eco.tcl, 713 B1: the patch route left 10 violations

The last ten are end-of-line keep-out faults on M2 and one short between
nets that were all being routed (``net22463`` against ``_38476_`` and
``_38127_`` at x = 11.76 um, ``net22266`` against ``net18667`` and
``net23455`` near x = 28 to 33 um), so no held net was left to let go. A
second run let go, when that happened, every held net with a wire point
within 0.5 um of such a fault (67 nets at route 5). That made the sixth
route worse, with 43 violations, five of them against the supply nets,
and the stage stopped when it tried to let a supply net go. The change
was taken out again. The stage now stops with a plain message when a
supply net stands in a violation with the patch.

So B1 is not made on this B0, and B1 is not signed off in this build. The
last build's B1 (run record *B1 metal-only ECO*) settled in four tries on
M1 to M5. What differs here is the B0 under it, and the patch's crowded
spots at the west end. Ways to try next are a patch route in the routed
database itself, with the stage's own check of redrawn clock nets, or
letting go every held net in the area of the faults on M2 and M3 only.

Figures
-------

``make worst-paths`` on the two sign-off runs (A0's hold at 5 ps and B0's
at 10 ps of uncertainty). The launch clock of a path from an input port is
the reference register of the port budgets::

    A0, max, func, SS:
      +49.7 ps  u_pred_write.walker.out_index[4]$_SDFF_PP0_ -> scan_out[10]
      +68.8 ps  frag_ready -> u_frag_queue.out_gate.u_icg
      +80.2 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[4].gate.u_icg
      +81.9 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[0].gate.u_icg
      +82.7 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[2].data[51]$_DFFE_PP_
    A0, min, func, FF:
       +7.6 ps  mi_data[4] -> u_mi_in.port_buffer.skid_data[4]$_DFFE_PP_
       +9.8 ps  scan_in[6] -> u_pred_write.fifo.entry[4].data[21]$_DFFE_PP_
      +10.0 ps  u_frag_queue.write_addr[6]$_SDFFE_PP0P_ -> u_frag_queue.queue_ram.u_macro
      +10.0 ps  u_pred_write.walker.out_data[31]$_DFF_P_ -> u_pred_write.fifo.entry[1].data[28]$_DFFE_PP_
      +10.0 ps  u_pred_write.buffers.region[1].side_word[7].lanes[34]$_DFFE_PP_ -> u_pred_write.buffers.region[1].side_word[6].lanes[34]$_DFFE_PP_
    B0, max, func, SS: A0's five paths and slacks
    B0, min, func, FF:
       +2.6 ps  mi_data[4] -> u_mi_in.port_buffer.skid_data[4]$_DFFE_PP_
       +4.8 ps  scan_in[6] -> u_pred_write.fifo.entry[4].data[21]$_DFFE_PP_
       +5.0 ps  u_pred_write.walker.out_data[31]$_DFF_P_ -> u_pred_write.fifo.entry[1].data[28]$_DFFE_PP_
       +5.0 ps  u_pred_write.buffers.region[1].side_word[7].lanes[34]$_DFFE_PP_ -> u_pred_write.buffers.region[1].side_word[6].lanes[34]$_DFFE_PP_
       +5.1 ps  u_record_store.wdata[68]$_DFFE_PP_ -> u_record_store.slot[0].u_sram.u_macro

Hold buffers, clock-tree buffers and gates were counted by
``scripts/clock_cells.tcl`` on the final databases, the rest is from the
sign-off reports.

=============================== ===================== ===================== =====================
Figure                          Release 1.1           Spare build           This build
=============================== ===================== ===================== =====================
Setup at SS, A0 / B0            +44.3 / +47.1 ps      +64.3 / +63.8 ps      +49.7 / +49.7 ps
Hold at FF, A0 / B0             +9.2 / +5.1 ps        +10.0 / +5.0 ps       +7.6 / +2.6 ps
Port skew, SS / TT / FF         39.3 / 32.4 / 27.7 ps 42.8 / 33.0 / 27.0 ps 19.2 / 18.0 / 17.1 ps
``axi_clk`` port skew, SS       2.9 ps                2.3 ps                2.2 ps
Die                             359.316 x 89.91 um    359.478 x 89.91 um    359.316 x 89.91 um
Synthesis cells                 50,373                50,569                50,569
Placed cells, A0 / B0           59,032 / 59,035       60,428 / 60,436       59,936 / 59,937
Cell area, A0                   8,458.4 um2           8,592.4 um2           8,540.9 um2
Hold buffers, A0 / added by B0  2,270 / 1             2,690 / 3             2,280 / 1
Clock-tree buffers, A0          1,605 (354.7 um2)     1,647 (355.9 um2)     1,576 (348.0 um2)
Clock gates, A0                 145 (38.1 um2)        145 (38.1 um2)        145 (38.1 um2)
Power, workload at SS           79.6 mW               79.8 mW               79.7 mW
A0 ECO stage                    199 added             95 added, 1 resized   124 added
B0 changes                      3 added (0.0051%)     8 added, 1 resized    1 added (0.0017%)
Verdict, A0 / B0                PASS / PASS           FAIL / FAIL (record)  PASS / PASS
=============================== ===================== ===================== =====================

The own checks on A0 passed: scan shift through 12 chains of 839 and 840
flops with "12 spare flops, none on a chain", SLVT 3.52% (2,107 of 59,936),
hold buffers 1.95% of cell area, 52.01% at the floorplan. The ID tie
cells and spares of ``3_place.odb`` and ``4_cts.odb`` have every supply pin
joined, which the spare build's base databases did not. ``make
handoff-a0`` and ``make handoff-b0`` wrote and read back both revisions'
views. ``make check-spares`` found the 620 spares and 16 ID tie cells as
placed in all 11 databases from ``4_0_cts_tree.odb`` to ``b0/6_final.odb``,
and the four-state simulation passed. ``make pin-order`` failed, as the
section on pins says. ``.ci/run`` in a clean clone of 6ce2635 with
``HOME`` unset ended with status 0 in about 24 minutes, at lower priority
beside B1's route. The release run from a clean checkout was not started.
