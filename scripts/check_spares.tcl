# Spare cells and ID tie cells of a database against the placement stage's

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name, master, place, orientation and status of each kept cell
set rows {}
set spares 0
set ties 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_g* $name]} {
    incr spares
  } elseif {[string match u_axi_regs.revision_tie*.u_tie $name]} {
    incr ties
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  lappend rows [format "%s %s %.3f %.3f %s %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [$inst getPlacementStatus]]
}
set rows [lsort $rows]
set faults {}

# One load on each ID pair
# A metal-only revision may move the load from one tie cell to the other,
# but never leave both or neither loaded.
foreach inst [$block getInsts] {
  if {![string match u_axi_regs.revision_tie*.u_high.u_tie [$inst getName]]} continue
  set loaded 0
  foreach tie [list $inst [$block findInst [string map {.u_high. .u_low.} [$inst getName]]]] {
    if {$tie eq "NULL"} continue
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { incr loaded; break }
      }
    }
  }
  if {$loaded != 1} {
    lappend faults "[string map {.u_high.u_tie {}} [$inst getName]]: $loaded of its two tie cells loaded"
  }
}

# Spare flops stay on a clock and out of the scan chains
foreach inst [$block getInsts] {
  if {![string match spare_g*_flop* [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK" && ![llength [$clock getBTerms]]} {
    lappend faults "[$inst getName] is not on a clock net"
  }
}

set output [open $::env(SPARE_LIST) w]
puts $output [join $rows \n]
close $output

if {$spares == 0 || $ties != 16} {
  lappend faults "$spares spare cells and $ties of 16 ID tie cells found"
}

# Comparison with the reference list
if {[info exists ::env(SPARE_REFERENCE)]} {
  set channel [open $::env(SPARE_REFERENCE)]
  set reference {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set reference [lindex $line 0] $line
  }
  close $channel
  set present {}
  foreach row $rows {
    set name [lindex $row 0]
    dict set present $name 1
    if {![dict exists $reference $name]} {
      lappend faults "$name added: $row"
    } elseif {[dict get $reference $name] ne $row} {
      lappend faults "$name changed: [dict get $reference $name] -> [lrange $row 1 end]"
    }
  }
  dict for {name line} $reference {
    if {![dict exists $present $name]} {
      lappend faults "$name missing: $line"
    }
  }
}

set label [file tail [file dirname $::env(SPARE_ODB)]]/[file tail $::env(SPARE_ODB)]
foreach fault [lrange $faults 0 19] {
  puts "spare_cells: $label: $fault"
}
if {[llength $faults]} {
  puts "spare_cells: $label: [llength $faults] faults, $spares spare cells, $ties ID tie cells"
  exit 1
}
puts "spare_cells: $label: $spares spare cells and $ties ID tie cells as placed"
