Release 1.0
===========

Release 1.0 is commit 163e4cb, tagged ``1.0``. Its release run is
``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=8`` at commit 82b9926, in a
fresh clone whose ``build/`` was an empty folder, with the locked limits
beside the clone so that sign-off's lock check ran. The RTL, flow,
constraints and sign-off configurations of 82b9926 equal those of 163e4cb.
The commits between them change documents, run records, the picture and
``runs/signoff.csv``, whose rows had been written from the databases of the
first release run below. The run builds A0 from the RTL to GDS, runs the ECO
stage on the routed database, signs off A0, runs the B0 ECO on A0's result,
signs off B0 and runs the own checks, all in one invocation::

    start Tue Dec 22 01:20:42 UTC 2026 commit 82b9926
    SIGNOFF PASS sbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sbd_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    end Tue Dec 22 04:14:15 UTC 2026 rc=0 minutes=173 commit 82b9926

====================== ========= ==============================================
Stage                  Time      Result
====================== ========= ==============================================
Synthesis              1 min     50,373 cells
Floorplan and place    6.5 min   51.95% of the core at the floorplan
Clock trees            12 min    198 of 360 leaf drivers moved to their sinks
Global route           3.5 min   0 overflow
Detailed route         61 min    18,634 violations after the first iteration,
                                 0 at the end, 24.8 GB peak
ECO stage, to GDS      40.5 min  0 violations in each of its three routes
A0 sign-off            14.5 min  SIGNOFF PASS, 29 groups, record included
B0 ECO, to GDS         17 min    112 hold buffers, 0 violations
B0 sign-off            15 min    SIGNOFF PASS, 30 groups, record included
Own checks             2 min     12 chains shifted through, SLVT 3.23%, hold
                                 buffers 2.39%, 51.95% at the floorplan,
                                 four-state
Whole invocation       173 min   exit status 0
====================== ========= ==============================================

A0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 160 s
    PASS  clocks       16 of 16 items passed, 397 s
    PASS  drc          3 of 3 items passed, 845 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_unit_cycles=768 synth_cells=50373 die_area_um2=32306 core_area_um2=31100 cell_area_um2=8488.3 wire_length_um=4.2585e+05 power_mw=79.596 period_ns=1 setup_slack_ns=0.012618 hold_slack_ns=0.005696 timed_endpoints=43138 exceptions=6 excepted_endpoints=16 max_delays_ns=0.5

B0::

    PASS  frozen       5 of 5 items passed, 241 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=8496.5 wire_length_um=4.2599e+05 power_mw=79.614 period_ns=1 setup_slack_ns=0.011431 hold_slack_ns=0.005008 ... b0_changed_pct=0.18853

The flow repeats exactly. Every database of the run equals byte for byte the
one that the first release run made on eight threads: ``3_place.odb``,
``4_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb`` of the base flow, A0's
final database after the ECO stage and B0's final database. The two GDS
files hold the same records, and differ only in the time stamps of the
library and of each structure. So every figure equals the first release
run's, and both record checks passed without ``--record``.

Release bars
------------

Sign-off was then run on the same databases with ``--release``, which
requires that nothing is open, once for each configuration with five
threads, side by side::

    signoff run signoff/sbd.toml -j 5 --release --out build/signoff/sbd_release
    SIGNOFF PASS sbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/sbd_b0.toml -j 5 -D a0=build/flow/results/asap7/sbd/eco --release --out build/signoff/sbd_b0_release
    SIGNOFF PASS sbd_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``"release": true``, and every figure equals the
release run's. Each run took about 27 minutes.

First release run
-----------------

The first release run was ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8``
in another fresh clone. Its first invocation found two faults of the ECO
stage, so the clone was moved on and ``make signoff`` was run again in it.
The stages before the ECO stage were not repeated, because nothing that they
read had changed. The clone had no locked limits beside it, so the lock
check was not applicable there.

First invocation
~~~~~~~~~~~~~~~~

It started at commit 95140e7. While detailed routing ran, the clone was
fast-forwarded to 7a0135e, which changes the ECO stage, the pending list,
and the hand-off and pin-order targets that this run does not use, so that
the ECO stage ran the fourth port-skew attempt (run record *Port skew*). The detailed route was held for about seven minutes
so that a trial ECO round could finish without the two runs together
exceeding the machine's memory.

====================== ========= ==============================================
Stage                  Time      Result
====================== ========= ==============================================
Synthesis              1.5 min   50,373 cells
Floorplan and place    7.9 min   3_place.odb equal byte for byte to the closing
                                 pass's (eight threads there too)
Clock trees            16.6 min  as on the closing pass
Global route           6.1 min   0 overflow
Detailed route         89.7 min  18,634 violations after the first iteration,
                       (82 run)  0 at the end, 23.7 GB peak; 5_route.odb equal
                                 byte for byte to the closing pass's, routed
                                 there on twelve threads
ECO stage              39 min    4 clock moves, 334 cells added, 5 resized,
                                 0 violations
A0 sign-off            11 min    SIGNOFF FAIL: 27 groups pass, clocks fail
                                 (port skew 60.6 ps at SS on 4 registers)
