=========================
kemnay-sbd specification
=========================

The superblock decomposer sits in each decode core between the entropy
decoder and the 64x64 reconstruction pipeline. It takes one 128-bit mode-info
record per coded block, works out where the block lies, and cuts each inter
block into one fragment for every 64x64 unit it touches. Each fragment goes to
motion-compensation (MC) fetch as a 64-bit descriptor. The predicted samples
come back eight per cycle into a partial-prediction store. When all fragments
of a unit have returned, the unit is released in Z order and its records and
768 beats of samples are sent to reconstruction.

Formats, orders and port behaviour are given in *kemnay-sbd ports and
registers*. This document gives the structure behind them and derives its
sizes, margins and timing.

Data flow
=========

A record passes through these units in order. All run on ``clk`` except
``axi_regs``.

================ =============================================================
Unit             Function
================ =============================================================
``mi_in``        Port registers and skid buffer for mode info.
``walker``       Five-level partition stack (128 down to 8) with the forced
                 edge splits. It splits each block into parts (one per unit),
                 writes a record copy per part, marks each unit's last part and
                 parks parts of later units.
``cutter``       Reference origin and chroma area of each inter part, entry
                 allocation and descriptor push in one transfer.
``frag_queue``   128-deep descriptor FIFO on the 128x64 macro, with a register
                 head that bypasses the macro while it is empty.
``sequencer``    Tracking entries, free list, a count for each of four unit
                 ids, and the Z-order release decision.
``pred_write``   Return FIFO, tag lookup, beat address walk, word packing,
                 region buffers, the region hand-off check and the bank
                 writer.
``pred_store``   Eight 256x64 banks behind wrappers.
``drain``        Reads a released unit's 768 beats in output order.
``record_store`` Two 256x128 macros, one record list per unit slot.
``packer``       Reads a released unit's records and sends them.
``axi_regs``     AXI4-Lite registers, with status, counters and configuration
                 copies in ``clk`` registers beside them.
================ =============================================================

Every port is registered at the boundary and each ready output comes from a
register, so each input channel has a skid buffer. SRAMs, clock gates and
reset synchronisers sit behind the wrappers ``sram_256x64``, ``sram_256x128``,
``sram_128x64``, ``clock_gate`` and ``reset_sync``. The kit has no behavioural
model for ``fakeram7_128x64`` and its other models OR a write into the old
word, so the project keeps its own model of each macro.

The queue's macro is single-port, so a push and a pop take its port in
alternate cycles. That passes a descriptor every two cycles, more than the one
every three cycles that the hardest content needs.

Unit rate
---------

A unit holds 6,144 samples (64x64 luma with 32x32 Cb and Cr), which is 768
beats of eight samples. The drain sends one beat a cycle, so one unit every
768 cycles is its full rate and the sustained target. An 8K frame (7680x4320)
has 120 by 68 units, counting the bottom row that lies partly outside the
frame, and each is output whole. That is 8,160 units or 6.27 ms a frame
at 1.0 GHz, against 8.33 ms at 120 frames per second, so the rate leaves about
25% in hand.

The hardest content is a unit made wholly of 4x4 inter blocks. It needs 256
records, 256 descriptors and 768 returned beats (two luma granules and one
chroma quad pair per block). Both the return port and the drain then run at
one beat every cycle with no slack, so neither may lose a cycle at a unit
boundary, and the walker and cutter must sustain one block every three
cycles. The bench run ``test=workload`` measures 768.0 cycles a unit.

An inter record must reach ``frag_valid`` within 8 cycles of its handshake
when the walker holds no earlier record (the record before it was taken at
least 4 cycles earlier), the queue is empty, a tracking entry is free, the
record store has room for its copy, its first part lies in an admitted unit
whose earlier units have all had their last record taken, and ``frag_ready``
is high. These conditions are stated at the ports in *kemnay-sbd ports and
registers* (section Throughput and latency). We allocate one cycle to the
``mi`` port register, two to the walker, two to the cutter and one each to the
queue head and the ``frag_valid`` register, seven in all, and the RTL takes
five on an idle block. A record whose unit is not admitted waits for store
space, which is back-pressure.

Walker and parking
==================

Parts leave the walker in unit Z order. All parts of unit u go first, in
bitstream order, the last of them carrying the close mark, then unit u+1
follows. Unit u is admitted once unit u-2 has been released (units 0 and 1 are
admitted from reset). A part goes straight out only when its unit is the
current one and admitted and the park holds no part of that unit. Any other
part is parked, two parts deep. Once the current unit is admitted, its oldest
parked part leaves first, from whichever entry holds it.

Note that admission alone is not the test. In a 128x128 VERT_A superblock
whose unit 0 is intra, unit 2 is admitted before unit 1 closes, so a second
record (unit 2) that came after a gap would otherwise be issued first.

Only a 128x128 node whose blocks span units can deliver parts out of Z order.
The table below lists the non-split 128x128 partitions (HORZ_4 and VERT_4 are
not legal at 128) with blocks A, B and C in coding order.

=========== ============================ ================== =================
Partition   Blocks (units covered)       Parts in Z order   Out of coding
                                                            order
=========== ============================ ================== =================
NONE        A (0, 1, 2, 3)               A0 A1 A2 A3        no
HORZ        A (0, 1), B (2, 3)           A0 A1 B2 B3        no
VERT        A (0, 2), B (1, 3)           A0 B1 A2 B3        A2
HORZ_A      A (0), B (1), C (2, 3)       A0 B1 C2 C3        no
HORZ_B      A (0, 1), B (2), C (3)       A0 A1 B2 C3        no
VERT_A      A (0), B (2), C (1, 3)       A0 C1 B2 C3        B2
VERT_B      A (0, 2), B (1), C (3)       A0 B1 A2 C3        A2
=========== ============================ ================== =================

In the three VERT types one part must wait for a later record, which
completes the current unit. The worst case is VERT_A arriving while unit 1 is
not yet admitted. B2 and C1 are parked, C3 waits in the walker, and once unit
1 is admitted they leave as C1, B2 and C3. Two entries therefore cover all
cases. While the park is full the walker takes no new record, which holds
``mi_ready`` low.

Prediction store
================

Packing
-------

A slot has four 256x64 banks, which is 65,536 bits against 61,440 bits of
samples. A beat (80 bits) is split into a 64-bit main word holding the upper
eight bits of each sample and 16 bits of a side word holding the lower two.
Four beats share one side word.

=================== =========== ======================= ==================
Item                Words       Banks and addresses     Words per bank
=================== =========== ======================= ==================
Main words          768         4 banks, 0 to 191       192
Side words          192         4 banks, 192 to 239     48
Unused              64          4 banks, 240 to 255     16
=================== =========== ======================= ==================

Slot s uses banks 2j+s (j = 0 to 3), so the two slots interleave along the
strip. Beat b of a unit goes to bank column j = b mod 4. Its main word is at
address b/4 of bank 2j+s. The beats are grouped in blocks of 16 (m = b/16,
three blocks a region), and the four beats of block m that share column j also
share side word (m, j). That side word is stored in the next column, bank
2((j+1) mod 4)+s, at address 192+m, and beat b owns lane (b/4) mod 4 of it.
In luma a side word covers one granule column of four granule rows (4x8
samples). In chroma it covers one quad column of four quads.

