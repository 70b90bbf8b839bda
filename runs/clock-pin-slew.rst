Clock-pin slew at TT
====================

Sign-off judges every clock pin at TT against 60 ps for this kit. On the
third pass 50 of 10,081 clock pins reached 118.9 ps there, worst
``u_pred_write.writer.beat_side_word[18]``. The leaf drivers of the writer's
beat clock had been legalised at x = 143 to 148 um, in the channel between
two banks, about 60 um from their twelve registers. The flow had no report
of clock-pin slew, so the miss first showed at sign-off.

Fixes
-----

We made three changes to the tree hook, one run after another, each read in
the new slew report that the hook writes after the tree (``4_slew.rpt``,
in a separate session at TT and SS on placement parasitics) and that the
global-route stage writes on its own parasitics (``5_1_slew.rpt``).

1. Every leaf driver moves to the centre of its sinks, is legalised and is
   held there. The worst driver was 43.1 um from its sinks' centre before
   and 2.0 um after. The next run still had 50 pins over the limit, now at
   the leaf drivers' inputs (124.3 ps at TT), because their parents stayed
   where the tree builder had put them, up to 80 um away.
2. Every tree buffer above the leaves with two or more loads moves to the
   centre of its loads, over up to eight rounds. A first version also moved
   single-load buffers and so collapsed the ``clk`` root's repeater chain
   into one 147 um hop (141 ps at SS), which is why repeaters keep their
   place. This left two pins over: a dummy load of the tree builder
   (``clkload0``) 87 um from its driver at 72.3 ps, and a leaf driver
   (``clkbuf_leaf_11_clk``) 103 um from a parent that sat with its nine
   other loads, at 65.6 ps.
3. Dummy loads go beside their drivers (796 of them), and a tree buffer
   more than 80 um from its driver on a net of four or more loads gets a
   repeater halfway (three on this database).

The report after the tree at commit 33a386f (``make cts``, eight threads)::

    Clock network, 12573 pins
    Corner   Limit   Worst  Over Pin
    typical     60    56.9     0 clkbuf_1_1_0_clk/A
    slow       100    81.6     0 clkbuf_0_u_pred_write.writer.bank_column[3].entry[1].entry_clk/A

=============================== ============ ============ ============ ============
Worst clock-pin slew at TT      Third pass   Leaf moves   Parents      Commit 33a386f
=============================== ============ ============ ============ ============
After the tree (flow)           no report    124.3 ps     72.3 ps      56.9 ps
Pins over 60 ps (flow)          no report    50           2            0
After global route (flow)       no report    127.5 ps     not run      see below
Sign-off                        118.9 ps     not run      not run      see *Closing run*
=============================== ============ ============ ============ ============

The intermediate runs were not routed further, and their databases were
not kept.
