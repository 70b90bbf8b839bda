# B1 metal-only ECO on B0's routed database, from spare cells alone

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/eco_route.tcl
source $eco_dir/b1_patch.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(PLATFORM_DIR)/setRC.tcl
set start_time [clock seconds]
set plan_only [env_var_equals B1_PLAN_ONLY 1]
set reach [expr {[env_var_exists_and_non_empty B1_SPARE_REACH] ? $::env(B1_SPARE_REACH) : 40}]
set revision_byte [expr {[env_var_exists_and_non_empty B1_REVISION] ? $::env(B1_REVISION) : 0x02}]
set dbu [$block getDefUnits]
set report [open $::env(REPORTS_DIR)/b1_eco.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

# B0's figures
set ::env(HOLD_UNCERTAINTY) 10
set ::env(MAX_DATA_TRANSITION) 100
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
source $::env(SBD_SDC_FILE)
set_propagated_clock [all_clocks]

# Helpers
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc cell_type {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} type
  return $type
}
proc is_sequential {inst} {
  return [expr {[[$inst getMaster] isSequential] || [string match ICG* [cell_type $inst]]}]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}
# One instance whose plain name matches the pattern, else an error
proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "B1: [llength $found] cells match $pattern, expected one"
  }
  return [lindex $found 0]
}
proc qn_net {pattern} {
  set net [[[find_one $pattern] findITerm QN] getNet]
  if {$net eq "NULL"} { error "B1: $pattern has no QN net" }
  return $net
}
# The clock port at the root of a clock pin's tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set source [driver $net]
    if {$source eq "NULL"} { return "" }
    set inst [$source getInst]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
# Nets of a reset tree through buffers and inverters, with their value when
# the reset is asserted
proc reset_tree {net value} {
  set tree [dict create $net $value]
  set queue [list $net $value]
  while {[llength $queue]} {
    set queue [lassign $queue net value]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set type [cell_type $inst]
      if {[regexp {^(BUF|HB)} $type]} {
        set out $value
      } elseif {[regexp {^INV} $type]} {
        set out [expr {!$value}]
      } else {
        continue
      }
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL" && ![dict exists $tree $next]} {
        dict set tree $next $out
        lappend queue $next $out
      }
    }
  }
  return $tree
}

# Signals of B0's netlist
set logic {}
dict set logic pending_n [qn_net {u_axi_regs.write_pending$*}]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set logic word_n$bit [qn_net "u_axi_regs.write_word\\\[$bit\\\]\$*"]
}
set response_flop [find_one {u_axi_regs.s_axi_bresp\[1\]$*}]
dict set logic write_bresp_d [[$response_flop findITerm D] getNet]
set axi_reset_tree [reset_tree [qn_net {u_axi_reset.rst$*}] 0]
set core_reset_tree [reset_tree [qn_net {u_core_reset.rst$*}] 0]
say [format "B1: core reset tree %d nets, AXI reset tree %d nets" \
  [dict size $core_reset_tree] [dict size $axi_reset_tree]]