As an example, take beat 34 of a unit in slot 1. It is a chroma beat of
region 0. Its main word goes to bank 5 (column 2) at address 8, and its
side bits go to lane 0 of side word (2, 2) in bank 7 at address 194.

Each beat is written as one whole main word and one whole side word, in two
different banks of its slot. The two words belong to neighbouring bank
columns, and each column has its own write queue (see Bank schedule), so they
can land in different cycles. Within a bank column every write lands in the
order in which its beats arrived. For example, when beat 0 of unit k+1 in
slot 0 arrives while the drain reads bank 0, its main word waits in the queue
of column 0, and its side word goes straight to bank 2 at address 192. The
macros have no write mask,
so the other three lanes of the side word come from a region buffer in
``pred_write``. There are two region buffers, each holding the 12 side words
of one (unit, region), replaced least recently used. A new buffer starts
without reading the bank, so lanes that no fragment has written are left
unspecified. Two buffers are enough because a region of one unit is never
revisited after two other regions. The closest case is a 32x32 node split
HORZ_4, whose 32x8 blocks visit regions r0, r1, r0, r1 and then r2, r3, r2,
r3 (VERT_4 does the same with r0 and r2, then r1 and r3).

Bank schedule
-------------

=============== ============= ============= =========== ==================
Stream          Main accesses Side accesses Per bank    Duty over 768
                a unit        a unit        a unit      cycles
=============== ============= ============= =========== ==================
Fill (writes)   768           768           384         50%
Drain (reads)   768           192           240         31%
=============== ============= ============= =========== ==================

The drain reads one main word a beat, rotating through its slot's four banks.
During each block of 16 beats it also reads the four side words of the next
block into a small buffer, each in a cycle in which the main read uses another
bank. In steady state unit k fills while unit k-1 drains in the other slot, so
the two streams meet only at a unit boundary. There the fill of unit k+1
starts while the drain of unit k-1 is still reading the same slot, and for
about 6 cycles they use the same banks. The drain has priority.

The drain's plan register ``plan_read`` holds the banks that the drain reads
in the next cycle and leaves ``drain`` as ``bank_read_next``. The writer
registers it as ``read_now`` at the same edge at which ``drain`` loads it into
its read enable ``rd_en``, and both registers reset to zero, so ``read_now``
equals ``rd_en`` in every cycle. The writer drives ``wr_en`` of a bank only in
a cycle in which ``read_now`` is low for that bank. ``pred_store`` drops a
write that meets a read of the same bank, and this one-cycle relation is what
keeps every write from being dropped. A copy taken from ``plan_read`` directly,
or one cycle later than ``rd_en``, would let a write meet a read.

With all-inter content MC fetch returns one beat a cycle with no slack, so a
write that waits for the drain costs the return stream a cycle, 2 cycles a
unit in all. The ``bank_writer`` stage of ``pred_write`` therefore holds a
write whose bank the drain reads in that cycle in a queue of its bank column,
three entries deep. Each column writes its oldest queued word first, so writes
to one address keep their order, and the FIFO head waits only when a column
queue or the four-deep retire queue is full. A fragment's retire leaves only
when every older queued write has been written, because the release that
follows lets the drain read those words.

Note that the hold never changes what the ports show. A write of unit u is
queued only behind reads of unit u-2 in the same slot, and those end at least
768 cycles before the drain reaches unit u. We keep the hold so that the store
does not depend on that margin. The testbench's retire order check watches it
on the writer's own signals.

Three entries are enough. In 16 cycles the drain reads at most 4 main words
and 1 side word in a column and the fill brings 8 writes to it, so a column is
busy for at most 13 of the 16 cycles and its queue empties again.

================================== ============= ============= =============
Cycles a unit                      Head waits    Queues of 2   Queues of 3
================================== ============= ============= =============
All-4x4 stream of ``test=review``  770           not run       768.0
``test=workload``                  768.6         768.1         768.0
================================== ============= ============= =============

The first store scheme spread consecutive main words over all eight banks and
merged side words by read-modify-write. We use the column scheme instead,
because there the fill and the drain would contend for every bank, the merge
reads would add a third stream and a write buffer would have to forward its
words to the drain.

Region hand-off
---------------

Unit n uses slot n mod 2 in both stores. A slot is divided into sixteen
regions of 48 beats (a 16x16 luma area with its 8x8 Cb and Cr). A returned
beat of unit u in region r is written only after the drain of unit u-2 has
left region r. The drain publishes its position as the unit it is reading or
will read next and the first region not yet fully read. Once the last region
of unit u has been read, the position may show unit u with region 16 until
unit u+1 is released, and it must then move to unit u+1. Unit u+4 fills the
same slot and compares against unit u+2, so a position left on unit u would
read as two units ahead and let unit u+4 overwrite unit u+2. Unit u+4 cannot
be admitted before unit u+2 is released, which comes after unit u+1, so the
rule closes that case.

The check is applied at the head of the return FIFO, and ``pred_ready``
follows the FIFO's free space, so a held beat stops the stream without loss.
The FIFO is one entry deeper than the loop from its head back to the
``pred_ready`` register.

This hand-off is what keeps 768 cycles a unit. Let D(u) be the cycle at which
the drain of unit u starts. Unit u must be complete by D(u), which is
D(u-2) + 1,536 at full rate, and its fill needs 768 cycles of the return
stream. If the fill had to wait until the whole slot was empty, it could
start only at D(u-1) and would have no room at all for the latency from the
``pred`` pins to the bank write and from the release to the first drain read.
Each unit of all-4x4 content would then take 768 cycles plus that latency,
roughly 780 cycles. With the hand-off the fill can run one region (48 cycles)
behind the drain of unit u-2, which leaves 1,536 - 48 - 768 = 720 cycles of
slack for pipeline latency and for the uneven order in which fragments visit
regions.

Fragments leave in unit Z order and MC fetch returns them in order, so a held
beat of unit u+2 cannot stand in front of a beat of unit u+1.

Record store
------------

Macro s holds the records of slot s, one address per record (up to 256, every
4x4 block of a unit). A record write for unit u at index i waits until the
packer has read index i of unit u-2. The walker and the packer share the
macro's single port, and the packer has priority.

Records and beats leave on separate channels, and reconstruction may take
either ahead of the other, so the record channel can lag the sample channel.
The release hold below keeps both within one unit of the release. The
packer's queue of released units is four deep and the drain's is two deep.

Sequencer and tracking entries
==============================

Each tracking entry holds a valid bit, the unit id and the fragment geometry.
The cutter allocates an entry in the same transfer that pushes the
descriptor, and a unit's close mark takes effect in the update that counts its
last fragment (an intra last part sends a close-only update). A count falls
only when a fragment's last beat has been written. An update and a retire can
meet on one unit in one cycle, and both take effect. The head unit is released
when it is closed, its count is zero and the release hold allows it. Release
clears its state and moves the head on, so units are released strictly in Z
order. Up to four units are live, one draining, one waiting and two filling
when a unit has no inter blocks. The free-tag register is loaded from the
valid bits with the entry being allocated counted as taken, so fragments
allocated on consecutive cycles get different tags.

