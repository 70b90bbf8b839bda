# Timing and slew ECO on the routed database
#
# The flow repairs on estimated and global-route parasitics. This stage
# extracts the routed database as sign-off does (the kit's RCX rules, with
# the via resistances that the technology LEF leaves out), repairs data slew
# and hold on those parasitics in both modes at once (scan_en free), and
# routes only the nets that changed. Cells that were there before stay
# where they are. The input is the routed and filled database (the kit has
# no metal fill, so it equals the base variant's 6_1_fill.odb), and the
# result is a new flow variant's 6_1_fill.odb, which the flow's own final
# report and GDS steps take from there. Late clock branches are moved
# first and routed and extracted on their own, so that the repairs see the
# moved clock. With ECO_NULL=1 the moves and repairs are left out, so the
# round must give back the input's routing with no violation.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set null_round [env_var_equals ECO_NULL 1]
set start_time [clock seconds]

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

# Extraction
# The extractor rewrites every net's wire in the database it reads: the
# router's patches are dropped and the router then reads some segments on
# the wrong layer (shorts to the M2 rails). It therefore runs in a session
# of its own, and this one keeps the wires as the router left them.
proc sbd_extract {input spef} {
  set script $::env(OBJECTS_DIR)/eco_extract.tcl
  set channel [open $script w]
  puts $channel [string map [list @INPUT@ $input @SPEF@ $spef] {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db @INPUT@
    set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    dict for {layer ohms} $via_ohms {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef @SPEF@
  }]
  close $channel
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $script >@ stdout 2>@ stderr
}
set spef $::env(OBJECTS_DIR)/eco_before.spef
sbd_extract $::env(ECO_INPUT) $spef

# The flow's constraints, with the tree built
set ::clock_tree_built 1
source $::env(SBD_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# Starting netlist and placement
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Global route as in the base flow
# The database keeps the layer range and adjustments as well, but they are
# set again from the flow's variables. The flow's pin_access step is left
# out. Run in this session, it made the detailed router route the clock
# root and its unchanged neighbours again, and the router finds its own
# pin access in any case.
remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# Late clock branches
# Sign-off holds every port register within 50 ps of their mean clock
# arrival. The tree builder pads some branches with single-load delay
# buffers, and the tree hook adds repeaters on far loads and moves tree
# buffers to their loads, so a whole branch can end up late (on the closing
# pass the drain's 904 registers, 95 ps after the mean at SS). Taking the
# single-load buffers out gained only 28 ps of the 58 estimated, because
# the branch then hung on a 63 um wire. So a branch whose port registers
# average more than 40 ps after the mean is hung, at the buffer below its
# single-load chain, on the ungated tree net that brings it to 20 ps after
# the mean. The wire to the net is taken at 0.4 ps a um, and 0.1 ps a um
# more is counted against it. The 20 ps keep the setup paths into the
# branch from losing more than the port-skew limit asks. The chain's
# buffers are deleted once the global route is done. Port registers are
# registers that a data port reaches or is reached from, through logic,
# and the mean is taken over every register on clk, as sign-off takes it.
proc sbd_clock_arrival {name} {
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk] || ![dict exists [dict get $times clk] slow]} { return "" }
  return [sta::time_sta_ui [dict get [dict get $times clk] slow]]
}

proc sbd_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc sbd_single_load {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![sbd_is_buffer [[lindex $loads 0] getInst]]} { return "" }
  return [[lindex $loads 0] getInst]
}

# Clock pins of registers and macros below a tree buffer, through buffers,
# inverters and clock gates
proc sbd_sinks_below {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    foreach output [$node getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master] || [string match *INV* $master] || [string match ICG* $master]} {
          lappend queue $load
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$load getMaster] isBlock]} {
          lappend sinks [$iterm getName]
        }
      }
    }
  }
  return $sinks
}

