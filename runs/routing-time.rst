Detailed routing time
=====================

On the third pass detailed routing took 200 minutes on twelve threads. Its
first iteration left 22,161 violations and took 34 minutes, and the second
took 50, so a pass to GDS took about four and a half hours. To see where
the first iteration's violations lie, we ran that iteration again alone on
the third pass's global-route database (``detailed_route -droute_end_iter 0
-output_drc``, six threads, 69 minutes). It repeated the count exactly::

    [INFO DRT-0199]   Number of violations = 22161.

By layer, 12,910 (58%) are on M2 and 5,379 on M3, and by kind 7,221 are
end-of-line keep-outs, 6,346 rechecks, 3,445 shorts and 2,888 spacing
violations, which is the pattern of crowded pin access. We counted them in
windows 10 um wide and a quarter of the core high, and set that against the
cell density of each window (cell area over the area that macros leave),
read from the same database.

========================= ======== ============ ======================
Cell density of window    Windows  Violations   Violations a window
========================= ======== ============ ======================
below 40%                 37       1,405        38
40 to 50%                 7        1,279        183
50 to 60%                 35       11,359       325
60 to 70%                 19       7,008        369
71% (one window)          1        789          789
========================= ======== ============ ======================

Over the 99 windows without a macro the correlation between density and
violations is 0.86. The worst stretch is x = 240 to 270 um between the
fragment queue and the turned record macros (walker, cutter, sequencer and
the queue head), at 60 to 71% and 4,924 violations, 22% of the total. The
bands north and south of the bank row run at 55 to 67%, while the east end
above the record stack (x = 280 to 357 um) held almost no cells. The
placer packs every window that it uses to about its target density (0.62)
and leaves the rest empty.

Fix
---

Two changes to placement, both aimed at the local density:

- One site of padding on each side of every cell, in global and detailed
  placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
  ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` = 1), so that neighbouring cells
  leave M1 and M2 room for their pins.
- ``PLACE_DENSITY`` from 0.62 to 0.58, so the control column spreads into
  the 40 um that the upright record macros left at the east end.

Result
------

With the padding and the lower target, a placement of this floorplan
(``make place`` at commit f5eb63e's tree) measured a worst window density of
0.52 (0.50 at the 90th percentile) against 0.61 before. The closing run
(``make route`` at commit 33a386f, twelve threads) routed the design in 93
minutes with no violation. The first iteration left 18,634
violations, 11,683 of them on M2, so pin access on M2 is still the main
work, but each iteration is quicker and the tail is shorter::

    [INFO DRT-0199]   Number of violations = 18634.
    [INFO DRT-0267] cpu time = 03:50:01, elapsed time = 00:21:53, memory = 19876.06 (MB), peak = 22155.84 (MB)
    [INFO DRT-0199]   Number of violations = 2282.
    [INFO DRT-0199]   Number of violations = 1398.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:34:48[h:]min:sec. CPU time: user 54547.75 sys 997.98 (976%). Peak memory: 25146664KB.

=============================== ================= =================
Figure                          Third pass        Closing run
=============================== ================= =================
Worst window cell density       0.61              0.52 (f5eb63e)
Global route usage, M2          35.0%             40.7%
Violations after iteration 0    22,161            18,634
Iterations 0, 1, 2 (minutes)    34, 50, 42        22, 29, 22
Iterations to zero              7                 7
Detailed route, total           200 min           93 min
Pass to GDS, synthesis to final about 270 min     about 150 min
=============================== ================= =================

The two runs differ in more than the placement: the closing run also has
the upright record macros, the pins over their registers and the new clock
tree, so the gain is not the padding's alone. We did not run the closing
floorplan without padding to separate the causes.
