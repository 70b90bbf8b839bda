ECO on the routed database
==========================

On the third pass ``make eco`` stopped three times at about 805,000 router
violations at 30% of the first iteration: with fresh guides, with guides on
the changed nets only, and with the supplies joined first. Two faults of the
session stood behind it, and we found them on a small design before going
back to the full one.

Cause
-----

1. The extractor rewrites the wires of the database that it reads, and the
   router then read some segments on the wrong layer. Extraction now runs in
   an openroad session of its own, and the ECO session keeps the wires as
   the router left them.
2. The script cleared the guides of every unchanged net, so that the router
   would leave them alone. The router reads the default-width stubs at the
   pins of a clock root as if they had the root's non-default rule and
   reports spacing violations there, then rips the root up, and a net
   without guides is routed anywhere and never converges. Every net now
   keeps its guides (the incremental global route gives the unchanged nets
   the same guides, and the session prints how many differ, which must be
   0), and the non-default rules come off the unchanged nets for the
   detailed route and go back on after it.

The session also takes the base flow's global-route layers and adjustment
and the detailed router's arguments from the same variables as the base
stages. Neither changed the result on the test designs.

We measured each suspect on ORFS's ``gcd`` (430 instances, ten cells' nets
destroyed) and on a copy of it 36 times over (11,844 cells, 31 nets), four
threads:

============================================ ========== =========== ==========================
Variant (gcd array)                          Route      Violations  Nets rerouted (unchanged)
============================================ ========== =========== ==========================
Third-pass script (three iterations)         394 s      stuck at 11 25 (2)
Guides kept                                  438 s      0           32 (9)
Guides kept, rules off the unchanged nets    258 s      0           23 (0)
============================================ ========== =========== ==========================

The router has no option that limits its work to the changed nets. Its
first two iterations visit the whole die whatever is given, so a round
costs about two whole-die passes however small the change.

Null round on the closing pass
------------------------------

``ECO_NULL=1`` leaves the repairs out and routes the nets of ten cells
spread over the core again. On the closing pass's ``6_final.odb`` (commit
33a386f's database, six threads, script of commit ce35ef2)::

    ECO: 0 cells added, 0 resized, 30 nets to route again
    ECO: 0 unchanged nets have new guides
    [INFO DRT-0199]   Number of violations = 59.
    [INFO DRT-0267] cpu time = 01:01:13, elapsed time = 00:13:58, memory = 23735.17 (MB), peak = 25402.16 (MB)
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    ECO: 0 routing violations, 27 nets rerouted, 3 of them unchanged, 28 minutes since the start

The three unchanged nets that changed are clock roots beside the rerouted
nets. The flow's own timing before and after the round was the same to
0.03 ps (setup +30.2 ps, hold -6.6 ps against the flow's margins, which sign-off
does not carry).

The round took 28 minutes, not the few minutes that the third pass's
record aimed at, because of the two whole-die passes. It ended with a Tcl
error after its last report ("extra characters after close-quote" at the
end of the script), because the script file was edited while the session
ran and openroad reads its script as it goes. The database and the reports
had already been written. Scripts are no longer edited during a run.

=============================== ================ ==================
Figure                          Third pass       Closing pass
=============================== ================ ==================
Violations at 30% of iteration 0 about 805,000   14
Violations at the end           stopped          0
Unchanged nets rerouted         every net        3 clock roots
Time for the round              stopped at 60+   28 min
=============================== ================ ==================
