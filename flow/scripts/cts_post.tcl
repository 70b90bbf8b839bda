# Clock tree follow-up: leaf drivers beside their registers, axi_clk built
# up to clk, SRAM clocks hung on the register tree, port budgets from the
# built tree, then timing repair

source /opt/signoff/sdc.tcl
orfs_write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb
set ::sbd_block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock report after a step of this hook, when SBD_CLOCK_STEPS is 1
proc sbd_step_report {step} {
  if {![env_var_equals SBD_CLOCK_STEPS 1]} return
  set ::sbd_clock_report 4_clock_$step
  set ::sbd_clock_parasitics placement
  source $::env(SBD_FLOW)/scripts/clock_report.tcl
}
sbd_step_report 0_builder


# Clock arrival at a pin at each corner, midway between early and late, in
# ps; empty where the clock does not reach
proc sbd_arrivals {name clock} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} { return {} }
  set found {}
  dict for {corner time} [dict get $times $clock] {
    dict set found $corner [sta::time_sta_ui $time]
  }
  return $found
}

proc sbd_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sbd_distance {x1 y1 x2 y2} {
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
}

proc sbd_place_centre {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc sbd_add_buffer {name input x y {master BUFx4_ASAP7_75t_L}} {
  set inst [odb::dbInst_create $::sbd_block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::sbd_block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  sbd_place_centre $inst $x $y
  return $inst
}

# A point inside a macro or within 3 um of one goes to the nearest spot 3 um
# outside it, clear of the halo, the core edge and the other macros.
proc sbd_outside_macros {x y} {
  set clearance 3000
  set boxes {}
  foreach inst [$::sbd_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
  set core [$::sbd_block getCoreArea]
  set candidates [list [list $x $y]]
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set candidates [list [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]]
      break
    }
  }
  set ranked {}
  foreach point $candidates {
    lassign $point px py
    set clear [expr {$px >= [$core xMin] && $px <= [$core xMax] && $py >= [$core yMin] && $py <= [$core yMax]}]
    foreach box $boxes {
      lassign $box left bottom right top
      if {$px > $left && $px < $right && $py > $bottom && $py < $top} { set clear 0 }
    }
    lappend ranked [list [expr {!$clear}] [sbd_distance $x $y $px $py] $px $py]
  }
  return [lrange [lindex [lsort -integer -index 0 [lsort -real -index 1 $ranked]] 0] 2 3]
}

# Spare flops off port-register leaves
# A spare flop on a leaf net that also clocks a port register loads that
# leaf and moves the register against its port budget, which had 0.7 ps
# to spare in release 1.1. The builder clusters sinks by place alone, so
# such a flop moves to the nearest ungated leaf net of its clock that
# clocks no port register.
set data_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in {clk axi_clk rst_n axi_rst_n scan_en}} continue
  lappend data_ports $port
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_ports -endpoints_only -flat] \
    [get_fanin -to $data_ports -startpoints_only -flat]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne ""} {
    dict set port_registers [[$iterm getInst] getName] 1
  }
}

# Ungated leaf nets by clock port, with the places of their sinks and
# whether they clock a port register
proc sbd_free_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
set leaves {}
foreach net [$::sbd_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set leaf 1
  set ports 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [string match ICG* [[$inst getMaster] getName]]} {
      set leaf 0
      break
    }
    if {[dict exists $port_registers [$inst getName]]} { set ports 1 }
    lappend sinks [lrange [$iterm getAvgXY] 1 2]
  }
  if {!$leaf} continue
  set root [sbd_free_root $net]
  if {$root eq ""} continue
  lappend leaves [list $net $root $ports $sinks]
}