# Port registers and their clk arrival at SS, and the mean over every
# register on clk. The scan enable is left out, since it reaches every
# register in the flow's constraints. Scan data ports count, as they do in
# sign-off.
proc sbd_port_arrivals {} {
  global arrivals registers port_mean
  sta::worst_slack_cmd max
  set data_ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk rst_n axi_rst_n test_mode scan_en}} continue
    lappend data_ports $port
  }
  set found [concat \
    [get_fanout -from $data_ports -endpoints_only -flat] \
    [get_fanin -to $data_ports -startpoints_only -flat]]
  set arrivals {}
  foreach pin $found {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set time [sbd_clock_arrival [$clock_pin getName]]
    if {$time ne ""} {
      dict set arrivals [$clock_pin getName] $time
    }
  }

  set registers {}
  set total 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set total [expr {$total + [sta::time_sta_ui [dict get $corners slow]]}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set registers [$iterm getName] 1
    }
  }
  set port_mean [expr {$total / max(1, [dict size $registers])}]
  dict for {name time} $arrivals {
    if {![dict exists $registers $name]} {
      dict unset arrivals $name
    }
  }
  set times [dict values $arrivals]
  puts [format "ECO: %d port registers of %d registers on clk, mean arrival %.1f ps at SS, port registers %.1f to %.1f ps off it" \
    [dict size $arrivals] [dict size $registers] $port_mean \
    [expr {[tcl::mathfunc::min {*}$times] - $port_mean}] [expr {[tcl::mathfunc::max {*}$times] - $port_mean}]]
}

