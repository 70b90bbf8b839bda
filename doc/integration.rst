============================
kemnay-sbd integration notes
============================

The superblock decomposer (``sbd_top``) is delivered as one flat hard macro,
a 4:1 strip whose long sides abut the entropy decoder and MC fetch in the
north and reconstruction in the south. The west short side takes AXI4-Lite,
the clocks, the resets and scan, and the east side has no signal pins. The
die is 359.316 by 89.910 um (the outline is fixed by the floorplan and was
the same on every pass). The core sits 1.35 um inside it on every side and
is 356.616 by 87.210 um. The outline of a later database is the SIZE of its
abstract and is also stated at the head of every pin order file. Signals
inside the block use M1 to M7.

Revisions A0 and B0 have the same RTL, outline, pins and pin order. B0 is an
ECO on the routed A0 database, so everything below holds for both unless the
section on revisions says otherwise. Revision B1 changes only the metal of
B0, so it keeps B0's outline, pins and supplies, and differs from both in two
registers (section Software).

Clocks
======

``clk`` and ``axi_clk`` come from the SoC's clock controller as two ports.
``axi_clk`` is ``clk`` divided by two, and its rising edges must be aligned
with every other rising edge of ``clk``. The block times every path between
the two clocks as synchronous, so neither clock may be gated, stretched or
switched alone.

The two clock ports may arrive at most 10 ps apart at the block boundary. The
block's constraints add this 10 ps to the setup and hold uncertainty between
the two clocks.

Inside the block each clock has its own tree. The mean insertion delay of
the registers, from the port to the register's clock pin, was in A0's
sign-off of release 1.1's release run (sign-off's clock check and ``make
clock-report`` on the same database and parasitics):

=========== ========= ========= =========
Clock       SS        TT        FF
=========== ========= ========= =========
``clk``     432.0 ps  320.8 ps  257.7 ps
``axi_clk`` 425.4 ps  314.0 ps  248.4 ps
=========== ========= ========= =========

Every register that a port reaches or is reached from is clocked within
40 ps of its clock's mean at each corner, so the SoC can budget the ports
against one latency per clock. The port registers' spread against their
clock's mean was:

=========== ======================= ======================= =======================
Clock       SS                      TT                      FF
=========== ======================= ======================= =======================
``clk``     -23.1 to +39.3 ps       -16.4 to +32.4 ps       -13.5 to +27.7 ps
``axi_clk`` -2.9 to +2.7 ps         -2.5 to +3.1 ps         -2.3 to +3.2 ps
=========== ======================= ======================= =======================

The latest ``clk`` port register is ``u_drain.u_output_fifo.stored[3]``,
one of the three port registers on split leaves, which lie 38.6 to 39.3 ps
after the mean at SS; the earliest are those behind the fragment queue's
output gates. All ``clk`` registers lie within -25.6 to
+48.8 ps of the mean at SS. The timing models carry these delays in their
arcs. B0 keeps A0's trees.

========================= ========== ========== ==========
Uncertainty               Setup      Hold A0    Hold B0
========================= ========== ========== ==========
Within one clock          30 ps      5 ps       10 ps
Between the two clocks    40 ps      15 ps      20 ps
========================= ========== ========== ==========

The AXI4-Lite ports are timed on ``axi_clk`` as it arrives at the block's
port, so the AXI master must run on the same divided clock. In scan shift
both clocks run at 100 MHz with aligned edges.

Resets
======

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low. Each may be asserted
asynchronously and released at any time, because the block synchronises each
to its own clock. No port accepts a transfer while the logic behind it is in
reset.

================ ============ ==================================================
Reset alone      Clock        Effect
================ ============ ==================================================
``rst_n``        ``clk``      Every unit, entry, queue and the walker position
                              are cleared, and the next record opens a frame.
                              ``mi_ready`` and ``pred_ready`` are low, and no
                              ``frag``, ``rc_mi`` or ``rc_px`` transfer is
                              offered. The AXI registers keep their values and
                              AXI transactions go on.
``axi_rst_n``    ``axi_clk``  The AXI registers return to their defaults and a
                              transaction in flight is dropped without a
                              response. The core finishes the open frame on its
                              own copies, and the next frame takes the defaults
                              (enable 0), so records then wait.
================ ============ ==================================================

