Scan chains stitched again after the tree
=========================================

After the tree of the first full pass, 5,346 of the 7,326 hold buffers ended
at a scan input. The chains are stitched by location after global placement,
before the tree exists, so consecutive flops often hang on different
branches. We measured, on the raw tree of that pass, how often a shift path
between two flops fails hold by how much of the tree the two share: no pair
on the same leaf failed (0 of 2,215), 3 of 1,150 on sibling leaves did, and
40 to 70% of the pairs that share none of the lower four stages did, since
the derates act on the unshared stages.

``flow/scripts/scan_restitch.tcl`` now runs in the clock-tree hook after the
SRAM clocks and before the constraints are read again. It traces each chain
from its ``scan_in`` buffer, keeps the flops of one leaf net together in
their old order, and walks to the leaf with the lowest cost (distance plus
5 um for every tree stage the two leaves do not share). It then traces the
chains again and stops on a broken or changed chain, and rewrites
``scan_chains.txt``.

All figures below are from scratch sessions on a copy of the raw tree,
with placement parasitics, 10 ps hold uncertainty and ``scan_en`` free:

================================ ============ ============
Figure                           Before       After
================================ ============ ============
Changes of leaf along the chains 7,861        2,331
Scan wire (Manhattan)            19.9 mm      41.6 mm
Hold-violating endpoints         2,596        714
 of which scan inputs            2,119        158
Hold buffers (hold repair only)  6,613        1,772
Max-slew violations (pins)       102          422
================================ ============ ============

With the whole hook (``axi_clk`` stages, SRAM clocks, constraints read again,
setup and hold repair) the step inserted 1,233 hold buffers in place of
5,464, and the database ended with 63,210 instances in place of 69,558.
A repair as the global route step makes then added 271 slew buffers for
the longer shift nets (17 before). Cost weights of 10 um a stage and a
strict walk down the tree gave 3,541 and 3,361 hold buffers but 410 and 840
slew buffers and 46.2 and 53.8 mm of scan wire, so 5 um was kept. It was
chosen on this one database.

``scripts/scan_shift.sh`` passes on the restitched database with the new
``scan_chains.txt`` (twelve chains of 840 and 839), fails against the old
report (order differs), and fails on a copy in which one scan input of
chain 5 stays on its old net (a loop, 400 flops on no chain). The script
itself stops on that copy with ``[ERROR FLW-0940] Net net23251 feeds 0 scan
inputs``.

The same tests found that the hook named each added clock buffer's output
net after the buffer, which Verilator rejects in a written netlist. The
nets are now named ``NAME_out``. The first full pass was routed before this
fix.