set spare_moves 0
set spare_stuck {}
foreach inst [$::sbd_block getInsts] {
  if {![string match spare_g*_flop* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set root [sbd_free_root $net]
  set on_port_leaf 0
  foreach iterm [$net getITerms] {
    if {[dict exists $port_registers [[$iterm getInst] getName]]} { set on_port_leaf 1 }
  }
  if {!$on_port_leaf} continue
  lassign [sbd_centre [$inst getBBox]] fx fy
  set best ""
  foreach entry $leaves {
    lassign $entry candidate candidate_root ports sinks
    if {$ports || $candidate_root ne $root} continue
    foreach sink $sinks {
      set distance [sbd_distance $fx $fy {*}$sink]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
    }
  }
  if {$best eq ""} {
    lappend spare_stuck [$inst getName]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  incr spare_moves
  puts [format "spare flop %s: leaf %s -> %s, whose nearest sink is %.1f um away" [$inst getName] [$net getName] \
    [[lindex $best 0] getName] [lindex $best 1]]
}
if {[llength $spare_stuck]} {
  utl::warn FLW 955 "No leaf without port registers for the spare flops [join $spare_stuck {, }]."
}
puts "spare flops: $spare_moves moved off leaves that clock port registers"
estimate_parasitics -placement

# Wide leaves
# A gated clock with few registers spread along the strip gets leaf nets of
# its own up to 110 um across (the writer's beat registers), whose far pins
# missed the clock slew limit at TT by up to 30 ps on the first full pass.
# Each leaf net whose sinks span more than SBD_LEAF_SPAN um is cut in two
# along its longer side. The driver moves to the centre of one half and a
# copy of it, on the same input net, drives the other, so that every sink
# keeps the same number of stages. Release 1.0 put each half behind a new
# buffer below the driver, which left those registers 45 to 50 ps later
# than their neighbours.
proc sbd_split_wide_leaves {span} {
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
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    foreach group $groups part {0 1} {
      set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]]] / [llength $group])}]
      set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]]] / [llength $group])}]
      if {$part == 0} {
        sbd_place_centre $inst $cx $cy
        continue
      }
      set name sbd_leaf_split_$split
      set clone [odb::dbInst_create $::sbd_block [$inst getMaster] $name]
      set output [odb::dbNet_create $::sbd_block ${name}_out]
      $output setSigType CLOCK
      [$clone findITerm A] connect $input
      [$clone findITerm Y] connect $output
      sbd_place_centre $clone $cx $cy
      foreach s $group {
        set iterm [lindex $s 0]
        $iterm disconnect
        $iterm connect $output
      }
    }
    incr split
  }
  return $split
}
puts "wide leaves: [sbd_split_wide_leaves $::env(SBD_LEAF_SPAN)] nets cut in two"
estimate_parasitics -placement
sbd_step_report 1_split

