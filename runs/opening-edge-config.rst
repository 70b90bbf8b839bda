Configuration copies at the opening edge
========================================

A frame could be walked on two configurations. When a CTRL or FRAME_SIZE
write was handshaken 3 cycles before a frame's first record, or an AXI
reset edge fell 1 cycle before it, the walker opened the first record on
the old configuration and walked the rest of the frame on the new one. A
CTRL write from 64x64 to 128x128 superblocks at that cycle, on a frame
that walks alike with either size, gave unit 1's output record first = 0,
and a FRAME_SIZE write from 8x8 to 16x4 left STATUS.frame_open at 1 after
the frame's one record. The interface stated the outcome as unspecified,
although its own rule is that a frame takes one configuration whole.

Cause
-----

The walker reloaded its copies (enable, sb128, width, the remaining width
and height and the starting depth) whenever no frame was open::

    assign reload = !frame_open || frame_end;

At the edge at which ``open_go`` opens a frame's first record,
``frame_open`` is still 0, so that edge loaded the copies from the
``cfg_*`` registers again, while the open phase had used the copies of the
edge before for the record's codes and edge rules. A write handshaken 4
cycles before the opening edge (an AXI reset edge 2 cycles before it)
changes ``cfg_*`` between those two edges.

Mend
----

The configuration copies load only while ``open_go`` is low, so the
opening edge keeps the copies that its open phase used, and a change that
lands then waits for the next frame. The position resets of the reload
(superblock origin, offsets, ``need_open`` and ``frame_first``) still
happen at the opening edge, because a frame that opens at the edge after
the previous frame's end needs them there. The copies still load at the
frame's last edge, where ``open_go`` is always low, so a frame that opens
at the next edge takes the configuration of that last edge.

Bench
-----

The bench run ``test=axi`` now ends with a CTRL write swept cycle by
cycle across a frame's first record, from 11 cycles before its handshake
to 4 after, and an AXI reset swept the same way, on a 128x128 frame that
walks alike with either superblock size. On the RTL of 32d71f2, with this
bench copied in, it fails
at the write 3 cycles before the record::

    NOTE CTRL write handshaken -3 cycles from a frame's first record
    ERROR cycle 39944: descriptor 83 (unit 40, record 94) is tag 2 ref 1 ref_x 12 ref_y 475 ..., expected tag 0 ref 1 ref_x 54 ref_y 529 ...
    fail run/test=axi: BENCH FAIL (82481 errors)

With the mend the run passes, every offset from -11 to +4 coded::

    SUMMARY test axi seed 1: 140397 cycles, 138 units, 192 records, 181 descriptors, 6 bad beats, 7 record errors, 18 bound checks, 0 errors
    BENCH PASS

Sign-off's bench group passes 15 of 15 items with the mend (``make bench``).

A0
--

The mend changes the netlist, so A0 was laid out again from synthesis:
``make eco FLOW_THREADS=14`` at commit 7221e25, in an empty build folder.
Synthesis gave 50,472 cells (50,687 before). The tree stage took 23
minutes and inserted 1,023 hold buffers, and global route 8 minutes with
134 more, 0 overflow and setup +50.2 ps after its repair. The clock
reports at global route read, at SS::

    clk       9999 registers, mean insertion delay  473.5, registers  -23.3 to  +32.1 of it
    worst port register on clk       +21.6 u_mi_in.port_buffer.skid_data[118]$_DFFE_PP_/CLK
    typical     60    64.0     3 sbd_sram_clock_9/A
    slow       100    92.6     0 sbd_sram_clock_9/A

The worst clock pin is the input of an SRAM clock driver, which sign-off's
60 ps at TT does not cover (it judges the register clock pins, 29.5 ps
worst on this A0), and it is under the flow's 100 ps at SS, so the
detailed route went ahead. It took 124 minutes at 14 threads, 27.2 GB
peak, to 0 violations (20,034, 2,443, 1,517, 39, 1, 1, 0). The ECO stage
ran one round in 23 minutes::

    ECO: 185 cells added, 1 resized, 361 nets to route again
    ECO: 0 routing violations, 396 nets rerouted, 35 of them unchanged, 3 of them clock nets, 23 minutes since the start

The three clock nets are ``clknet_3_6_0_u_drain.u_output_fifo.entry[0].entry_clk``,
``clknet_4_1__leaf_u_packer.u_output_fifo.entry[2].entry_clk`` and
``clknet_leaf_64_clk_regs``, whose wires the router redrew beside new
wires. Their cells and sinks are unchanged, which the frozen check holds,
and sign-off timed the redrawn nets.

``signoff run signoff/sbd.toml -j 13 --record`` (18 minutes)::

    SIGNOFF PASS sbd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    port_skew/func/SS/clk  0.029931 ns (at most 0.05), u_frag_queue.head_valid$_SDFF_PP0_/CLK at 0.3857, mean 0.4157
    slew/func/TT           29.478 ps (at most 60), u_walker.scheduler.held_record[113]$_DFFE_PP_/CLK
    slew/func/SS           0 pins over; worst u_pred_write.writer.bank_column[1].entry[1].gate.u_icg/SE 0.09981 ns (at most 0.15)