set bypassed {}
set rehung {}
if {!$null_round} {
  source /opt/signoff/sdc.tcl
  sta::worst_slack_cmd max

  sbd_port_arrivals
  proc sbd_lateness {inst} {
    upvar 1 arrivals arrivals port_mean port_mean
    set times {}
    foreach name [sbd_sinks_below $inst] {
      if {[dict exists $arrivals $name]} {
        lappend times [dict get $arrivals $name]
      }
    }
    if {![llength $times]} { return 0.0 }
    return [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times] - $port_mean}]
  }

  # Chains of single-load buffers whose driver is not one
  set chains {}
  foreach inst [$block getInsts] {
    if {![sbd_is_buffer $inst] || [sbd_single_load $inst] eq ""} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [sbd_is_buffer [$driver getInst]] && [sbd_single_load [$driver getInst]] ne ""} continue
    set chain [list $inst]
    while {[set next [sbd_single_load [lindex $chain end]]] ne "" && [sbd_single_load $next] ne ""} {
      lappend chain $next
    }
    lappend chains [list [llength [sbd_sinks_below $inst]] $chain [sbd_single_load [lindex $chain end]]]
  }

  # Ungated clk tree nets outside the chains that drive only buffers, with
  # the arrival at their drivers and the places of their pins. A leaf net
  # would take the branch's wire onto its registers' clock pins.
  set chain_buffers {}
  set chain_roots {}
  foreach entry $chains {
    foreach buffer [lindex $entry 1] {
      dict set chain_buffers [$buffer getName] 1
    }
    dict set chain_roots [[lindex $entry 2] getName] 1
  }
  set stages {}
  set tree {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![sbd_is_buffer $inst] || [string match sbd_sram_clock_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend queue $output
      if {[dict exists $chain_buffers [$inst getName]]} continue
      set loads [lmap pin [$output getITerms] {expr {[$pin isInputSignal] ? [$pin getInst] : [continue]}}]
      if {[llength [lmap load $loads {expr {[sbd_is_buffer $load] ? [continue] : $load}}]]} continue
      if {![dict exists $chain_roots [$inst getName]] && [[$inst findITerm A] getNet] ne "NULL" &&
          [[[$inst findITerm A] getNet] getFirstOutput] ne "NULL"} {
        lappend stages [list [llength [sbd_sinks_below $inst]] $inst]
      }
      set arrival [sbd_clock_arrival [[$inst findITerm Y] getName]]
      if {$arrival eq ""} continue
      lappend tree [list $output $arrival [lmap pin [$output getITerms] {lrange [$pin getAvgXY] 1 2}]]
    }
  }

  # Smallest branches first, and the arrivals below a moved branch are
  # brought forward, so that a chain higher up is judged on what is left
  foreach entry [lsort -integer -index 0 $chains] {
    set chain [lindex $entry 1]
    set late [sbd_lateness [lindex $chain 0]]
    if {$late <= 40.0} continue
    set root [lindex $entry 2]
    set below {}
    foreach name [sbd_sinks_below $root] {
      dict set below $name 1
    }
    set inside [list [$root getName] 1]
    set queue [list $root]
    while {[llength $queue]} {
      set queue [lassign $queue node]
      set output [[$node findITerm Y] getNet]
      if {$output eq "NULL"} continue
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [sbd_is_buffer [$iterm getInst]]} {
          dict set inside [[$iterm getInst] getName] 1
          lappend queue [$iterm getInst]
        }
      }
    }

    # Tree net for the branch root
    set now [sbd_clock_arrival [[$root findITerm A] getName]]
    set target [expr {$now - ($late - 20.0)}]
    lassign [$root getLocation] x y
    set best ""
    foreach candidate $tree {
      lassign $candidate net arrival points
      if {[dict exists $inside [[[$net getFirstOutput] getInst] getName]]} continue
      set reach ""
      foreach point $points {
        set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / 1000.0}]
        if {$reach eq "" || $distance < $reach} { set reach $distance }
      }
      set estimate [expr {$arrival + 0.4 * $reach}]
      set cost [expr {abs($estimate - $target) + 0.1 * $reach}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $estimate $reach]
      }
    }
    lassign $best cost net arrival reach
    set top_input [[[lindex $chain 0] findITerm A] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    foreach buffer $chain {
      lappend bypassed [list $buffer [[$buffer findITerm Y] getNet]]
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
    }
    dict set rehung [$net getName] $net
    dict set rehung [$top_input getName] $top_input
    set gain [expr {$now - $arrival}]
    foreach name [dict keys $below] {
      if {[dict exists $arrivals $name]} {
        dict set arrivals $name [expr {[dict get $arrivals $name] - $gain}]
      }
    }
    puts [format "ECO: port registers below %s %.1f ps after the mean; %s moved to %s (about %.1f ps with the wire, target %.1f, %.1f um away) and %s taken out" \
      [[lindex $chain 0] getName] $late [$root getName] [$net getName] $arrival $target $reach [lmap buffer $chain {$buffer getName}]]
  }

  # Late stages
  # A tree buffer whose loads are all tree buffers, and whose port
  # registers are still more than 40 ps late on average, is taken out, and
  # its loads go onto its input net. This takes back the stage that the
  # wide-leaf split adds under a leaf driver, which left the registers of
  # such leaves up to 66 ps after the mean on the closing pass. Re-hanging
  # those splits on other tree nets was tried first and made other leaves
  # of the loaded nets later still. The loads are estimated at the input
  # net's driver plus 0.4 ps a um to that net's nearest pin.
  foreach entry [lsort -integer -index 0 $stages] {
    set stage [lindex $entry 1]
    set late [sbd_lateness $stage]
    if {$late <= 40.0} continue
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm Y] getNet]
    set start [sbd_clock_arrival [[$input getFirstOutput] getName]]
    set points {}
    foreach iterm [$input getITerms] {
      if {[$iterm getInst] ne $stage} {
        lappend points [lrange [$iterm getAvgXY] 1 2]
      }
    }
    set gains {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set now [sbd_clock_arrival [$iterm getName]]
      lassign [$load getLocation] x y
      set reach ""
      foreach point $points {
        set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / 1000.0}]
        if {$reach eq "" || $distance < $reach} { set reach $distance }
      }
      set gain [expr {$now - ($start + 0.4 * $reach)}]
      lappend gains [format %.1f $gain]
      foreach name [sbd_sinks_below $load] {
        if {[dict exists $arrivals $name]} {
          dict set arrivals $name [expr {[dict get $arrivals $name] - $gain}]
        }
      }
      $iterm disconnect
      $iterm connect $input
    }
    lappend bypassed [list $stage $output]
    [$stage findITerm A] disconnect
    [$stage findITerm Y] disconnect
    dict set rehung [$input getName] $input
    puts [format "ECO: port registers below %s %.1f ps after the mean; it is taken out and its loads go onto %s (about %s ps earlier)" \
      [$stage getName] $late [$input getName] [join $gains ", "]]
  }
}

