=================================
kemnay-sbd ports and registers
=================================

The block takes mode-info records from the entropy decoder, sends fragment
descriptors to MC fetch, takes predicted samples back, and sends each 64x64
unit's records and samples to reconstruction. Everything here is seen at the
ports and the AXI4-Lite registers, and a testbench can be written from it
alone.

Ports
=====

``sbd_top`` has one parameter, ``SEQ_ENTRIES`` (tracking entries, 40 to 96,
default 56). Every input and output is registered at the boundary, and no path
runs combinationally from an input port to an output port.

================= ===== ====== =========== ====================================
Port              Dir   Width  Clock       Use
================= ===== ====== =========== ====================================
``clk``           in    1                  Core clock, 1.0 GHz
``axi_clk``       in    1                  ``clk`` / 2, rising with every other
                                           rising edge of ``clk``
``rst_n``         in    1      async       Core reset, active low
``axi_rst_n``     in    1      async       AXI reset, active low
``scan_en``       in    1                  Scan enable, 0 in functional mode
``scan_in``       in    12                 Scan chain inputs
``scan_out``      out   12                 Scan chain outputs
``mi_valid``      in    1      ``clk``     Mode-info record valid
``mi_ready``      out   1      ``clk``     Mode-info record ready
``mi_data``       in    128    ``clk``     Record
``frag_valid``    out   1      ``clk``     Descriptor valid
``frag_ready``    in    1      ``clk``     Descriptor ready
``frag_data``     out   64     ``clk``     Descriptor
``pred_valid``    in    1      ``clk``     Returned beat valid
``pred_ready``    out   1      ``clk``     Returned beat ready
``pred_tag``      in    7      ``clk``     Tag of the beat's descriptor
``pred_data``     in    80     ``clk``     Beat
``rc_mi_valid``   out   1      ``clk``     Output record valid
``rc_mi_ready``   in    1      ``clk``     Output record ready
``rc_mi_data``    out   128    ``clk``     Output record
``rc_mi_last``    out   1      ``clk``     Last record of a unit
``rc_px_valid``   out   1      ``clk``     Output beat valid
``rc_px_ready``   in    1      ``clk``     Output beat ready
``rc_px_data``    out   80     ``clk``     Beat
``rc_px_last``    out   1      ``clk``     Last (768th) beat of a unit
``s_axi_aw*``     both  14     ``axi_clk`` ``awvalid``, ``awaddr[11:0]`` in,
                                           ``awready`` out
``s_axi_w*``      both  38     ``axi_clk`` ``wvalid``, ``wdata[31:0]``,
                                           ``wstrb[3:0]`` in, ``wready`` out
``s_axi_b*``      both  4      ``axi_clk`` ``bvalid``, ``bresp[1:0]`` out,
                                           ``bready`` in
``s_axi_ar*``     both  14     ``axi_clk`` ``arvalid``, ``araddr[11:0]`` in,
                                           ``arready`` out
``s_axi_r*``      both  36     ``axi_clk`` ``rvalid``, ``rdata[31:0]``,
                                           ``rresp[1:0]`` out, ``rready`` in
================= ===== ====== =========== ====================================

A transfer takes place at a rising edge at which valid and ready are both 1.
Once raised, a valid is held with stable data until its transfer. The block
keeps this rule on its outputs and relies on it at its inputs. A unit starts
with the first transfer after reset or after a transfer with ``_last`` set, on
each output channel. ``rc_mi`` and ``rc_px`` are independent, and
reconstruction may take either ahead of the other. Either channel can run two
units ahead of the other, and ``rc_px`` further while records are read ahead
(see the release rule under Output records). A reconstruction that needs more
on one channel before it takes the other stops the block.

Mode-info records
=================

Records arrive one per coded block, in bitstream order.

========= ============= =======================================================
Bits      Field         Meaning
========= ============= =======================================================
3:0       part128       Partition of the 128x128 node holding the block
                        (ignored with 64x64 superblocks)
