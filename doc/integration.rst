============================
kemnay-sbd integration notes
============================

The block (``sbd_top``) is hardened flat as one macro, a 4:1 strip whose core
is 359.3 by 89.9 um (die). The entropy decoder and MC fetch abut its north edge
and reconstruction its south edge. Revisions A0 and B0 have the same RTL,
footprint and pins. B0 is an ECO on the routed A0 database that moves no macro
or pin, so the notes below hold for both.

Clocks
======

``clk`` and ``axi_clk`` come from the SoC's clock controller as two ports.
``axi_clk`` is ``clk`` divided by two, and its rising edges must be aligned
with every other rising edge of ``clk``. The block times all paths between
the two clocks as synchronous, so neither may be gated or switched alone.

The two clock ports may differ by at most 10 ps at the block boundary. The
block's constraints add this 10 ps to the setup and hold uncertainty between
the two clocks in both revisions.

========================= ========== ========== ==========
Uncertainty               Setup      Hold A0    Hold B0
========================= ========== ========== ==========
Within one clock          30 ps      5 ps       10 ps
Between the two clocks    40 ps      15 ps      20 ps
========================= ========== ========== ==========

The AXI4-Lite ports are timed to ``axi_clk`` as it arrives at the block's
port, so the AXI master must run on the same divided clock. In scan shift both
clocks run at 100 MHz.

Resets
======

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low. Each may be asserted
asynchronously and released at any time, because the block synchronises each
to its own clock. The entropy decoder, MC fetch and reconstruction must share
``rst_n`` with the block. Otherwise a return for a request issued before a
core reset could arrive after it, and the walker and the entropy decoder would
disagree on the position in the frame. The first record after a core reset
must be the first of a frame. The AXI master must share ``axi_rst_n``. What
each reset alone does at the ports is given in *kemnay-sbd ports and
registers* (section Resets).

Port budgets
============

The budgets are the specification's. They apply as input delay to an
interface's inputs and as output delay to its outputs, counted from the mean
clock arrival at the block's registers.

==================================== ============= =========== ==========
Interface                            Ports         Clock       Budget
==================================== ============= =========== ==========
Mode info in (entropy decoder)       ``mi_*``      ``clk``     400 ps
Fragment requests out (MC fetch)     ``frag_*``    ``clk``     450 ps
Sample return in (MC fetch)          ``pred_*``    ``clk``     450 ps
Reconstruction out                   ``rc_*``      ``clk``     400 ps
AXI4-Lite                            ``s_axi_*``   ``axi_clk`` 1,100 ps
==================================== ============= =========== ==========

Each port is registered next to its pin. The ports are timed with a
``BUFx2_ASAP7_75t_L`` driver on each input and a 5 fF load on each output. A
neighbour with a weaker driver or a heavier load must absorb the difference
within its share of the cycle.

Pin edges
=========

============ ================================================= ======
Edge         Ports                                             Pins
============ ================================================= ======
North        ``mi_*``, east half, over the walker and cutter   130
North        ``frag_*``, over the fragment queue               66
North        ``pred_*``, over the middle of the bank row       89
South        ``rc_*``, under the middle of the bank row        214
West         ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``,     135
             ``axi_rst_n``, ``scan_en``, ``scan_in``,
             ``scan_out``
============ ================================================= ======

The east edge has no signal pins. Signals inside the block use M1 to M7.

The pin orders are generated from the placed pins by ``make pin-order``
(``scripts/pin_order.tcl``) into ``doc/pin_order_north.txt`` (entropy decoder
and MC fetch), ``doc/pin_order_south.txt`` (reconstruction) and
``doc/pin_order_west.txt`` (AXI4-Lite, clocks, resets and scan). Each lists the
pins from west to east (south to north on the west edge) with direction,
layer and position. The committed files come from the routed A0 database.
B0 moves no pin, so they hold for both revisions.

Power
=====

The block has one supply pair (``VDD`` and ``VSS``). Its grid is sized with
all macros active at the specification's power figures.

======================== ======= ============ ========
Macro                    Count   Each         Total
======================== ======= ============ ========
``fakeram_256x64``       8       3 mW         24 mW
``fakeram_256x128``      2       5 mW         10 mW
``fakeram7_128x64``      1       2 mW         2 mW
======================== ======= ============ ========

The block's supply pins are its vertical M7 straps, a VDD and a VSS strap
every 10.8 um across the whole strip. The SoC is expected to pass over the
block on M8 with each rail at least every 21.6 um and to drop onto every M7
strap of the same net that it crosses. Sign-off feeds the block at exactly
those crossings. The cells' share of the power comes from the activity of the
sustained workload run. The 3% static drop per rail is the block's share,
measured from those feed points. The SoC's drop down to M8 adds to it, so the
SoC grid must be budgeted for its level with that sum in mind. The macros have a typical
view only, so the block's figures are estimates.

Scan
====

The block has full scan in 12 chains, from ``scan_in[11:0]`` to
``scan_out[11:0]``, balanced to within 10% in length. ``scan_en`` is 1 for
shift and must be 0 in functional mode. It also serves as the test enable of
each clock gate. Both clocks run at 100 MHz during shift, and a chain that
passes from one clock to the other does so through a lockup latch. The kit's
scan flop has only an inverting output, so a chain may invert. Scan insertion
reports each chain's order (``scan_chains.txt`` beside the database), and
``make scan-shift`` reports each chain's length and polarity for the pattern
generator. The four reset-synchroniser flops that are set asynchronously are
not on any chain.