# Routing of every net whose pins changed or moved
proc sbd_route_changes {} {
  global block before rehung null_round bypassed guides_before wires_before start_time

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
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  dict for {name net} $rehung {
    dict set changed $name $net
  }
  # A null round changes nothing, so the signal nets of ten cells spread
  # over the core are routed again instead, and the router still works in
  # every region of the database.
  if {$null_round} {
    set cells {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && ![$inst isPhysicalOnly]} {
        lappend cells $inst
      }
    }
    set step [expr {[llength $cells] / 10}]
    for {set i 0} {$i < 10} {incr i} {
      foreach iterm [[lindex $cells [expr {$i * $step}]] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set changed [$net getName] $net
      }
    }
  }
  puts [format "ECO: %d cells added, %d resized, %d nets to route again" \
    $added $resized [dict size $changed]]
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
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  foreach entry $bypassed {
    lassign $entry buffer output
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set guides_now [guide_signatures $block]
  set new_guides 0
  dict for {name signature} $guides_now {
    if {[dict exists $changed $name]} continue
    if {![dict exists $guides_before $name] || [dict get $guides_before $name] ne $signature} {
      incr new_guides
    }
  }
  puts [format "ECO: %d unchanged nets have new guides" $new_guides]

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
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$drt_args
  set violations [drt::detailed_route_num_drvs]
  foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
  }

  set rerouted 0
  set others 0
  dict for {name signature} [wire_signatures $block] {
    if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $signature} continue
    incr rerouted
    if {![dict exists $changed $name]} {
      incr others
    }
  }
  puts [format "ECO: %d routing violations, %d nets rerouted, %d of them unchanged, %d minutes since the start" \
    $violations $rerouted $others [expr {([clock seconds] - $start_time) / 60}]]
  if {$violations > 0} {
    error "ECO: the detailed route left $violations violations"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }
}

# Clock moves before the repairs
# The repairs would time a moved clock net without parasitics, so that a
# register below it looks earlier than it is, and hold into it was
# repaired 15 to 20 ps short when both ran on the same parasitics. Moved
# clock nets are therefore routed alone, and the result is extracted again
# before anything else is judged on it.
proc sbd_legalise {} {
  global block before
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
}

proc sbd_settle_clock {step} {
  global block before bypassed rehung wires_before guides_before
  sbd_legalise
  sbd_route_changes
  write_db $::env(OBJECTS_DIR)/eco_$step.odb
  sbd_extract $::env(OBJECTS_DIR)/eco_$step.odb $::env(OBJECTS_DIR)/eco_$step.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$step.spef
  }
  puts "after the $step moves"
  report_worst_slack -max
  report_worst_slack -min
  report_parasitic_annotation

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set bypassed {}
  set rehung {}
  set wires_before [wire_signatures $block]
  set guides_before [guide_signatures $block]
  global_route -start_incremental
}

if {[dict size $rehung]} {
  sbd_settle_clock branch
}