# Leaf drivers
# A leaf driver is a tree buffer whose loads are all clock pins of
# registers, clock gates or macros. Each comes with the centre of its sinks
# and its distance from it in um.
proc sbd_leaf_drivers {} {
  set found {}
  foreach net [$::sbd_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || ![llength $xs]} continue
    set cx [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set cy [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    lassign [sbd_centre [$inst getBBox]] x y
    lappend found [list $inst $cx $cy [sbd_distance $x $y $cx $cy]]
  }
  return $found
}

# Distance of each leaf driver from the spot where the leaf step puts it,
# its sinks' centre or, where that lies on a macro, the nearest legal spot
proc sbd_leaf_offsets {} {
  set found {}
  foreach leaf [sbd_leaf_drivers] {
    lassign $leaf inst cx cy
    lassign [sbd_outside_macros $cx $cy] x y
    lappend found [list $inst $x $y [sbd_distance {*}[sbd_centre [$inst getBBox]] $x $y]]
  }
  return $found
}

proc sbd_worst_leaf {leaves} {
  set worst [list "" 0.0]
  foreach leaf $leaves {
    if {[lindex $leaf 3] > [lindex $worst 1]} {
      set worst [list [[lindex $leaf 0] getName] [lindex $leaf 3]]
    }
  }
  return $worst
}

# A leaf buffer can end up far from its registers. On the third pass the
# writer's beat clock was driven from 60 um away and missed the clock slew
# limit at TT. So every leaf driver goes to the centre of its sinks, is
# legalised there and is then held in place for the legalisation runs that
# follow.
set leaves [sbd_leaf_drivers]
set leaf_before [sbd_worst_leaf $leaves]
set moved {}
foreach leaf $leaves {
  lassign $leaf inst x y distance
  if {$distance <= 2.0} continue
  lassign [sbd_outside_macros $x $y] x y
  sbd_place_centre $inst $x $y
  lappend moved [list $inst $x $y]
}
detailed_placement
set shift 0.0
foreach entry $moved {
  lassign $entry inst x y
  set shift [expr {max($shift, [sbd_distance $x $y {*}[sbd_centre [$inst getBBox]]])}]
}
set leaves [sbd_leaf_drivers]
foreach leaf $leaves {
  [lindex $leaf 0] setPlacementStatus FIRM
}
puts [format "leaf drivers: %d of %d moved, worst %.1f um from its sinks' centre before (%s), %.1f after; legalisation shifted them up to %.1f um" \
  [llength $moved] [llength $leaves] [lindex $leaf_before 1] [lindex $leaf_before 0] [lindex [sbd_worst_leaf $leaves] 1] $shift]
sbd_step_report 2_leaf_drivers

# Tree buffers above the leaves
# Moving the leaf drivers lengthens the nets that feed them. On the first
# run with this hook a level-4 buffer stood 80 um from the leaf drivers
# that it fed, which reached 129 ps at SS at their inputs. So a tree buffer
# above the leaves that stands more than SBD_PARENT_REACH um from the
# centre of the pins that it drives goes there, level by level from the
# leaves up, except the root buffers on the clock ports. Moving every
# buffer, as release 1.0 did, lengthened the wire above each by a different
# amount and spread the registers' arrivals from 113 to 182 ps at SS. A
# buffer with a single load is a repeater or a delay stage and
# keeps its place, because moving it onto its load collapses the chain into
# one long hop (on the first try, 147 um and 141 ps at SS on the clk root).
proc sbd_tree_parents {} {
  set found {}
  foreach net [$::sbd_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set cx [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set cy [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    lassign [sbd_centre [$inst getBBox]] x y
    lappend found [list $inst $cx $cy [sbd_distance $x $y $cx $cy]]
  }
  return $found
}

set parent_before [sbd_worst_leaf [sbd_tree_parents]]
set parents_moved 0
for {set round 0} {$round < 8} {incr round} {
  set count 0
  foreach parent [sbd_tree_parents] {
    lassign $parent inst x y distance
    if {$distance <= $::env(SBD_PARENT_REACH)} continue
    lassign [sbd_outside_macros $x $y] x y
    sbd_place_centre $inst $x $y
    incr count
  }
  incr parents_moved $count
  if {!$count} break
}
detailed_placement
set parents [sbd_tree_parents]
foreach parent $parents {
  [lindex $parent 0] setPlacementStatus FIRM
}
puts [format "tree buffers above the leaves: %d moves in %d rounds, worst %.1f um from its loads' centre before (%s), %.1f after" \
  $parents_moved $round [lindex $parent_before 1] [lindex $parent_before 0] [lindex [sbd_worst_leaf $parents] 1]]
sbd_step_report 3_parents

# Dummy loads and far loads
# The tree builder's dummy loads only add capacitance, but legalisation
# left one 87 um from its driver, at 72 ps at TT. Each goes beside its
# driver. A buffer at its loads' centre can still be 100 um from one
# outlying tree buffer (a leaf driver clustered with far siblings, 66 ps
# at TT), so a buffer more than 80 um away on a net of four or more loads
# gets a repeater halfway. Registers are left to the leaf nets' own split.
set dummies 0
foreach inst [$::sbd_block getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set net [$input getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  lassign [[$net getFirstOutput] getAvgXY] ok x y
  lassign [sbd_outside_macros $x $y] x y
  sbd_place_centre $inst $x $y
  incr dummies
}
set far {}
foreach net [$::sbd_block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] < 4} continue
  lassign [$driver getAvgXY] ok dx dy
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    if {[sbd_distance $dx $dy $x $y] > 80.0} {
      lappend far [list $net $iterm [expr {($dx + $x) / 2}] [expr {($dy + $y) / 2}]]
    }
  }
}
set far_repeaters {}
foreach entry $far {
  lassign $entry net iterm x y
  lassign [sbd_outside_macros $x $y] x y
  set repeater [sbd_add_buffer sbd_far_load_[llength $far_repeaters] $net $x $y BUFx12_ASAP7_75t_L]
  $iterm disconnect
  $iterm connect [[$repeater findITerm Y] getNet]
  lappend far_repeaters $repeater
}
detailed_placement
foreach repeater $far_repeaters {
  $repeater setPlacementStatus FIRM
}
puts [format "clock loads: %d dummy loads beside their drivers, %d repeaters on loads more than 80 um away" \
  $dummies [llength $far_repeaters]]
estimate_parasitics -placement
sbd_step_report 4_far_loads

source $::env(SBD_FLOW)/scripts/clock_balance.tcl
sbd_step_report 4_balance

# axi_clk built up to clk
# The AXI registers sit at the west end, so their tree is far shorter than
# the core tree. Buffers go in at the root until the axi_clk mean arrival
# at the registers is SBD_AXI_CLK_LEAD ps before the clk mean, because
# registers of both clocks exchange data and the routed clk tree comes out
# faster than its estimate here, while the axi_clk chain barely changes.
set port [$::sbd_block findBTerm axi_clk]
set port_net [$port getNet]
lassign [sbd_centre [$port getBBox]] port_x port_y

# The first round adds one buffer to measure a stage, and each later round
# adds 70% of what the remaining gap needs, so that the chain does not
# overshoot. Buffers on axi_clk leave the clk tree alone, so its mean is
# measured once.
set clk_mean [expr {[mean_clock_arrival clk slow] - $::env(SBD_AXI_CLK_LEAD)}]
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

# One stage too many
# The first stage is measured on its own and reads faster than the stages
# after it, so the second round can add one stage too many. With the spare
# cells in (14.8 ps for the first stage, 24 ps for each later one) the
# chain ended 35 ps past its target. The stage nearest the port comes off
# again while that brings the mean nearer its target.
while {$stages > 1 && $gap < -0.5 * ($start - $gap) / $stages} {
  set inst [$::sbd_block findInst sbd_axi_clk_delay_[expr {$stages - 1}]]
  set output [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr stages -1
  estimate_parasitics -placement
  set gap [expr {$clk_mean - [mean_clock_arrival axi_clk slow]}]
  puts [format "axi_clk root: %d stages after taking one off, clk arrives %.1f ps after axi_clk" $stages $gap]
}
sbd_step_report 5_axi_clk

# Ungated clk tree
# Nets reached from the clk port through tree buffers alone, with the
# arrival at the buffer that drives each at one corner and the places of
# its pins other than SRAM drivers
proc sbd_tree_nets {port corner} {
  set found {}
  set queue [list [[$::sbd_block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match sbd_sram_clock_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set times [sbd_arrivals [[$inst findITerm Y] getName] clk]
      if {[dict exists $times $corner]} {
        set points {}
        foreach pin [$output getITerms] {
          if {[string match sbd_sram_clock_* [[$pin getInst] getName]]} continue
          lappend points [lrange [$pin getAvgXY] 1 2]
        }
        lappend found [list $output [dict get $times $corner] $points]
      }
      lappend queue $output
    }
  }
  return $found
}

# Registers that drive a macro's inputs (write) or take its outputs (read),
# by their clock pins
proc sbd_macro_registers {inst side} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    if {$side eq "write" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend pins [sta::find_pin [$iterm getName]]
    }
  }
  if {$side eq "write"} {
    set found [get_fanin -to $pins -startpoints_only -flat]
  } else {
    set found [get_fanout -from $pins -endpoints_only -flat]
  }
  set clock_pins {}
  foreach pin $found {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    lappend clock_pins [$clock_pin getName]
  }
  return [lsort -unique $clock_pins]
}

# Mean clock arrival over clock pins at each corner
proc sbd_mean_arrivals {clock_pins clock} {
  set sums {}
  set count 0
  foreach name $clock_pins {
    set times [sbd_arrivals $name $clock]
    if {![dict size $times]} continue
    dict for {corner time} $times {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
    incr count
  }
  if {!$count} { return {} }
  return [dict map {corner total} $sums { expr {$total / $count} }]
}

proc sbd_slow_slew {name} {
  sta::find_delays
  set scene [sta::find_scene slow]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 2])}]
  }
  return $worst
}

