# West pins in a fixed order, ahead of placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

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

# Spread pins evenly over a span of the west edge
proc sbd_spread {names from to} {
  upvar 1 die_height die_height
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# The north and south interfaces are placed over their registers after a
# first placement without pins (see the pin placement hook).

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
sbd_spread $west 2.0 [expr {$die_height - 2.0}]