# Reset pins of each counter
# The cone of every register's D and of the clock gate's enable is walked
# back to registers, and a pin on a net of the core reset tree is where the
# reset enters. A gate on such a pin must feed this counter alone.
proc counter_reset_pins {counter} {
  set ends {}
  foreach inst [$::block getInsts] {
    set name [plain [$inst getName]]
    if {[string match "u_axi_regs.$counter\\\[*" $name] && [[$inst getMaster] isSequential]} {
      lappend ends [$inst findITerm D]
    } elseif {$name eq "u_axi_regs.${counter}_gate.u_icg"} {
      lappend ends [$inst findITerm ENA]
    }
  }
  if {[llength $ends] != 33} {
    error "B1: $counter has [llength $ends] registers and gate enables, expected 33"
  }
  set end_pins {}
  foreach iterm $ends { dict set end_pins [pin_name $iterm] 1 }
  set pins {}
  set seen {}
  set queue $ends
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[dict exists $::core_reset_tree $net]} {
      dict set pins [pin_name $iterm] [list $iterm [dict get $::core_reset_tree $net]]
      continue
    }
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set source [driver $net]
    if {$source eq "NULL" || [is_sequential [$source getInst]]} continue
    foreach input [[$source getInst] getITerms] {
      if {[$input isInputSignal]} { lappend queue $input }
    }
  }
  dict for {name entry} $pins {
    set inst [[lindex $entry 0] getInst]
    set queue [list [[output_iterm $inst] getNet]]
    set visited {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      if {[llength [$net getBTerms]]} { error "B1: $name of $counter reaches a port" }
      foreach load [loads $net] {
        if {[dict exists $end_pins [pin_name $load]]} continue
        if {[is_sequential [$load getInst]]} {
          error "B1: $name of $counter also feeds [pin_name $load]"
        }
        lappend queue [[output_iterm [$load getInst]] getNet]
      }
    }
  }
  return $pins
}
set reset_pins {}
foreach counter {bad_tags record_errors} {
  set pins [counter_reset_pins $counter]
  dict set reset_pins reset:$counter {}
  dict set reset_pins reset_high:$counter {}
  say [format "B1: %s: core reset enters at %d pins" $counter [dict size $pins]]
  foreach {name entry} $pins {
    lassign $entry iterm value
    dict lappend reset_pins [expr {$value ? "reset_high" : "reset"}]:$counter $iterm
    say [format "    %-40s on %-12s %s" $name [[$iterm getNet] getName] [expr {$value ? "active high" : ""}]]
  }

  # The west and east halves of the active-low pins, by x, for two drivers
  set ordered [lsort -integer -index 0 [lmap iterm [dict get $reset_pins reset:$counter] {
    list [lindex [center [$iterm getInst]] 0] $iterm
  }]]
  set half [expr {([llength $ordered] + 1) / 2}]
  dict set reset_pins reset_west:$counter [lmap entry [lrange $ordered 0 $half-1] { lindex $entry 1 }]
  dict set reset_pins reset_east:$counter [lmap entry [lrange $ordered $half end] { lindex $entry 1 }]
}

# ID revision byte
# Each bit has a TIEHI and a TIELO, and exactly one of them drives the bit's
# one load. A bit whose value differs from B1's moves that load.
set retie {}
for {set bit 0} {$bit < 8} {incr bit} {
  set high [[[find_one "u_axi_regs.revision_tie\\\[$bit\\\].u_high.u_tie"] findITerm H] getNet]
  set low [[[find_one "u_axi_regs.revision_tie\\\[$bit\\\].u_low.u_tie"] findITerm L] getNet]
  set high_loads [loads $high]
  set low_loads [loads $low]
  if {[llength $high_loads] + [llength $low_loads] != 1} {
    error "B1: revision bit $bit has [llength $high_loads] high and [llength $low_loads] low loads"
  }
  set value [llength $high_loads]
  set wanted [expr {($revision_byte >> $bit) & 1}]
  if {$value == $wanted} continue
  set load [lindex [concat $high_loads $low_loads] 0]
  lappend retie $bit $load [expr {$wanted ? $high : $low}]
  say [format "B1: revision bit %d: %s moves from %s to %s" $bit [pin_name $load] \
    [[$load getNet] getName] [expr {$wanted ? [$high getName] : [$low getName]}]]
}

# Spares
# A spare is free while no load hangs on its output.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] all group]} continue
  if {[string match TIE* [cell_type $inst]]} continue
  set output [output_iterm $inst]
  if {$output eq "NULL"} continue
  set free [expr {[$output getNet] eq "NULL" || [llength [loads [$output getNet]]] == 0}]
  dict set spares [$inst getName] [list $inst [cell_type $inst] [scan $group %d] $free]
}
if {[dict size $spares] == 0} {
  error "B1: the database has no spare cells (spare_gNN_*)"
}