# Tree net whose arrival plus the driver's delay best meets the target, with
# the pin of it nearest to the site and that distance. A long input wire
# costs 0.2 ps a um, because the placement estimate of its delay is the
# least reliable part of the path and it loads the tree net.
proc sbd_choose_net {tree target delay x y} {
  set best ""
  foreach entry $tree {
    lassign $entry net arrival points
    set nearest ""
    foreach point $points {
      set reach [sbd_distance $x $y {*}$point]
      if {$nearest eq "" || $reach < [lindex $nearest 2]} {
        set nearest [list {*}$point $reach]
      }
    }
    set cost [expr {abs($arrival + $delay - $target) + 0.2 * [lindex $nearest 2]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net {*}$nearest]
    }
  }
  return [lrange $best 1 end]
}

# Repeater halfway between the site and the tree net's nearest pin
proc sbd_place_repeater {repeater site x y} {
  lassign $site site_x site_y
  sbd_place_centre $repeater {*}[sbd_outside_macros [expr {($site_x + $x) / 2}] [expr {($site_y + $y) / 2}]]
}

# SRAM clock pins on the register tree
# Each macro is clocked about 25 ps ahead of the registers that drive it at
# the fast corner, where its 50 ps hold time is judged. That covers most of
# the hold time and leaves the write side far more slack than it needs at
# the slow corner. Each driver sits at its pin, and where the nearest tree
# net is more than 40 um away a BUFx12 repeater halves the wire, because a
# wire of that length misses the clock slew limit at TT. Every driver
# starts as a BUFx4 with a guess of 10 ps for its delay at the fast corner,
# and 10 ps more behind a repeater.
set sram_lead 25.0
set sram_reach 40.0
set tree [sbd_tree_nets clk fast]
puts "clk tree: [llength $tree] ungated buffered nets"
set macros {}
foreach inst [$::sbd_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst findITerm clk] getNet] ne "NULL"} continue
  set writers [sbd_macro_registers $inst write]
  if {![llength $writers]} {
    utl::error FLW 950 "No register drives [$inst getName]."
  }
  set target [expr {[dict get [sbd_mean_arrivals $writers clk] fast] - $sram_lead}]
  set site [sbd_outside_macros {*}[sbd_centre [[$inst findITerm clk] getBBox]]]
  set name sbd_sram_clock_[llength $macros]
  lassign [sbd_choose_net $tree $target 10.0 {*}$site] net x y distance
  set repeater ""
  if {$distance > $sram_reach} {
    lassign [sbd_choose_net $tree $target 20.0 {*}$site] net x y
    set repeater [sbd_add_buffer ${name}_repeater $net {*}$site BUFx12_ASAP7_75t_L]
    sbd_place_repeater $repeater $site $x $y
    set net [[$repeater findITerm Y] getNet]
  }
  set buffer [sbd_add_buffer $name $net {*}$site]
  [$inst findITerm clk] connect [[$buffer findITerm Y] getNet]
  lappend macros [list $inst $buffer $writers $site $repeater]
}

