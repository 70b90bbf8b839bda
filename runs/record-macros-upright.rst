Record macros upright on the kit's abstract
===========================================

Up to the third pass the two record macros were turned (R90 above R270) and
stacked at the east end, and the flow and sign-off read a run-time copy of
the kit's ``fakeram_256x128`` abstract whose M4 obstruction was cut back
0.1 um along the pin edge. Nothing showed that the macro's own M4 stops
there, so the block was built on an edited memory view (review finding R5).
With the kit's abstract the router reaches no pin of a turned macro::

    [ERROR DRT-0073] No access point for u_record_store...u_macro/rd_out[0] (fakeram_256x128)

The fourth floorplan stands both macros upright (R0), side by side against
the east edge of the core, with a 10 um pin channel between them for the
eastern one. Every pin of the macro is on its west edge on M4, which runs
east to west, so the router reaches each pin along its own track. The
run-time abstract and the sign-off configuration's ``lef`` entry are gone,
and the flow and sign-off read the kit's LEF. The core is 87.21 um high and
the macro 84 um, and on the 2.16 um grid of the rows and M4 tracks the macros
stand at y = 2.16 um, 0.81 um above the core's south edge and 2.40 um below
its north edge. The pair takes 43.4 um of the strip against 84 um for the
turned stack, and the bank row moved about 20 um east into the space.

Trial route
-----------

``make trial-route`` on the placed database of the fourth floorplan routes
only the nets on the record macros (``TRIAL_MACROS``, default
``fakeram_256x128``), with every other cell in place as an obstruction. The
clock net is not built yet and is left out, so the 267th pin of each macro
(``clk``) is not in the count. The eastern macro's nets leave its pins on
M4 and cross the western macro on M5 and M6 (528 vias from M5 up)::

    [INFO FLW-0930] Trial route of the 532 nets on fakeram_256x128.
    Total          3754982         16771            0.45%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    u_record_store.slot\[0\].u_sram.u_macro      fakeram_256x128  R0     266 of  266 pins reached
    u_record_store.slot\[1\].u_sram.u_macro      fakeram_256x128  R0     266 of  266 pins reached

==================================== ======================= =====================
Item                                 Third pass (turned)     Fourth floorplan
==================================== ======================= =====================
Record macro abstract                run-time copy, M4 cut   the kit's LEF
Orientation                          R90 above R270          R0 beside R0
Strip length taken                   84 um                   43.4 um
Trial route, record nets             n/a                     0 overflow, 0
                                                             violations, 1 min 54 s
Record macro signal pins reached     267 of 267 (trimmed     266 of 266 on each
                                     abstract, full trial)   (clock left out)
==================================== ======================= =====================

The trial routes 532 nets without their neighbours' wires, so it shows
pin access and the channel crossing, not congestion. The full detailed
route of the fourth pass confirms it with every net.
