Reference origins, STATUS.busy and the SRAM check derate
========================================================

Two RTL defects that A0, B0 and B1 share were mended at commit 23f73fb,
and the constraints gained the SRAM check derate that the documents
state, so A0 was laid out again from the RTL and B0 made again on it.

Causes and mends
----------------

The walker keeps the superblock position in 12 bits of 4-sample units,
but cut the block position to 11 bits where it entered the part
scheduler, and the part's ``frame_x``/``frame_y`` and the cutter's origin
carried 11. Bit 11, 8192 samples, was lost, so from x or y = 8192 on every
reference origin was 8192 samples short (a block at y = 8192 gave
``ref_y`` = 0x00000 instead of 0x10000). The position now keeps all 12
bits from the walker to ``ref_x`` and ``ref_y``.

STATUS.busy came from the walker and from the sequencer's fragment counts,
closed flags and release pulse. A released unit that the drain or the
packer still held, and an open unit whose parts were all intra, set none
of them, so busy read 0 while a unit was live. The sequencer now counts
live units on each output channel, from the record-store write of a
unit's first record to the handshake of its last beat (``rc_px``) and of
its last record (``rc_mi``), and busy is high while either count is above
0 or the walker holds a record.

The lock's new bench checks cover both: runs ``edges`` and ``partitions``
end with an all-inter unit row 8,320 samples wide and a unit column 8,320
samples tall, and run ``intra`` reads STATUS through the life of one unit
of four intra 32x32 blocks. The lock lists them as failing on the earlier
RTL; this round did not run them there. On the mended RTL ``make bench``
passed 15 of 15, and ``make function`` (mutants and coverage),
``make retire-check``, ``make fourstate`` and B1's ``make b1-checks`` (its
patches apply to the mended copy) passed.

The constraints derated the macros' arcs by 10% but not their own checks,
so the view's flat 50 ps setup and hold at the macro inputs were judged
at the typical figure. Both SDCs now add ``-cell_check`` 1.10, early and
late, on the fakeram cells. On the placed database, the check at
``u_pred_store.bank[0].u_sram.u_macro/wd_in[0]`` read, with and without
the check derate::

    with:     55.0   65.0   library hold time      -55.0  915.0   library setup time
    without:  50.0   60.0   library hold time      -50.0  920.0   library setup time

A0
--

``make eco FLOW_THREADS=12`` at 23f73fb ran from synthesis: 50,687 cells
at synthesis, the floorplan at 52.0% of the frozen outline, and 10,098
scan flops. The tree stage inserted 657 hold buffers (1,481 endpoints)
and global route 168. The detailed route took 140.9 minutes (75.7 in the
previous build) at 26.3 GB peak and reached 0 violations in its seventh
iteration (18,411, 2,372, 1,450, 19, 2, 2, 0). For its first hour a bench
with mutants and directed simulations with two threads ran beside it.
The ECO stage then ran one round in 27 minutes::

    ECO: 188 cells added, 1 resized, 368 nets to route again
    ECO: 0 routing violations, 411 nets rerouted, 43 of them unchanged, 2 of them clock nets, 27 minutes since the start

``signoff run signoff/sbd.toml --record`` (14 jobs, 20 minutes) ended::

    PASS  slack        42 of 42 items passed, 381 s
    SIGNOFF PASS sbd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    port_skew/func/SS/clk  0.018599 ns (at most 0.05), u_drain.request_main_select[1]$_SDFF_PP0_/CLK at 0.483, mean 0.4644
    port_skew/func/TT/clk  0.016039 ns (at most 0.05)
    port_skew/func/FF/clk  0.014317 ns (at most 0.05)

``make worst-paths`` on this run::

    max, func, SS:
      +54.9 ps  rc_px_ready -> u_drain.u_output_fifo.entry[1].data[77]$_DFFE_PP_
      +57.6 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[2].data[77]$_DFFE_PP_
      +58.1 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[2].data[79]$_DFFE_PP_
      +58.1 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[2].data[78]$_DFFE_PP_
      +58.2 ps  rc_mi_ready -> u_packer.u_output_fifo.entry[2].data[75]$_DFFE_PP_
    min, func, FF:
       +8.2 ps  u_pred_write.walker.out_data[22]$_DFF_P_ -> u_pred_write.fifo.entry[3].data[53]$_DFFE_PP_
       +8.3 ps  u_pred_write.walker.out_data[35]$_DFF_P_ -> u_pred_write.fifo.entry[1].data[64]$_DFFE_PP_
       +8.5 ps  u_pred_write.walker.out_data[28]$_DFF_P_ -> u_pred_write.fifo.entry[0].data[59]$_DFFE_PP_
       +8.6 ps  u_pred_write.walker.out_data[36]$_DFF_P_ -> u_pred_write.fifo.entry[0].data[65]$_DFFE_PP_
       +8.8 ps  u_pred_write.walker.out_tag[0]$_SDFF_PP0_ -> u_pred_write.writer.beat_main_word[28]$_DFFE_PP_

