# Clock-tree cells, hold buffers and their areas in a database

read_db $::env(CLOCK_CELLS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set counts {}
set areas {}
dict for {name inst} $drivers {
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "buffers"}]
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + [area $inst]}]
}
set hold 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + [area $inst]}]
  }
}
foreach kind {buffers gates} {
  puts [format "clock %-8s %6d cells %8.2f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "hold buffers   %6d cells %8.2f um2" $hold $hold_area]
