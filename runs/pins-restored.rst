A0, B0 and B1 with the pins put back
====================================

The run record *A0, B0 and B1 at the frozen outline* ended with A0 and B0
signed off on north and south pins that had moved 1.2 to 11.3 um west of
release 1.0's, and with B1's patch route unsettled on that B0. The pin
hook now places those pins from the handed-over orders (b1d79b7), so A0
and B0 were built again in the work folder from the synthesis and
floorplan that had not changed: ``make eco``, ``signoff run --record`` of
A0, ``make b0``, ``signoff run --record`` of B0, then ``make b1``, all with
``FLOW_THREADS=12`` at commit b1d79b7's flow (B1's route at 8cfc97e, and
its second mapping at the commit that lands this record).

A0
--

Placement, tree, global route and detailed route ran again from
``2_floorplan.odb``. The detailed route was stopped twice by the kernel's
out-of-memory killer (``Out of memory: Killed process ... openroad.bin,
anon-rss:24466160kB``) while trial runs of B1's route on the previous B0
(up to 23 GB) and two rule-check sessions ran beside it. The third start
ran alone: detailed route 75.7 minutes at 26.0 GB peak, and the ECO stage
with its report and GDS about 20 minutes::

    ECO: 301 cells added, 1 resized, 587 nets to route again
    ECO: 0 routing violations, 630 nets rerouted, 43 of them unchanged, 4 of them clock nets, 13 minutes since the start

``make pin-order`` gave orders equal to ``doc/`` on the north, south and
west edges, for A0 and for B0. ``signoff run signoff/sbd.toml --record``
(14 jobs, 12 minutes) ended::

    PASS  clocks       16 of 16 items passed, 674 s
    SIGNOFF PASS sbd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    port_skew/func/SS/clk  0.037173 ns (at most 0.05), u_pred_write.walker.p1_data[3]$_DFF_P_/CLK at 0.4577, mean 0.4205
    port_skew/func/TT/clk  0.032465 ns (at most 0.05), u_drain.pop_delayed$_SDFF_PP0_/CLK at 0.3442, mean 0.3117
    port_skew/func/FF/clk  0.030512 ns (at most 0.05), u_drain.pop_delayed$_SDFF_PP0_/CLK at 0.2802, mean 0.2497

``make worst-paths`` on this run::

    A0, max, func, SS:
      +50.7 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[3].gate.u_icg
      +53.0 ps  rc_px_ready -> u_drain.u_output_fifo.entry[0].gate.u_icg
      +55.8 ps  rc_px_ready -> u_drain.u_output_fifo.entry[2].gate.u_icg
      +58.7 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[1].gate.u_icg
      +63.5 ps  u_pred_store.bank[4].wdata[14]$_DFFE_PP_ -> scan_out[9]
    A0, min, func, FF:
       +7.5 ps  s_axi_rready -> u_axi_regs.s_axi_rvalid$_SDFFE_PP0P_
       +7.6 ps  u_pred_store.bank[1].wdata[35]$_DFFE_PP_ -> u_pred_store.bank[1].u_sram.u_macro
       +8.2 ps  u_pred_store.bank[0].wdata[30]$_DFFE_PP_ -> u_pred_store.bank[0].u_sram.u_macro
       +8.3 ps  u_pred_store.bank[0].wdata[36]$_DFFE_PP_ -> u_pred_store.bank[0].u_sram.u_macro
       +8.3 ps  u_pred_store.bank[0].wdata[25]$_DFFE_PP_ -> u_pred_store.bank[0].u_sram.u_macro

B0
--

