Placement at 56 entries
=======================

``make place`` (six threads) took the RTL at ``SEQ_ENTRIES`` = 56 from
synthesis to detailed placement on the first floorplan in 27 minutes, 12 of
them in global placement. The flow swaps every flop for its scan twin by odb
before placement and stitches 12 chains after global placement. Timing is
read from the placed database with ideal clocks, the functional SDC (flow
variant with ``scan_en`` free), 5% OCV, 10% on the SRAM views and 30 ps of
setup uncertainty::

    WS setup slow: 100.29160875220039
    tns max 0.0
    u_packer.u_output_fifo.entry[2].data[26]$_DFFE_PP_/D  941.8  841.5  100.3 (MET)
    cells 53159 sdf 10076 dff 4 icg 145 slvt 1601 (3.0117195583062135%)

================================ ===================================
Figure                           Value
================================ ===================================
Die                              359.3 x 89.9 um (4.0:1)
Design area                      16,704 um2, 54% of the core
Worst setup slack, clk, slow     +100.3 ps (ideal clocks)
Worst setup slack, axi_clk       +366.4 ps
Worst hold slack                 -8.0 ps (before the tree, not repaired)
Placed cells (no taps or fill)   53,159, of which 10,076 scan flops
Clock gates                      145 ICG cells
SLVT share                       3.0% of placed cells
Max transition violations        45 at the flow's 100 ps data target
================================ ===================================

The worst path on ``clk`` runs from the ``rc_mi_ready`` input (400 ps port
budget) through the packer's output FIFO control to the FIFO's data
enables. Its 100 ps of margin covers the growth that the clock tree and
routing usually bring, so no RTL change was made for placement. The hold
misses are before the tree and are left to the repair after it. The slew
misses are against the B0 data target that the flow repairs to, not the
A0 limit of 150 ps.

Not checked here: anything after placement (tree, routing, extraction).