7:4       part64        Partition of the 64x64 node
11:8      part32        Partition of the 32x32 node
15:12     part16        Partition of the 16x16 node
19:16     part8         Partition of the 8x8 node
20        is_inter      1 for an inter block
23:21     ref_frame     Reference frame (1 to 7 for inter), passed through
39:24     mv_row        Motion vector rows, signed, 1/8 luma sample
55:40     mv_col        Motion vector columns, signed, 1/8 luma sample
127:56    payload       Other mode info, passed through unchanged
========= ============= =======================================================

Partition codes follow AV1.

==== ========= ===== ============== =====
Code Name      128   64, 32, 16     8
==== ========= ===== ============== =====
0    NONE      legal legal          legal
1    HORZ      legal legal          legal
2    VERT      legal legal          legal
3    SPLIT     legal legal          legal
4    HORZ_A    legal legal
5    HORZ_B    legal legal
6    VERT_A    legal legal
7    VERT_B    legal legal
8    HORZ_4          legal
9    VERT_4          legal
==== ========= ===== ============== =====

A blank entry means that the code is not legal at that level, and codes 10 to
15 are invalid. A node of size S at (0, 0) has these sub-blocks,
given as (x, y, w, h) in coding order.

========= ==================================================================
Partition Sub-blocks
========= ==================================================================
NONE      (0, 0, S, S)
HORZ      (0, 0, S, S/2), (0, S/2, S, S/2)
VERT      (0, 0, S/2, S), (S/2, 0, S/2, S)
SPLIT     Four child nodes of size S/2 in Z order (four 4x4 blocks at S = 8)
HORZ_A    (0, 0, S/2, S/2), (S/2, 0, S/2, S/2), (0, S/2, S, S/2)
HORZ_B    (0, 0, S, S/2), (0, S/2, S/2, S/2), (S/2, S/2, S/2, S/2)
VERT_A    (0, 0, S/2, S/2), (0, S/2, S/2, S/2), (S/2, 0, S/2, S)
VERT_B    (0, 0, S/2, S), (S/2, 0, S/2, S/2), (S/2, S/2, S/2, S/2)
HORZ_4    (0, i*S/4, S, S/4) for i = 0 to 3
VERT_4    (i*S/4, 0, S/4, S) for i = 0 to 3
========= ==================================================================

A level's field is read only from the record that opens a node at that level,
which is the first block coded inside the node. It is ignored in all other
records. Opening a SPLIT node opens its first in-frame child from the same
record, and so on down. For example, a 64x64 superblock coded SPLIT at 64,
SPLIT at 32 and NONE at 16 takes all three codes from its first record, and
the second record (the 16x16 block at (16, 0)) is read only at level 16.

Frames and edges
----------------

Superblocks (64 or 128, from CTRL) are coded in raster order over the frame.
The frame is W by H 8-sample units, from FRAME_SIZE. For a node of size S at
(x, y) in samples, hasRows is (y + S/2 < 8H) and hasCols is (x + S/2 < 8W).
An 8x8 node always lies wholly inside the frame.

=========== =========== ======================================================
hasRows     hasCols     Rule
=========== =========== ======================================================
1           1           The record's code is used.
0           1           The code must be HORZ or SPLIT. HORZ codes only its
                        top block.
1           0           The code must be VERT or SPLIT. VERT codes only its
                        left block.
0           0           SPLIT is forced and the field is ignored (no error).
=========== =========== ======================================================

A SPLIT child that starts outside the frame (x >= 8W or y >= 8H) has no
records. HORZ_4 and VERT_4 likewise code no block that starts outside the
frame, as in AV1. Only their fourth block can, and the node then has three
blocks. An invalid code, a code not legal at its level, or a code not allowed
at the edge is taken as SPLIT and counted in RECORD_ERRORS.

The frame ends with the last block of its last superblock, and the next record
opens a new frame at (0, 0). After a core reset the first record opens a
frame. This holds because the entropy decoder shares ``rst_n`` with the block.

Units and parts
===============

A unit is a 64x64 luma area aligned to 64, with its 32x32 Cb and Cr. Units are
sent in processing order: superblocks in raster order, and the four units of a
128x128 superblock in Z order. A unit wholly outside the frame is skipped. A
unit partly outside is sent whole (768 beats), and its samples outside the
frame are unspecified. The units that are sent are numbered in order from 0
after a core reset, across frames.

