Far-load repeaters and the clock-net slew
=========================================

B0 made on the A0 of commit 23f73fb failed sign-off on the slew of two
clock-tree nets, 110.9 ps at SS at ``clkbuf_leaf_11_clk/A`` and 103.3 ps
at ``sbd_leaf_split_19/A`` against 100 ps (run record *Reference origins,
STATUS.busy and the SRAM check derate*). A0's sign-off judged the same
pins at its 150 ps data limit and passed them, although the
specification's clock-net limit is 100 ps for both revisions. This round
mends A0's tree stage, adds a stop at global route and an own check of
every revision's clock nets, and lays A0 out again from the tree stage.

Cause
-----

Both pins hang on ``delaybuf_1_clk``, a ``BUFx12`` whose other ten loads
stand 15 to 25 um east of it. The leaf step had moved the two leaf drivers
to their registers, 110 and 82 um west of it, so the far-load step gave
each a repeater halfway. The branch balance then found both groups late
(+41.4 and +52.9 ps at SS) and bypassed the lowest single-load buffer
above each, which was the repeater::

    clock group below clkbuf_leaf_11_clk/A (128 registers) +41.4 ps off the mean: the buffer is bypassed (37.3 ps)
    clock group below sbd_leaf_split_19/A (137 registers) +52.9 ps off the mean: the buffer is bypassed (40.4 ps)

That put the two leaf drivers back on the long wire. The tree stage read
95.9 ps at SS on placement parasitics, under its 100 ps, and global route
107.8 ps, which nothing judged.

Mend
----

The balance step never bypasses a far-load repeater. For a late group
below one, the repeater moves onto the net that feeds its driver, so that
the driver's stage comes off the group and the wire stays short. No
change of the step may leave a load that the far-load step would repeat
(more than 80 um from the driver of a net of four or more loads). The
global-route stage now stops when a clock pin is over 100 ps at SS on its
parasitics, because the tree is frozen from the detailed route on, and
``make clock-slew-a0`` and ``clock-slew-b0`` (in ``make own-checks``)
judge every clock pin of a final database against 100 ps at SS on its
sign-off parasitics. On 7d15606's databases that check gave sign-off's
110.9 ps and failed, and the stop failed on that build's global-route
report (run record *Own checks on a bad input*).

The first try kept the bypass rule and only barred a bypass or a move
past 80 um. It held the clock nets (68.2 ps at SS at the tree stage) but
also barred the third far-load group, two registers under
``sbd_leaf_split_16``, by 2 um, so its port register ``u_drain.data_main_valid``
stayed +39.9 ps after the ``clk`` mean at global route, at the edge of the
integration notes' 40 ps. That run was stopped in its detailed route, and
the rule took the far-load step's own test instead. All three far-load
groups then moved up a stage::

    clock group below sbd_leaf_split_16/A (2 registers) +57.7 ps off the mean: its far-load repeater moves above clkbuf_4_3__f_clk_regs (35.0 ps)
    clock group below clkbuf_leaf_11_clk/A (128 registers) +41.4 ps off the mean: its far-load repeater moves above delaybuf_1_clk (35.9 ps)
    clock group below sbd_leaf_split_19/A (137 registers) +43.3 ps off the mean: its far-load repeater moves above delaybuf_1_clk (38.2 ps)

A0
--

``make eco FLOW_THREADS=14`` at commit ae267f6 ran from the tree stage on
the placement of 23f73fb, whose RTL, synthesis and placement this round
keeps. The tree stage took 23 minutes and global route 9, with 333 and
108 hold buffers (657 and 168 before). The clock pins read, worst at SS:

======================== ================= ================= ==================
Stage                    23f73fb           this round        Pin (this round)
======================== ================= ================= ==================
Tree stage (placement)   95.9 ps           68.2 ps           ``clkbuf_1_1_0_clk/A``
Global route             107.8 ps          75.2 ps           ``clkbuf_1_1_0_clk_regs/A``
Sign-off parasitics      110.9 ps          67.1 ps           ``clkbuf_leaf_138_clk_regs/A``
======================== ================= ================= ==================

The last row is ``make clock-slew-a0`` on each build's final database. At
global route setup read +50.5 ps and the worst port register +24.5 ps
after the ``clk`` mean (+19.9 before). The detailed route took 159 minutes
at 14 threads, 27.3 GB peak, to 0 violations (18,911, 2,231, 1,316, 27, 10,
10, 0). The ECO stage ran one round in 22 minutes::

    ECO: 129 cells added, 1 resized, 251 nets to route again
    ECO: 0 routing violations, 282 nets rerouted, 31 of them unchanged, 1 of them clock nets, 22 minutes since the start

``signoff run signoff/sbd.toml --record`` (13 jobs, 20 minutes) ended::

    PASS  electrical   13 of 13 items passed, 300 s
    PASS  frozen       5 of 5 items passed, 340 s
    SIGNOFF PASS sbd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    port_skew/func/SS/clk  0.021075 ns (at most 0.05), u_mi_in.port_buffer.out_data[45]$_DFFE_PP_/CLK at 0.4393, mean 0.4604
    port_skew/func/TT/clk  0.01983 ns (at most 0.05)
    port_skew/func/FF/clk  0.019235 ns (at most 0.05)
    slew/func/SS           0 pins over; worst place24055/A 0.1149 ns (at most 0.15)