# Driver size
# Each driver is the smallest buffer whose edge at the macro pin is 30 ps or
# faster at the slow corner, with its own wire and the pin load. A BUFx4 on
# the 25 fF pin gave 65 ps on the third pass, and its delay then moved with
# every change of parasitics.
set sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
for {set round 0} {$round < [llength $sizes]} {incr round} {
  estimate_parasitics -placement
  set grown 0
  foreach entry $macros {
    lassign $entry inst buffer
    set size [lsearch $sizes [string map {_ASAP7_75t_L ""} [[$buffer getMaster] getName]]]
    if {[sbd_slow_slew [[$inst findITerm clk] getName]] <= 30.0 || $size == [llength $sizes] - 1} continue
    $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]_ASAP7_75t_L]
    incr grown
  }
  if {!$grown} break
}

# Arrival
# The delay of each chain, from the tree net to the macro pin, is measured,
# and the chain moves to the tree net that best meets its target with that
# delay. The delay changes with the input wire, so this is repeated until
# every macro lands within 5 ps or keeps its net.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set tree [sbd_tree_nets clk fast]
  set changed 0
  foreach entry $macros {
    lassign $entry inst buffer writers site repeater
    set head [expr {$repeater ne "" ? $repeater : $buffer}]
    set target [expr {[dict get [sbd_mean_arrivals $writers clk] fast] - $sram_lead}]
    set reached [dict get [sbd_arrivals [[$inst findITerm clk] getName] clk] fast]
    if {abs($reached - $target) <= 5.0} continue
    set input [[$head findITerm A] getNet]
    set source [dict get [sbd_arrivals [[$input getFirstOutput] getName] clk] fast]
    lassign [sbd_choose_net $tree $target [expr {$reached - $source}] {*}$site] net x y
    if {$net eq $input} continue
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    if {$repeater ne ""} {
      sbd_place_repeater $repeater $site $x $y
    }
    incr changed
  }
  if {!$changed} break
}

