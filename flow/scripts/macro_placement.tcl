# Macro placement and channel blockages of the strip

source $::env(SBD_FLOW)/scripts/strip_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set plan [sbd_strip_plan \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# Macros by master, in the order of their names (bank[0] to bank[7])
proc sbd_macros {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Placed through odb, on the plan's grid and orientation
proc sbd_place {block name place} {
  lassign $place x y orientation
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set banks [sbd_macros $block fakeram_256x64]
set queues [sbd_macros $block fakeram7_128x64]
set records [sbd_macros $block fakeram_256x128]
if {[llength $banks] != 8 || [llength $queues] != 1 || [llength $records] != 2} {
  utl::error FLW 920 "Expected 8 banks, 1 queue and 2 record macros, found [llength $banks], [llength $queues] and [llength $records]."
}

# Prediction banks
foreach name $banks place [dict get $plan banks] {
  sbd_place $block $name $place
}

# Fragment queue
sbd_place $block [lindex $queues 0] [dict get $plan queue]

# Record macros, slot 0 to the west
foreach name $records place [dict get $plan records] {
  sbd_place $block $name $place
}

# Channel blockages
# The placer would fill the pin channels with logic and leave no room for
# the hold buffers on the macro inputs. Soft blockages keep global placement
# out and let the later buffers in.
foreach box [dict get $plan bank_channels] {
  create_blockage -region $box -soft
}
create_blockage -region [dict get $plan record_channel] -soft

# The stage runs rtl_macro_placer after this script. Every macro is already
# fixed on the plan's grid, so its call is made a no-op here.
rename ::rtl_macro_placer ::sbd_rtl_macro_placer
proc ::rtl_macro_placer {args} {
  utl::info FLW 921 "All macros are placed by the floorplan script."
}