A part is the intersection of one block with one unit. Every part gives one
output record, and each part of an inter block gives one fragment. Positions
inside a unit are in 4-sample units: x0 and y0 from 0 to 15, and w and h from
1 to 16 (carried as w-1 and h-1).

Fragment descriptors
====================

Descriptors leave in the order in which their units are sent (unit Z order),
and within a unit in bitstream order.

======= ============== ========================================================
Bits    Field          Meaning
======= ============== ========================================================
6:0     tag            Tracking entry, returned on ``pred_tag``
9:7     ref_frame      From the record
27:10   ref_x          Signed, 1/8 luma sample: 8 x (frame x of the fragment's
                       origin) + mv_col
45:28   ref_y          Signed: 8 x (frame y of the fragment's origin) + mv_row
49:46   x0             Fragment origin in the unit, 4-sample units
53:50   y0
57:54   w_m1           Width - 1, 4-sample units
61:58   h_m1           Height - 1
62      chroma_group   1 for the whole sub-8x8 group's chroma area, 0 for the
                       fragment's own footprint
63      reserved       0
======= ============== ========================================================

ref_x and ref_y are taken modulo 2^18. They are exact for any motion vector
in frames up to 12,288 samples in each direction.

For example, a 16x16 inter block at frame position (80, 32) with mv_row = -12
and mv_col = 20 lies in the unit at (64, 0). Its descriptor has x0 = 4,
y0 = 8, w_m1 = 3, h_m1 = 3, ref_x = 660 and ref_y = 244.

Chroma area
-----------

Chroma is counted in 2x2 quads, at the same coordinates as 4-sample luma, so a
4x4 luma block owns one quad. A fragment's own footprint is its x0, y0, w and
h. The group area is x0 and y0 rounded down to even, with width max(w, 2) and
height max(h, 2).

A block of width or height 4 (4x4, 4x8, 8x4, 4x16 or 16x4) shares its chroma
with its neighbours. Its group is the 8x8 (for 4x4, 4x8 and 8x4), 8x16 (4x16)
or 16x8 (16x4) area aligned to that size. The group's chroma block is its last
block, which is in an odd 4-sample column for width 4, an odd 4-sample row for
height 4, and both for 4x4. Each inter descriptor carries its own footprint
(chroma_group = 0) except one case. When the chroma block is inter and an
earlier block of its group was intra, its descriptor has chroma_group = 1,
because AV1 then predicts the whole chroma area with its vector. Its beats
arrive after the pieces and replace them. When the chroma block is intra, the
chroma of the inter pieces is unspecified at the output.

Beats
=====

A beat carries eight 10-bit samples, sample i in bits [10i+9:10i].

* A luma beat is a 4x2 granule. Samples 0 to 3 are the top row from left to
  right and samples 4 to 7 the bottom row.
* A chroma beat is a 2x2 Cb quad in samples 0 to 3, in the order (0,0),
  (1,0), (0,1), (1,1), with the Cr quad at the same place in samples 4 to 7.

A unit has 16 regions, each a 16x16 luma area with the 8x8 Cb and Cr at the
same place (48 beats). Region r of column rx and row ry (0 to 3) is
morton(rx, ry): bit 0 of r is bit 0 of rx, bit 1 is bit 0 of ry, bit 2 is
bit 1 of rx and bit 3 is bit 1 of ry.

Output order
------------

The unit's beats leave on ``rc_px`` as b = 48r + k for r = 0 to 15.

* For k = 0 to 31 the beat is the luma granule at granule column gx = k mod 4
  and granule row gy = k / 4 of the region. It covers luma x from 16rx + 4gx
  to 16rx + 4gx + 3 and y from 16ry + 2gy to 16ry + 2gy + 1.
* For k = 32 to 47 the beat is the chroma quad at qx = (k - 32) mod 4 and
  qy = (k - 32) / 4. It covers the 2x2 chroma area at x = 8rx + 2qx and
  y = 8ry + 2qy in the unit's 32x32 chroma planes.

Return order
------------

MC fetch returns fragments in the order in which it accepted their
descriptors, and a fragment's beats are contiguous. Within a fragment the
beats go region by region, in Z order over the regions that its luma or
chroma area touches. In each region its luma granules come first, in output
order, then its chroma quads, in output order. A fragment has 2wh luma beats
and either wh chroma beats or the group area's quad count.

For example, an 8x8 fragment at x0 = 2, y0 = 0 (luma x 8 to 15, y 0 to 7) lies
in region 0. Its luma granules are gx 2 and 3 on gy 0 to 3, and its quads are
qx 2 and 3 on qy 0 and 1. It returns 12 beats, which are output beats 2, 3, 6,
7, 10, 11, 14, 15, 34, 35, 38 and 39 in that order. The 16x16 block of the
descriptor example fills region 9 and returns output beats 432 to 479.

MC fetch's first beat comes within 90 cycles of the descriptor's acceptance
while ``pred_ready`` is high, and the beats then follow at up to one a cycle.
A later first beat is allowed and only lowers the unit rate.

Output records
==============

For each unit in unit order the block sends one record per part, in bitstream
order. The output record is the input record with bits [19:0] replaced.

====== ============= ==========================================================
Bits   Field         Meaning
====== ============= ==========================================================
3:0    x0            Part origin in the unit, 4-sample units
7:4    y0
11:8   w_m1          Part width - 1
15:12  h_m1          Part height - 1
16     first         The part holds the block's top-left sample
17     frame_start   First part of the first unit of a frame
19:18                0
127:20               The input record's bits
====== ============= ==========================================================

``rc_mi_last`` marks the unit's last record. A unit's records and beats are
sent only once the unit is released. Unit u is released when all its
fragments have returned, all units before it have been released, the last
beat of unit u-2 has been sent and the last record of unit u-2 has been read
for sending (records are read for sending at most six ahead of ``rc_mi``).

Registers
=========

The AXI4-Lite slave has a 12-bit address and 32-bit data on ``axi_clk``.

====== ============= ====== ============ ======================================
Offset Name          Access Reset        Fields
====== ============= ====== ============ ======================================
0x000  CTRL          RW     0            [0] enable, [1] sb128 (1: 128x128
                                         superblocks)
0x004  FRAME_SIZE    RW     0x0087_00F0  [10:0] width and [26:16] height in
                                         8-sample units (240 x 135)
0x008  STATUS        RO     0            [0] busy (a unit is live or a record
                                         is in the walker), [1] frame_open
                                         (from the walker's opening of a
                                         frame's first record until it has
                                         placed the frame's last block). A read
                                         returns both as they stand just after
                                         its own handshake edge. The busy bit
                                         rises at the edge at which a record is
                                         taken and falls one cycle after the
                                         last beat and the last record of the
                                         last live unit have both been taken.
                                         The frame_open bit rises one cycle
                                         after a frame's first record is taken
                                         and falls two cycles after its last
                                         record is taken if the conditions of
                                         the record-to-request figure
                                         (Throughput and latency) hold at that
                                         record's handshake, and otherwise once
                                         the walker has placed that record.
0x00C  UNITS_OUT     RO     0            Units whose last beat has been
                                         sent, wrapping at 32 bits. A read
                                         handshaken after the edge of a unit's
                                         last beat counts it.
0x010  BAD_TAGS      RO     0            Beats dropped for a bad or stale tag,
                                         saturating at 0xFFFF_FFFF
0x014  RECORD_ERRORS RO     0            Invalid partition codes, saturating
0x018  ID            RO     0x5342_4401  Constant
====== ============= ====== ============ ======================================

Revision B1 differs in three rows.

====== ============= ==========================================================
Offset Name          In B1
====== ============= ==========================================================
0x010  BAD_TAGS      A write clears the counter and answers OKAY
0x014  RECORD_ERRORS A write clears the counter and answers OKAY
0x018  ID            Reads 0x5342_4402
====== ============= ==========================================================

CTRL and FRAME_SIZE are reset by ``axi_rst_n``. STATUS and the counters live
in the ``clk`` domain and are cleared by ``rst_n``, and in B1 each counter
also by a write to it. A FRAME_SIZE field of 0 reads back as 0 and is taken
as 1. Address bits [1:0] are ignored. Other bits of CTRL and FRAME_SIZE read
as 0, and writes to them are ignored.

The core takes its copy of CTRL and FRAME_SIZE while no frame is open and
holds it from a frame's first record to the frame's end, so a write during a
frame takes effect at the next frame. A write handshaken 4 or more cycles
before a frame's first record applies to that frame, and a later one applies
to it or to the next. An AXI reset edge 2 or more cycles before that record
makes the frame wait for enable, and a later one may or may not. While the
copy of enable is 0 no frame is opened and ``mi_ready`` stays low. Up to two records that follow
a frame's last record can still be taken, the second up to one cycle after
frame_open falls. They wait, and their frame opens with the registers as they
stand once enable is 1.

AW and W are taken together. ``awready`` and ``wready`` rise in the same cycle
once both valids are high and no write response is pending, and B is held
until ``bready``. A read is taken while no read response is pending, and R is
held until ``rready``. Byte strobes apply to the RW registers. A write to a
read-only or unmapped offset answers SLVERR (2'b10) and changes nothing. A
read of an unmapped offset answers SLVERR with data 0. All other accesses
answer OKAY.

In B1 a write to BAD_TAGS or RECORD_ERRORS clears that counter and answers
OKAY, whatever its data and strobes, and leaves the other counter alone.
Writes to STATUS, UNITS_OUT, ID and unmapped offsets still answer SLVERR and
change nothing. A read taken at the clear's own edge returns the value before
the clear, and a read taken at the next ``axi_clk`` edge or later returns 0
plus the events counted after the clear. The cycle of each error event at the
ports against the clear, and which of them are counted, are given in
*kemnay-sbd specification* (section Registers).

Throughput and latency
======================

With an all-inter stream, MC fetch at its 90-cycle bound, ``pred_ready``
honoured and reconstruction always ready, the block sends one unit every 768
cycles in steady state.

An inter record's first descriptor appears on ``frag_valid`` within 8 cycles
of its ``mi`` handshake if, at the handshake, the walker holds no earlier
record (the record before it was taken at least 4 cycles earlier), all
descriptors of the earlier records have been accepted and fewer than
SEQ_ENTRIES of them belong to units whose output has not started, the
record's first part lies in an admitted unit u before which every unit has had
its last record taken, every record of unit u-2 has been sent on ``rc_mi``,
and ``frag_ready`` stays high. Unit u is admitted once unit u-2 has been
released. This is not seen at the ports directly, but it has certainly
happened once the first beat or record of unit u-2 has been sent. A record
that waits for admission is back-pressure, and ``mi_ready`` falls once the
walker can hold no more.

Errors
======

A beat whose tag is SEQ_ENTRIES or more is a bad beat. A beat whose tag is
below SEQ_ENTRIES is a bad beat if, at its handshake, every descriptor of the
records taken has been accepted and every fragment that carried that tag lies
in a unit whose output has started. At any other time a beat that no accepted
fragment is waiting for is an extra beat. A bad beat is dropped and counted in
BAD_TAGS. Nothing else is disturbed. If such a beat falls between two beats of
a good fragment, the good fragment goes on with its next beat. Invalid
partition codes are handled as given in Frames and edges above. Other breaches
of the return order by MC fetch are protocol errors with an unspecified
outcome. These are beats of a fragment that are not contiguous, fragments out
of acceptance order, and extra beats, including a late beat whose tag has
meanwhile been given to a new fragment, which the block cannot detect.

Resets
======

Each reset is synchronised inside the block. The first edge of a domain's
clock at which its logic is cleared is called its reset edge below.

Core reset (``rst_n`` alone)
   From the reset edge until the reset ends, ``mi_ready`` and ``pred_ready``
   are low, and they are already low at the reset edge. ``frag_valid``,
   ``rc_mi_valid`` and ``rc_px_valid`` are low from the first cycle of the
   reset until it ends. All units, entries, queues and hand-off state, the
   walker position, STATUS and the counters are cleared. Unit numbering
   restarts, and the next record opens a frame. The core's copies of CTRL
   and FRAME_SIZE are cleared and retaken from the registers. Counting the
   first ``clk`` edge after ``rst_n`` rises as edge 1, ``pred_ready`` rises
   at edge 4 and, with the copy of enable 1, ``mi_ready`` at edge 5, so the
   first record can be taken at edge 6. On an idle block with enable 1 both
   readies are high and ``frag_valid``, ``rc_mi_valid`` and ``rc_px_valid``
   are low.
   The AXI registers keep their values, and AXI transactions go on, with
   STATUS and the counters reading 0.

AXI reset (``axi_rst_n`` alone)
   From the reset edge until the reset ends, ``awready``, ``wready`` and
   ``arready`` are low, and they are already low at the reset edge, so no
   request is taken at it. ``bvalid`` and ``rvalid`` are low after the reset
   edge, and a response presented before it can still be taken at that edge.
   A transaction in flight is dropped without a response. CTRL and FRAME_SIZE return to
   their defaults. The core finishes the open frame on its copies, and the
   next frame takes the defaults (enable 0), so records then wait.

A transfer at an edge before the reset edge completes normally and is then
lost with the reset. A transfer in the first cycle after a reset ends is
accepted normally whenever the ready is high.

MC fetch, reconstruction and the entropy decoder must share ``rst_n`` with
the block, so no return for a request from before a core reset arrives after
it, and the first record after it is the first of a frame. The AXI master must
share ``axi_rst_n``.

Shared addresses and resources
==============================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Two fragments whose beats share a side word (for example two 4x4
       blocks stacked in one granule column)
     - The samples of each beat are kept, and the output carries both.
   * - A chroma group's pieces and the chroma block's whole area
       (chroma_group = 1)
     - The later beats replace the pieces, and the output carries the
       chroma block's prediction over the whole area.
   * - A fill write and a drain read on one bank in one cycle
     - The drain reads, and the write waits in a queue and is written in a
       later cycle, after any earlier write to the same bank column. A
       fragment is not retired before its queued writes are done. ``rc_px``
       is not affected, and ``pred_ready`` falls only if a queue fills.
   * - A returned beat of unit u for a region that the drain of unit u-2
       has not left
     - The beat is held until the drain leaves the region, and
       ``pred_ready`` falls when the return FIFO fills. Nothing is lost.
   * - A record write of unit u at an index that the packer has not yet read
       for unit u-2
     - The write waits until the packer has read it. When the walker and the
       packer want the macro in one cycle, the packer goes first.
   * - A new fragment and a retired fragment of one unit in one cycle
     - Both are counted.
   * - A unit's close and its last fragment
     - They take effect in one update, and the unit is released only after
       that fragment's last beat has been written.
   * - A bad tag, or the tag of an entry with no fragment outstanding
     - The beat is dropped and counted, as under Errors.
   * - A handshake at the reset edge of its domain
     - No transfer takes place, because the ready is already low.
   * - An AXI read and write of one register handshaking in one cycle
     - The write takes place and the read returns the value before it.
   * - An AXI read and a clear of one counter handshaking in one cycle (B1)
     - The read returns the value before the clear, with the events counted
       up to one ``clk`` cycle after the handshake. The clear answers OKAY,
       and a read taken at the next ``axi_clk`` edge returns 0.
   * - An AXI reset after a clear's handshake (B1)
     - A clear taken at the ``axi_clk`` edge just before the reset edge is
       dropped without a response, and the counter keeps its value and goes
       on counting. A clear taken two or more ``axi_clk`` edges before the
       reset edge clears the counter, and its OKAY can still be taken at the
       reset edge.
   * - An AXI write to CTRL or FRAME_SIZE during a frame
     - The register changes at once and the core uses it from the next frame.
   * - A counter read and a counted event in one cycle
     - The order is free. The read may or may not include the event, and the
       next read does.
   * - A unit's records and its beats
     - The order between ``rc_mi`` and ``rc_px`` is free.