# Mapping
# Each row takes the nearest free spare of its type to the cells that it
# connects, within B1_SPARE_REACH um. A register that drives a row counts
# four times, to keep the taps on its weak output short. Rows whose
# neighbours are not placed yet wait for a later pass.
proc row_anchor {row} {
  lassign $row label type inputs output load
  set points {}
  foreach {pin name} $inputs {
    if {[dict exists $::chosen $name]} {
      lappend points [center [dict get $::chosen $name]]
    } elseif {[dict exists $::logic $name]} {
      set source [driver [dict get $::logic $name]]
      if {$source eq "NULL"} continue
      set weight [expr {[is_sequential [$source getInst]] ? 4 : 1}]
      for {set i 0} {$i < $weight} {incr i} {
        lappend points [center [$source getInst]]
      }
    }
  }
  foreach iterm [load_pins $load] {
    lappend points [center [$iterm getInst]]
  }
  foreach other $::b1_patch_rows {
    if {![dict exists $::chosen_by_label [lindex $other 0]]} continue
    foreach {pin name} [lindex $other 2] {
      if {$name eq $output} {
        lappend points [center [dict get $::chosen_by_label [lindex $other 0]]]
      }
    }
  }
  if {[llength $points] == 0} { return {} }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc load_pins {load} {
  if {$load eq "response"} {
    return [list [$::response_flop findITerm D]]
  }
  if {[dict exists $::reset_pins $load]} {
    return [dict get $::reset_pins $load]
  }
  return {}
}
# A row for active-high reset pins is left out when the counter has none.
# An inverter row on a signal of the netlist is left out when the netlist
# already inverts that signal, and the existing inverter's output is used.
set b1_patch_rows {}
foreach {label type inputs output load} $b1_patch {
  if {[string match reset_high:* $load] && [llength [load_pins $load]] == 0} continue
  set source [lindex $inputs 1]
  if {[string match INV* $type] && [dict exists $logic $source]} {
    set found NULL
    foreach iterm [loads [dict get $logic $source]] {
      set inst [$iterm getInst]
      if {[string match INV* [cell_type $inst]] && ![string match spare_* [$inst getName]]} {
        set found [[output_iterm $inst] getNet]
        break
      }
    }
    if {$found ne "NULL"} {
      dict set logic $output $found
      say [format "B1: %s: the netlist already inverts %s on %s" $label \
        [[dict get $logic $source] getName] [$found getName]]
      continue
    }
  }
  lappend b1_patch_rows [list $label $type $inputs $output $load]
}
set chosen {}
set chosen_by_label {}
set anchors {}
set pending $b1_patch_rows
for {set pass 0} {$pass < 5 && [llength $pending]} {incr pass} {
  set later {}
  foreach row $pending {
    lassign $row label type inputs output load
    set anchor [row_anchor $row]
    if {$anchor eq ""} {
      lappend later $row
      continue
    }
    set best ""
    set best_distance 0
    dict for {name entry} $spares {
      lassign $entry inst spare_type group free
      if {$spare_type ne $type || !$free} continue
      if {$type eq "DFFHQNx1" && [clock_root [$inst findITerm CLK]] ne "axi_clk"} continue
      lassign [center $inst] x y
      set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $reach * $dbu} {
      error [format "B1: no free %s within %s um of (%s, %s) for %s; the spare plan cannot carry the patch" \
        $type $reach [um [lindex $anchor 0]] [um [lindex $anchor 1]] $label]
    }
    set inst [lindex [dict get $spares $best] 0]
    dict set spares $best [lreplace [dict get $spares $best] 3 3 0]
    dict set chosen $output $inst
    dict set chosen_by_label $label $inst
    dict set anchors $label [list $anchor $best_distance]
  }
  set pending $later
}
if {[llength $pending]} {
  error "B1: rows without placed neighbours: [lmap row $pending {lindex $row 0}]"
}

# A reset input takes the active-low net of its tree whose driver is
# nearest to the spare.
proc input_net {inst name} {
  if {$name eq "rst_n"} { return [nearest_reset $inst $::core_reset_tree] }
  if {$name eq "axi_rst_n"} { return [nearest_reset $inst $::axi_reset_tree] }
  return [dict get $::logic $name]
}
proc nearest_reset {inst tree} {
  lassign [center $inst] x y
  set best NULL
  set best_distance 0
  dict for {net value} $tree {
    if {$value != 0} continue
    set source [driver $net]
    if {$source eq "NULL"} {
      set source [lindex [$net getITerms] 0]
    }
    lassign [center [$source getInst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Mapping table
say ""
say [format "%-26s %-6s %-10s %-14s %-8s %s" spare group type function "um away" nets]
set used_types {}
foreach row $b1_patch_rows {
  lassign $row label type inputs output load
  set inst [dict get $chosen_by_label $label]
  set nets {}
  foreach {pin name} $inputs {
    if {$name in {rst_n axi_rst_n} || [dict exists $logic $name]} {
      lappend nets "$pin=[[input_net $inst $name] getName]"
    } else {
      lappend nets "$pin=b1_$name"
    }
  }
  set pins [load_pins $load]
  set target [expr {[llength $pins] ? " ([llength $pins] loads)" : ""}]
  lappend nets "[[[output_iterm $inst] getMTerm] getName]=b1_$output$target"
  lassign [dict get $spares [$inst getName]] spare_inst spare_type group
  say [format "%-26s %-6s %-10s %-14s %-8s %s" [$inst getName] g[format %02d $group] $type $label \
    [um [lindex [dict get $anchors $label] 1]] [join $nets {, }]]
  dict incr used_types $type
}
say ""
say "Spares by type: used, free after B1, in the design"
set totals {}
set left {}
dict for {name entry} $spares {
  lassign $entry inst type group free
  dict incr totals $type
  if {$free} { dict incr left $type }
}
foreach type [lsort [dict keys $totals]] {
  set used [expr {[dict exists $used_types $type] ? [dict get $used_types $type] : 0}]
  set free [expr {[dict exists $left $type] ? [dict get $left $type] : 0}]
  say [format "    %-12s %3d %5d %5d" $type $used $free [dict get $totals $type]]
}

# Nets of the patch
# Every net that gains or loses a pin is routed again. The new nets are
# named after the rows' outputs.
set patch_nets {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::patch_nets [$net getName] $net }
}
set new_nets {}
foreach row $b1_patch_rows {
  set name b1_[lindex $row 3]
  if {[$block findNet $name] ne "NULL"} { error "B1: net $name exists already" }
  dict set new_nets [lindex $row 3] $name
}
# Wires before the patch
proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return [join $data ,]
}
set decoder [odb::dbWireDecoder]
# Segments, vias and patches of a wire, each as a list that starts with
# its layer. A patch is kept by its layer and the point it hangs on.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  $::decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$::decoder next]
    switch $op {
      0 - 1 - 2 - 3 {
        set layer [[$::decoder getLayer] getName]
        set last {}
        if {$op == 1} { set last [$::decoder getPoint] }
      }
      4 - 5 {
        set point [$::decoder getPoint]
        if {[llength $last]} { lappend shapes [list $layer segment {*}$last {*}$point] }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$::decoder getTechVia] : [$::decoder getVia]}]
        foreach box [$via getBoxes] {
          set via_layer [[$box getTechLayer] getName]
          lappend shapes [list $via_layer via [$via getName] {*}$last]
        }
        set layer [[$::decoder getLayer] getName]
      }
      8 { lappend shapes [list $layer patch {*}$last] }
      12 { break }
    }
  }
  return [lsort -unique $shapes]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set digests_before {}