``make worst-paths`` on this run::

    max, func, SS:
      +59.4 ps  frag_ready -> u_frag_queue.out_gate.u_icg
      +67.1 ps  frag_ready -> u_frag_queue.head_data[3]$_DFFE_PP_
      +67.2 ps  frag_ready -> u_frag_queue.head_data[10]$_DFFE_PP_
      +68.8 ps  frag_ready -> u_frag_queue.head_data[59]$_DFFE_PP_
      +68.9 ps  frag_ready -> u_frag_queue.head_data[1]$_DFFE_PP_
    min, func, FF:
       +8.4 ps  u_pred_write.port_data[35]$_DFFE_PP_ -> u_pred_write.walker.p1_data[35]$_DFF_P_
       +8.7 ps  u_pred_write.port_data[67]$_DFFE_PP_ -> u_pred_write.walker.p1_data[67]$_DFF_P_
       +9.1 ps  u_pred_write.port_data[20]$_DFFE_PP_ -> u_pred_write.walker.p1_data[20]$_DFF_P_
       +9.4 ps  u_pred_write.port_data[18]$_DFFE_PP_ -> u_pred_write.walker.p1_data[18]$_DFF_P_
       +9.4 ps  s_axi_rready -> u_axi_regs.s_axi_rvalid$_SDFFE_PP0P_

``make scan-shift-a0`` shifted through the 12 chains of 842 and 841 stages,
with the 12 spare flops on none, and ``make check-layout-a0`` gave::

    slvt_share                 7.61% SLVT (4596 of 60380 cells)             at most 28% of cells       PASS
    hold_buffer_area           2.26% (2668 buffers, 194.5 of 8587.4 um2)    under 8% of cell area      PASS
    floorplan_utilization      52.04% (16185.2 of 31100.5 um2)              52% +/- 1 point            PASS

B0
--

``make b0 FLOW_THREADS=14`` on this A0, with A0's sign-off parasitics,
added 3 slew buffers and 11 hold buffers (14 cells, 0.023% of A0's),
resized and removed nothing, and routed 30 nets again with 0 violations,
none of them a clock net. The first ``signoff run signoff/sbd_b0.toml
--record`` (14 jobs, 20 minutes) passed every check but one, the row that
the build before had left in the pending list::

    FAIL  electrical   13 of 14 items passed, 376 s
            fail pending/*: nothing fails under the pending row sbd_b0:electrical: remove the row
    PASS  frozen       6 of 6 items passed, 443 s
    SIGNOFF FAIL sbd_b0 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

    slew/func/SS  0 pins over; worst u_sequencer.entry[29].geom[12]$_DFFE_PP_/SI 0.09982 ns (at most 0.1)

Setup is +59.4 ps and hold +4.4 ps. The row was removed and B0's sign-off
run again on the same databases (``--out build/signoff/sbd_b0_2``, 12 jobs):

::

    PASS  electrical   13 of 13 items passed, 422 s
    SIGNOFF PASS sbd_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks
----------

``make own-checks OWN_REVISIONS="a0 b0"`` passed and left the pending list
empty. Scan shift passed through the same 12 chains on each revision's
database. B0's layout check gave SLVT 7.61% (4,599 of 60,394 cells) and
hold buffers 2.27% (2,679), and its clock-net check::

    clock nets of b0: worst 67.1 ps at SS at clkbuf_leaf_138_clk_regs/A, none over 100 ps

The spare check found 11 databases equal to the placement stage's, the
four-state simulation passed, and the pin orders written from A0 and from
B0 equal ``doc/`` on all three edges.

Before and after
----------------

=========================== ============================= =========================
Figure                      Build before (23f73fb)        This build (ae267f6)
=========================== ============================= =========================
Clock-net slew at SS        110.9 ps                      67.1 ps
A0 setup at SS              +54.9 ps                      +59.4 ps
A0 hold at FF               +8.2 ps                       +8.4 ps
Port skew SS/TT/FF          18.6 / 16.0 / 14.3 ps         21.1 / 19.8 / 19.2 ps
Hold buffers, tree stage    657                           333
Hold buffers, A0            2,996 (2.54%)                 2,668 (2.26%)
Placed cells, A0            60,721                        60,380
Detailed route              140.9 min, 12 threads         159 min, 14 threads
A0 ECO stage                188 added, 2 clock nets       129 added, 1 clock net
B0 ECO                      35 added, 1 clock net         14 added, no clock net
B0 hold at FF               +4.7 ps                       +4.4 ps
B0 sign-off                 FAIL on 2 clock-tree pins     PASS, 29 groups
Power, IR drop              79.8 mW, 1.37%                79.8 mW, 1.37%
DRC markers (65 windows)    30,395                        30,133
=========================== ============================= =========================

Open
----

- The detailed route took 159 minutes on 14 threads, the longest so far,
  and was not looked into.
- B1 was not made on this B0 and has no own checks here.
- The configuration-mix hazard of the walker (interface, *Registers*) is
  still open and unchecked.
- No ``make signoff`` from a clean checkout ran on this commit.
