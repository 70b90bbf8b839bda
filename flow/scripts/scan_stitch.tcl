# Scan chains stitched by location after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Clock port that a clock pin hangs from, through clock gates and buffers
proc sbd_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc sbd_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain goes east along the upper half of its band and back west along
# the lower half, so that it starts and ends at the west pins
proc sbd_serpentine {flops} {
  set placed {}
  foreach flop $flops {
    lappend placed [list $flop {*}[sbd_centre $flop]]
  }
  set placed [lsort -integer -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $upper $lower] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc sbd_add_cell {block master name near} {
  set inst [odb::dbInst_create $block $master $name]
  lassign [sbd_centre $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Drop a net that nothing reads any more, with the tie cells and port
# buffers that drove it
proc sbd_remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    if {![string match {TIE*} [[[$iterm getInst] getMaster] getName]] &&
        ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    sbd_remove_dead $input
  }
}

# Scan flops by clock domain
set domains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {![string match SDFH* $master]} {
    utl::error FLW 930 "[$inst getName] ($master) is not a rising-edge scan flop."
  }
  set root [sbd_clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 931 "[$inst getName] is clocked from '$root', not from clk or axi_clk."
  }
  dict lappend domains $root $inst
}
set axi_flops [dict get $domains axi_clk]
set core_flops [dict get $domains clk]
set total [expr {[llength $axi_flops] + [llength $core_flops]}]

# Chain lengths differ by one at most. Chain 0 holds the AXI flops, which sit
# at the west end, and a lockup latch into its core flops.
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
if {[llength $axi_flops] > [lindex $sizes 0]} {
  utl::error FLW 932 "[llength $axi_flops] AXI flops do not fit one chain of [lindex $sizes 0]."
}

# Core flops go into bands by height, chain 0 at the bottom
set by_height {}
foreach flop $core_flops {
  lappend by_height [list $flop [lindex [sbd_centre $flop] 1]]
}
set by_height [lsort -integer -index 1 $by_height]
set next 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [lindex $sizes $chain]
  if {$chain == 0} {
    set size [expr {$size - [llength $axi_flops]}]
  }
  set band {}
  foreach entry [lrange $by_height $next [expr {$next + $size - 1}]] {
    lappend band [lindex $entry 0]
  }
  incr next $size
  set order [sbd_serpentine $band]
  if {$chain == 0 && [llength $axi_flops]} {
    set order [concat [sbd_serpentine $axi_flops] [list lockup] $order]
  }
  lappend chains $order
}

# Stitching
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # scan_in buffer into the first flop
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first [lindex $order 0]
  set buffer [sbd_add_cell $block $buffer_master scan_in_buffer_$chain $first]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set previous $net
  set previous_flop ""
  set names {}

  foreach flop $order {
    if {$flop eq "lockup"} {
      # Lockup latch, open while axi_clk is low, into the core flops
      set latch [sbd_add_cell $block $lockup_master scan_lockup_$chain $previous_flop]
      set net [odb::dbNet_create $block scan_lockup_out_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $net
      set previous $net
      lappend names [$latch getName]
      continue
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_flop $flop
    lappend names [$flop getName]
  }

  # scan_out buffer from the last flop, in place of the RTL's tie-off
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  set net [odb::dbNet_create $block scan_out_driven_$chain]
  $bterm connect $net
  set buffer [sbd_add_cell $block $buffer_master scan_out_buffer_$chain $previous_flop]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  sbd_remove_dead $tie_net

  puts $report "chain $chain"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report

utl::info FLW 933 "Scan: $total flops in $chain_count chains of [lindex $sizes end] to [lindex $sizes 0], [llength $axi_flops] on axi_clk in chain 0 behind a lockup latch."
