# Detailed route of an ECO round, and the round run again on pins without
# access
#
# On the routed database the router can stop a few minutes in with
# DRT-1231, a pin without an access point, on a net that the round did not
# touch: a new cell beside the pin and the kept wires of the pin's own net
# leave the pin no access that the router accepts. A second detailed_route
# in the same session does not start clean: on main's head it began with the
# first route's 93 violations and kept them through 57 iterations. So the
# round stops instead, after it has appended the pin to the round's list of
# stopped pins (route_pins.txt in the variant's objects folder) and left a
# marker (route_again) there, and the make target runs the round again in
# a new session. The repairs repeat exactly, and the new round destroys the
# wires of each listed pin's net as well (its guides stay); a pin listed
# twice frees every net of its cell, and a pin listed three times stops the
# round for good. Any other error, and a DRT-1231 line that names no pin or
# a pin that the database does not hold, stops the round without the
# marker.

# Nets of the pins that stopped earlier routes of this round join the
# changed nets. Arguments: the block and the name of the caller's dict of
# changed nets (net name -> dbNet).
proc sbd_eco_stopped_pins {block changed_name} {
  upvar 1 $changed_name changed
  set path $::env(OBJECTS_DIR)/route_pins.txt
  if {![file exists $path]} {
    return
  }
  set channel [open $path]
  set stops {}
  foreach pin [split [string trim [read $channel]] \n] {
    if {$pin ne ""} {
      dict incr stops $pin
    }
  }
  close $channel
  dict for {pin count} $stops {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: stopped pin $pin: its cell is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: stopped pin $pin has no net"
    }
    if {$count == 1} {
      set nets [list [$iterm getNet]]
    } elseif {$count == 2} {
      set nets {}
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    } else {
      error "ECO: pin $pin stopped the detailed route $count times"
    }
    foreach net $nets {
      dict set changed [$net getName] $net
      puts [format "ECO: pin %s stopped an earlier route; net %s is routed again" \
        $pin [$net getName]]
    }
  }
}

# Arguments: the block and the arguments of detailed_route
proc sbd_eco_detailed_route {block args} {
  file delete $::env(OBJECTS_DIR)/route_again
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins {}
  foreach {all pin} [regexp -all -inline \
      {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error "ECO: the detailed route stopped: $message"
  }
  foreach pin [lsort -unique $pins] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: the detailed route stopped on pin $pin, whose cell is not in the database"
    }
  }
  set channel [open $::env(OBJECTS_DIR)/route_pins.txt a]
  puts $channel [join [lsort -unique $pins] \n]
  close $channel
  close [open $::env(OBJECTS_DIR)/route_again w]
  error "ECO: the detailed route stopped on [join [lsort -unique $pins] {, }] (DRT-1231); the round runs again"
}
