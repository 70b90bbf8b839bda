# Trial global and detailed route of the placed design, for macro pin access

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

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

set block [ord::get_db_block]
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