foreach net [$block getNets] {
  dict set digests_before [$net getName] [wire_digest $net]
}

set base_def $::env(OBJECTS_DIR)/b1_b0.def
write_def $base_def

# Edit
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $keep
}
foreach {output name} $new_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set logic $output $net
}
foreach row $b1_patch_rows {
  lassign $row label type inputs output load
  set inst [dict get $chosen_by_label $label]
  move_pin [output_iterm $inst] [dict get $logic $output]
  foreach {pin name} $inputs {
    move_pin [$inst findITerm $pin] [input_net $inst $name]
  }
  foreach iterm [load_pins $load] {
    move_pin $iterm [dict get $logic $output]
  }
}
foreach {bit load net} $retie {
  move_pin $load $net
}
# Nets of pins that stopped an earlier route of this round (DRT-1231) are
# routed as well and listed apart.
set freed {}
sbd_eco_stopped_pins $block freed
say [format "B1: %d nets changed by the patch, %d of them new" [dict size $patch_nets] [dict size $new_nets]]

# Layers
# The patch may use M1 up to the highest metal that a patch net's present
# wires use, and at least M3. A patch net longer than 20 um in either
# direction gets M4 as well, one longer than 60 um M5. B1_LAYERS, chosen
# from this plan before the run, must hold every layer that it needs.
set shapes_before {}
set top_metal 3
set longest 0
set longest_net ""
dict for {name net} $patch_nets {
  dict set shapes_before $name [wire_shapes $net]
  foreach shape [dict get $shapes_before $name] {
    if {[regexp {^M([0-9])$} [lindex $shape 0] all level]} {
      set top_metal [expr {max($top_metal, $level)}]
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span > $longest} {
    set longest $span
    set longest_net $name
  }
}
if {$longest > 20 * $dbu} { set top_metal [expr {max($top_metal, 4)}] }
if {$longest > 60 * $dbu} { set top_metal [expr {max($top_metal, 5)}] }
set needed M1
for {set level 2} {$level <= $top_metal} {incr level} {
  lappend needed V[expr {$level - 1}] M$level
}
say ""
say [format "B1: longest patch net %s spans %s um; the patch nets' wires reach M%d" \
  $longest_net [um $longest] $top_metal]
say "B1: layers needed: $needed"
if {$plan_only} {
  close $report
  exit
}
if {![env_var_exists_and_non_empty B1_LAYERS]} {
  error "B1: B1_LAYERS must list the layers that the patch may use"
}
set allowed $::env(B1_LAYERS)
foreach layer $needed {
  if {$layer ni $allowed} { error "B1: the plan needs $layer, which B1_LAYERS leaves out" }
}
set top_layer ""
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] in $allowed} {
    set top_layer [$layer getName]
  }
}
say "B1: the patch may use $allowed (routing up to $top_layer)"

