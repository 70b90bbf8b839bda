# SLVT share, hold-buffer area and starting utilization of the layout

# Misses for the pending list
# The file first holds a row that stands for the whole script, so that a
# crash before the verdict still leaves a miss behind.
proc write_misses {rows} {
  if {![info exists ::env(CHECK_MISSES)] || $::env(CHECK_MISSES) eq ""} return
  if {[catch {
    file mkdir [file dirname $::env(CHECK_MISSES)]
    set file [open $::env(CHECK_MISSES) w]
    foreach row $rows {
      puts $file $row
    }
    close $file
  } message]} {
    puts "cannot write $::env(CHECK_MISSES): $message"
    puts "LAYOUT CHECKS FAIL"
    exit 1
  }
}

# Keys of a second revision's run (b0_ for B0) carry a prefix, so that its
# rows stand beside A0's in the pending list.
set key_prefix ""
if {[info exists ::env(CHECK_KEY_PREFIX)]} {
  set key_prefix $::env(CHECK_KEY_PREFIX)
}
if {![regexp {^[A-Za-z0-9_]*$} $key_prefix]} {
  puts "CHECK_KEY_PREFIX '$key_prefix' may hold only letters, digits and underscores"
  write_misses [list "layout_checks  CHECK_KEY_PREFIX '$key_prefix' is not a valid key prefix"]
  puts "LAYOUT CHECKS FAIL"
  exit 1
}

write_misses [list "${key_prefix}layout_checks  scripts/check_layout.tcl stopped before its verdict"]

set failures 0
set misses {}
proc report_item {key figure limit passed reason} {
  global failures misses key_prefix
  set key $key_prefix$key
  if {$passed} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
    lappend misses "$key  $reason"
  }
  puts [format "%-26s %-44s %-26s %s" $key $figure $limit $verdict]
}

# Databases
# Each database is read into its own dbDatabase, because read_db takes one
# design per session. A path that is unset, missing or unreadable returns
# an empty block and every item on it fails.
proc open_block {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return [list "" "$variable is not set"]
  }
  set path $::env($variable)
  if {![file readable $path]} {
    return [list "" "cannot read $path"]
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    return [list "" "cannot read $path ($message)"]
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    return [list "" "$path holds no design"]
  }
  puts "Reading $path"
  return [list [$chip getBlock] ""]
}

# Cell census
# Taps, end caps, fillers and decaps are physical-only and are left out of
# every count and area, so that fill added late in the flow (some of it
# SLVT) moves none of the figures. Tie cells are netlist cells and count as
# standard cells. Macros count only toward utilization.
proc census {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set result [dict create cells 0 slvt 0 cell_area 0.0 hold_area 0.0 holds 0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set result macro_area [expr {[dict get $result macro_area] + $area}]
      continue
    }
    set type [$master getType]
    set name [$master getName]
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    dict incr result cells
    dict set result cell_area [expr {[dict get $result cell_area] + $area}]
    if {[string match *_SL $name]} {
      dict incr result slvt
    }
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      dict incr result holds
      dict set result hold_area [expr {[dict get $result hold_area] + $area}]
    }
  }
  set core [$block getCoreArea]
  dict set result core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  return $result
}

lassign [open_block CHECK_FINAL_ODB] final final_error
lassign [open_block CHECK_FLOORPLAN_ODB] floorplan floorplan_error

# SLVT share of cells
set slvt_limit 28.0
set limit [format "at most %.0f%% of cells" $slvt_limit]
if {$final eq ""} {
  report_item slvt_share "not measured" $limit 0 "not measured, $final_error"
} else {
  set final_cells [census $final]
  set cells [dict get $final_cells cells]
  set slvt [dict get $final_cells slvt]
  if {$cells == 0} {
    report_item slvt_share "no standard cells" $limit 0 "no standard cells in $::env(CHECK_FINAL_ODB)"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    set figure [format "%.2f%% SLVT (%d of %d cells)" $share $slvt $cells]
    report_item slvt_share $figure $limit [expr {$share <= $slvt_limit}] \
      [format "%.2f%% of cells are SLVT (%d of %d), limit %.0f%%" $share $slvt $cells $slvt_limit]
  }
}

# Hold-buffer share of cell area
# repair_timing names every hold buffer it inserts hold<N>, and a later
# resize keeps the name, so the name alone finds them.
set hold_limit 8.0
set limit [format "under %.0f%% of cell area" $hold_limit]
if {$final eq ""} {
  report_item hold_buffer_area "not measured" $limit 0 "not measured, $final_error"
} elseif {[dict get $final_cells cell_area] <= 0.0} {
  report_item hold_buffer_area "no standard cells" $limit 0 "no standard cells in $::env(CHECK_FINAL_ODB)"
} else {
  set hold_area [dict get $final_cells hold_area]
  set cell_area [dict get $final_cells cell_area]
  set share [expr {100.0 * $hold_area / $cell_area}]
  set figure [format "%.2f%% (%d buffers, %.1f of %.1f um2)" $share [dict get $final_cells holds] $hold_area $cell_area]
  report_item hold_buffer_area $figure $limit [expr {$share < $hold_limit}] \
    [format "hold buffers take %.2f%% of cell area (%.1f of %.1f um2), limit under %.0f%%" $share $hold_area $cell_area $hold_limit]
}

# Starting utilization
# The core is snapped to rows and sites, so one point either way is allowed.
set utilization_target 52.0
set utilization_tolerance 1.0
set limit [format "%.0f%% +/- %.0f point" $utilization_target $utilization_tolerance]
if {$floorplan eq ""} {
  report_item floorplan_utilization "not measured" $limit 0 "not measured, $floorplan_error"
} else {
  set start [census $floorplan]
  set core_area [dict get $start core_area]
  set used [expr {[dict get $start cell_area] + [dict get $start macro_area]}]
  set utilization [expr {$core_area > 0.0 ? 100.0 * $used / $core_area : 0.0}]
  set figure [format "%.2f%% (%.1f of %.1f um2)" $utilization $used $core_area]
  report_item floorplan_utilization $figure $limit [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization at floorplan is %.2f%% (cells %.1f and macros %.1f um2 over a core of %.1f um2), target %.0f%% +/- %.0f point" \
      $utilization [dict get $start cell_area] [dict get $start macro_area] $core_area $utilization_target $utilization_tolerance]
}

# Final utilization, for information
if {$final ne ""} {
  set used [expr {[dict get $final_cells cell_area] + [dict get $final_cells macro_area]}]
  set core_area [dict get $final_cells core_area]
  if {$core_area > 0.0} {
    puts [format "%-26s %-44s %-26s %s" ${key_prefix}final_utilization [format "%.2f%% (%.1f of %.1f um2)" [expr {100.0 * $used / $core_area}] $used $core_area] "no limit" INFO]
  }
}

write_misses $misses

if {$failures} {
  puts "LAYOUT CHECKS FAIL"
  exit 1
}
puts "LAYOUT CHECKS PASS"
exit 0