``make b0`` added 39 hold buffers (0.065% of A0's cells, 25 of them at
the prediction banks' inputs) and redrew one clock net beside a new wire
(``clknet_3_5_0_u_pred_write.writer.bank_column[0].entry[1].entry_clk``).
``signoff run signoff/sbd_b0.toml --record`` (14 jobs, 11 minutes) ended
``SIGNOFF PASS sbd_b0: 29 passed``, with ``frozen`` at 0 changes in logic,
clock tree, pins, pin order, outline and placement, setup +50.8 ps and
hold +2.5 ps at 10 ps of uncertainty.

Own checks and views
--------------------

``make own-checks`` passed on these databases: scan shift through 12
chains of 839 and 840 flops, with 12 spare flops on none; SLVT 3.41%
(2,049 of 60,066 cells); hold buffers 2.07% of cell area (2,425 buffers,
176.8 um2); 52.01% at the floorplan; the four-state simulation; and
``make check-spares``, which found the 620 spares and 16 ID tie cells as
placed in all 12 databases from ``4_0_cts_tree.odb`` to B1's
``6_1_fill.odb``. ``scripts/clock_cells.tcl`` counted 1,590 clock buffers
(355.2 um2) and 145 clock gates in A0. ``make handoff-a0`` and ``make
handoff-b0`` wrote and read back both revisions' views (B0 hold +4.5 ps
and setup +244.5 ps at FF from its own views). Against the previous
build with the moved pins, the pins alone changed, and port skew at SS
rose from 19.2 to 37.2 ps and the hold buffers from 2,280 to 2,425. Which
register leaves the moved pins had relieved was not traced.

B1's route
----------

On the previous B0 the patch, routed with every other net held as
special wiring, left ten end-of-line faults on M2 after five tries, and a
try that let go the held nets beside them made it 43. Two causes were
found in that run's reports. The nets let go there got fresh guides from
the scratch session's global route, which missed their B0 wires, so the
router tore them up and routed them anew. And the router does not see
corner spacing against special wiring, so a net that it moves next to a
held wire can break that rule unseen. The route now works as follows
(8cfc97e):

- The patch nets get guides from a global route with every other net
  held, as before.
- Every signal net that shares the patch's global cells, or lies within
  one global cell of them, is let go from the start with the guides that
  B0 routed it in. Clock nets and nets with wires above the patch's
  layers stay held.
- The router's rule check of the merged wiring is compared with the same
  check of B0's wiring over the same area. B0 has markers there that
  sign-off's routing check does not report (159 on the previous B0 over
  x 0 to 60 um, 222 over this route's area), and only markers that B0
  lacks count.
- A held signal net in a new marker is let go in the next try. A clock or
  supply net, or a net already held again, gets a routing blockage over
  the marker in the next try's DEF instead. Nets let go that the router
  leaves in a marker among themselves are held again with their B0 wiring.