set route_nets [dict merge $patch_nets $freed]

# A net left with one pin, such as a tie cell's output whose load moved to
# the other tie, keeps no wire and is not routed.
dict for {name net} $route_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict unset route_nets $name
    say "B1: $name is left with one pin and no wire"
  }
}

# Route of the patch nets
# The router runs in sessions of its own on a DEF in which every net that
# it may not move is special wiring, so that it takes their wires as fixed
# metal. The incremental route in this database redraws neighbours and
# clock wires. The patch nets' guides come from a global route with every
# other net held. The nets that share the patch's global cells are then let
# go with B0's guides, clock nets and nets above the patch's layers
# excepted, since on this B0 a patch routed between held nets alone left
# end-of-line faults that the router could not clear. The wiring that the
# route changes is then copied back into this database.
set base_guides $::env(OBJECTS_DIR)/b1_b0.guide
write_guides $base_guides
dict for {name net} [dict merge $patch_nets $freed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set patched_def $::env(OBJECTS_DIR)/b1_patched.def
set held_def $::env(OBJECTS_DIR)/b1_held.def
set routed_def $::env(OBJECTS_DIR)/b1_routed.def
set splice $::env(OBJECTS_DIR)/b1_splice.tcl
set nets_file $::env(OBJECTS_DIR)/b1_nets.txt
set released_file $::env(OBJECTS_DIR)/b1_released.txt
set patch_guides $::env(OBJECTS_DIR)/b1_patch.guide
set route_guides $::env(OBJECTS_DIR)/b1_route.guide
set violations_file $::env(OBJECTS_DIR)/b1_violations.txt
write_def $patched_def
set widths {}
set metals {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend widths [$layer getName]=[$layer getWidth]
    if {[$layer getName] in $allowed} { lappend metals [$layer getName] }
  }
}
set ::env(B1_HELD_DEF) $held_def
set ::env(B1_ROUTED_DEF) $routed_def
set ::env(B1_TOP_LAYER) $top_layer
set ::env(B1_VIOLATIONS) $violations_file
set ::env(B1_PATCH_GUIDES) $patch_guides
set ::env(B1_GUIDES) $route_guides

set route_start [clock seconds]
set channel [open $nets_file w]
puts $channel [join [dict keys $route_nets] \n]
close $channel
exec python3 $eco_dir/b1_def.py hold $patched_def $nets_file [join $widths ,] $held_def >@ stdout 2>@ stderr
set ::env(B1_ROUTE_STEP) guides
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  $eco_dir/b1_route.tcl >@ stdout 2>@ stderr
set ::env(B1_ROUTE_STEP) detail
# One global cell around the patch's guides
set margin [expr {round(0.6 * $dbu)}]
set patch_file $::env(OBJECTS_DIR)/b1_patch_nets.txt
set channel [open $patch_file w]
puts $channel [join [dict keys [dict merge $patch_nets $freed]] \n]
close $channel
exec python3 $eco_dir/b1_def.py release $patched_def $base_guides $patch_guides $patch_file \
  [join $metals ,] $margin $released_file >@ stdout 2>@ stderr
set released {}
foreach name [split [string trim [exec cat $released_file]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "B1: net $name to let go is not in the database" }
  dict set released $name $net
  dict set shapes_before $name [wire_shapes $net]
}
say [format "B1: %d nets beside the patch let go for its route" [dict size $released]]

