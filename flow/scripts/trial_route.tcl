# Trial global and detailed route of the placed design, for macro pin access

# A net removed under the timing engine crashes the global router, so the
# trial of a few macros reads the database alone.
set trial_macros [expr {[info exists ::env(TRIAL_MACROS)] ? $::env(TRIAL_MACROS) : ""}]
if {$trial_macros eq ""} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 3_place.odb 3_place.sdc
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
source $::env(FASTROUTE_TCL)

# With TRIAL_MACROS set to a list of masters, only the nets on those macros
# are kept, so the trial shows their pin access in minutes. The clock net,
# which has not been built yet, is left out with every other net of more
# than 100 pins, so a macro's clock pin shows as missed. The other cells
# stay in place as obstructions, but their wires are missing, so a full
# route must still confirm the result.
set block [ord::get_db_block]
if {$trial_macros ne ""} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set keep 0
    set iterms [$net getITerms]
    if {[llength $iterms] > 100} {
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] getName] in $trial_macros} {
        set keep 1
        break
      }
    }
    if {$keep} {
      incr kept
    } else {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 930 "Trial route of the $kept nets on $::env(TRIAL_MACROS)."
}

# No clock tree yet, so the clock nets are routed as plain signals
global_route -congestion_report_file $::env(REPORTS_DIR)/5_trial_congestion.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_trial_route_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/5_trial_route.odb

# Pin access on every macro: a signal pin counts as reached when a vertex
# of its net's routed wire lies on the pin's shape
proc sbd_wire_points {wire} {
  set points {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
  }
  return $points
}

set report [open $::env(REPORTS_DIR)/5_trial_route.rpt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pins 0
  set reached 0
  set missed {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr pins
    set box [$iterm getBBox]
    set found 0
    if {[$net getWire] ne "NULL"} {
      foreach point [sbd_wire_points [$net getWire]] {
        lassign $point x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      incr reached
    } else {
      lappend missed [[$iterm getMTerm] getName]
    }
  }
  puts $report [format "%-44s %-16s %-5s %4d of %4d pins reached %s" \
    [$inst getName] [$master getName] [$inst getOrient] $reached $pins $missed]
}
close $report