The entropy decoder, MC fetch and reconstruction must share ``rst_n`` with
the block. Otherwise a return for a request issued before a core reset could
arrive after it, and the walker and the entropy decoder would disagree on the
position in the frame. The first record after a core reset must be the first
of a frame. The AXI master must share ``axi_rst_n``. The cycle-level detail
is in *kemnay-sbd ports and registers* (section Resets).

Port budgets
============

The budgets are the specification's. They apply as input delay to an
interface's inputs and as output delay to its outputs, counted from the mean
clock arrival at the block's registers. In the hand-off SDC that arrival is
written as ``-reference_pin`` on the clock pin of the register nearest the
mean at both corners, so the SoC's constraints can take the same reference.

==================================== ============= =========== ===========
Interface                            Ports         Clock       Budget
==================================== ============= =========== ===========
Mode info in (entropy decoder)       ``mi_*``      ``clk``     400 ps
Fragment requests out (MC fetch)     ``frag_*``    ``clk``     450 ps
Sample return in (MC fetch)          ``pred_*``    ``clk``     450 ps
Reconstruction out                   ``rc_*``      ``clk``     400 ps
AXI4-Lite                            ``s_axi_*``   ``axi_clk`` 1,100 ps
Scan in and out, functional mode     ``scan_in``,  ``clk``     500 ps
                                     ``scan_out``
Scan ports, shift mode               ``scan_*``    ``clk``     2,000 ps
==================================== ============= =========== ===========

Every input and output is registered at the boundary, and no path runs
combinationally from an input to an output. ``scan_out`` leaves from the last
register of its chain, which is also a functional register. ``scan_en`` is
held at 0 in functional mode and is not timed there. The ports are timed
with a ``BUFx2_ASAP7_75t_L`` driver on each input and a 5 fF load on each
output. A neighbour with a weaker driver or a heavier load must absorb the
difference within its share of the cycle. The resets have no clocked check.
They get a bound of 500 ps from the pin to the synchronisers, counted from
the ideal clock edge.

Pins
====

============ ================================================ ======= =====
Edge         Ports                                            Pins    Layer
============ ================================================ ======= =====
North        ``mi_*`` (entropy decoder)                       130     M5
North        ``frag_*`` (MC fetch)                            66      M5
North        ``pred_*`` (MC fetch)                            89      M5
South        ``rc_mi_*`` and ``rc_px_*`` (reconstruction)     214     M5
West         ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``,    135     M4
             ``axi_rst_n``, ``scan_en``, ``scan_in[11:0]``,
             ``scan_out[11:0]``
============ ================================================ ======= =====

The place of every pin is given in three pin order files, generated from the
routed database by ``make pin-order``: *sbd_top pin order, north edge*
(entropy decoder and MC fetch), *sbd_top pin order, south edge*
(reconstruction) and *sbd_top pin order, west edge* (AXI4-Lite, clocks,
resets and scan). Each begins with its title, its generator, the neighbour
it faces and the die size, and then has one line a pin with these columns:

=============== ==============================================================
Column          Content
=============== ==============================================================
``edge``        ``north``, ``south`` or ``west``
``order``       Position in the list, from 1, west to east on the north and
                south edges and south to north on the west edge
``pin``         Port name, with the bit in brackets
``direction``   ``input`` or ``output``, seen from the block
``layer``       Metal layer of the pin shape
``position_um`` Pin centre in um from the die's lower left corner, as x on
                the north and south edges and as y on the west edge
=============== ==============================================================

For example, the line ``north  1  pred_valid  input  M5  14.748`` says
that the westernmost north pin is ``pred_valid``, an input on M5 centred
14.748 um from the die's west edge. Each interface's pins sit over the
registers that drive or take them (``pred`` at x = 14.7 to 57.0 um, ``frag``
at 249.7 to 280.9 um and ``mi`` at 285.4 to 347.3 um on the north edge,
``rc_px`` at 88.5 to 127.9 um and ``rc_mi`` at 263.4 to 325.8 um on the
south edge), so the neighbours' pins must be ordered and placed to match. B0 moves no pin, so the files
hold for both revisions.

Power
=====

The block has one supply pair (``VDD`` and ``VSS``). Its supply pins are its
vertical M7 straps, 0.544 um wide, a VDD and a VSS strap 0.32 um apart every
10.8 um across the whole strip, running the full height of the die. The
abstract obstructs M1 to M7 over the block, so the SoC crosses it on M8 and
above.

