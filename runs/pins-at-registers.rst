Pins over their registers
=========================

On the third pass the ``rc_mi`` pins sat on the south edge under the middle
of the bank row, about 126 um from the packer's output registers beside the
record macros. Each output was one buffer and 126 um of wire, and sign-off
found 91 pins over the 150 ps data slew at SS, worst ``rc_mi_data[32]`` at
298 ps (100 ps is B0's limit). The flow's repair leaves a net that ends on a
port unbuffered, so nothing in the flow would have shortened that wire.

Fix
---

The north and south pins are now placed after global placement, when the
port registers have a place (``flow/scripts/pin_placement.tcl``, run as the
placer's IO hook). Each interface's pins are centred on the mean x of the
registers that drive or take them, in bit order at 0.48 um pitch, and pushed
apart where two groups would overlap. The west edge keeps the clocks,
resets, AXI and scan pins. After global placement the port buffers move to
their pins (``flow/scripts/global_place_post.tcl``), so the wire to the pin
is a few um and the long wire is inside the design, where repair can buffer
it. The floorplan check holds every group within 30 um of its registers.

From ``make place`` at commit 33a386f (``3_1_place_gp_skip_io.log``)::

    [INFO FLW-0916] pred_   north edge,  89 pins from x 14.5 to 57.2 um, over 94 registers at x 35.9 um
    [INFO FLW-0916] frag_   north edge,  66 pins from x 249.5 to 281.2 um, over 133 registers at x 265.3 um
    [INFO FLW-0916] mi_     north edge, 130 pins from x 285.2 to 347.6 um, over 261 registers at x 288.1 um
    [INFO FLW-0916] rc_px_  south edge,  83 pins from x 88.3 to 128.1 um, over 587 registers at x 108.2 um
    [INFO FLW-0916] rc_mi_  south edge, 131 pins from x 263.2 to 326.1 um, over 792 registers at x 294.6 um
    [INFO FLW-0917] 616 port buffers moved to their pins.

The slew report after the tree (``4_slew.rpt``, SS, placement parasitics)::

    Group   Ports   Worst  >150  >100 Pin
    mi_       130    36.5     0     0 mi_ready
    frag_      66    38.4     0     0 frag_data[26]
    pred_      89    38.2     0     0 pred_ready
    rc_mi_    131    53.5     0     0 rc_mi_data[117]
    rc_px_     83    37.8     0     0 rc_px_data[71]
    s_axi_    106    38.2     0     0 s_axi_rdata[10]
    scan_      25    48.3     0     0 scan_out[10]
    other       4    11.2     0     0 axi_rst_n

=================================== ================= =================
Figure                              Third pass        Commit 33a386f
=================================== ================= =================
``rc_mi`` pins from their registers about 126 um      within the group's
                                                      span, centre 0 um
Worst ``rc_mi`` slew at SS, tree    no report         53.5 ps
Worst port slew at SS, global route no report         see below
Pins over 150 ps at SS, sign-off    91                see *Closing run*
=================================== ================= =================

The pin orders in ``doc/`` and the pin table of the integration notes are
written again from the closing run's layout by ``make pin-order``.