The previous B0 served as the first trial (stopped after two tries to
free memory for A0's route): 3,033 nets let go, four router violations
with one held net in try 1, none in try 2, then 41 check markers that B0
lacked, 38 of them corner spacing between a moved net and a held one,
three against clock nets.

On this B0 ``make b1`` (12 threads) mapped the patch onto 19 spares in
groups g00, g01 and g03 and needed M1 to M4 (``B1_LAYERS`` allows up to
M6). The route took six tries, 29 minutes::

    b1_def: 2922 nets beside the patch let go, 170 clock nets beside it held
    B1: route 1: 1 violations at the patch, 0 held nets in them, 1 blockages added, 0 nets held again
    B1: route 2: 1 violations at the patch, 1 held nets in them, 0 blockages added, 0 nets held again
    B1: route 3: 1 violations at the patch, 0 held nets in them, 0 blockages added, 2 nets held again
    B1: route 4: 42 violations at the patch, 33 held nets in them, 9 blockages added, 0 nets held again
    B1: route 5: 2 violations at the patch, 2 held nets in them, 0 blockages added, 0 nets held again
    B1: route 6: 0 violations at the patch, 0 held nets in them, 0 blockages added, 0 nets held again
    B1: 151 nets outside the patch have new wires (0 routed again after a stop, 2956 let go), 0 clock nets
    B1: changed nets' wire length 5676.0 um before, 6027.7 um after, 351.7 um added
    B1: 178593 cells, none added, removed, moved or resized

Tries 1 to 3 met one spot at the pins of an AND3x1 (``_79581_``), where
two nets let go (``net18457`` and ``net23302``) shorted each other or a
held clock net on M2 whatever the router did, until both were held again
with their B0 wiring. No clock net's wires changed, and no shape changed
above M6 (M5 and M6 changed on nets let go, 340 and 89 shapes added).
``check_antennas`` found no violation.

The stage then stopped on its own timing check, run on its extraction at
B0's figures::

    B1 timing on this stage's extraction: setup +50.8 ps, hold +4.5 ps in the design
    B1 paths through the patch: setup +192.9 ps, hold +11.3 ps; 41 slew or load misses at its pins
    Error: b1_eco.tcl, 1047 B1: the patch misses timing or slew on this stage's extraction

The worst misses are the clear flop's output (``spare_g01_flop1/QN``, a
DFFHQNx1, 127.3 ps) and the two AO22 inputs that it drives 29.8 um away
(130.1 and 129.5 ps), and the 33 reset pins of BAD_TAGS on the BUFx6f of
group g03, 13.1 um from the pins' mean (up to 122.5 ps against 100). On
B0 the flow's own BUFx6f drives those 33 pins from their middle. A few
nets that the route moved are just over 100 ps as well (101.2 to 104.1
ps at scan and logic pins). This is a finding about the mapping: the
spare plan has 32 BUFx4 and 30 free BUFx6f, but the patch drove the
clear net from the flop alone and each reset net from one buffer. The
stage's list of pins through the patch also missed the pins of
bracketed register names (183 STA-0363 warnings), so its patch-path
figures leave some moved nets out.

Buffers in the mapping
----------------------

The patch then took a BUFx4 after the clear flop and split each counter's
active-low reset pins by x between two BUFx6f (17 and 16 pins for
BAD_TAGS, 16 and 16 for RECORD_ERRORS), 23 spares in all. With four
BUFx6f in use, RECORD_ERRORS's buffers came from groups g04 and g06, 30.6
and 36.4 um from their loads' means. More nets shared the patch's global
cells, and the route took five tries, 32 minutes::

    b1_def: 4626 nets beside the patch let go, 309 clock nets beside it held
    B1: route 1: 4 violations at the patch, 1 held nets in them, 0 blockages added, 0 nets held again
    B1: route 2: 68 violations at the patch, 42 held nets in them, 14 blockages added, 4 nets held again
    B1: route 3: 12 violations at the patch, 5 held nets in them, 1 blockages added, 1 nets held again
    B1: route 4: 1 violations at the patch, 1 held nets in them, 0 blockages added, 0 nets held again
    B1: route 5: 0 violations at the patch, 0 held nets in them, 0 blockages added, 0 nets held again
    B1: 263 nets outside the patch have new wires (0 routed again after a stop, 4670 let go), 0 clock nets
    B1: changed nets' wire length 9242.2 um before, 9729.9 um after, 487.7 um added
    B1 timing on this stage's extraction: setup +50.8 ps, hold +4.4 ps in the design
    B1 paths through the patch: setup +193.0 ps, hold +11.3 ps; 11 slew or load misses at its pins

The clear net and the 66 reset pins are now within 100 ps. The misses
moved to the delay cells' outputs, which now drive two buffers each: the
HB3xp67 of RECORD_ERRORS in g04 reaches the buffer in g06 at 222.2 and
224.8 ps, and that of BAD_TAGS 119.3 and 119.5 ps. Bit 0 of the write
word, which now runs to AO22s in g00 and g03, reads 103.7 and 104.2 ps,
and three moved nets 103.4 to 103.5 ps, as in the run before. The next
mapping puts a BUFx4 after each delay cell ahead of the two BUFx6f, and
gives the word bit a buffer of its own. Whether the moved nets were
already over 100 ps on this stage's extraction of B0 was not checked.
B1 therefore has no sign-off run and no row in ``runs/signoff.csv``.
