# After global placement: scan stitching, then port buffers at their pins

source $::env(SBD_FLOW)/scripts/scan_stitch.tcl

# Port buffers
# The placer leaves a port's buffer where the wire to its register is
# shortest, which puts the whole pin wire on the port side, and the flow's
# repair never buffers a net that ends on a port. Each port buffer is moved
# to its pin here, so the long part of the path is a cell-to-cell net that
# repair can see. Detailed placement legalises them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set height [[$inst getMaster] getHeight]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y - $height / 2, [$core yMax] - $height))}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 917 "$moved port buffers moved to their pins."

# Spare cells and the ID tie pairs
source $::env(SBD_FLOW)/scripts/spare_cells.tcl