The SoC must carry each rail over the block on horizontal M8 straps at most
21.6 um apart and drop onto every M7 strap of the same net that each M8 strap
crosses. Sign-off feeds the block at exactly those crossings, with the VDD
straps 5.4 um and the VSS straps 16.2 um above the core's lower edge, and then
every 21.6 um. That is 132 feed points a rail, at y = 6.75, 28.35, 49.95 and
71.55 um for VDD and 17.55, 39.15, 60.75 and 82.35 um for VSS (die
coordinates). A denser feed can only lower the block's drop.

The grid is sized with every macro active at the specification's power.

======================== ======= ============ ========
Macro                    Count   Each         Total
======================== ======= ============ ========
``fakeram_256x64``       8       3 mW         24 mW
``fakeram_256x128``      2       5 mW         10 mW
``fakeram7_128x64``      1       2 mW         2 mW
======================== ======= ============ ========

The cells' share of the power comes from the activity of the sustained
workload run. The block's share of the static drop is 3% of the supply per
rail, measured from the feed points. A0's sign-off in release 1.1's
release run measured 79.6 mW and a static drop of 1.37% (8.6 mV). The SoC's
own drop down to the M8 straps adds to the block's, so the SoC grid must be
budgeted for the sum. The macros have a typical view only, so the block's
figures are estimates.

Scan
====

The block has full scan in 12 chains, from ``scan_in[11:0]`` to
``scan_out[11:0]``, balanced to within 10% in length. ``scan_en`` is 1 for
shift and must be 0 in functional mode. It is also the test enable of every
clock gate. Both clocks run at 100 MHz during shift. Chain 0 passes from the
``axi_clk`` registers to the ``clk`` registers through a lockup latch, which
is open while ``axi_clk`` is low. The kit's scan flop has only an inverting
output, so a chain with an odd number of flops inverts.

The chains hold 10,098 scan flops (``make scan-shift-a0`` on A0's database
built from commit 7221e25):

=========== ========== ===========
Chains      Length     Inverting
=========== ========== ===========
0 to 5      842        no
6 to 11     841        yes
=========== ========== ===========

Scan insertion lists each chain's order in ``scan_chains.txt`` beside the
database, and ``make scan-shift`` reports each chain's length and polarity
for the pattern generator. The four reset-synchroniser flops that are set
asynchronously by the raw resets are on no chain.

Revisions
=========

B0 is a script on A0's routed database. The clock tree, the macros, the pins
and the outline stay exactly as A0 left them, and B0 adds or resizes at most
3% of A0's instances. The SoC sees the same abstract, pin order and supply
pins, and must take each revision's own netlist, parasitics, timing models
and SDC.

========================= ====================== ====================== ======================
Item                      A0                     B0                     B1
========================= ====================== ====================== ======================
Hold uncertainty          5 ps                   10 ps                  10 ps
Data slew limit           150 ps                 100 ps                 100 ps
Clock slew limit          100 ps                 100 ps                 100 ps
Cells                     the flow's result      A0's, with added hold  B0's, with spare cells
                                                 and slew buffers (in   wired into the logic
                                                 1.1 none resized)      in metal
Outline, pins, supplies   as listed above        the same as A0         the same as B0
Clock tree and macros     the flow's result      the same as A0         the same as B0
ID                        0x5342_4401            0x5342_4401            0x5342_4402
Write to BAD_TAGS or      SLVERR, no change      SLVERR, no change      OKAY, clears that
RECORD_ERRORS                                                           counter
========================= ====================== ====================== ======================

B1 is made on B0's routed database from the spare cells that A0's base layers
already carry, so B0's masks below the metal serve B1 too.

Software
========

The registers are listed in *kemnay-sbd ports and registers* (section
Registers). Software sees the revisions differ in ID and in the two error
counters.

A driver tells the revisions apart by reading ID (0x018). A0 and B0 read
0x5342_4401 and B1 reads 0x5342_4402. A0 and B0 have the same RTL, so
software has no need to tell them apart, and the ID cannot.

