B0 ECO on A0's routed database
==============================

B0 ships A0's RTL at 10 ps of hold uncertainty and 100 ps of data slew.
``make b0`` runs ``flow/eco/b0_eco.tcl`` on the database that A0's sign-off
configuration reads, with the parasitics that A0's sign-off run extracted
from it (``SS.spef`` and ``FF.spef``), repairs slew and hold to B0's figures
in both modes at once (``scan_en`` free), and routes only the changed nets
with the same mechanism as A0's ECO stage (run record *ECO on the routed
database*). It stops when more than 3% of A0's cells are added, resized or
removed, when a macro, pin or clock cell moves, or when setup at SS is
missed. ``signoff/sbd_b0.toml`` reads the result with A0's database as its
``[frozen]`` start.

First round
-----------

The first round ran on the database of A0's first ECO round (commit
0dc1cc7, eight threads)::

    B0: 1685 clock nets, 12571 frozen cells, 636 pins
    [INFO RSZ-0046] Found 44 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    [INFO RSZ-0098] No setup violations found
    standard cells in A0 (fill and taps excluded): 59269
    added: 43  resized: 0  removed: 0  together 0.07% of A0's cells (limit 3%)
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    B0: 0 routing violations, 93 nets rerouted, 1 of them clock nets, 23 minutes since the start
    clknet_leaf_30_clk_regs
    Error: b0_eco.tcl, 387 B0: the router changed 1 clock nets

No data net needed a slew repair, because A0's port nets are already under
54 ps at SS (run record *Pins over their registers*). The round stopped on
its own check that no clock net is routed again: the router had redrawn one
leaf net beside a new hold buffer. A frozen tree means its cells, their
places and their sinks, which is also what sign-off compares, so the check
now lists such nets and leaves them to the timing after the round. That
database was then replaced by A0's second ECO round, so B0 was made again
from it (below).

Round on the closing database
-----------------------------

``make b0`` at commit 9244033 (eight threads) on A0's ECO database of
commit ef71d85, with the parasitics of A0's closing sign-off run::

    before B0
    worst slack max 8.09
    worst slack min 1.25
    B0: 1685 clock nets, 12571 frozen cells, 636 pins
    [INFO RSZ-0046] Found 56 endpoints with hold violations.
    [INFO RSZ-0098] No setup violations found
    standard cells in A0 (fill and taps excluded): 59282
    added: 56  resized: 0  removed: 0  together 0.09% of A0's cells (limit 3%)
    B0: 112 nets to route again
    B0: 1 unchanged nets have new guides
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.
    B0: 0 routing violations, 122 nets rerouted, 0 of them clock nets, 22 minutes since the start
    after B0
    worst slack max 7.91
    worst slack min 4.29

The slacks are the flow's, against B0's figures and the flow's margins.
The added cells are hold buffers, 39 of them in the prediction writer's
buffers and walker and 11 in the AXI registers, and no data net needed a
slew repair. The route took 19 of the 22 minutes, in the two whole-die
passes of the router.

================================ ================= ==================
Figure                           A0 (ECO database) B0
================================ ================= ==================
Cells added, resized, removed    n/a               56, 0, 0 (0.09%)
Flow setup at SS, B0's figures   +8.1 ps           +7.9 ps
Flow hold, B0's figures          +1.3 ps           +4.3 ps
Router violations                0                 0
Nets rerouted                    n/a               122, no clock net
================================ ================= ==================

Sign-off
--------

``make signoff-b0`` at commit 9244033 (twelve threads, 14 minutes), with
A0's ECO database as the frozen start::

    FAIL  electrical   13 of 14 items passed, 186 s
            fail pending/*: nothing fails under the pending row sbd_b0:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 201 s
            fail pending/*: nothing fails under the pending row sbd_b0:slack: remove the row
    PASS  frozen       5 of 5 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 301 s
    OPEN  clocks       14 of 16 items passed, 533 s
            fail port_skew/func/SS/clk: 0.066144 ns (at most 0.05), u_drain.pop_delayed$_SDFF_PP0_/CLK at 0.5107, mean 0.4445; 10 of 1871 port registers over
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sbd_b0: run once with --record, and commit it
    figures: ... setup_slack_ns=0.023267 hold_slack_ns=0.004285 ... b0_changed_pct=0.094464

Setup at SS, hold at FF with 10 ps, data slew at 100 ps, the frozen tree,
pins, pin order, outline and logic, equivalence and the 3% goal all pass.
The two slack and electrical failures are the third pass's pending rows,
under which nothing fails any more, and they are removed. The record
failure is the missing B0 row of ``runs/signoff.csv``, which a run with
``--record`` writes. Port skew is A0's, on the same tree, and stays in
``signoff/pending`` as ``sbd_b0:clocks``.

A second run with ``--record`` at the same commit wrote B0's figures to
``runs/signoff.csv`` and ended::

    SIGNOFF OPEN sbd_b0 (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

Round in the release run
------------------------

The release run (run record *Release 1.0*) made B0 again on A0's new
database, whose ECO stage moves clocks. On the first A0 database of that
run the round stopped at the incremental global route (GRT-0116, global
cells over capacity), so both ECO scripts now leave those to the detailed
router, which must still end with no violation. A trial with that change
then routed cleanly but missed setup by 1.6 ps in B0's own check, because
that A0 had only +6.4 ps, and A0's setup repair now keeps 10 ps. The
round of the third invocation (commit 163e4cb, eight threads)::

    before B0
    worst slack max 18.37
    worst slack min -0.40
    [INFO RSZ-0046] Found 114 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 110 hold buffers.
    [INFO RSZ-0098] No setup violations found
    added: 112  resized: 0  removed: 0  together 0.19% of A0's cells (limit 3%)
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    B0: 0 routing violations, 235 nets rerouted, 0 of them clock nets, 12 minutes since the start
    after B0
    worst slack max 17.18
    worst slack min 5.01

Of the 112 buffers, 67 are in the prediction writer and 33 in the ``mi``
input buffer, whose clock gate the A0 stage delays by 23 ps. The sign-off
run with ``--record`` on it ended ``SIGNOFF PASS sbd_b0`` with setup
+11.4 ps, hold +5.0 ps at FF with 10 ps, data slew 99.92 ps against 100,
port skew 48.2 ps and ``b0_changed_pct`` = 0.189.

================================ ================= ==================
Figure                           A0 (release)      B0 (release)
================================ ================= ==================
Cells added, resized, removed    n/a               112, 0, 0 (0.19%)
Sign-off setup at SS             +12.6 ps          +11.4 ps
Sign-off hold at FF              +5.7 ps (5 ps)    +5.0 ps (10 ps)
Worst data slew at SS            99.9 ps (150)     99.9 ps (100)
Router violations                0                 0
Nets rerouted                    n/a               235, no clock net
================================ ================= ==================
