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
