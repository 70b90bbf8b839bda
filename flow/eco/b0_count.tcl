# B0's changes counted on A0's routed database
#
# The same repairs that the B0 ECO will make (data slew to 100 ps, hold with
# 10 ps of uncertainty, both modes' paths at once with scan_en free) run on
# sign-off's parasitics in a session that writes nothing back. The added
# and resized instances are counted and grouped by the unit they serve.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# B0's constraints
set ::clock_tree_built 1
set ::HOLD_UNCERTAINTY 10
set ::MAX_DATA_TRANSITION 100
set ::SCAN_EN_FREE 1
source $::env(SBD_SDC_FILE)

# Sign-off's parasitics, one file a corner
foreach {corner name} {slow SS fast FF} {
  set spef $::env(B0_SPEF_DIR)/$name.spef
  if {![file exists $spef]} {
    error "no parasitics at $spef: run sign-off timing on the B0 configuration first"
  }
  read_spef -corner $corner $spef
}

report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -violators -format end

# Starting netlist, fill excluded
# Fill cells are most of the database's instances, and counting them would
# understate B0's share about two and a half times.
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set total [dict size $masters]

# The repairs
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
repair_timing -hold -hold_margin 0 -verbose
report_worst_slack -min
report_worst_slack -max

# Count by unit: for an added cell, the first unit (an instance name that
# starts with u_) found downstream through other buffers; for a resized
# one, its own unit
proc sbd_unit {name} {
  set name [string map {\\ {}} $name]
  if {![string match u_* $name]} { return "" }
  return [lindex [split $name .] 0]
}
proc sbd_load_unit {inst} {
  set queue [list $inst]
  for {set step 0} {$step < 20 && [llength $queue]} {incr step} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set unit [sbd_unit [[$load getInst] getName]]
        if {$unit ne ""} { return $unit }
        lappend queue [$load getInst]
      }
      if {[llength [[$iterm getNet] getBTerms]]} { return "(ports)" }
    }
  }
  return "(other)"
}
set added 0
set resized 0
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    dict incr units "[sbd_load_unit $inst] added"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    set unit [sbd_unit $name]
    if {$unit eq ""} { set unit [sbd_load_unit $inst] }
    dict incr units "$unit resized"
  }
}

set report [open $::env(REPORTS_DIR)/b0_count.rpt w]
puts $report [format "instances in A0, fill excluded: %d" $total]
puts $report [format "added: %d  resized: %d  together %.2f%% of A0's instances (limit 3%%)" \
  $added $resized [expr {100.0 * ($added + $resized) / $total}]]
foreach key [lsort [dict keys $units]] {
  puts $report [format "  %-40s %6d" $key [dict get $units $key]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/b0_count.rpt]