No SRAM input is among A0's five worst hold paths now, against four of
five in the previous build, because the flow's hold repair sees the 55 ps
requirement.

B0
--

``make b0`` on this A0, with A0's sign-off parasitics, added 3 slew
buffers and 32 hold buffers (35 cells, 0.058% of A0's) and routed 74 nets
again with 0 violations, one of them a clock net (``u_pred_write.port_clk``).
``signoff run signoff/sbd_b0.toml --record`` (14 jobs, 18 minutes) ended::

    FAIL  electrical   9 of 13 items passed, 304 s
            fail slew/func/SS: 2 pins over; worst clkbuf_leaf_11_clk/A 0.1109 ns (at most 0.1), sbd_leaf_split_19/A 0.1033 ns (at most 0.1)
            fail slew/func/TT: 1 pins over; worst clkbuf_leaf_11_clk/A 0.102 ns (at most 0.1)
    PASS  frozen       6 of 6 items passed, 315 s
    SIGNOFF FAIL sbd_b0 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup is +55.1 ps and hold +4.7 ps (``s_axi_rready`` to
``u_axi_regs.s_axi_rvalid``). The two pins are inputs of A0's clock-tree
buffers. A0's sign-off reported the same 110.9 ps as its worst slew and
passed it at 150 ps::

    slew/func/SS  0 pins over; worst clkbuf_leaf_11_clk/A 0.1109 ns (at most 0.15)

The specification's limit for clock nets is 100 ps in both revisions, so
A0 misses it as well, and B0 cannot mend it because its tree is frozen.
The mend belongs in A0's tree stage, which must hold every clock net,
not only the register clock pins, to 100 ps at SS. The previous build's
tree met it, and this round had no time left for another A0.

Own checks
----------

``make scan-shift-a0`` traced 12 chains of 842 and 841 stages (10,098
scan flops, the 12 spare flops on none) and shifted a pattern through
each. ``make check-layout-a0``::

    slvt_share                 7.63% SLVT (4631 of 60721 cells)             at most 28% of cells       PASS
    hold_buffer_area           2.54% (2996 buffers, 218.4 of 8609.7 um2)    under 8% of cell area      PASS
    floorplan_utilization      52.04% (16185.2 of 31100.5 um2)              52% +/- 1 point            PASS

``make scan-shift-b0`` shifted through the same 12 chains on B0's
database, and ``make check-layout-b0`` gave SLVT 7.62% (4,632 of 60,756
cells) and hold buffers 2.56% (3,028). The pin orders written from A0 and
from B0 equal ``doc/`` on all three edges.

Before and after
----------------

======================== ============================= =========================
Figure                   Previous build (b1d79b7)      This build (23f73fb)
======================== ============================= =========================
A0 setup at SS           +50.7 ps                      +54.9 ps
A0 hold at FF            +7.5 ps, checks not derated   +8.2 ps, checks derated
Port skew SS/TT/FF       37.2 / 32.5 / 30.5 ps         18.6 / 16.0 / 14.3 ps
Synthesis cells          50,569                        50,687
Placed cells             60,066                        60,721
Hold buffers             2,425 (2.07%)                 2,996 (2.54%)
SLVT share               3.41%                         7.63%
Detailed route           75.7 min                      140.9 min
A0 ECO stage             301 added, 4 clock nets       188 added, 2 clock nets
B0 sign-off              PASS, hold +2.5 ps, 39 added  FAIL on 2 clock-tree pins, hold +4.7 ps, 35 added
Power, IR drop           79.6 mW, 1.37%                79.8 mW, 1.37%
DRC markers (65 windows) 30,223                        30,395
======================== ============================= =========================

Open
----

- B1 was not made on this B0. Its mapping still stops on data slew (run
  record *A0, B0 and B1 with the pins put back*), so it carries neither
  mend in a database, and its rows in ``signoff/pending`` come only from a
  full ``make signoff``.
- A directed simulation outside the repository, written to confirm the
  interface's register timing, showed that a frame can mix two
  configurations. The walker takes its copies of CTRL and FRAME_SIZE again
  at the edge at which it opens a frame's first record, so a write
  handshaken exactly 4 cycles, or an AXI reset edge exactly 2 cycles,
  before that edge opens the frame on the old configuration and walks it
  on the new (a CTRL write of sb128 from 0 to 1 gave 5 units where the
  new configuration gives 6). The interface states the hazard. No bench run
  checks it, and the RTL is not changed in this round.
- B0 is not signed off, and A0 misses the clock-net slew limit, on the
  two clock-tree nets above.
- No ``make signoff`` from a clean checkout ran on this RTL.
