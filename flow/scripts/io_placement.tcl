# Pins by interface and edge, in a fixed order for the neighbours

source $::env(SBD_FLOW)/scripts/strip_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set plan [sbd_strip_plan \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# Port names of one interface: handshakes first, then buses from bit 0
proc sbd_ports {block prefix controls} {
  set names {}
  foreach name $controls {
    if {[$block findBTerm $prefix$name] ne "NULL"} {
      lappend names $prefix$name
    }
  }
  set buses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $prefix* $name] && $name ni $names} {
      lappend buses $name
    }
  }
  return [concat $names [lsort -dictionary $buses]]
}

# Spread pins evenly over a span of one edge
proc sbd_spread {names edge from to} {
  upvar 1 die_height die_height
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# North edge: sample return over the bank row, fragment requests over the
# queue, mode info over the walker and the record stack
sbd_spread [sbd_ports $block pred_ {valid ready}] north {*}[dict get $plan pred_span]
sbd_spread [sbd_ports $block frag_ {valid ready}] north {*}[dict get $plan frag_span]
sbd_spread [sbd_ports $block mi_ {valid ready}] north {*}[dict get $plan mi_span]

# South edge: reconstruction under the middle of the bank row
sbd_spread [concat [sbd_ports $block rc_mi_ {valid ready last}] [sbd_ports $block rc_px_ {valid ready last}]] \
  south {*}[dict get $plan rc_span]

# West edge, bottom to top: chains 0 to 5, AXI write channels, clocks and
# resets at mid-height, AXI read channels, chains 6 to 11
set chains {}
for {set chain 0} {$chain < 12} {incr chain} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set axi_write [concat \
  [sbd_ports $block s_axi_aw {valid ready}] \
  [sbd_ports $block s_axi_w {valid ready}] \
  [sbd_ports $block s_axi_b {valid ready}]]
set axi_read [concat \
  [sbd_ports $block s_axi_ar {valid ready}] \
  [sbd_ports $block s_axi_r {valid ready}]]
set west [concat [lrange $chains 0 11] $axi_write \
  {rst_n clk axi_clk axi_rst_n scan_en} $axi_read [lrange $chains 12 end]]
sbd_spread $west west 2.0 [expr {$die_height - 2.0}]

# Every port must have a place by now
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 913 "Port [$bterm getName] belongs to no interface of the pin plan."
  }
}