Release hold
------------

The sequencer releases unit n only once the drain has sent the last beat of
unit n-2 (``drain_done``) and the packer has read its last record
(``pack_done``). The store hand-off tests compare two-bit unit numbers, which
alias once the drain or the packer is more than one unit behind. Without the
hold, intra units are released as fast as they close, and unit n+4 can
overwrite unit n's samples while reconstruction holds them (``RELEASE_HOLD``).
In steady state unit n-2 has long finished, so the hold costs nothing.

Entry count
-----------

An entry is busy from its allocation at the cutter until the cutter can
allocate it again. With all-4x4 content a fragment is issued every 3 cycles,
so sustaining the rate needs at least (lifetime / 3) entries. The lifetime is
far more than MC fetch's 90-cycle round trip.

==================================================== ==========================
Step of one 4x4 fragment                             Cycles
==================================================== ==========================
Allocation and push to the ``frag_valid`` register   2
Acceptance by MC fetch (``frag_ready`` high)         0
Acceptance to first beat at the ``pred`` pins        90 (bound of MC fetch)
Second and third beats                               2
Pin register and return FIFO                         2
Tag lookup                                           1
Address walk, packing and hand-off check             2
Return bus stage and bank write                      2
Bank writer stage                                    1
Retire, entry freed and ``free_valid`` register      2
Lifetime                                             104
==================================================== ==========================

A lifetime of 104 cycles needs 35 entries, not the 31 that a 90-cycle round
trip alone suggests. A unit-level bench of the sequencer and the return path
on all-4x4 content gave 768 cycles a unit with 35 entries and 775 with 34.
With 32 the cutter would stall, and a unit would take about
256 x 104 / 32 = 832 cycles.

``SEQ_ENTRIES`` is therefore restricted to 40 to 96. The lower bound covers a
lifetime of 120 cycles, 16 more than the path above. The upper bound is the
specification's, and it keeps all allocated descriptors within the 128-deep
queue, so a push does not find the queue full and the tag fits seven bits.
Entries beyond the least count hold descriptors queued ahead of MC fetch, and
these absorb the uneven rate of the walker and cutter (close updates, parked
parts and frame starts).

A returned beat's tag is looked up once (``SEQ_ENTRIES`` to one, registered),
as the beat leaves the port register, and the result travels beside the beat
through the return FIFO. This is safe because an entry stays valid until its
last beat has been written.

The plan's value was 64. The first synthesis gave 51,008 cells at 64 entries
against the planned 50,000, and about 150 cells an entry, so the RTL default is
56 entries (49,804 cells). The counts at the other values tried are in the
run record *Cell count against SEQ_ENTRIES*.

Protocol model
==============

The unit protocol is checked in two Murphi models at the smallest size at
which requests collide. The message model follows records, parts, fragments
and beats from the walker to the drain and the packer, with the parking, both
store hand-offs and the independent output channels. The sequencer model
follows the sequencer's tables cycle by cycle, with only the stalls and
bypasses stated here (``upd_ready`` low without a free entry, an update and a
retire on one unit in one cycle). Both run in rumur without error. Their
checks, sizes, omissions and the trace of every rejected rule are given in
*Protocol models*, and each trace is a case of the bench run
``test=counterexamples``. The models forced five rules, all stated above: the
release hold (``RELEASE_HOLD``), the park's choice of the oldest part of the
current unit wherever it sits (``PARK_FIFO``), the wait of a new part behind a
parked part of its unit, the close-only update of an intra last part, and the
free-tag rule (``FREE_TAG_FROM_REGISTERS``).

Clocking
========

=========== ========== ===================================================
Clock       Period     Use
=========== ========== ===================================================
``clk``     1.0 ns     Core logic and all macros (``func``).
``axi_clk`` 2.0 ns     AXI4-Lite slave (``func``). It is ``clk`` divided by
                       two in the clock controller, with its rising edges
                       aligned to every other rising edge of ``clk``.
both        10 ns      Scan shift (``shift``, 100 MHz, ``scan_en`` = 1).
=========== ========== ===================================================

None of the clocks is asynchronous. The constraints create both clocks on their
ports with aligned edges and time all paths between them. From ``axi_clk`` to
``clk`` the setup window is 1,000 ps (the next ``clk`` edge), and from ``clk``
to ``axi_clk`` it is also 1,000 ps (a ``clk`` edge between two ``axi_clk``
edges). Hold between them is checked on the shared edge. The two ports may
arrive up to 10 ps apart at the block boundary, so 10 ps is added to the
setup and hold uncertainty between the two clocks in both revisions.

============================== ========= ========= =========
Uncertainty                    Setup     Hold A0   Hold B0
============================== ========= ========= =========
Within ``clk`` or ``axi_clk``  30 ps     5 ps      10 ps
Between the two clocks         40 ps     15 ps     20 ps
============================== ========= ========= =========

The configuration crosses into ``clk`` registers beside the AXI registers,
reloaded every cycle, and the walker keeps its own copy from a frame's first
record to its end, so no crossing path runs along the strip. Status bits and counters
stay in the ``clk`` domain, because a one-cycle core event can fall between two
``axi_clk`` edges, and are read over the same short path.

``clk`` enters at the west edge. The tree builder makes one tree for the
clock gates and the free registers, and a tree behind each of the 143 gates
that remain after synthesis, from LVT ``BUFx12`` buffers with the clock wires
estimated on M5. These steps then follow in the flow's own hook, before any
timing repair:

