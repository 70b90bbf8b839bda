# Constraint, macro and supply checks of the globally placed design

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# Database and constraints, CHECK_ODB and CHECK_SDC or the flow's own
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb [file join $::env(RESULTS_DIR) 3_3_place_gp.odb]
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set odb $::env(CHECK_ODB)
}
set sdc $::env(SDC_FILE)
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc $::env(CHECK_SDC)
}
if {![file exists $odb] || ![file exists $sdc]} {
  puts "FAIL  missing $odb or $sdc"
  exit 1
}
puts "Checking $odb against $sdc"
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Every name in the SDC matches an object
set status [catch {tee -variable sdc_log [list read_sdc $sdc]} message]
if {$status} {
  fail "read_sdc stops: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matched no|no .* objects|empty} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# Every endpoint is constrained and every clocked port has a delay
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

# Macros: placed, fixed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on its net, and each grid joined to the
# fixed macros and to its pins. The flow adds buffers after the grid is
# built, so the grid's connection rules are applied first and any pin that
# they miss is an error. Cells are not legal before detailed placement, so
# the grid check leaves them out.
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
    }
  }
}
if {$loose} {
  fail "$loose supply pins are not on a supply net of their kind"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "check_flow: $failures failed"
  exit 1
}
puts "check_flow: all passed"
exit 0
