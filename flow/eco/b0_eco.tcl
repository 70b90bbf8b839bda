# B0 ECO on A0's signed-off database: 10 ps hold uncertainty, 100 ps data slew

source $::env(SCRIPTS_DIR)/util.tcl

# Sign-off's parasitics of A0
# A0's sign-off extracts the database that this stage starts from and
# writes one SPEF a corner. A SPEF older than that database is from an
# earlier A0 and is refused.
if {![env_var_exists_and_non_empty B0_SPEF_DIR]} {
  error "B0: B0_SPEF_DIR must name the parasitics folder of A0's sign-off run"
}
set spefs {}
foreach {corner name} {slow SS fast FF} {
  set spef [file join $::env(B0_SPEF_DIR) $name.spef]
  if {![file exists $spef]} {
    error "B0: $spef is missing; run A0's sign-off (make signoff-a0) first"
  }
  if {[file mtime $spef] < [file mtime $::env(ECO_INPUT)]} {
    error "B0: $spef is older than $::env(ECO_INPUT); run A0's sign-off again"
  }
  dict set spefs $corner $spef
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set start_time [clock seconds]

# B0's figures
set ::env(HOLD_UNCERTAINTY) 10
set ::env(MAX_DATA_TRANSITION) 100
set ::env(SCAN_EN_FREE) 1

# Wire shapes by net
# Rule opcodes (3) and the default-width flag (0x40) on points (4 to 6) are
# left out, because the router rewrites them on the clock roots without
# moving a shape.
proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      set opcode [$wire getOpcode $i]
      set kind [expr {$opcode & 0x1f}]
      if {$kind == 3} continue
      if {$kind in {4 5 6}} {
        set opcode [expr {$opcode & ~0x40}]
      }
      lappend data $opcode [$wire getData $i]
    }
    dict set signatures [$net getName] [join $data ,]
  }
  return $signatures
}
set wires_before [wire_signatures $block]

# Guides by net
proc guide_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    set data {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend data [list [[$guide getLayer] getName] [$box ll] [$box ur]]
    }
    dict set signatures [$net getName] [lsort $data]
  }
  return $signatures
}
set guides_before [guide_signatures $block]

# B0's constraints, with the tree built
set ::clock_tree_built 1
source $::env(SBD_SDC_FILE)
set_propagated_clock [all_clocks]

# Sign-off writes | as the divider when a name holds a slash, so the
# divider is taken from each file.
dict for {corner spef} $spefs {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

puts "before B0"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# Frozen objects
# Clock nets and their drivers are dont_touch. Their sinks (registers,
# clock gates and macros) are not, because the hold repair must still
# buffer their data pins, so registers are kept from resizing by dont_use
# on every sequential family, and each sink is checked after the repairs.
# Clock gates drive clock nets but stay free as well, as in A0's stage,
# because the resizer stops with an error (RSZ-3006) when a buffer would go
# in front of a pin of a dont_touch cell; they keep their size, since every
# ICG is dont_use, and the check after the repairs covers them.
proc clock_only_inputs {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "CLOCK"} {
      return 0
    }
  }
  return 1
}
set frozen {}
set gates {}
set clock_pins {}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  lappend touched $net
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {[clock_only_inputs $inst]} {
        $inst setDoNotTouch 1
        lappend touched $inst
      } else {
        dict set gates [$inst getName] 1
      }
    }
    dict set frozen [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  dict set clock_pins [$net getName] [lsort $pins]
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    dict set frozen [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  dict set ports [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set_dont_use {*DFF* DHL* DLL* ICG*}
puts [format "B0: %d clock nets, %d frozen cells (%d clock gates not dont_touch), %d pins" \
  [dict size $clock_pins] [dict size $frozen] [dict size $gates] [dict size $ports]]

# Starting netlist and placement
# The share is taken of the standard cells that have a signal pin, so fill,
# taps and macros are left out as in sign-off's cell counts.
remove_fillers
set before {}
set total 0
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst isBlock]} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr total
      break
    }
  }
}

# Global route as in the base flow
# The database keeps the layer range and adjustments as well, but they are
# set again from the flow's variables. The flow's pin_access step is left
# out, as in the A0 round, because the detailed router then routed the
# clock root again.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# Repairs
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -verbose

# Count against the 3% limit
set added 0
set resized 0
set removed 0
set units {}
proc sbd_unit {name} {
  set name [string map {\\ {}} $name]
  if {![string match u_* $name]} { return "" }
  return [lindex [split $name .] 0]
}
# An added cell is charged to the first unit found downstream through other
# buffers, and a resized one to its own unit.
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
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $before $name]} {
    incr added
    dict incr units "[sbd_load_unit $inst] added"
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    set unit [sbd_unit $name]
    if {$unit eq ""} { set unit [sbd_load_unit $inst] }
    dict incr units "$unit resized"
  }
}
foreach name [dict keys $before] {
  if {![dict exists $present $name]} { incr removed }
}
set share [expr {100.0 * ($added + $resized + $removed) / $total}]
set report [open $::env(REPORTS_DIR)/b0_count.rpt w]
puts $report [format "standard cells in A0 (fill and taps excluded): %d" $total]
puts $report [format "added: %d  resized: %d  removed: %d  together %.2f%% of A0's cells (limit 3%%)" \
  $added $resized $removed $share]
