# Slew report: clock pins at TT and SS, port nets at SS

# The caller sets sbd_slew_report (the report's stem, such as 4_slew) and
# sbd_slew_parasitics (placement or global_routing). The kit's TT view
# cannot join the flow's slow and fast corners once their libraries are read,
# so the report is made in a session of its own, on a copy of the database,
# the SDC and the stage's parasitics.
if {![info exists ::env(SBD_SLEW_INPUT)]} {
  set slew_input $::env(OBJECTS_DIR)/$::sbd_slew_report
  set slew_output $::env(REPORTS_DIR)/$::sbd_slew_report.rpt
  file delete $slew_output
  write_db $slew_input.odb
  write_sdc -no_timestamp $slew_input.sdc
  estimate_parasitics -$::sbd_slew_parasitics -spef_file $slew_input.spef
  if {![file exists ${slew_input}_slow.spef]} {
    utl::error FLW 960 "No slow-corner parasitics were written for the slew report."
  }
  set failed [catch {
    exec env SBD_SLEW_INPUT=$slew_input SBD_SLEW_OUTPUT=$slew_output SBD_SLEW_STAGE=$::sbd_slew_report \
      SBD_SLEW_PARASITICS=$::sbd_slew_parasitics \
      [info nameofexecutable] -exit -no_init -no_splash -threads 1 [info script] >@ stdout 2>@ stderr
  } message]
  file delete $slew_input.odb $slew_input.sdc {*}[glob -nocomplain ${slew_input}_*.spef]
  if {$failed || ![file exists $slew_output]} {
    utl::error FLW 961 "The slew report was not made: $message"
  }
  return
}

# Libraries
# The macros have one view, which serves both corners.
set input $::env(SBD_SLEW_INPUT)
# Same message filter as the platform's
suppress_message STA 1212
define_corners typical slow
foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $file
}
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}

# Design, constraints, parasitics
# A cell without a TT view stops the session here (STA-1112).
read_db $input.odb
read_sdc $input.sdc
set_propagated_clock [all_clocks]
read_spef -corner typical ${input}_slow.spef
read_spef -corner slow ${input}_slow.spef
sta::find_delays

# Worst slew at a pin at one corner, in ps
proc sbd_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set worst ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list $scene] max 0 2]
      if {![string is double -strict $slew]} {
        error "no slew at [get_full_name $pin] ($edge, $corner)"
      }
      if {$worst eq "" || $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# Clock network pins
# A net belongs to the clock network when its driver does, so every load of
# a tree buffer, clock gate or clock port is counted.
set clock_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set source [sta::find_pin [$driver getName]]
  } else {
    set ports [$net getBTerms]
    if {![llength $ports]} continue
    set source [sta::find_pin [[lindex $ports 0] getName]]
  }
  if {$source eq "NULL" || ![sta::is_clock $source]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend clock_pins [sta::find_pin [$iterm getName]]
  }
}
if {![llength $clock_pins]} {
  error "no clock network pin was found"
}

# Sign-off's clock slew limit for this kit at TT, and the specification's
# at SS
set clock_limits {typical 60 slow 100}
set clock_rows {}
foreach corner {typical slow} {
  set limit [dict get $clock_limits $corner]
  set slews {}
  foreach pin $clock_pins {
    lappend slews [list [get_full_name $pin] [sbd_slew $pin $corner]]
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  set over {}
  foreach entry $slews {
    if {[lindex $entry 1] > $limit} { lappend over $entry }
  }
  lassign [lindex $slews 0] worst_pin worst
  lappend clock_rows [list $corner $limit $worst [llength $over] $worst_pin]
  dict set clock_over $corner [lrange $over 0 9]
}

# Port nets by group, at SS
# A port's net is judged at every pin on it, so that a long net from an
# input port counts at its far load and an output net at the port itself.
set groups {mi_ frag_ pred_ rc_mi_ rc_px_ s_axi_ scan_ other}
foreach group $groups {
  dict set port_count $group 0
  dict set port_worst $group [list 0.0 ""]
  dict set over_a0 $group 0
  dict set over_b0 $group 0
}
foreach port [[ord::get_db_block] getBTerms] {
  set name [$port getName]
  set port_pin [sta::find_pin $name]
  if {[sta::is_clock $port_pin]} continue
  set group other
  foreach prefix [lrange $groups 0 end-1] {
    if {[string match $prefix* $name]} {
      set group $prefix
      break
    }
  }
  set pins [list $port_pin]
  set net [$port getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend pins [sta::find_pin [$iterm getName]]
    }
  }
  set net_worst 0.0
  foreach pin $pins {
    set slew [sbd_slew $pin slow]
    if {$slew > $net_worst} {
      set net_worst $slew
      set net_pin [get_full_name $pin]
    }
  }
  dict incr port_count $group
  if {$net_worst > [lindex [dict get $port_worst $group] 0]} {
    dict set port_worst $group [list $net_worst $net_pin]
  }
  if {$net_worst > 150} { dict incr over_a0 $group }
  if {$net_worst > 100} { dict incr over_b0 $group }
}
foreach group $groups {
  if {![dict get $port_count $group]} {
    error "no data port in group $group"
  }
}

# Report
set lines {}
lappend lines "Slew report of $::env(SBD_SLEW_STAGE) ($::env(SBD_SLEW_PARASITICS) parasitics), in ps"
lappend lines ""
lappend lines "Clock network, [llength $clock_pins] pins"
lappend lines ""
set rule [format "%-8s %5s %7s %5s %s" ======== ===== ======= ===== [string repeat = 60]]
lappend lines $rule
lappend lines [format "%-8s %5s %7s %5s %s" Corner Limit Worst Over Pin]
lappend lines $rule
foreach row $clock_rows {
  lassign $row corner limit worst over pin
  lappend lines [format "%-8s %5d %7.1f %5d %s" $corner $limit $worst $over $pin]
}
lappend lines $rule
foreach corner {typical slow} {
  if {![llength [dict get $clock_over $corner]]} continue
  lappend lines ""
  lappend lines "Worst clock pins over the $corner limit"
  lappend lines ""
  foreach entry [dict get $clock_over $corner] {
    lappend lines [format "  %7.1f %s" [lindex $entry 1] [lindex $entry 0]]
  }
}
lappend lines ""
lappend lines "Port nets at the slow corner, against 150 (A0) and 100 (B0)"
lappend lines ""
set rule [format "%-7s %5s %7s %5s %5s %s" ======= ===== ======= ===== ===== [string repeat = 60]]
lappend lines $rule
lappend lines [format "%-7s %5s %7s %5s %5s %s" Group Ports Worst >150 >100 Pin]
lappend lines $rule
foreach group $groups {
  lassign [dict get $port_worst $group] worst pin
  lappend lines [format "%-7s %5d %7.1f %5d %5d %s" $group [dict get $port_count $group] $worst \
    [dict get $over_a0 $group] [dict get $over_b0 $group] $pin]
}
lappend lines $rule

set output [open $::env(SBD_SLEW_OUTPUT) w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
