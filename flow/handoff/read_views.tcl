# Abstract and timing views read back against the routed block

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
puts "routed block: [dict size $ports] signal ports"

# Abstract
read_lef -library $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster sbd_top]
if {$master eq "NULL"} {
  error "$::env(HANDOFF_LEF) holds no sbd_top"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error "the abstract is [$master getWidth] by [$master getHeight] and the die [$die dx] by [$die dy] (dbu)"
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
}
if {[lsort $supplies] ne {VDD VSS}} {
  error "the abstract has the supply pins {$supplies}"
}
dict for {name direction} $ports {
  if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} {
    error "the abstract lacks $direction pin $name"
  }
}
if {[dict size $pins] != [dict size $ports]} {
  error "the abstract has [dict size $pins] signal pins and the block [dict size $ports]"
}
puts "abstract: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [dict size $pins] signal pins, VDD and VSS"

# Timing models
foreach lib $::env(HANDOFF_MODELS) {
  read_liberty $lib
}
set cells [get_lib_cells */sbd_top]
if {[llength $cells] != [llength $::env(HANDOFF_MODELS)]} {
  error "[llength $::env(HANDOFF_MODELS)] models hold [llength $cells] sbd_top cells"
}
foreach cell $cells {
  set name [get_full_name $cell]
  set model {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set model [get_name $pin] [get_property $pin direction]
  }
  dict for {port direction} $ports {
    if {![dict exists $model $port] || [dict get $model $port] ne $direction} {
      error "$name lacks $direction pin $port"
    }
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {!$arcs} {
    error "$name has no timing arcs"
  }
  puts "model $name: every port, $arcs arc sets"
}