#. A gate whose few registers are spread along the strip gets leaf nets of
   its own up to 110 um across (the writer's beat registers), and their far
   pins reached 90 ps of clock slew at TT on the first full pass, against
   sign-off's 60 ps. Every leaf net whose registers span more than 45 um
   (half the perimeter of their box) is therefore cut in two along its
   longer side. The driver moves to the centre of one half and a copy of it
   on the same input net drives the other, so no register gains a stage.
   Release 1.0 put each half behind a new buffer instead, and those
   registers ended 45 to 50 ps later than their neighbours.
#. Every leaf driver moves to the centre of its sinks and is legalised and
   fixed there. On the third pass the beat clock's leaf drivers had been
   legalised about 60 um from their registers, in a channel between banks,
   and 50 clock pins missed the 60 ps at TT.
#. A tree buffer above the leaves that stands more than 20 um from the
   centre of the pins that it drives moves there, level by level, except
   the root buffers on the clock ports. Without this step a level-4 buffer
   stood 80 um from the leaf drivers that it fed, and their inputs reached
   129 ps at SS. Release 1.0 moved every such buffer, which lengthened the
   wire above each by a different amount, made the mean 60 ps later and
   spread the registers' arrivals from 113 to 182 ps at SS. A buffer with a
   single load is a repeater and keeps its place.
#. The tree builder's dummy loads (``clkload*``) go beside their drivers,
   and a tree buffer more than 80 um from its driver, on a net of four or
   more loads, gets a repeater halfway. Before this step a dummy load stood
   87 um from its driver and a leaf driver 103 um from its parent, at 72 and
   66 ps at TT.
#. The branches are then balanced in delay at SS against the mean of every
   register on ``clk``, on placement parasitics, in up to four rounds. A
   branch is a clock gate or a tree buffer that drives registers. Only
   changes that reach one group of registers alone are made: a group more
   than 15 ps late loses a buffer of the single-load chain above it (the
   tree builder's delay buffers), and an early gate or leaf buffer gets
   ``BUFx2`` delay buffers at its clock input. Moving whole
   branches onto other tree nets was tried first and diverged, because the
   load that a branch adds slows every branch already on that net.
   A far-load repeater is never bypassed. A late group below one loses the
   stage above the repeater instead, which moves onto the net that feeds
   its driver, and no change may leave a load that the far-load step would
   repeat. Bypassing the repeaters left ``clkbuf_leaf_11_clk`` 110 um from
   its driver, at 110.9 ps at SS at sign-off.
#. The ``axi_clk`` tree is small and sits at the west end, so its registers
   are clocked about 280 ps before the mean ``clk`` register at the slow
   corner. Buffers are added at the ``axi_clk`` root until its mean is
   58 ps before the ``clk`` mean at SS on placement parasitics, because
   registers of the two clocks exchange data at the crossings. The 58 ps
   are the difference that release 1.0 showed between the estimate and
   the routed, extracted layout: the long wires of the ``clk`` tree came
   out 72 ps faster at SS, the ``axi_clk`` chain of buffers 13 ps.
#. The SRAM clock pins are taken off the tree before it is built, because the
   tree builder would give the macros a tree of their own and clock them well
   before their registers. Each is then driven by a buffer 3 um outside its
   clock pin, the smallest whose edge at the pin is 30 ps or faster at SS
   (``BUFx12`` for every macro), with a repeater halfway where the nearest
   tree net is more than 40 um away. The buffer hangs on the free ``clk``
   tree net that lands the macro about 25 ps ahead of the mean clock of the
   registers that write it at the fast corner, where its 50 ps hold is
   judged. Each macro's own driver delay is then measured and the choice
   corrected, up to four times. On the third pass a single ``BUFx4``
   driving 25 fF clocked bank 7 40 ps after its write registers at FF, and
   hold failed there by 4.5 ps.
#. A tree buffer can become a leaf driver after the leaf step, when the
   balance step hangs a gate on the net above a bypassed buffer or an SRAM
   driver leaves its net. One that stands more than 15 um from its sinks'
   centre then goes there and is fixed as well.
#. The constraints are read again with the tree built, so that every port
   budget counts from the registers' real mean clock arrival. The timing
   repair that follows, and the one after global route, aim at 50 ps of
   setup slack on placement and global-route parasitics, against 10 ps in
   the placement stage. The worst paths end at the enables of the output
   FIFOs' clock gates, which take ``rc_px_ready``, ``rc_mi_ready`` and
   ``frag_ready`` and are clocked 70 to 130 ps before the ``clk`` mean,
   a whole gated subtree ahead of their registers. On tree D the drain's
   worst enable read +47.4 ps at global route and +5.4 ps at sign-off.

After repair the hook prints, for every macro at both corners, its clock
arrival against the mean arrival at the registers that write it and that
read it, and stops the stage when a macro is clocked after its write
registers. It also reports the worst clock-pin slew at TT and SS and the
worst slew of every port group at SS (``4_slew.rpt``), and the global-route
stage does the same on its parasitics (``5_1_slew.rpt``) and stops when a
clock pin is over 100 ps at SS, since the tree is frozen from the detailed
route on. The own check ``make clock-slew-REVISION`` judges every clock
pin of a revision's final database against 100 ps at SS on its sign-off
parasitics, because A0's sign-off judges clock nets at its 150 ps data limit. Both stages also
write a clock report at SS, TT and FF (``4_clock_*.rpt`` and
``5_1_clock_*.rpt``), one openroad session a corner: both clocks' mean
insertion delay, the spread of every register on ``clk``, the port
registers by branch against the ``clk`` mean, every clock gate with port
registers, and the SRAM arrival table. Port registers are those that a
data or scan data port reaches or is reached from, and the arrivals are
taken as sign-off takes them, so that on release 1.0's signed-off database
the report reads sign-off's port skew on the same register.
``make clock-report`` writes the same report for a routed database on
extracted parasitics.

The flow's own copy of the constraints then gets two margins for the gap
between its parasitics and sign-off's, which the sign-off constraints do not
carry. Paths between the two clocks get 30 ps more hold uncertainty, because
sign-off found them at least 21.7 ps worse than the flow did on the first
pass. Outputs get a 60 ps slew limit, because ``rc_mi_data[93]``, 110 um
from its driver, met the flow's 100 ps and reached 208 ps at sign-off.

Clock nets have a maximum transition of 100 ps.

Resets
======

``rst_n`` and ``axi_rst_n`` are each synchronised to their own clock by
``reset_sync``, which has three flops. Two form the synchroniser, set
asynchronously by the raw reset and released synchronously, and the first
of them feeds nothing but the second. A third, plain flop samples the second
stage and drives ``rst``, which resets the logic. ``rst_ready``, which resets
the ready registers, is the OR of the second stage and ``rst``. It is
therefore asserted one edge before ``rst``, so a ready is already low at the
edge at which the logic behind it is cleared, and it is released on the same
edge as ``rst``. ``reset_sync`` has no test bypass. Flops that need a reset
take it synchronously, because the kit has no scan flop with an asynchronous
reset.

MC fetch, reconstruction and the entropy decoder share ``rst_n``, so no return
for an earlier request arrives after a core reset and the first record after
it opens a frame. What each reset alone does at the ports is given in
*kemnay-sbd ports and registers* (section Resets).

Both resets are asynchronous to the block and reach only the synchronisers,
so instead of a clocked check they get a bound of 500 ps from the pin to the
synchroniser flops. The bound counts from the ideal clock edge, since the
registers' mean arrival, from which the port budgets count, is itself about
500 ps at the slow corner.

Registers
=========

``axi_regs`` holds CTRL and FRAME_SIZE on ``axi_clk``. STATUS and the three
event counters sit beside it on ``clk`` and are read over the timed path
between the two clocks. The registers as software sees them are listed in
*kemnay-sbd ports and registers* (section Registers).

Cycles in this section are ``clk`` cycles, and an access's handshake is
edge 0, which is always an ``axi_clk`` edge too. A write registers its word
address and data at its handshake. At edge 2, the next ``axi_clk`` edge, the
addressed register takes the data and the response is loaded. No write is
taken until that response has been taken, so the registered address holds
until then. A read registers its word address at its handshake and loads
``rdata`` at edge 2, so it returns a ``clk`` register as it stands after
edge 1.

Error counters
--------------

BAD_TAGS and RECORD_ERRORS count error events and stop at 0xFFFF_FFFF. The
events are defined at the ports:

* A bad beat is a beat handshaken on ``pred`` whose tag is ``SEQ_ENTRIES`` or
  more, or names an entry with no fragment outstanding.
* An invalid record is a record handshaken on ``mi`` that carries an invalid
  code, a code not legal at its level or a code not allowed at the frame edge.
  Each such code counts once, on consecutive edges.

An event passes through the block's pipeline and a register beside its
counter, and on an idle block the counter takes it at a fixed edge after the
handshake. Idle means that no fragment is outstanding and, for a record, that
it is the first record of a frame and the frame before it has been sent.

=============== =============== =========================================
Event           Counter         Counted at
=============== =============== =========================================
Bad beat        BAD_TAGS        edge 6 after its ``pred`` handshake
Invalid record  RECORD_ERRORS   edge 4 after its ``mi`` handshake
=============== =============== =========================================

Under traffic an event can reach its counter later, but not earlier. Each
counter has its own clock gate, whose enable is the event or the counter's
reset term. That term is ``rst`` in A0 and B0, and in B1 it also carries the
clear below.

Counter clear
-------------

In B1 a write to BAD_TAGS (0x010) or RECORD_ERRORS (0x014) clears that
counter and answers OKAY. Its data and strobes are ignored, and the other
counter is not touched. The two words differ only in bit 0 of the word
address, so one compare of bits [9:1] (``write_clear_hit``) decodes both and
bit 0 chooses the counter. At edge 2, where another register would take its
data, ``counter_clear`` rises for one ``axi_clk`` cycle. While it is high the
counter's reset term (``bad_tags_reset`` or ``record_errors_reset``) is high.
The term replaces ``rst`` at the counter's synchronous reset and in its gate's
enable, so the counter is cleared at edges 3 and 4 whether an event arrives or
not. An increment due at either edge is lost, because the reset wins.

For a clear handshaken at edge 0, an event near it ends up as follows. "In the
old value" means that a read handshaken together with the clear includes it.

============== ================ ==============================================
Bad beat at    Invalid record   Outcome
               at
============== ================ ==============================================
-5 or earlier  -3 or earlier    In the old value, then cleared
-4             -2               Counted at edge 2 and cleared, so lost
-3 or -2       -1 or 0          Lost at the clear (edge 3 or 4)
-1 or later    1 or later       Counted after the clear (edge 5 on)
============== ================ ==============================================

A read handshaken together with the clear returns the old value, with the
events counted up to edge 1. A read handshaken at edge 2, the next
``axi_clk`` edge, is the first to return 0, and it always returns exactly 0,
because the counter is cleared at edge 3 and an event due there is lost. A read
at edge 4 or later returns the events counted from edge 5 up to one edge after
its own handshake. The clear's response is taken at edge 4 at the earliest,
and a read offered after that never returns the old value.

For example, let BAD_TAGS hold 7 and bad beats be handshaken at -6 and -1. A
read handshaken with the clear returns 8, a read at edge 2 returns 0, and a
read from edge 4 on returns 1.

A driver that reads and clears a counter in one cycle therefore loses the
events of three cycles (bad beats at -4 to -2, invalid records at -2 to 0),
and one that reads earlier loses everything between its read and edge 4. A
saturated counter is cleared in the same way, since the reset term overrides
the hold at 0xFFFF_FFFF. B1's bench run ``test=clear`` puts a bad beat in
each cycle from -7 to 1 and an invalid record in each cycle from -5 to 3,
with the read at edge 0, and repeats some of them with the read at edge 2
(*kemnay-sbd testbench*, section Revision B1).

``counter_clear`` is reset by the AXI reset, like ``write_pending``. A clear
handshaken at the ``axi_clk`` edge just before the reset edge is therefore
dropped. ``counter_clear`` never rises, the counter keeps its value and goes on
counting, and no response follows, as for any write taken there. A clear
handshaken two ``axi_clk`` edges or more before the reset edge takes full
effect. In the closest case the counter is cleared at edges 3 and 4, the
second being the reset edge, and the OKAY presented before the reset edge can
be taken at it. A core reset clears both counters in every revision.

Clock gating
============

``clock_gate`` is a latch-based gate in the RTL, and synthesis maps it to the
kit's ICG cell (``ICGx1_ASAP7_75t_L``). Its test enable is ``scan_en``. The
wrapper does not see the reset, so every caller ORs its domain's synchronised
reset into the enable. Otherwise a synchronous reset would not reach a
register whose gate is shut, such as an event counter.

The RTL has 153 gates: 64 on the sequencer entries, 24 on the region buffer
words, 9 on the return FIFO entries and the ``pred`` data register, 13 in the
bank writer, 10 in the front end (``mi_in``, walker, cutter and queue), 12 in
the drain, 7 in the packer, 9 on the store write data and 5 in the AXI
registers and counters.

Test
====

The block has full scan in 12 chains, stitched by placement after global
placement and balanced to within 10% in length. A chain does not pass from one
clock to the other without a lockup latch. The kit's scan flop has only an
inverting output, so the chains invert. In ``shift`` both clocks run at
100 MHz and ``scan_en`` is held at 1 by case analysis. In ``func`` it is held
at 0. The RTL ties ``scan_in`` off and drives ``scan_out`` low until scan
insertion.

Every flop is on a chain except the four flops of the two reset
synchronisers that are set asynchronously by the raw reset (the first and the
ready stage of each ``reset_sync``) and the 12 spare flops. The kit has no
scan flop with an asynchronous set or reset, so the synchroniser flops stay
plain flops. The spare flops are plain flops on purpose (section *Spare
cells*), so the stitch, which takes only scan flops, leaves them out. The
third stage of each synchroniser is a scan flop. No chain ends on a
synchroniser's first stage. The scan shift simulation and the floorplan
check count the spare flops and fail if one is on a chain.

The chains are first stitched before the clock tree exists, so consecutive
flops of a chain often hang on different branches of the tree, and those
shift paths need hold buffers (5,346 of the 7,326 after the tree in the first
full pass). Once the tree is built, each single-clock segment of a chain is
therefore stitched again by clock leaf: the flops of one leaf net stay
together in their old order, and the next leaf is the one with the lowest
cost, counted as the distance to it plus 5 um for every tree stage that the
two leaves do not share. Members, lengths, the end buffers and the lockup
latch stay as they were. This cuts the changes of leaf along the chains from
7,861 to 2,331 and roughly doubles the scan wire (19.9 to 41.6 mm).

Timing budgets
==============

The paths below set the clock and are planned in the RTL from the start. The
figures are at SS, 0.63 V and 100 C, and are estimates until the first placed
timing. Wires use the kit's M5 RC (about 19 ohm/um and 0.17 fF/um). Any
figure that includes an SRAM rests on the macros' typical-only view and stays
an estimate after sign-off. The 10% derate covers both the macros' arcs
(clock to ``rd_out``) and their own setup and hold checks at the inputs, so
the view's 50 ps hold at ``wd_in`` and ``addr_in`` is met as 55 ps.

============== ============================================= ======== ========
Path           Contents                                      Needed   Allowed
============== ============================================= ======== ========
Drain          SRAM clock-to-output (218 ps, 240 derated),   460 ps   995 ps
               170 um of wire with two repeaters (110),
               8:1 AND-OR mux with one-hot registered
               selects (90), output register setup (20)
Tag lookup     Tag register (70), fan-out to 20 bits of      470 ps   970 ps
               every entry (120), six or seven 2:1 mux
               levels (260), setup (20)
Count and      Count register (70), head select and zero     350 ps   970 ps
release        test (160), release and clear (90), setup
               (20), with the 9-bit increment and decrement
               in parallel
Return bus     Each leg: register (70), up to 170 um of      230 ps   945 ps
               wire (110), SRAM input setup (50) on the
               last leg
Crossings      Local path between the crossing registers     150 ps   960 ps
               at the west end
============== ============================================= ======== ========

The allowed figure is 1,000 ps less the 30 ps setup uncertainty. The drain
gains 25 ps from the early SRAM clock and the last leg into a bank loses 25 ps
to it. The crossings carry the 40 ps uncertainty between the two clocks. The
return bus is registered at the ``pred`` pins and once more in each half of
the strip. The drain's output register sits at the middle of the bank row, so
its farthest bank is well within half the strip, and the 170 um leaves room
for detours around the macro channels.

The port budgets are the specification's and are listed in the *kemnay-sbd
integration notes*. A port register placed at its pin leaves at least 520 ps
of the ``clk`` cycle for the path between the pin and the register.

Hold is repaired in the A0 flow to B0's 10 ps plus the flow's gap to sign-off,
and data slew to 100 ps, while A0's constraints state A0's figures. The
941 SRAM input pins would otherwise need 450 to 950 hold buffers in B0, up to
1.9% of instances before any scan path, against B0's limit of 3%.

SLVT is used only where a path needs it, under 28% of cells. Hold buffers stay
under 8% of cell area.

ECO on the routed database
--------------------------

The flow repairs on estimated and then global-route parasitics, which on the
first full pass put long port nets and the paths between the two trees well
off sign-off's figures. The routed database therefore gets one ECO round
(``make eco``, a flow variant of its own), and sign-off reads its result.
The round extracts the layout with the kit's extraction rules and the via
resistances that the technology LEF leaves out, in an openroad session of
its own, because the extractor rewrites the wires of the database that it
reads. On those parasitics it repairs data slew, hold with the flow's
margins (both modes at once) and setup with 25 ps to spare. The block
keeps 20 ps of setup at sign-off in A0 and 15 ps in B0, whose hold buffers
cost setup and whose own round repairs only to zero.

The clock tree is no longer edited after routing, so the port-register skew
is set by the tree stage alone. Every clock net and every tree buffer is
dont_touch, and every sequential cell and clock gate is dont_use, because
the legaliser moves a resized cell and the tree's sinks would then move
with it. The clock gates themselves are not dont_touch, because the resizer
stops with an error rather than put a buffer in front of a pin of a
dont_touch cell, and the gates' enables and scan enables need such buffers.
The repairs can therefore buffer the data pins of registers, macros and
clock gates. After the repairs and the legalisation the round compares the
pins of every clock net, the master, place and orientation of every clock
cell and macro, and every pin shape with the routed database, and stops on
any difference. Sign-off's frozen check holds the clock tree, the logic,
the pins, their order and the outline to the same database, with no
exception.

Only the new and resized cells are legalised, every other cell stays
locked, and only the nets whose pins changed or moved are routed again, in
one detailed route. The router can still redraw a clock net's wires beside
a new wire, although its cells and sinks stay as they were. The round
counts those nets and prints the first 20, and the timing after the round
judges them.

The router can stop a few minutes into that route with DRT-1231, a pin
without an access point, on a net that the round did not change: a new
cell beside the pin and the kept wires of the pin's own net leave the pin
no access that the router accepts. In one round with 199 new cells it
stopped so on a drain register's D pin. A second
``detailed_route`` in the same session does not start clean (it began with
the first route's 93 violations and kept them through 57 iterations), so
the round lists the pin and stops, and ``make eco`` (and ``make b0``) runs
the round again in a new session, at most four times
(``flow/eco/eco_route.tcl``). The repairs repeat exactly, and the new round
destroys the wires of each listed pin's net as well and routes them with
the changed nets. A pin listed twice frees every net of its cell; a pin
listed three times, any other error, or a pin that the database does not
hold stops the stage. The log of each stopped round is kept as
``6_0_eco_stopN.log``.

Every net keeps its guides, and the non-default rules come off the
unchanged nets for the detailed route and go back on after it. Without
this the router read the plain-width stubs at a clock root's pins as
spacing violations, ripped the root up and could not route it again, which
ended the third pass's rounds at about 805,000 violations. The router still
visits the whole die in its first two iterations, so a round costs two
whole-die passes (16 minutes on twelve threads) however small it is.

Floorplan
=========

Core size
---------

========================= ============ ========================================
Item                      Area (um2)   Basis
========================= ============ ========================================
8 x ``fakeram_256x64``    5,618        16.72 x 42 um each
2 x ``fakeram_256x128``   2,809        16.72 x 84 um each
1 x ``fakeram7_128x64``   361          16.72 x 21.6 um
Macros                    8,788
Cells (estimate)          6,500        until the first synthesis
Core at 52%               29,400       (cells + macros) / 0.52
========================= ============ ========================================

With a 4:1 core the height is H = sqrt((A + 8,788) / 2.08) for a cell area A.
At 6,500 um2 of cells this gives a core of about 343 by 86 um (318 rows of
0.27 um). The first synthesis sets A, and the core follows from this formula
with the same 52% and 4:1.

The frozen netlist with its scan flops has 7,368 um2 of cells, which gives a
core of 356.62 by 87.21 um and a die of 359.32 by 89.91 um (32,306 um2, 4.00:1)
with a 1.35 um margin on every side. That outline went to the neighbours with
the pin orders, so it is a setting of the flow from then on. A later netlist
keeps it as long as it fills the core to within a point of 52%, and the
floorplan stops otherwise. The netlist with the spare plan's ID tie cells has
7,385 um2 of cells and fills it to 52.0%.

The two record macros stand upright (R0), side by side against the east edge
of the core. The kit puts every pin of the macro on its west edge on M4, and
M4 runs east to west, so the router reaches each pin along its own track
through the kit's own abstract. Turned by 90 degrees, the pins would lie on a
horizontal edge, where a via from M5 onto a pin overlaps the abstract's M4
obstruction and the router reaches no pin (DRT-0073). The western macro's pins
face the walker and packer. The eastern macro's pins face a 10 um channel
between the two macros, and its nets cross the western macro on M5 and M6,
above the macro's own M1 to M4. The pair takes 43.4 um of the strip, about
40 um less than the turned stack that the first floorplan used.

An upright record macro is 84 um high in a core of 87.21 um. Its pins sit on
M4 tracks only when its origin lies on the 2.16 um grid of the rows and the
M4 tracks (the banks and the queue use the same grid), and the grid point
nearest mid-height puts it at y = 2.16 um. That leaves 0.81 um (three rows)
to the south edge of the core and 2.40 um to the north edge. Both strips are
narrower than the 2 um row keep-out on the south side and barely wider on the
north side, so no cells are placed there, and they only carry the M1 and M2
rails and wires that pass the macro. The core must stay at least 84 um high,
so the outline rule for the record macros is a core height of 84 um or more,
which the frozen netlist meets at 52% with 3.2 um to spare.

Placement
---------

From west to east the strip holds the AXI registers with the crossings, status
and reset synchronisers, the bank row (174 um), the fragment queue, the
walker, cutter, sequencer and packer, and the record macros (43.4 um). The
bank row is centred in what the queue and the record macros leave, which is
about 61 um on each side.

Bank pair j holds banks 2j and 2j+1, the same column of both slots, with j = 0
in the west. The kit puts all macro pins on the left edge, so each pair is
placed MY beside R0 and shares one pin channel. The banks are 42 um high,
which leaves a band of about 22 um on each side. The north band carries the
return bus from the ``pred`` pins to all eight banks, and ``pred_write`` sits
under those pins. The south band carries the drain bus to the output register
and the ``rc`` pins at the middle of the bank row. The fragment queue (21.6 um
plus halos) does not fit the north band and would cut the return bus there, so
it stands east of the bank row. All macros have 2 um halos.

The ``mi``, ``frag`` and ``pred`` pins are on the north edge and the ``rc_mi``
and ``rc_px`` pins on the south edge, each interface over the registers that
drive or take it. The flow places the cells once without these pins, takes
the mean x of each interface's port registers, and centres its pins there in
bit order, ten M5 tracks (0.48 um) apart, pushing neighbouring interfaces
apart where they would overlap. So ``rc_px`` lies under the drain's output
register and ``rc_mi`` under the packer's record side, next to the record
macros. Each port buffer is then moved to its pin, so the long part of any
port path is a net between two cells, which the flow's repair buffers. The
AXI, clock, reset and scan pins are on the west edge in a fixed order. The
pin table is in the *kemnay-sbd integration notes*. Signals are routed on M1
to M7.

Power grid
==========

The grid has M1 and M2 follow-pin rails on each row and M5 and M6 straps over
the whole core. Every macro stands upright with horizontal M4 rails,
which the vertical M5 straps join. Vertical M7 straps, 0.544 um wide, a VDD and a VSS strap 0.32 um apart
every 10.8 um, carry the block's supply pins. Signals also use M7, so the grid stops
there.

The SoC's grid passes over the block on M8 with each rail every 21.6 um and
drops onto every M7 strap of its net that it crosses. Sign-off feeds each
rail at exactly those crossings (132 points a rail, ``signoff/sbd_power.toml``,
generated from the floorplan database by ``make power-sources``), so that the
drop includes the M7 straps and everything below them. The SoC's own drop
down to M8 comes on top and is the SoC's share.

The drop is analysed with all macros active at their stated power, which is
36 mW in all (8 banks at 3 mW, 2 record macros at 5 mW and the queue at
2 mW), with the cells' power taken from the sustained workload's activity.
The 3% is the block's share, measured from those feed points. The macros have
a typical view only, so the drop at the macros is an estimate.

Spare cells
-----------

A0's base layers carry spare cells from placement on, so that a fix found
after the base masks are made can be done in metal. We do not know that
fix, so the spares are one general plan and are not sized for any known
change: groups of one recipe spread on a regular pitch over the whole
standard-cell area, denser in the control logic, about 1% of the placed
cells in all. A metal-only revision draws on the groups within reach of
the logic that it changes.

Recipe
~~~~~~

Every group has the cells below, all LVT. One tie cell ties every input of
the group low, and every output is left open. A group can therefore make a
small cone and its timing on its own: inverting and non-inverting gates of
two to four inputs, a 2:1 mux (``AO22x1`` with one inverter on the select,
since the kit has no mux cell), buffers of x4 and x6 for a wide net, and two
delay cells for hold.

==================== ===== ===============================================
Cell                 Count Use
==================== ===== ===============================================
``TIELOx1``          1     ties every input of the group
``INVx2``            2     inversion, mux select
``NAND2x1``          1
``NOR2x1``           1
``AND2x2``           1
``OR2x2``            1
``NAND3x1``          1
``NOR3x1``           1
``NAND4xp75``        1
``NOR4xp75``         1
``AOI21x1``          1
``OAI21x1``          1
``AO22x1``           1     mux, with one ``INVx2`` on the select
``XOR2x1``           1
``BUFx4``            1     a wide net
``BUFx6f``           1     a wide net
``HB1xp67``          1     hold delay
``HB3xp67``          1     hold delay
``DFFHQNx1``         2     control-logic groups at mid-height only
==================== ===== ===============================================

A group is 19 cells and 2.17 um2, and 21 cells and 2.76 um2 with its two
flops. Its cells are named ``spare_gNN_ROLE`` (for example
``spare_g07_nand2``, ``spare_g02_flop0``), so scripts find them by query.

Places and count
~~~~~~~~~~~~~~~~

The groups stand on a lattice. The core is cut across into three heights at
1/6, 1/2 and 5/6 of the core height (15.9, 45.0 and 74.0 um). Along the
strip, the two control ends get columns at most 20 um apart and the bank
row at most 30 um apart. The west end (AXI registers, crossings, status and
reset synchronisers) has three columns and the east end between the bank
row and the record macros (queue, walker, cutter, sequencer, packer) has
four. Along the bank row there are six columns, each with a group in the
north band (return path) and one in the south band (drain), since the
middle height lies on the banks. A lattice point on a macro or its 2 um
halo is dropped (the bank row's middle points and one on the fragment
queue), and the strip beside the record macros takes no cells.

=========================== ======= ======= ====== =============
Region                      Columns Heights Groups Spare flops
=========================== ======= ======= ====== =============
West end, control           3       3       9      2 on ``axi_clk``, 4 on ``clk``
Bank row, datapath          6       2       12     none
East end, control           4       3       11     6 on ``clk``
Whole strip                                 32     12
=========================== ======= ======= ====== =============

This gives 32 groups, 620 cells (12 of them flops) and 73.0 um2. A0 places
60,428 cells with the spares, so they are 1.03% of the placed cells and
0.85% of the cell area (8,592 um2). Every row site outside the record macros' strip is
at most 31.8 um from the centre of a group, measured along x plus y. The
farthest such site is on the north edge of the core above the bank row,
between two columns. Each group is packed into four rows, about 3.5 um wide, so a
cone taken from one group stays within a few microns.

Example: B1 needs a 10-input decode, one ``axi_clk`` flop, two reset-or-clear
nets of 33 loads each, one AND term and hold delay on the ``axi_clk`` to
``clk`` path. The nine west groups lie within 60 um of the register block
and hold 9 of each gate, 18 wide buffers, 18 delay cells and the two
``axi_clk`` flops, so B1 draws on a small part of what is within reach.

Hot spots
~~~~~~~~~

A group must not add pins where the router already has trouble. The
lattice is judged against the global placement in windows of 10 um. A
window is hot when its cell area is over 55% of its free area, when it has
more than 13 signal pins per um2, or when it is one of the windows listed
in the flow's settings (``SBD_SPARE_ROUTER_HOT``). Those are the 19
windows, of 239 on the 10 um grid from the core's lower left corner, that
kept more than 17 violations (the top tenth) after the first two
iterations of a trial route of A0's placement. Global placement spreads
cells evenly (median 0.475 and 99th percentile 0.523 of cell area, median
11.8 and 99th percentile 13.7 pins per um2), and the router's violations
followed neither density closely (correlation 0.5 with either), so the
trial route is the map that counts. Most of the listed windows lie in the
column west of the first bank pair, where bank 0's pins meet the AXI and
crossing logic, and in the south band along the bank row, which carries
the drain bus. A group
on a hot window, or within 2.5 um of a listed one, moves to the nearest
point that is not hot, at most a third of its column pitch away. In A0 seven
groups moved 3.7 to 8 um for this reason. The run record *Spare cells in
A0* gives the trial route on the final placement.

Flops
~~~~~

Spare flops are plain flops (``DFFHQNx1``, D tied low, QN open) in the
control-logic groups at mid-height only, so they stay away from the north
and south pin bands. Each group's pair is clocked from the port of the
logic around it (the clock behind most of its 16 nearest scan flops), and
the group nearest the centre of the ``axi_clk`` flops takes ``axi_clk``.
The flops are not dont_touch, so the tree builder clocks them like any
other register.

A spare flop must not share a leaf net with a port register, because its
load moves that register against the port budget, whose margin is small.
A flop group therefore keeps 8 um from every ungated port register of its
clock at placement (in A0 three flop groups moved 1 to 6.7 um for this). The tree builder clusters sinks over a wider area than
that, so the tree stage, right after the builder, moves every spare flop
that still lands on a leaf with a port register to the ungated leaf net of
its clock whose nearest sink is closest, and the later leaf steps place
that leaf's driver with the spare among its sinks. In A0 six flops moved
this way, the two ``axi_clk`` flops to a leaf whose nearest sink is about
10 um away and four ``clk`` flops to leaves whose nearest sink is 21 to
32 um away.

Protection
~~~~~~~~~~

Every spare cell is placed and fixed (FIRM) by the global-placement hook,
on a legal site clear of taps, macros with their halos and blockages, so
detailed placement, the tree stage, the repairs and the ECO legaliser never
move one. The gates and tie cells are dont_touch, so no repair resizes or
removes them. The tie nets are left free, because a metal-only change must
connect pins to them and OpenDB refuses a connection to a dont_touch net.
The flops are free, but no step changes them: on a trial placement the
resizer's design repair, the tree builder and the tree stage's timing repair
left every unloaded spare flop in place, unresized, so nothing is added
after the tree is built. The ECO stages keep every sequential cell
dont_use, which holds the flops' size there too.

The unloaded ID tie cell of each revision bit is moved beside its loaded
partner in the same row, and both are fixed, so that a revision finds each
pair where the placement stage left it.

The ID tie cells are dont_touch from the floorplan on, before the grid
joins any cell, and ``global_connect`` skips dont_touch cells. The spare
hook therefore frees the tie cells and the spare gates for its own
``global_connect`` and sets dont_touch again afterwards, and A0's ECO stage
does the same for every dont_touch cell before its last ``global_connect``.

``make check-spares`` compares, for every spare cell and the 16 ID tie
cells, the name, master, place, orientation and placement status in each
database from ``3_place.odb`` to the final one, of the base flow, the ECO
stage, B0 and B1, with ``3_place.odb``. It fails on any change, on a missing
or added spare, when the placement stage's database is missing or no later
one is found, and when an ID pair has other than one load between its two
cells. It is one of the own checks that ``make signoff`` runs
(``spare_cells`` in ``signoff/pending``).

Revisions
=========

A0 is the flow's result. B0 is an ECO script on A0's routed database that
repairs hold and data slew to B0's tighter figures and keeps A0's RTL. B1 is
a metal-only revision of B0, made on B0's routed database from spare cells
alone. Its function differs from A0's and B0's in two places, the counter
clear (section Registers) and ID.

========================= ================ ================ ==================
Item                      A0               B0               B1
========================= ================ ================ ==================
RTL                       ``rtl/``         A0's             A0's with
                                                            ``eco/b1_rtl.patch``
ID                        0x5342_4401      0x5342_4401      0x5342_4402
Write to BAD_TAGS or      SLVERR, no       as A0            OKAY, clears the
RECORD_ERRORS             change                            counter
Made from                 the flow         A0's routed      B0's routed
                                           database         database, in metal
Hold uncertainty and      5 ps, 150 ps     10 ps, 100 ps    as B0
data slew
Sign-off                  ``sbd``          ``sbd_b0``       ``sbd_b1``
========================= ================ ================ ==================

Revision ID
-----------

The low byte of ID is the revision. Each of its bits comes from a tie cell of
its own (``tie_high`` or ``tie_low`` on ``TIEHIx1`` or ``TIELOx1``), with a
tie cell of the other value beside it and no load on that one
(``revision_tie`` in ``axi_regs``). All 16 are kept through synthesis and
held dont_touch from the floorplan, so that tie repair leaves one load on
each. A revision sets its ID by moving a bit's load to the other cell in
metal. B1 moves bits 0 and 1, so it reads 0x5342_4402. A0 and B0 share one
RTL and one ID, so the ID tells B1 apart from them and nothing more.

B1 ECO
------

B1's RTL and bench changes are patches applied to a copy, so that A0's and
B0's sources stay as they are. ``make b1-sources`` copies ``rtl/`` and
``tb/`` to ``build/b1`` and applies ``eco/b1_rtl.patch`` and
``eco/b1_tb.patch``, and B1's design file ``eco/b1_design.json`` names that
copy. ``signoff/sbd_b1.toml`` signs B1 off at B0's limits, and the netlist
that ``make b1-synth`` synthesises from the copy is the reference against
which equivalence proves B1's layout.

The RTL change is the decode ``write_clear_hit``, the register
``counter_clear``, the two reset terms at the counters and their gates, the
OKAY term of the write response, and BLOCK_ID, whose new low byte moves the
loads of two revision bits to the other tie cell. The netlist patch is made
by hand against B0's netlist from spare cells, and the mapping of each of its
cells onto a spare is given in B1's ECO script and its run record.

RTL freeze
==========

The RTL is frozen at commit a639193. The first full pass to GDS was made from
commit dea1331's RTL, and its sign-off crossings check found that the first
stage of each reset synchroniser fed two flops, which a639193 corrects. From
here on an RTL change needs a reason from a report, a review finding or a
failing test, and its commit message gives that reason.

At freeze the bench's eleven runs reach 100% of the RTL's lines and 99.2% of
its branches (``make coverage``). The five branches left are hold arms of
registers in ``axi_regs`` behind a clock gate that opens only with the same
condition or the reset, so with ``scan_en`` low the arm is never clocked. Two
of them, in the ``BAD_TAGS`` and ``RECORD_ERRORS`` counters, are also reached
at a saturated count, which takes 2^32 - 1 errors. No exclusion is set. CI
runs the coverage check from freeze on.

Implementation notes
====================

Yosys with the slang front end sizes the base of an indexed part-select such
as ``lanes[16*lane +: 16]`` too narrow, so in the netlist every write went to
lane 0 while RTL simulation was right. The RTL therefore selects lanes with
constant bases, one compare for each lane.
