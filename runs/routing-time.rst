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