B0 ECO                 stopped   GRT-0116 (congestion) at the incremental
                                 global route
B0 sign-off            error     no B0 database
Own checks             pass      12 chains, SLVT 3.24%, hold buffers 2.30%,
                                 51.95% at the floorplan, four-state
====================== ========= ==============================================

A0's sign-off run passed setup (+6.4 ps) and hold (+5.9 ps), data and
clock-pin slew, DRC, LVS, equivalence, the RTL comparison and the gate-level
bench, and failed only on port skew. The B0 ECO's incremental global route
left some global cells over capacity and stopped, which no earlier round had
done. A trial of the B0 round with ``-allow_congestion`` on the same A0
database then routed with 0 violations but missed setup by 1.6 ps in its
own check, because A0 had come out of its ECO stage with only 6.4 ps.

Second invocation
~~~~~~~~~~~~~~~~~

At commit 333b8cc, which adds the single-register step to the ECO stage and
``-allow_congestion`` to both ECO scripts. It was stopped in the ECO stage
after the new step reported that no free-register leaf within 25 um brought
the three late drain registers within 30 ps, so that port skew would have
failed again.

Third invocation
~~~~~~~~~~~~~~~~

At commit 163e4cb, which relaxes that step to the leaf that brings a
register at least 5 ps closer and within 42 ps, and gives A0's setup repair
a 10 ps margin for B0. ``make`` found the routed database up to date and
started at the ECO stage::

    make[1]: Nothing to be done for 'route'.

====================== ========= ==============================================
Stage                  Time      Result
====================== ========= ==============================================
ECO stage, to GDS      44 min    4 branch moves, 2 registers moved, 3 buffers
                                 at 2 clock gates; 445 cells added and 7
                                 resized by the repairs; three routes, 0
                                 violations each
A0 sign-off            17 min    SIGNOFF PASS sbd, 28 groups pass
B0 ECO, to GDS         12 min    112 hold buffers (0.19%), 0 violations,
                                 no clock net rerouted
B0 sign-off            15 min    SIGNOFF FAIL sbd_b0: 28 groups pass, record
                                 fails (below)
Own checks             about 2   12 chains, SLVT 3.23%, hold buffers 2.39%,
                       min       51.95% at the floorplan, four-state
Whole invocation       89 min    exit status 2, from B0's record
====================== ========= ==============================================

A0::

    PASS  slack        42 of 42 items passed, 134 s
    PASS  clocks       16 of 16 items passed, 463 s
    PASS  drc          3 of 3 items passed, 756 s
    figures: bench_unit_cycles=768 synth_cells=50373 die_area_um2=32306 core_area_um2=31100 cell_area_um2=8488.3 wire_length_um=4.2585e+05 power_mw=79.596 period_ns=1 setup_slack_ns=0.012618 hold_slack_ns=0.005696 timed_endpoints=43138 exceptions=6 excepted_endpoints=16 max_delays_ns=0.5
    SIGNOFF PASS sbd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

B0::

    PASS  frozen       5 of 5 items passed, 156 s
    PASS  clocks       16 of 16 items passed, 346 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail b0_changed_pct: 0.18853, recorded as 0.094464 (within 0.00189)
    figures: ... setup_slack_ns=0.011431 hold_slack_ns=0.005008 ... b0_changed_pct=0.18853
    SIGNOFF FAIL sbd_b0 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

The record check compares each figure with the row that the last run with
``--record`` wrote to ``runs/signoff.csv``. B0's row was written on the
closing pass, when B0 added 56 buffers to A0's database. A0's ECO stage now
moves clocks and delays two clock gates, so hold into their registers is
tighter and B0 adds 112 (0.19% of 3% allowed). Both configurations were
therefore run once more with ``--record`` on the same databases, seven
threads each, side by side:

::

    SIGNOFF PASS sbd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... b0_changed_pct=0.18853
    SIGNOFF PASS sbd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every figure equals the invocation's own, and ``runs/signoff.csv`` now holds
both rows from the release databases. B0's data slew is 99.92 ps at SS
against its 100 ps (``place22092/A``), and its setup +11.4 ps.

Views, pin orders and picture
-----------------------------

In the clone of the release run, after the ``--release`` runs,
``make -j2 handoff`` built and read back both revisions' views in 4
minutes. The readback timed A0 at +12.76 ps setup and +5.70 ps hold, and the
FF model's clock-to-output is at most 0.61 of the SS model's. ``make
pin-order`` wrote the same pin orders as those in ``doc/`` from A0's
database and found B0's equal to them::

    models: FF against SS clock-to-output on 330 outputs, at most 0.61 (scan_out[4]: 461.3 against 750.3 ps)
    handoff rc=0 s=254
    pin orders: B0 equals A0 on the north, south and west edges

``doc/layout.png`` was drawn by ``make picture`` from A0's database of the
first release run, which equals this run's.

What was not run
----------------

No run used a seed other than sign-off's default for the DRC windows (65 of
324). The first release run's invocations are kept above as its history;
its figures are the same as this run's.
