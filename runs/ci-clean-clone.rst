CI in a clean clone
===================

``.ci/run`` was run in a fresh clone of commit cf30e51 with ``HOME`` unset
and an empty ``build/`` (not a link), the way CI starts. It ran
``make function`` and the flow, and stopped in the floorplan check::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 347 s
    check_flow: all passed
    FAIL  no cell lies within 2 um of a macro (203)

The floorplan check read the globally placed database, in which cells still
sit inside the macro keep-outs until legalisation. ``flow-ci`` now legalises
before that check, and ``make early`` reads the placed database (commit
3ca4844). The same clone, pulled to that commit, then ran ``make flow-ci``
and ``make early`` (six threads)::

    check_flow: all passed          (flow's SDC variant)
    check_flow: all passed          (sign-off's SDC variant)
    check_floorplan: all passed     (34 items)
    PASS  placement    2 of 2 items passed, 16 s
    PASS  exceptions   3 of 3 items passed, 110 s
    PASS  constrained  19 of 19 items passed, 111 s
    PASS  sdc          23 of 23 items passed, 112 s

``lock`` reads N/A in a clone outside the project's own folder, because the
locked limits are compared against a folder beside the checkout.

================================= =========================================
Step                              Time (wall)
================================= =========================================
``make function``                 7 minutes (bench 61 s, mutants 347 s)
synthesis and floorplan           6 minutes
global placement                  11.5 minutes
resize and legalisation           7 minutes
checks and ``make early``         4 minutes
================================= =========================================

A third run of ``.ci/run`` in a fresh clone of commit dea1331, which adds
the four-state simulation to ``make ci``, passed every step with exit status
0 in 27 minutes of wall time::

    PASS  bench        15 of 15 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 270 s
    FOURSTATE PASS: every control output known after reset for 204 cycles
    check_flow: all passed
    check_flow: all passed
    check_floorplan: all passed
    PASS  sdc          23 of 23 items passed, 108 s
    rc=0

So ``make ci`` takes about 27 minutes on this machine, above the 20 that CI
aims at and well inside its 180. Global placement is the largest part; it
runs timing- and routability-driven.

A fourth run, in a fresh clone of commit ad437a7 (coverage in ``make
function``, the frozen RTL, the clock-tree and restitch hooks in the flow),
passed with exit status 0 in 21 minutes of wall time while a detailed route
and sign-off runs shared the machine::

    PASS  bench        15 of 15 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  mutants      2 of 2 items passed, 271 s
    FOURSTATE PASS: every control output known after reset for 204 cycles
    check_flow: all passed
    check_flow: all passed
    check_floorplan: all passed
    PASS  sdc          23 of 23 items passed, 99 s
    exit 0

A fifth run, in a fresh clone of commit ba300e0 (the reset inputs delayed
from the ideal clock edge, the ECO stage and the clock-tree hook's new
steps), ran every step to its end with no error from make in 24 minutes
of wall time, at lower priority beside a detailed route on twelve threads
(the exit status itself was not captured)::

    PASS  bench        15 of 15 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 410 s
    FOURSTATE PASS: every control output known after reset for 204 cycles
    check_flow: all passed
    check_flow: all passed
    check_floorplan: all passed
    PASS  sdc          23 of 23 items passed, 115 s

A sixth run, in a fresh clone of commit 5f2925d (the third pass's sign-off
configuration, records and pending rows), ended with ``rc=0`` in 26 minutes
beside an ECO experiment on ten threads::

    PASS  bench        15 of 15 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 58 s
    PASS  mutants      2 of 2 items passed, 331 s
    FOURSTATE PASS: every control output known after reset for 204 cycles
    check_flow: all passed
    check_floorplan: all passed
    PASS  sdc          23 of 23 items passed, 127 s
    rc=0

A seventh run, in a fresh clone of commit ce35ef2 (with the retire-order
check in ``make ci``) and an empty ``HOME``, ended with ``rc=0`` in 25
minutes while the closing pass's sign-off and ECO null round ran beside it::

    PASS  bench        15 of 15 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 281 s
    pass  workload: retire order: 199 retires checked, 1 of them behind queued writes
    PASS  sdc          23 of 23 items passed, 90 s
    real	25m11.046s
    rc=0

An eighth run, in a fresh clone of commit 1777578 (release 1.0's records)
with ``HOME`` unset and nothing else running, ended with ``rc=0`` in 12
minutes::

    PASS  bench        15 of 15 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 213 s
    pass  workload: retire order: 199 retires checked, 1 of them behind queued writes
    FOURSTATE PASS: every control output known after reset for 204 cycles
    PASS  sdc          23 of 23 items passed, 46 s
    rc=0 minutes=12

A ninth run, in a fresh clone of commit 7cb3f08 (the bench with the AXI reset
cases) with ``HOME`` unset, ended with ``rc=0`` in 16 minutes, while sign-off
of both revisions with ``--release`` ran beside it on ten threads. The
mutant figures are unchanged, 28 of 30 and 18 of 20::

    PASS  bench        15 of 15 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 401 s
    pass  workload: retire order: 199 retires checked, 1 of them behind queued writes
    FOURSTATE PASS: every control output known after reset for 204 cycles
    check_flow: all passed
    check_floorplan: all passed
    PASS  sdc          23 of 23 items passed, 48 s
    rc=0 minutes=16