# The router does not check corner spacing against special wiring, so its
# own check then runs on the whole wiring, every net regular, over the area
# of the patch nets and the nets let go, and 2 um around it. The same check
# of B0's wiring over the same area gives the markers that B0 already has
# there, and only markers that B0 lacks count. A held net that is left in
# a violation with a patch net, by the route or by the check, is let go in
# the next try. It keeps its wires as a routed net, the router redraws it
# only where it must, and it is listed with the nets outside the patch when
# it changes. A clock net is never let go.
set merged_def $::env(OBJECTS_DIR)/b1_merged.def
set check_report $::env(REPORTS_DIR)/b1_check_drc.rpt
set base_report $::env(REPORTS_DIR)/b1_check_b0_drc.rpt
proc check_box {} {
  set xs {}
  set ys {}
  foreach net [concat [dict values $::route_nets] [dict values $::released]] {
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set margin [expr {2 * $::dbu}]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}
proc markers {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set result {}
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    lappend result [string trim $block]
  }
  return $result
}
# Markers of a route or a check that B0 lacks and that touch the patch or a
# net let go. A held signal net in one is let go in the next try. Where
# the other side is a clock or supply net, which is never let go, a net
# with wires above the patch's layers, or a net held again, or where only
# patch nets meet, the next try gets a routing blockage over the marker and
# 40 nm around it, on its layer, so that the router must leave the spot.
# Blockages go into the held DEF only. A marker between nets let go alone,
# with no patch net in it, is the router's own: their wiring in B0 was
# clean, so they are held again with it and never let go after that. On
# this B0 the router left a short between two such nets at the pins of one
# cell through every try.
set pinned {}
proc judge {path {base ""}} {
  set known {}
  if {$base ne ""} {
    foreach block [markers $base] { dict set known $block 1 }
  }
  set count 0
  set release {}
  set keepouts {}
  set restore {}
  foreach block [markers $path] {
    if {[dict exists $known $block]} continue
    set patch 0
    set let_go {}
    set held {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $block] {
      if {[dict exists $::route_nets $name]} {
        set patch 1
      } elseif {[dict exists $::released $name]} {
        lappend let_go $name
      } else {
        lappend held $name
      }
    }
    if {!$patch && ![llength $let_go]} continue
    incr count
    if {!$patch && ![llength $held]} {
      foreach name $let_go { dict set restore $name 1 }
      continue
    }
    set fixed [expr {[llength $held] == 0}]
    foreach name $held {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { error "B1: the route names $name, which is not a net" }
      set above 0
      foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] ni $::allowed} { set above 1 }
      }
      if {$above || [dict exists $::pinned $name] || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        set fixed 1
      } else {
        dict set release $name $net
      }
    }
    if {$fixed} {
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
          $block all x1 y1 x2 y2 layer]} {
        error "B1: unreadable marker: $block"
      }
      set grow 0.04
      lappend keepouts [list $layer \
        [expr {round(($x1 - $grow) * $::dbu)}] [expr {round(($y1 - $grow) * $::dbu)}] \
        [expr {round(($x2 + $grow) * $::dbu)}] [expr {round(($y2 + $grow) * $::dbu)}]]
    }
  }
  return [list $count $release $keepouts $restore]
}

set keepouts {}
set keepout_file $::env(OBJECTS_DIR)/b1_keepouts.txt
for {set attempt 1} {1} {incr attempt} {
  set channel [open $nets_file w]
  puts $channel [join [concat [dict keys $route_nets] [dict keys $released]] \n]
  close $channel
  set channel [open $keepout_file w]
  foreach keepout $keepouts { puts $channel $keepout }
  close $channel
  file delete $routed_def $check_report
  exec python3 $eco_dir/b1_def.py hold $patched_def $nets_file [join $widths ,] $held_def $keepout_file >@ stdout 2>@ stderr
  exec python3 $eco_dir/b1_def.py guides $base_guides $patch_guides $nets_file $route_guides >@ stdout 2>@ stderr
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $eco_dir/b1_route.tcl >@ stdout 2>@ stderr
  if {[string trim [exec cat $violations_file]] > 0} {
    lassign [judge $::env(REPORTS_DIR)/b1_route_drc.rpt] violations release new_keepouts restore
    set violations [string trim [exec cat $violations_file]]
  } else {
    exec python3 $eco_dir/b1_def.py merge $patched_def $routed_def $nets_file $merged_def >@ stdout 2>@ stderr
    set ::env(B1_CHECK_BOX) [check_box]
    foreach {def report_path} [list $base_def $base_report $merged_def $check_report] {
      set ::env(B1_CHECK_DEF) $def
      set ::env(B1_CHECK_REPORT) $report_path
      exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        $eco_dir/b1_check.tcl >@ stdout 2>@ stderr
    }
    lassign [judge $check_report $base_report] violations release new_keepouts restore
    say [format "B1: route %d: the check finds %d markers that B0 has over the same area" \
      $attempt [llength [markers $base_report]]]
  }
  say [format "B1: route %d: %d violations at the patch, %d held nets in them, %d blockages added, %d nets held again" \
    $attempt $violations [dict size $release] [llength $new_keepouts] [dict size $restore]]
  if {$violations == 0} break
  if {$attempt == 6} {
    error "B1: the patch route left $violations violations"
  }
  dict for {name net} $release {
    dict set shapes_before $name [wire_shapes $net]
    dict set released $name $net
  }
  set keepouts [concat $keepouts $new_keepouts]
  foreach name [dict keys $restore] {
    dict unset released $name
    dict set pinned $name 1
  }
}
set route_seconds [expr {[clock seconds] - $route_start}]
exec python3 $eco_dir/b1_def.py splice $routed_def $nets_file $splice $patched_def >@ stdout 2>@ stderr
set route_nets [dict merge $route_nets $released]

