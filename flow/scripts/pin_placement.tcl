# North and south pins over the registers that drive or take them

# The floorplan leaves these pins unplaced, so the stage before this one
# places the cells without them. Each interface's pins then go on its edge,
# in bit order, centred over the mean x of its port registers, and the
# global placement that follows keeps the registers under their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Ten M5 tracks between pins, and a clear space between interfaces
set pitch 0.48
set gap 4.0
set edge_margin 6.0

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

# Mean x in um of the registers behind a set of ports. Each port counts
# once, with the mean of its own registers, because a ready or valid input
# reaches hundreds of registers through their enables.
proc sbd_register_x {block names} {
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  set all {}
  foreach name $names {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set sum 0.0
    set count 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set sum [expr {$sum + $x + [[$inst getMaster] getWidth] / 2.0}]
      incr count
      dict set all [$inst getName] 1
    }
    if {!$count} {
      utl::error FLW 914 "No register drives or takes $name."
    }
    set total [expr {$total + $sum / $count}]
  }
  return [list [expr {$total / [llength $names] / $dbu}] [dict size $all]]
}

# Frozen pin places
# The north and south pins went to the neighbours with release 1.0's pin
# orders, so where SBD_PIN_ORDER_DIR names the folder of those files, every
# pin goes to the x that they give. The register means are then reported
# beside them only.
set frozen_x {}
if {[env_var_exists_and_non_empty SBD_PIN_ORDER_DIR]} {
  foreach edge {north south} {
    set channel [open [file join $::env(SBD_PIN_ORDER_DIR) pin_order_$edge.txt]]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 6 && [lindex $line 0] eq $edge} {
        dict set frozen_x [lindex $line 2] [lindex $line 5]
      }
    }
    close $channel
  }
}

# Interfaces by edge
set groups {
  north {mi_ {valid ready}} north {frag_ {valid ready}} north {pred_ {valid ready}}
  south {rc_mi_ {valid ready last}} south {rc_px_ {valid ready last}}
}
set placed {}
foreach {edge group} $groups {
  lassign $group prefix controls
  set names [sbd_ports $block $prefix $controls]
  lassign [sbd_register_x $block $names] centre registers
  set width [expr {[llength $names] * $pitch}]
  dict lappend placed $edge [list [expr {$centre - $width / 2.0}] $width $names $prefix $centre $registers]
}

# Overlaps are pushed apart, eastwards first and then back inside the edge
foreach edge {north south} {
  set spans [lsort -real -index 0 [dict get $placed $edge]]
  set limit $edge_margin
  set pushed {}
  foreach span $spans {
    set x [expr {max([lindex $span 0], $limit)}]
    lappend pushed [lreplace $span 0 0 $x]
    set limit [expr {$x + [lindex $span 1] + $gap}]
  }
  set limit [expr {$die_width - $edge_margin}]
  set spans {}
  foreach span [lreverse $pushed] {
    set x [expr {min([lindex $span 0], $limit - [lindex $span 1])}]
    if {$x < $edge_margin} {
      utl::error FLW 915 "The $edge edge is too short for its pins."
    }
    set spans [linsert $spans 0 [lreplace $span 0 0 $x]]
    set limit [expr {$x - $gap}]
  }

  set y [expr {$edge eq "north" ? $die_height : 0}]
  foreach span $spans {
    lassign $span x width names prefix centre registers
    set position [expr {$x + $pitch / 2.0}]
    foreach name $names {
      if {[llength $frozen_x]} {
        if {![dict exists $frozen_x $name]} {
          utl::error FLW 918 "Port $name has no place in the pin orders of $::env(SBD_PIN_ORDER_DIR)."
        }
        set position [dict get $frozen_x $name]
      }
      place_pin -pin_name $name -layer M5 -location [list $position $y] -pin_size {0.024 0.192} -force_to_die_boundary
      set position [expr {$position + $pitch}]
    }
    if {[llength $frozen_x]} {
      set x [expr {[dict get $frozen_x [lindex $names 0]] - $pitch / 2.0}]
    }
    utl::info FLW 916 [format "%-7s %s edge, %3d pins from x %.1f to %.1f um, over %d registers at x %.1f um" \
      $prefix $edge [llength $names] $x [expr {$x + $width}] $registers $centre]
  }
}

# Every port must have a place by now
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 913 "Port [$bterm getName] belongs to no interface of the pin plan."
  }
}