``make worst-paths`` on this run::

    max, func, SS:
      +48.0 ps  u_pred_write.writer.beat_slot$_SDFFE_PP0P_ -> u_pred_write.fifo.head_shadow[6]$_DFF_P_
      +48.2 ps  u_pred_write.writer.beat_slot$_SDFFE_PP0P_ -> u_pred_write.fifo.head_shadow[2]$_DFF_P_
      +52.1 ps  u_pred_write.writer.beat_slot$_SDFFE_PP0P_ -> u_pred_write.fifo.head_shadow[3]$_DFF_P_
    min, func, FF:
       +9.3 ps  u_drain.handoff_region_delayed[3]$_SDFF_PP0_ -> u_pred_write.writer.bank_column[0].write_pointer[1]$_SDFFE_PP0P_
       +9.8 ps  u_sequencer.entry[48].geom[13]$_DFFE_PP_ -> u_sequencer.entry[13].geom[3]$_DFFE_PP_

The worst setup path launches 421.4 ps and captures 366.8 ps after the
clock edge, so 54.6 ps of skew works against it. It meets A0's +20 ps aim,
and no change was made for it.

``make scan-shift-a0`` shifted through the 12 chains (six of 842 stages,
six of 841, 10,098 scan flops, the 12 spare flops on none), and
``make check-layout-a0`` gave::

    slvt_share                 3.13% SLVT (1877 of 59901 cells)             at most 28% of cells       PASS
    hold_buffer_area           2.18% (2555 buffers, 186.3 of 8539.3 um2)    under 8% of cell area      PASS
    floorplan_utilization      51.98% (16166.0 of 31100.5 um2)              52% +/- 1 point            PASS

and ``make clock-slew-a0``::

    clock nets of a0: worst 81.7 ps at SS at sbd_sram_clock_9/A, none over 100 ps

B0
--

``make b0 FLOW_THREADS=14`` on this A0, with A0's sign-off parasitics,
added 6 hold buffers (0.010% of A0's cells), resized and removed nothing,
and routed 13 nets again with 0 violations, none of them a clock net, in
19 minutes. ``signoff run signoff/sbd_b0.toml -j 14 --record`` (19
minutes)::

    PASS  frozen       6 of 6 items passed, 455 s
    SIGNOFF PASS sbd_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    slew/func/SS  0 pins over; worst u_pred_write.writer.bank_column[1].entry[1].gate.u_icg/SE 0.09981 ns (at most 0.1)
    hold/func/FF  0.004996 ns (at least 0), mi_data[4] to u_mi_in.port_buffer.skid_data[4]$_DFFE_PP_/D

Setup is A0's +48.0 ps. The worst data pin is 0.19 ps under B0's 100 ps
and was already there in A0, whose ECO stage repairs data slew to 100 ps.

Own checks
----------

``make own-checks OWN_REVISIONS="a0 b0"`` passed and left the pending list
empty. Scan shift passed through the same 12 chains on each revision's
database. B0's layout check gave SLVT 3.13% (1,877 of 59,907 cells) and
hold buffers 2.19% (2,561), and its clock-net check::

    clock nets of b0: worst 81.7 ps at SS at sbd_sram_clock_9/A, none over 100 ps

The spare check found 11 databases equal to the placement stage's, the
four-state simulation passed, and the pin orders written from A0 and from
B0 equal ``doc/`` on all three edges.

CI
--

``.ci/run`` in a fresh clone of commit 3777265 with ``HOME`` unset ended
with exit status 0 in 1,669 seconds, the new ``test=axi`` sweep, mutants
and B1's checks on the patched copy included.

Not run
-------

B1 was not made on this B0, and no ``make signoff`` or ``--release`` run
was made from a clean checkout. ``make handoff`` was not run on these
databases, so the integration notes' read-back of the views is still
release 1.1's.

Before and after
----------------

=========================== ============================= =========================
Figure                      Build before (ae267f6)        This build (7221e25)
=========================== ============================= =========================
Synthesised cells           50,687                        50,472
A0 setup at SS              +59.4 ps                      +48.0 ps
A0 hold at FF               +8.4 ps                       +9.3 ps
Port skew SS/TT/FF          21.1 / 19.8 / 19.2 ps         29.9 / 21.9 / 17.7 ps
Clock-net slew at SS        67.1 ps                       81.7 ps
Hold buffers, A0            2,668 (2.26%)                 2,555 (2.18%)
SLVT share, A0              7.61%                         3.13%
Placed cells, A0            60,380                        59,901
Detailed route              159 min, 14 threads           124 min, 14 threads
A0 ECO stage                129 added, 1 clock net        185 added, 3 clock nets
B0 ECO                      14 added, no clock net        6 added, no clock net
B0 hold at FF               +4.4 ps                       +5.0 ps
Power, IR drop              79.8 mW, 1.37%                79.5 mW, 1.37%
DRC markers (65 windows)    30,133                        30,189
=========================== ============================= =========================

The build before started from the tree stage on 23f73fb's placement, so
its synthesis and placement were older than its tree.
