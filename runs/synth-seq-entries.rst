Cell count against SEQ_ENTRIES
==============================

The requirements plan about 50,000 cells and let the tracking entries move
the count, anywhere from 32 to 96 entries after trial synthesis. The
specification narrows that to 40 to 96, because an entry lives 104 cycles and
35 entries are the least that keep one fragment every 3 cycles flowing. We
synthesised the full RTL (commit 91b9dcb plus the parameter) with the
project's ORFS settings (`make synth SEQ_ENTRIES=N`, asap7, LVT and SLVT,
CORNER=WC, four threads) at several values.

======== ========= ============== =====================================
Entries  Cells     Area (um2)     Note
======== ========= ============== =====================================
54       49,812    15,209.8
56       49,804    15,228.6       chosen: 196 cells under the plan
58       50,271    15,264.9
60       50,411    15,294.1
64       51,008    15,388.0       the plan's value
80       52,590    15,585.6
96       54,218    15,860.2
======== ========= ============== =====================================

Cells and area are Yosys's totals from ``synth_stat.txt`` and include the
eleven macros (8,594 um2 of them by their Liberty area). The count moves by
about 150 cells an entry, but synthesis scatters it by about 100 cells from
one value to the next (54 gave more cells than 56), so values closer than a
few entries are not told apart. We set the RTL default to 56.

At 56 entries every bench run passes and ``test=workload`` measures 768.0
cycles a unit. The all-4x4 stream in ``test=review`` also holds 768.0.