BAD_TAGS counts beats that MC fetch returned with a bad or stale tag, and
RECORD_ERRORS counts invalid partition codes. Both stop at 0xFFFF_FFFF. In A0
and B0 only a core reset clears them, which also discards the frame in
flight, and a write to either answers SLVERR and changes nothing. A driver
there counts per frame by the difference between two reads, which holds
until a counter saturates. In B1 a write to
either counter clears it and answers OKAY. The data and strobes of the write
are ignored, and the other counter is not touched.

To count errors per frame on B1, the driver waits until the frame's last unit
is out (UNITS_OUT has grown by the frame's units) and then offers a read and a
write of the counter in the same ``axi_clk`` cycle, with no response
outstanding, so that both are taken at one edge. The read returns the frame's
count and the write starts the next one. Only events within three ``clk``
cycles of the clear are counted in neither frame, namely bad beats
handshaken 4 to 2 cycles before the clear and invalid records from 2 cycles
before it to its own cycle. If the read is taken earlier than the clear,
every event in between is lost as well. A read taken after the clear's
response never returns the old count.

For example, a frame with three bad beats gives 3 on the read that is taken
with the clear, and a read at the next ``axi_clk`` edge gives 0.

Where no event may be lost, the driver can hold the next frame back. It
writes 0 to CTRL.enable during the frame, which the core takes at the next
frame, waits for the frame's last unit and STATUS.busy = 0, reads and clears
the counters, and sets enable again. The next frame then waits for those
accesses. The cycle timing of a clear is given in *kemnay-sbd specification*
(section Registers).

Hand-off views
==============

``make handoff`` writes each revision's views from the database that the
revision is signed off on, into ``build/handoff/a0`` and ``build/handoff/b0``,
and reads every view back before it succeeds.

======================== =====================================================
File                     Content
======================== =====================================================
``sbd_top.gds``          Layout, the flow's final GDS
``sbd_top.lef``          Abstract with pins, supply pins and obstructions
``sbd_top.v``            Netlist of the routed block
``sbd_top_SS.spef``,     Parasitics extracted as sign-off extracts them. The
``sbd_top_FF.spef``      kit has one set of extraction rules, so the two files
                         are the same extraction.
``sbd_top_func.sdc``,    Constraints of each mode with the revision's figures
``sbd_top_shift.sdc``    written in, readable without any script or variable
``sbd_top_SS.lib``,      Timing models of the functional mode at SS and FF
``sbd_top_FF.lib``
======================== =====================================================

Times are in ps and loads in fF. Each timing model is written in a session
with only its own corner loaded, so the FF model carries the fast corner's
clock-to-output. The models are written without the input driver, so that
the SoC's own drivers are timed against them, and they carry neither the
block's clock uncertainty nor its derates, which the SoC's constraints supply.
The clock-to-output arcs include the block's clock insertion delay, and the
setup and hold arcs are taken against the clock port.

The SDC's reference register is chosen for both corners at once, while
sign-off chooses one at each corner, so a port path can differ from
sign-off's. In release 1.1's run ``make handoff`` read the views back as
follows, against the sign-off runs of the same databases:

=============================== =========== =========== =========== ===========
Figure                          A0 views    A0 sign-off B0 views    B0 sign-off
=============================== =========== =========== =========== ===========
Setup, func at SS               +43.98 ps   +44.3 ps    +43.98 ps   +47.1 ps
Hold, func at FF                +9.22 ps    +9.2 ps     +5.06 ps    +5.1 ps
FF clock-to-output against SS   at most 61% n/a         at most 61% n/a
=============================== =========== =========== =========== ===========

The worst setup path of both sign-offs is the same port path
(``rc_mi_ready`` to the enable of ``u_packer.u_output_fifo.entry[3].gate``).
B0's sign-off took a reference register whose clock arrives 2.8 ps earlier
than A0's, which gives that path 2.8 ps more. The views fix one reference
register for both revisions, and their +44.0 ps is the figure that holds
for both.

The readback times the netlist with its parasitics and each mode's SDC at
both corners, and checks every clocked output of the FF model against the
SS model, so a fast view that carries slow delays fails the build.

In the kit's sequential libraries the clock arc of the clock gate carries a
condition on its enables, and with it OpenSTA passes no clock through a gate
whose test enable is held at 1. Shift-mode timing with those libraries
therefore leaves every gated register unclocked. The hand-off reads run-time
copies without that condition (the line ``when : "(ENA) + (!ENA * SE)";``),
and the SoC's timing of shift mode needs the same.
