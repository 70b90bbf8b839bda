Clock tree balanced at the tree stage
=====================================

The run record *Clock tree of release 1.0, step by step* found three
causes of 1.0's skew: moving every tree buffer to its loads, the far-load
repeaters in front of the drain's output FIFO, and the extra stage of a
split leaf. We tried five trees on 1.0's placed database (``make grt`` on
four threads, each in a work folder of its own, judged on the tree stage's
and global route's clock reports) and routed the best one.

Attempts
--------

A and B: every branch that lay more than 15 ps off the mean was hung on
the tree net nearby whose estimated arrival suited it best, with tree
buffers moved beyond 20 um (A) or as in 1.0 (B). Both diverged. The first
round's worst branch was 115.6 ps off, the second 152 to 183 ps, the third
194 ps. The estimate leaves out the load that a branch adds, and seven of
the drain's gates went onto one far-load repeater's net, each round making
that net slower::

    branch u_drain.u_output_fifo.entry\[1\].gate.u_icg (81 registers) +211.4 ps off the mean: hung on sbd_far_load_0_out, 1.6 um away (about +82.5)

C: tree buffers moved only beyond 20 um, no balancing. The ``clk`` mean
fell from 516 to 480 ps at SS, but the drain's output FIFO stayed
+115.6 ps late at global route.

D: only changes that reach one group of registers alone. A group more than
15 ps late loses a buffer of the single-load chain above it (the tree
builder's delay buffers), an early gate or leaf buffer gets ``BUFx2``
delay buffers at its clock input, a split leaf's second half gets a copy
of its driver on the same input net instead of a stage below it, tree
buffers move only beyond 20 um, and ``axi_clk`` is built to 58 ps before
the ``clk`` mean. The balancing converged in four rounds::

    branch balance round 0: clk mean 478.0 ps at SS against 478.0; 3 buffers bypassed, 58 branches delayed
    branch balance round 1: clk mean 484.4 ps at SS against 478.0; 12 buffers bypassed, 28 branches delayed
    branch balance round 2: clk mean 479.7 ps at SS against 478.0; 0 buffers bypassed, 6 branches delayed
    branch balance round 3: clk mean 481.2 ps at SS against 478.0; 0 buffers bypassed, 0 branches delayed

E: D without any move of tree buffers. The stage stopped on its own check
(``FLW-0952``, a leaf driver legalised 19.4 um from its sinks).

F: D, a bypass kept only where its load sees at most 60 ps at SS, and late
leaf buffers without a chain moved onto lightly loaded buffer nets. The
stage stopped on its own macro check (``FLW-0951``, the record store's
slot 0 clocked 30.3 ps after its write registers at SS). The cause was not
looked into.

D is the flow at commit 4eb4712. A run of that commit (G) gave a
``4_cts.odb`` byte-identical to D's.

Results of D
------------

Offsets from the ``clk`` mean at SS, in ps, as in the run record of 1.0:

============ ===== ======= ======= ======= ===== ======== ===== ========= ========= ========= ===== ======
Step         Mean  axi_clk All min All max Free  Free max Split Split max Gated min Gated max Worst Gate 3
============ ===== ======= ======= ======= ===== ======== ===== ========= ========= ========= ===== ======
after repair 482.2 -50.3   -19.0   +41.7   +12.0 +31.1    +35.8 +36.0     -17.2     +23.9     +36.0 +19.3
global route 488.5 -51.8   -21.7   +55.7   +14.1 +40.9    +47.9 +48.0     -20.0     +26.8     +48.0 +19.9
============ ===== ======= ======= ======= ===== ======== ===== ========= ========= ========= ===== ======

============ ======= ========== ======== ======= ========== ========
Step         TT mean TT axi_clk TT worst FF mean FF axi_clk FF worst
============ ======= ========== ======== ======= ========== ========
after repair 358.2   -39.8      +28.6    287.2   -35.9      +23.5
global route 361.5   -39.6      +39.9    288.9   -34.7      +34.1
============ ======= ========== ======== ======= ========== ========

=============================== ============== ==============
Figure at global route          1.0            D
=============================== ============== ==============
Worst port register, SS         +112.0 ps      +48.0 ps
Worst port register, TT         +84.7 ps       +39.9 ps
Worst port register, FF         +69.3 ps       +34.1 ps
All registers on clk, SS        187 ps         77 ps
axi_clk less clk, SS            +15.2 ps       -51.8 ps
Hold violators before repair    not counted    637
Hold buffers, tree stage        561            128
Hold buffers, global route      160            87
=============================== ============== ==============

Every SRAM keeps its lead on its write registers (36 to 54 ps at SS at
global route). With the 59, 43 and 33 ps by which 1.0's ``axi_clk`` gained
on ``clk`` from global route to the routed layout, ``axi_clk`` should end
within 10 ps of ``clk`` at each corner. The late side at global route
(+48.0 ps, on the copied split drivers) misses the 40 ps that section 2 of
the plan asks at that stage, and 1.0's gap suggests about 44 ps at
sign-off.

Two weaknesses were seen and are not fixed. One bypass left a leaf
buffer's input at 107.7 ps at SS at global route (``clkbuf_leaf_11_clk/A``,
98.2 ps at TT); sign-off judges clock pins of registers and macros, where
the worst was 53 ps in 1.0. The hold repair at the tree stage stopped with
``RSZ-0064`` at -39.8 ps on a scan input
(``u_pred_write.buffers.region[0].side_word[8].lanes[25]``), which the
global route stage and the ECO stage repair again.

