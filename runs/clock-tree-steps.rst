Clock tree of release 1.0, step by step
=======================================

Release 1.0 passes port skew with 1.8 ps to spare at SS, after the ECO
stage has re-hung clock branches on the routed database, and ``axi_clk``
ends 81 ps after ``clk``. Before changing the tree we measured where each
branch becomes late or early. The flow repeats byte for byte, so we ran
1.0's tree stage and global route again (commit 9d68803's flow, 4 threads)
with a clock report after every step of the tree hook
(``SBD_CLOCK_STEPS=1``). Its ``4_cts.odb`` and ``5_1_grt.odb`` are
byte-identical to those of the release run, so the reports changed
nothing. The routed database (``5_route.odb``) was read on the ECO stage's
extraction of it, which uses sign-off's rules and via resistances, and the
signed-off database on sign-off's own SS, TT and FF parasitics
(``make clock-report``).

The report (``flow/scripts/clock_report.tcl``) loads one corner's
libraries per session and takes register arrivals as sign-off does:
every register's active edge, midway between early and late, macros left
out. On the signed-off database it reads the worst port register at
+48.2 ps at SS (``u_drain.unit_done``), which is sign-off's port-skew
figure and register. A port register is one that a data or scan data
port reaches or is reached from. Each register is put in one branch: the
``axi_clk`` tree, a clock gate's tree, a far-load repeater's, a split
leaf's, or the free-register tree of ``clk``.

Slow corner
-----------

"Mean" is the mean arrival of all 9,967 registers on ``clk`` in ps, and
the other columns are offsets from it. "All" is every register on
``clk``. "Free" and "Split" give the mean and latest port register on the
free-register tree and on split leaves, "Gated" the earliest and latest
port register behind any clock gate, and "Worst" the port register
farthest from the mean. "Gate 3" is the mean of the registers behind
``u_drain.u_output_fifo.entry[3].gate``, whose enable ends 1.0's worst
setup path.

================== ===== ======= ======= ======= ===== ======== ===== ========= ========= ========= ====== ======
Step               Mean  axi_clk All min All max Free  Free max Split Split max Gated min Gated max Worst  Gate 3
================== ===== ======= ======= ======= ===== ======== ===== ========= ========= ========= ====== ======
tree builder alone 453.8 -310.9  -55.0   +57.5   +11.7 +35.7    -     -         -37.9     +57.5     +57.5  +52.0
wide leaves split  455.5 -312.6  -56.7   +66.5   +4.9  +25.3    +54.4 +58.7     -39.6     +55.9     +58.7  +50.4
leaf drivers moved 456.3 -312.4  -57.1   +65.4   +4.1  +24.5    +53.5 +57.8     -38.7     +55.9     +57.8  +51.3
tree buffers moved 516.8 -371.2  -81.7   +100.2  +7.0  +21.7    +50.1 +54.4     -62.1     +100.2    +100.2 +94.1
far-load repeaters 515.8 -370.3  -80.8   +118.1  +6.2  +15.7    +44.1 +48.0     -61.2     +118.1    +118.1 +112.1
axi_clk chain      515.8 +8.7    -80.8   +118.1  +6.2  +15.7    +44.1 +48.0     -61.2     +118.1    +118.1 +112.1
SRAM drivers       516.4 +16.1   -73.8   +117.5  +5.5  +15.1    +43.5 +47.4     -61.8     +117.5    +117.5 +111.5
after repair       516.4 +16.1   -73.8   +117.5  +5.5  +15.1    +43.2 +47.4     -73.7     +117.5    +117.5 +111.5
global route       522.8 +15.2   -75.2   +112.0  +11.9 +24.0    +53.0 +58.0     -74.4     +112.0    +112.0 +105.0
routed, extracted  450.8 +74.5   -68.4   +103.0  +10.6 +21.5    +49.8 +55.7     -67.9     +103.0    +103.0 +98.9
signed off         444.3 +81.0   -50.5   +72.8   +21.6 +45.9    +42.8 +48.2     -39.8     +37.8     +48.2  +21.3
================== ===== ======= ======= ======= ===== ======== ===== ========= ========= ========= ====== ======

No register hangs below a far-load repeater without a clock gate between
them, so the three repeaters show in the gated column (the drain's output
FIFO).

TT and FF
---------