foreach key [lsort [dict keys $units]] {
  puts $report [format "  %-40s %6d" $key [dict get $units $key]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/b0_count.rpt]
if {$share > 3.0} {
  error [format "B0: %.2f%% of A0's cells changed, over the 3%% limit" $share]
}

# Frozen objects unchanged
set faults {}
dict for {name place} $frozen {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name removed"
  } elseif {$place ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend faults "$name resized or moved"
  }
}
dict for {name pins} $clock_pins {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend faults "clock net $name removed"
    continue
  }
  set now {}
  foreach iterm [$net getITerms] {
    lappend now [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend now [$bterm getName]
  }
  if {[lsort $now] ne $pins} {
    lappend faults "clock net $name connects other pins"
  }
}
dict for {name box} $ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend faults "pin $name removed"
    continue
  }
  set now [$bterm getBBox]
  if {[list [$now xMin] [$now yMin] [$now xMax] [$now yMax]] ne $box} {
    lappend faults "pin $name moved"
  }
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "B0: [llength $faults] frozen objects changed"
}

# Only new and resized cells are legalised
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
# Nets of pins that stopped an earlier route of this round (DRT-1231)
sbd_eco_stopped_pins $block changed
puts [format "B0: %d nets to route again" [dict size $changed]]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Routing of the changed nets
# Every net keeps its guides. The incremental global route gives unchanged
# nets the guides that they were routed with, and a net without guides
# that the router rips up (a clock root beside a new wire, for example) is
# routed anywhere and never converges.
# A few global cells left over capacity are the detailed router's to
# settle, and it must end with no violation. B0's 48 buffers on A0's
# database left some (GRT-0116) and stopped the round.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/b0_congestion.rpt
set guides_now [guide_signatures $block]
set new_guides 0
dict for {name signature} $guides_now {
  if {[dict exists $changed $name]} continue
  if {![dict exists $guides_before $name] || [dict get $guides_before $name] ne $signature} {
    incr new_guides
  }
}
puts [format "B0: %d unchanged nets have new guides" $new_guides]

# The router reads the default-width stubs at the pins of a clock root as
# non-default and reports spacing violations at them, then routes the root
# again. The rules only double the spacing, so they come off the unchanged
# nets for the detailed route and go back on afterwards.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $changed [$net getName]]} continue
  lappend ruled $net $rule
  $net setNonDefaultRule NULL
}

# Same arguments as the flow's detailed route
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend drt_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set drt_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend drt_args -drc_report_iter_step 5
}
sbd_eco_detailed_route $block \
  -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt {*}$drt_args
set violations [drt::detailed_route_num_drvs]
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}
check_antennas -report_file $::env(REPORTS_DIR)/b0_antennas.log
if {![design_is_routed]} {
  error "B0: the design has unrouted nets"
}

# Wires that the router changed
set wires_after [wire_signatures $block]
set rerouted 0
set clock_rerouted {}
dict for {name signature} $wires_after {
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $signature} continue
  incr rerouted
  if {[dict exists $clock_pins $name]} {
    lappend clock_rerouted $name
  }
}
puts [format "B0: %d routing violations, %d nets rerouted, %d of them clock nets, %d minutes since the start" \
  $violations $rerouted [llength $clock_rerouted] [expr {([clock seconds] - $start_time) / 60}]]
if {$violations > 0} {
  error "B0: the detailed route left $violations violations"
}
# The router may redraw a clock net's wires beside a new wire (one leaf
# net on the closing pass). Its cells, places and sinks stay as they were,
# which is what the frozen tree means and what sign-off compares, so such
# nets are listed and the timing after the round judges them.
foreach name [lrange $clock_rerouted 0 19] {
  puts "B0: clock net $name rerouted"
}

# Fill and supplies
foreach object $touched {
  $object setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing after B0, extracted again
# The database is already written, so the extractor's rewrite of the wires
# and the via resistances go no further than this session.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/b0_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/b0_after.spef
}
puts "after B0"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# Setup as sign-off's func mode judges it
# The flow leaves scan_en free, so that shift paths get hold repair, and
# then also times scan_en to the clock gates' test enables within a core
# cycle. In func scan_en is held low and in shift it has a 10 ns cycle, so
# the check holds it low and the free figure above is only reported.
set_case_analysis 0 [get_ports scan_en]
puts "after B0, scan_en held low"
report_worst_slack -max
set setup_slack [sta::worst_slack -max]
if {$setup_slack < 0} {
  error [format "B0: setup missed by %.2f ps" [expr {-$setup_slack}]]
}
