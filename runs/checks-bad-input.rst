Own checks on a bad input
=========================

The floorplan check (``scripts/check_floorplan.tcl``, run by ``make
check-floorplan`` and in ``make ci``) was run on the placed database of
commit cf30e51 and on a copy of an earlier placed database in which one
record macro was turned back to R0 and left unfixed
(``CHECK_ODB=... make check-floorplan``). The good database passed all 34
items; the bad one failed, with exit status 2::

    FAIL  u_record_store.g_slot\[0\].u_record.u_macro is fixed (PLACED)
    FAIL  record macros are turned R90 above R270 (R0 above R270)
    FAIL  record macros stand at the east end
    FAIL  no cell lies within 2 um of a macro (1736)

The bad copy was made from an older RTL whose instance names differ, which
the check reports by name as it finds the macros by master.

``make early`` failed its own first run on the constraints, not on a planted
fault: the ``sdc`` check found ports with no budget in the configuration
(scan ports in ``func``, every port in ``shift``)::

    FAIL  sdc  19 of 23 items passed, 192 s
      fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 9 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)

After the budgets were added to ``signoff/sbd.toml`` (commit e465a22) the
early run passed lock, placement, exceptions, constrained and sdc.

The flow's constraint, macro and supply check (``scripts/check_flow.tcl``)
was run on the placed database with a copy of an earlier functional SDC in
which one output port is misspelled (``rc_px_lst``). It failed::

    FAIL  constraint matches nothing: [WARNING STA-0366] port 'rc_px_lst' not found.
    FAIL  check_setup: Warning: There are 13 input ports missing set_input_delay.

The second line comes from that older copy, which lacks the scan port
budgets.

It was also run on a copy of the globally placed database in which one bank
was unfixed and moved onto its neighbour and every special wire of VDD was
removed (set through ``CHECK_ODB``; the script that made the copy is not kept in
the repository). It failed with exit status 2::

    FAIL  u_pred_store.bank\[0\].u_sram.u_macro overlaps u_pred_store.bank\[1\].u_sram.u_macro
    FAIL  u_pred_store.bank\[1\].u_sram.u_macro is not fixed (PLACED)
    FAIL  check_power_grid VDD: PSM-0069
    check_flow: 4 failed

An unconstrained endpoint is caught by the same ``check_setup`` lines that
fired on the older SDC above.

The clock-net slew check (``make clock-slew-a0`` and ``clock-slew-b0``,
part of ``make own-checks``) was run on the A0 and B0 databases of commit
7d15606, whose two far-load clock nets missed 100 ps, with the parasitics
that their sign-off runs had extracted (``REVISION_RESULTS_*`` and
``REVISION_SIGNOFF_*`` set to saved copies). Both failed, with the figure
that sign-off had reported::

    clock_net_slew  a0: 2 clock pins over 100 ps at SS on sign-off's parasitics, worst 110.9 ps at clkbuf_leaf_11_clk/A
    b0_clock_net_slew  b0: 2 clock pins over 100 ps at SS on sign-off's parasitics, worst 110.9 ps at clkbuf_leaf_11_clk/A

The global-route stage's clock slew stop (the end of
``flow/scripts/grt_post.tcl``) was run in tclsh, with ``utl::error``
replaced by a print and an exit, on that build's global-route slew report,
on a copy whose slow row reads no pin over and on a copy without the slow
row. The first and the last failed and the second passed::

    ERROR FLW-973 2 clock pins exceed 100 ps at SS on global-route parasitics, up to 107.8 ps at clkbuf_leaf_11_clk/A.
    ERROR FLW-972 The slew report has no clock row for the slow corner.