================== ======= ========== ======== ======= ========== ========
Step               TT mean TT axi_clk TT worst FF mean FF axi_clk FF worst
================== ======= ========== ======== ======= ========== ========
tree builder alone 339.0   -234.4     +40.6    273.3   -190.3     +31.7
wide leaves split  340.2   -235.6     +48.3    274.3   -191.3     +41.9
leaf drivers moved 340.8   -235.5     +47.7    274.6   -191.2     +41.5
tree buffers moved 383.1   -276.7     +78.9    306.7   -222.6     +66.7
far-load repeaters 382.3   -275.9     +90.9    305.9   -221.8     +75.1
axi_clk chain      382.3   +4.7       +90.9    305.9   -0.4       +75.1
SRAM drivers       382.8   +9.6       +90.4    306.3   +3.1       +74.8
after repair       382.8   +9.6       +90.4    306.3   +3.1       +74.8
global route       385.8   +10.7      +84.7    307.7   +4.9       +69.3
routed, extracted  334.4   +53.3      +78.3    268.1   +38.0      +64.0
signed off         329.4   +58.3      +41.1    264.0   +42.1      +36.8
================== ======= ========== ======== ======= ========== ========

Which step does what
--------------------

The tree builder alone already leaves the drain's output FIFO about 52 ps
late and three gated groups early: the record store's write data
(-53 ps), bank 1's write data (-44 ps) and the ``mi`` input buffer
(-34 ps, all port registers). The builder balances each gate's tree on
its own and hangs the gates coarsely on the free-register tree.

The wide-leaf split puts one more stage in front of the 34 registers on
the 33 split nets. They come out 45 to 50 ps later than the free-register
mean, at every step after it, and ``u_drain.unit_done`` on such a leaf is
the register that sign-off reads at +48.2 ps.

Moving the leaf drivers to their sinks changes no branch by more than
2 ps. Moving every tree buffer above the leaves to the centre of its loads
(1,000 moves in the eight rounds allowed, without converging) is the step
that does the damage. It lengthens the wire above each moved buffer by a
different amount, so the mean rises by 60 ps and the spread of all
registers grows from 113 to 182 ps. The drain's output FIFO goes from +51
to +94 ps and the ``mi`` buffer from -38 to -62 ps. The three far-load
repeaters then add one more stage in front of the drain's output FIFO
(+112 ps).

The ``axi_clk`` chain of 16 buffers meets the ``clk`` mean within 9 ps at
SS on placement parasitics, and stays within 16 ps through global route.
After detailed routing the ``clk`` mean falls by 72 ps at SS and the
``axi_clk`` mean by only 13 ps: the estimate prices the long M5 and M6
wires of the ``clk`` tree too slow, while ``axi_clk`` is a chain of
buffers at the west edge with little wire. That gap gives +74.5 ps, and
the ECO stage's branch moves, which take the ``clk`` mean down by another
6.5 ps, give the 81 ps of the release. The same gap is 51 ps at TT and
40 ps at FF.

The ECO stage then brought the late gated branches back (the drain's
output FIFO from +103 to +21 ps) but left the split leaves and made the
free-register tree relatively later (its port registers +10.6 to +21.6 ps
mean), because the mean fell.

Gap between the flow's estimate and sign-off
--------------------------------------------

On a tree that is not edited after routing, the global-route figures are
pessimistic for the late side: the worst port register goes from +112.0
to +103.0 ps at SS, +84.7 to +78.3 at TT and +69.3 to +64.0 at FF, and
each branch's offset shrinks by up to 9 ps (split leaves +53.0 to
+49.8 ps mean, free-register port registers +11.9 to +10.6). The
early side moves the same way (-74.4 to -67.9 ps). A tree whose port
registers lie within 40 ps of the mean at global route therefore needs no
further margin on this gap. The means do not follow: the routed ``clk``
tree is 72, 51 and 40 ps faster than the estimate at SS, TT and FF, and
``axi_clk`` 13, 9 and 7 ps, so ``axi_clk``'s target must sit that much
ahead of the ``clk`` mean at the tree stage.

Hold violators
--------------

With chains stitched by clock leaf, 1.0's tree stage read -109.4 ps of
hold before repair, and its repair found 1,528 hold violators after its
setup pass and inserted 561 buffers; global route found 169 more and
inserted 160. The three other trees of the first full pass (``-balance_levels``,
``-no_insertion_delay`` and lifted early gates) were not run again with
the new stitching.
