Trial route of the first floorplan
==================================

The plan turns the two record macros (R90 above R270) so that the strip's
height follows from 52% utilization, and asks for a global and detailed
route of the first floorplan before anything else is built on it, to show
that the turned macros' pins are reached (review finding R5). We ran
``make trial-route`` (then named ``make route``) on the placed database (real RTL as of 17:56, 64 entries, no
clock tree, four threads) and on a stub with the same ports and macros.

With the kit's ``fakeram_256x128`` abstract, pin access stopped at once::

    [ERROR DRT-0073] No access point for u_record_store...u_macro/rd_out[0] (fakeram_256x128)

Turned, the pins lie on a horizontal edge, where M4 may only run east to
west, so each pin needs a via from M5. The abstract obstructs all of M4 and
starts its supply rails 24 nm from the pins, which leaves no room for that
via. The router's ``-via_access_layer M5``, via-in-pin on M4 and M5, and
trimming the obstruction alone all failed the same way. A run-time copy of
the abstract (made by ``flow/config.mk`` in ``build/flow/abstracts``) that
clears M4 for 0.1 um along the pin edge and starts the rails 0.148 um in
passed pin access and routed clean:

================================ ==========================================
Item                             Result, real RTL
================================ ==========================================
Global route                     0 overflow (M2 32%, M3 27%, M4 23% used)
Detailed route                   16,295 violations, 0 after 7 passes
Wire                             388,831 um, 558,664 vias
Macro pins reached               267 of 267 on each record macro,
                                 139 of 139 on each bank, 138 of 138 on the
                                 queue
Run time                         75 minutes, 10.2 GB peak
================================ ==========================================

The trimmed abstract assumes that the macro's own M4 stops 0.1 um inside its
pin edge, which the kit's abstract does not state, so R5 is only partly
closed: the sign-off configuration still names the kit's LEF, and the
macro's layout must confirm the assumption before the first full pass. The
alternative, upright record macros, needs a core of at least 88 um, which
at 4:1 is about 50% utilization and misses the 52% start.