# Single port registers
# The branch moves are estimates, and the registers that they leave more
# than 45 ps off the mean are few (one early and three late in the first
# full run with them, the others within 47 ps). Measured on the extracted
# result, such a register on a leaf of the free-register tree moves to the
# leaf within 25 um that brings it closest to the mean, at least 5 ps
# closer and within 42 ps, taken at the arrival of that leaf's nearest
# register plus 0.4 ps a um. The free-register leaves around the three late
# drain registers are all 40 to 47 ps late, so 42 ps is what they allow.
# A clock gate whose port registers average more than 40 ps early gets
# buffers in front of its clock pin, at the gate, until they are within
# 30 ps; the buffers are timed without wire.
if {!$null_round} {
  sbd_port_arrivals

  # Leaf nets of the free-register tree and their registers' arrivals
  set leaves {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[sbd_is_buffer $inst]} {
        if {[string match sbd_sram_clock_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        set time [sbd_clock_arrival [$iterm getName]]
        if {$time ne ""} {
          lappend sinks [list [lrange [$iterm getAvgXY] 1 2] $time]
        }
      }
    }
    if {[llength $sinks] && [$net getFirstOutput] ne "NULL"} {
      dict set leaves [$net getName] [list $net $sinks]
    }
  }

  set moved 0
  dict for {name time} $arrivals {
    set off [expr {$time - $port_mean}]
    if {abs($off) <= 45.0} continue
    set iterm [$block findITerm $name]
    set current [$iterm getNet]
    if {![dict exists $leaves [$current getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    set best ""
    dict for {leaf entry} $leaves {
      if {$leaf eq [$current getName]} continue
      lassign $entry net sinks
      foreach sink $sinks {
        lassign $sink point arrival
        set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / 1000.0}]
        if {$distance > 25.0} continue
        set estimate [expr {$arrival + 0.4 * $distance - $port_mean}]
        if {abs($estimate) > 42.0 || abs($estimate) > abs($off) - 5.0} continue
        set cost [expr {abs($estimate) + 0.2 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net $estimate $distance]
        }
      }
    }
    if {$best eq ""} {
      puts [format "ECO: %s is %.1f ps off the mean, and no leaf within 25 um brings it within 42 ps" $name $off]
      continue
    }
    lassign $best cost net estimate distance
    $iterm disconnect
    $iterm connect $net
    dict set rehung [$current getName] $current
    dict set rehung [$net getName] $net
    incr moved
    puts [format "ECO: %s is %.1f ps off the mean; moved from %s to %s (about %.1f ps off, %.1f um away)" \
      $name $off [$current getName] [$net getName] $estimate $distance]
  }

  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set times {}
    foreach name [sbd_sinks_below $gate] {
      if {[dict exists $arrivals $name]} {
        lappend times [dict get $arrivals $name]
      }
    }
    if {![llength $times]} continue
    set early [expr {$port_mean - [tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
    if {$early <= 40.0} continue
    set added 0.0
    set count 0
    while {$early - $added > 30.0 && $count < 4} {
      set name sbd_gate_delay_[incr moved]
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      set driver_net [$clock_pin getNet]
      $clock_pin disconnect
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $output
      $clock_pin connect $output
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      sta::worst_slack_cmd max
      set added [expr {$added + [sbd_clock_arrival $name/Y] - [sbd_clock_arrival $name/A]}]
      incr count
    }
    dict set rehung [$net getName] $net
    puts [format "ECO: port registers below %s %.1f ps before the mean; %d buffers at its clock pin add %.1f ps" \
      [$gate getName] $early $count $added]
  }

  if {$moved} {
    sbd_settle_clock register
    sbd_port_arrivals
  }
}

# Repairs
if {!$null_round} {
  repair_design -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  # B0 is built on this database, and its hold buffers cost setup, so A0
  # keeps 10 ps. With none, B0's round on a database signed off at +6.4 ps
  # ended 1.6 ps short.
  repair_timing -setup -setup_margin 10 -verbose
}

# Only new and resized cells are legalised
sbd_legalise
sbd_route_changes

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing after the ECO, extracted again
# The database is already written, so the extractor's rewrite of the wires
# and the via resistances go no further than this session.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_after.spef
}
puts "after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