# Wiring back into this database
# Only tech vias are expected on signal nets. A generated via would need
# its definition copied as well, so it stops the stage.
set encoder [odb::dbWireEncoder]
proc sbd_b1_begin {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || ![dict exists $::route_nets $name]} {
    error "B1: the splice names $name, which is not a patch net"
  }
  if {[$net getWire] ne "NULL"} {
    if {![dict exists $::released $name]} { error "B1: $name is wired twice" }
    odb::dbWire_destroy [$net getWire]
  }
  $::encoder begin [odb::dbWire_create $net]
}
proc sbd_b1_same {name} {
  if {![dict exists $::released $name]} {
    error "B1: the splice keeps $name, which was not let go"
  }
}
proc sbd_b1_path {layer taper items} {
  if {$taper} { error "B1: tapered wiring on a patch net" }
  $::encoder newPath [$::tech findLayer $layer] ROUTED
  set index 0
  while {$index < [llength $items]} {
    switch [lindex $items $index] {
      point {
        lassign [lrange $items $index+1 $index+3] x y ext
        if {$ext eq "-"} {
          $::encoder addPoint $x $y
        } else {
          $::encoder addPoint $x $y $ext
        }
        incr index 4
      }
      via {
        set name [lindex $items $index+1]
        set via [$::tech findVia $name]
        if {$via eq "NULL"} { error "B1: via $name is not a tech via" }
        $::encoder addTechVia $via
        incr index 2
      }
      rect {
        $::encoder addRect {*}[lrange $items $index+1 $index+4]
        incr index 5
      }
      default { error "B1: unknown wiring item [lindex $items $index]" }
    }
  }
}
proc sbd_b1_end {} {
  $::encoder end
}
source $splice
if {![design_is_routed]} {
  error "B1: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/b1_antennas.log

# Wires that changed
set outside {}
set clock_changed {}
foreach net [$block getNets] {
  set name [$net getName]
  set before [expr {[dict exists $digests_before $name] ? [dict get $digests_before $name] : ""}]
  if {[wire_digest $net] eq $before} continue
  if {[$net getSigType] eq "CLOCK"} { lappend clock_changed $name }
  if {![dict exists $patch_nets $name]} { lappend outside $name }
}
say [format "B1: %d nets outside the patch have new wires (%d routed again after a stop, %d let go), %d clock nets" \
  [llength $outside] [dict size $freed] [dict size $released] [llength $clock_changed]]
foreach name $outside {
  set why ""
  if {[dict exists $freed $name]} { set why " (routed again after a stop)" }
  if {[dict exists $released $name]} { set why " (let go for the patch route)" }
  say "    outside the patch: $name$why"
}
foreach name $clock_changed { say "    clock net: $name" }

# Shapes by layer and wire length
set removed {}
set added {}
set length_before 0
set length_after 0
proc segment_length {shape} {
  lassign $shape layer kind x1 y1 x2 y2
  return [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
}
dict for {name net} $route_nets {
  set before [expr {[dict exists $shapes_before $name] ? [dict get $shapes_before $name] : {}}]
  set after [wire_shapes $net]
  if {$after eq $before} continue
  foreach shape $before {
    if {[lindex $shape 1] eq "segment"} { incr length_before [segment_length $shape] }
    if {$shape ni $after} { dict incr removed [lindex $shape 0] }
  }
  foreach shape $after {
    if {[lindex $shape 1] eq "segment"} { incr length_after [segment_length $shape] }
    if {$shape ni $before} { dict incr added [lindex $shape 0] }
  }
}
say ""
say "Shapes changed by layer: removed, added"
set held_changed {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set minus [expr {[dict exists $removed $name] ? [dict get $removed $name] : 0}]
  set plus [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
  if {$minus + $plus == 0} continue
  say [format "    %-4s %5d %5d" $name $minus $plus]
  if {$name ni $allowed} { lappend held_changed $name }
}
say [format "B1: changed nets' wire length %s um before, %s um after, %s um added" \
  [um $length_before] [um $length_after] [um [expr {$length_after - $length_before}]]]
say [format "B1: route %d s, stage %d s so far" $route_seconds [expr {[clock seconds] - $start_time}]]
if {[llength $clock_changed]} {
  error "B1: [llength $clock_changed] clock nets have new wires"
}
foreach name $outside {
  if {![dict exists $freed $name] && ![dict exists $released $name]} {
    error "B1: net $name outside the patch has new wires"
  }
}
if {[llength $held_changed]} {
  error "B1: shapes changed on held layers $held_changed"
}

# Cells unchanged
set cells_now {}
foreach inst [$block getInsts] {
  dict set cells_now [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {$cells_now ne $cells_before} {
  error "B1: cells were added, removed, moved or resized"
}
say [format "B1: %d cells, none added, removed, moved or resized" [dict size $cells_now]]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing after B1, extracted
# The database is already written, so the extractor's rewrite of the wires
# and the via resistances go no further than this session.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/b1_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/b1_after.spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# Paths and slews of the patch
# Only the patch nets' pins can change, so the stage is judged on the paths
# through them and the slews at them. The whole design is reported beside.
set judged [dict merge $patch_nets $freed]
foreach name $outside {
  dict set judged $name [$block findNet $name]
}
set patch_pins {}
set escaped {}
dict for {name net} $judged {
  foreach iterm [$net getITerms] {
    dict set patch_pins [plain [pin_name $iterm]] 1
    lappend escaped [pin_name $iterm]
  }
}
set through [get_pins $escaped]
foreach kind {max min} {
  set worst 1
  foreach path [find_timing_paths -through $through -path_delay $kind -group_path_count 1] {
    set worst [expr {min($worst, [$path slack])}]
  }
  set patch_$kind [expr {$worst * 1e12}]
}
set timing $::env(REPORTS_DIR)/b1_timing.rpt
report_check_types -max_slew -max_capacitance -violators > $timing
set slew_misses {}
set channel [open $timing]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s.*VIOLATED} $line all pin] && [dict exists $patch_pins [plain $pin]]} {
    lappend slew_misses $pin
  }
}
close $channel
say ""
say [format "B1 timing on this stage's extraction: setup %+.1f ps, hold %+.1f ps in the design" $setup $hold]
say [format "B1 paths through the patch: setup %+.1f ps, hold %+.1f ps; %d slew or load misses at its pins" \
  $patch_max $patch_min [llength $slew_misses]]
foreach pin $slew_misses { say "    slew or load: $pin" }
say [format "B1: stage %d minutes" [expr {([clock seconds] - $start_time) / 60}]]
close $report

# Paths through the patch
set clear [[dict get $chosen_by_label counter_clear] getName]
foreach {kind corner} {max slow min fast} {
  report_checks -path_delay $kind -corner $corner -through [get_pins $clear/QN] \
    -group_path_count 3 -format full_clock_expanded >> $timing
  report_checks -path_delay $kind -corner $corner -to [get_pins $clear/D] \
    -format full_clock_expanded >> $timing
}
set response [get_pins [$response_flop getName]/D]
report_checks -path_delay min -corner fast -to $response -format full_clock_expanded >> $timing
report_checks -path_delay max -corner slow -to $response -format full_clock_expanded >> $timing
puts [exec cat $::env(REPORTS_DIR)/b1_eco.rpt]
if {$patch_max < 0 || $patch_min < 0 || [llength $slew_misses]} {
  error "B1: the patch misses timing or slew on this stage's extraction"
}