# Drivers legalised, checked at their pins and held there
detailed_placement
foreach entry $macros {
  lassign $entry inst buffer writers site repeater
  set distance [sbd_distance {*}$site {*}[sbd_centre [$buffer getBBox]]]
  if {$distance > 5.0} {
    utl::error FLW 953 "Legalisation moved [$buffer getName] [format %.1f $distance] um from the clock pin of [$inst getName]."
  }
  foreach cell [list $buffer {*}$repeater] {
    $cell setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
foreach entry $macros {
  lassign $entry inst buffer writers site repeater
  set target [expr {[dict get [sbd_mean_arrivals $writers clk] fast] - $sram_lead}]
  set reached [dict get [sbd_arrivals [[$inst findITerm clk] getName] clk] fast]
  puts [format "SRAM clock %-44s %-19s %-8s target %6.1f ps reached %6.1f ps (fast)" [$inst getName] \
    [[$buffer getMaster] getName] [expr {$repeater ne "" ? "repeater" : ""}] $target $reached]
}
sbd_step_report 6_sram

# Leaf drivers since the leaf step
# The balance step hangs a gate on the net above a bypassed buffer, and a
# tree buffer becomes a leaf driver when an SRAM driver leaves its net. A
# leaf driver that then stands more than 15 um from its sinks' centre goes
# there as well and is held there.
set placed {}
foreach leaf [sbd_leaf_offsets] {
  lassign $leaf inst x y distance
  if {$distance <= 15.0} continue
  $inst setPlacementStatus PLACED
  sbd_place_centre $inst $x $y
  lappend placed $inst
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
puts "leaf drivers since the leaf step: [llength $placed] moved to their sinks"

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
puts "endpoints before repair: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold violators"

# Repair and legalise
# The tree stage and global route repair setup to SBD_TREE_SETUP_MARGIN ps,
# while the placement stage keeps the flow's SETUP_SLACK_MARGIN.
set ::env(SETUP_SLACK_MARGIN) $::env(SBD_TREE_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# Leaf drivers after repair
# Hold buffers are legalised around the held drivers, so none should have
# moved. A driver farther than 15 um from its sinks' centre, or from the
# nearest legal spot where that centre lies on a macro, stops the stage.
set leaf_after [sbd_worst_leaf [sbd_leaf_offsets]]
puts [format "leaf drivers after repair: worst %.1f um from its sinks' centre or the nearest legal spot (%s)" [lindex $leaf_after 1] [lindex $leaf_after 0]]
if {[lindex $leaf_after 1] > 15.0} {
  utl::error FLW 952 "Leaf driver [lindex $leaf_after 0] is [lindex $leaf_after 1] um from its sinks."
}

# SRAM clock arrival against the registers that write and read each macro
# The table is in ps at both corners, lead being the write mean less the
# macro's own arrival. A macro clocked after its write registers stops the
# stage.
set rows {}
set late {}
foreach entry $macros {
  lassign $entry inst buffer writers site repeater
  set driver [string map {_ASAP7_75t_L ""} [[$buffer getMaster] getName]]
  if {$repeater ne ""} {
    append driver ", repeater"
  }
  set clock [sbd_arrivals [[$inst findITerm clk] getName] clk]
  set write [sbd_mean_arrivals $writers clk]
  set read [sbd_mean_arrivals [sbd_macro_registers $inst read] clk]
  foreach corner {slow fast} {
    foreach times [list $clock $write $read] {
      if {![dict exists $times $corner]} {
        utl::error FLW 954 "No clock arrival at [$inst getName] or its registers at the $corner corner."
      }
    }
    set lead [expr {[dict get $write $corner] - [dict get $clock $corner]}]
    lappend rows [format "%-44s %-6s %-18s %7.1f %7.1f %7.1f %7.1f" [string map {\\ ""} [$inst getName]] $corner \
      $driver [dict get $clock $corner] [dict get $write $corner] [dict get $read $corner] $lead]
    if {$lead < 0} {
      lappend late [format "%s by %.1f ps (%s)" [$inst getName] [expr {-$lead}] $corner]
    }
  }
}
set rule [format "%-44s %-6s %-18s %7s %7s %7s %7s" [string repeat = 44] ====== [string repeat = 18] ======= ======= ======= =======]
puts $rule
puts [format "%-44s %-6s %-18s %7s %7s %7s %7s" Macro Corner Driver Clock Write Read Lead]
puts $rule
puts [join $rows \n]
puts $rule
if {[llength $late]} {
  utl::error FLW 951 "Macros clocked after their write registers: [join $late {, }]."
}

# Slew report
set ::sbd_slew_report 4_slew
set ::sbd_slew_parasitics placement
source $::env(SBD_FLOW)/scripts/report_slew.tcl

# Clock report
set ::sbd_clock_report 4_clock
set ::sbd_clock_parasitics placement
source $::env(SBD_FLOW)/scripts/clock_report.tcl