Routing of D
------------

D's ``make route`` on ten threads took 71 minutes (24.4 GB peak) and left
no violation. The ECO stage without clock edits (commit b623fed) then
added 193 buffers, resized none, routed with 0 violations in 13 minutes
and redrew 2 clock nets. On its extraction, setup went from +38.7 to
+17.9 ps and hold from -2.6 to +4.4 ps against the flow's margins.

A0's full sign-off of this database (``signoff run signoff/sbd.toml -j 10``
in a clone of commit b623fed whose build folder held D's flow) ended::

    PASS  frozen       5 of 5 items passed, 166 s
    PASS  clocks       16 of 16 items passed, 629 s
    SIGNOFF PASS sbd: 30 passed; not applicable: antenna, rebuilt, levels, faults
    port_skew/func/SS/clk 0.038186 ns (at most 0.05), u_drain.u_output_fifo.stored[3]$_SDFFE_PP0P_/CLK at 0.4703, mean 0.4321; 0 of 1866 port registers over
    setup/func/SS 0.005425 ns (at least 0), rc_px_ready to u_drain.u_output_fifo.entry[3].gate.u_icg/ENA

================================ ============== ==============
A0 sign-off                      1.0            D, ECO without
                                                clock edits
================================ ============== ==============
Port skew SS, TT, FF             48.2, 41.1,    38.2, 31.5,
                                 36.8 ps        27.1 ps
Setup at SS                      +12.6 ps       +5.4 ps
Hold at FF                       +5.7 ps        +9.4 ps
Clock-pin slew at TT             53.2 ps        51.9 ps
Mean insertion delay SS          444.3 ps       432.1 ps
axi_clk port skew SS             4.3 ps         2.9 ps
ECO stage                        40.5 min       13 min, 193
                                 (3 routes)     buffers added
Frozen from the routed database  not checked    5 of 5 pass
================================ ============== ==============

Port skew now has 11.8 ps of margin at SS, within the 40 ps that release
1.1 asks. Setup is the miss: the worst path is 1.0's, from ``rc_px_ready``
(400 ps budget) to the enable of ``u_drain.u_output_fifo.entry[3].gate``,
and it lost 7 ps, because that gate is clocked about 100 ps ahead of its
registers inside its own tree and the balanced tree no longer makes the
drain's branch late. This database is not a release: B0 was not built on
it, and it was not made by one ``make signoff`` from a clean checkout.
