# Clock tree follow-up: axi_clk built up to clk, SRAM clocks hung on the
# register tree, port budgets from the built tree, then timing repair

source /opt/signoff/sdc.tcl
orfs_write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb
set ::sbd_block [ord::get_db_block]
set ::sbd_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slow-corner clock arrival at a pin, midway between early and late, in ps;
# empty where the clock does not reach
proc sbd_arrival {name clock} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock slow]} { return "" }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

proc sbd_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sbd_add_buffer {name input x y} {
  set inst [odb::dbInst_create $::sbd_block $::sbd_buffer $name]
  set output [odb::dbNet_create $::sbd_block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Wide leaves
# A gated clock with few registers spread along the strip gets leaf nets of
# its own up to 110 um across (the writer's beat registers), whose far pins
# missed the clock slew limit at TT by up to 30 ps on the first full pass.
# Each leaf net whose sinks span more than SBD_LEAF_SPAN um is cut in two
# along its longer side, each half behind a tree buffer at its centre, so
# that every sink of the net keeps the same number of stages.
proc sbd_split_wide_leaves {span} {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set split 0
  foreach net [$::sbd_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set leaf 0; break }
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
    if {!$leaf || [llength $sinks] < 4} continue
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $span * 1000} continue
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set part 0
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]]] / [llength $group])}]
      set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]]] / [llength $group])}]
      set name sbd_leaf_split_${split}_$part
      set inst [odb::dbInst_create $::sbd_block $master $name]
      set output [odb::dbNet_create $::sbd_block ${name}_out]
      $output setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      foreach s $group {
        set iterm [lindex $s 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr part
    }
    incr split
  }
  return $split
}
puts "wide leaves: [sbd_split_wide_leaves $::env(SBD_LEAF_SPAN)] nets cut in two"
estimate_parasitics -placement

# axi_clk built up to clk
# The AXI registers sit at the west end, so their tree is far shorter than
# the core tree. Buffers go in at the root until the two mean arrivals at
# the registers meet, because registers of both clocks exchange data.
set port [$::sbd_block findBTerm axi_clk]
set port_net [$port getNet]
lassign [sbd_centre [$port getBBox]] port_x port_y

# The first round adds one buffer to measure a stage, and each later round
# adds 70% of what the remaining gap needs, so that the chain does not
# overshoot. Buffers on axi_clk leave the clk tree alone, so its mean is
# measured once.
set clk_mean [mean_clock_arrival clk slow]
set start [expr {$clk_mean - [mean_clock_arrival axi_clk slow]}]
set gap $start
set stages 0
for {set round 0} {$round < 6 && $gap >= 12} {incr round} {
  if {$stages == 0} {
    set count 1
  } else {
    set count [expr {max(1, int(0.7 * $gap / (($start - $gap) / $stages)))}]
  }
  for {set i 0} {$i < $count} {incr i} {
    set loads [$port_net getITerms]
    set inst [sbd_add_buffer sbd_axi_clk_delay_$stages $port_net [expr {$port_x + 2000}] $port_y]
    set output [[$inst findITerm Y] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    incr stages
  }
  estimate_parasitics -placement
  set gap [expr {$clk_mean - [mean_clock_arrival axi_clk slow]}]
  puts [format "axi_clk root: %d stages, clk arrives %.1f ps after axi_clk (%.1f before)" $stages $gap $start]
}

# Ungated clk tree
# Nets reached from the clk port through buffers alone, with the arrival at
# the buffer that drives each
proc sbd_tree_nets {port} {
  set found {}
  set queue [list [[$::sbd_block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lassign [sbd_centre [$inst getBBox]] x y
      set arrival [sbd_arrival [[$inst findITerm Y] getName] clk]
      if {$arrival ne ""} {
        lappend found [list $output $arrival $x $y]
      }
      lappend queue $output
    }
  }
  return $found
}

# Registers that drive a macro's inputs, and their mean clock arrival
proc sbd_input_arrival {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend pins [sta::find_pin [$iterm getName]]
  }
  set total 0.0
  set count 0
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set arrival [sbd_arrival [$clock_pin getName] clk]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} { error "no register drives [$inst getName]" }
  return [expr {$total / $count}]
}

# A buffer beside the pin, just outside the macro and its halo
proc sbd_pin_site {inst} {
  lassign [sbd_centre [[$inst findITerm clk] getBBox]] x y
  set box [$inst getBBox]
  set gaps [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 3000}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 3000}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 3000}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 3000}]]]
  return [lrange [lindex [lsort -integer -index 0 $gaps] 0] 1 2]
}

# Tree net whose arrival plus one buffer best meets the target, with a
# small penalty for distance
proc sbd_choose_net {tree target x y} {
  set best ""
  foreach entry $tree {
    lassign $entry net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
    set cost [expr {abs($arrival + $::sbd_buffer_delay - $target) + 0.1 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  return [lindex $best 1]
}

# SRAM clock pins on the register tree
# Each macro is clocked about 25 ps ahead of the registers that drive it,
# which covers most of its 50 ps hold time and costs writes little.
set sram_lead 25.0
set ::sbd_buffer_delay 15.0
set tree [sbd_tree_nets clk]
puts "clk tree: [llength $tree] ungated buffered nets"
set macros {}
foreach inst [$::sbd_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst findITerm clk] getNet] ne "NULL"} continue
  set target [expr {[sbd_input_arrival $inst] - $sram_lead}]
  lassign [sbd_pin_site $inst] x y
  set net [sbd_choose_net $tree $target $x $y]
  set name sbd_sram_clock_[llength $macros]
  set buffer [sbd_add_buffer $name $net $x $y]
  [$inst findITerm clk] connect [[$buffer findITerm Y] getNet]
  lappend macros [list $inst $buffer $target]
}
estimate_parasitics -placement

# One correction pass with each buffer's own measured delay
foreach entry $macros {
  lassign $entry inst buffer target
  set reached [sbd_arrival [[$inst findITerm clk] getName] clk]
  if {abs($reached - $target) <= 8.0} continue
  set input [[$buffer findITerm A] getNet]
  set delay [expr {$reached - [sbd_arrival [[$buffer findITerm A] getName] clk]}]
  set ::sbd_buffer_delay $delay
  lassign [sbd_centre [$buffer getBBox]] x y
  set net [sbd_choose_net $tree $target $x $y]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
}
estimate_parasitics -placement
foreach entry $macros {
  lassign $entry inst buffer target
  set reached [sbd_arrival [[$inst findITerm clk] getName] clk]
  puts [format "SRAM clock %-44s target %6.1f ps reached %6.1f ps" [$inst getName] $target $reached]
}

# Scan chains by clock leaf
source $::env(SBD_FLOW)/scripts/scan_restitch.tcl

# Port budgets from the built tree
set ::clock_tree_built 1
source $::env(SBD_SDC_FILE)

# Flow-only margins for the gap to sign-off, written into the stage's SDC
# and so carried through global routing, never into the sign-off SDC:
# - hold between the two trees: on the first full pass sign-off found the
#   clk to axi_clk paths at least 21.7 ps worse than the flow's estimate;
# - output ports: rc_mi_data[93], 110 um from its driver, met the flow's
#   100 ps and reached 208 ps at sign-off.
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_skew + $::env(SBD_CROSSING_HOLD_MARGIN)}] \
    -from [get_clocks $from] -to [get_clocks $to]
}
set_max_transition $::env(SBD_OUTPUT_TRANSITION) [all_outputs]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair and legalise
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
