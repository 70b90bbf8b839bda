# Branch balance of the clk tree, in delay at the slow corner

# Only changes that reach one group of registers alone are made, so that
# no other branch moves with them. Moving a branch onto another tree net
# was tried first and diverged, because the load that it adds slows every
# branch already on that net (seven of the drain's gates went onto one
# repeater's net and came out 60 to 100 ps later instead of earlier).
# A late group loses a buffer of a single-load chain above it (the tree
# builder's delay buffers) or, below a far-load repeater, the stage above
# the repeater, and an early clock gate or leaf buffer gets
# BUFx2 delay buffers at its clock input. Groups are judged against the
# mean of every register on clk at the start of the step, within
# SBD_BRANCH_BOUND ps, and each round is measured again on placement
# parasitics.

proc sbd_is_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}

proc sbd_clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  return $input
}

proc sbd_clock_output {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
  return $output
}

proc sbd_slow_arrival {name} {
  set times [sbd_arrivals $name clk]
  if {![dict exists $times slow]} { return "" }
  return [dict get $times slow]
}

# Registers below every clock cell, by their slow arrivals, and the mean
proc sbd_groups {} {
  sta::worst_slack_cmd max
  set below {}
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set time [sta::time_sta_ui [dict get $corners slow]]
    set total [expr {$total + $time}]
    incr count
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      if {![sbd_is_clock_cell $inst]} break
      dict lappend below [$inst getName] $time
      set net [[sbd_clock_input $inst] getNet]
    }
  }
  return [list [expr {$total / $count}] $below]
}

proc sbd_offset {below name reference} {
  set times [dict get $below $name]
  return [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times] - $reference}]
}

# A buffer whose output drives exactly one clock cell
proc sbd_single_load {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set net [[sbd_clock_output $inst] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  return [expr {[llength $loads] == 1 && [sbd_is_clock_cell [[lindex $loads 0] getInst]]}]
}

# The far-load step's test: a load more than 80 um from the driver of a net
# of four or more loads. loads is the net's load count with this one.
proc sbd_far_load {net iterm loads} {
  if {$loads < 4} { return 0 }
  lassign [[$net getFirstOutput] getAvgXY] ok dx dy
  lassign [$iterm getAvgXY] ok x y
  return [expr {[sbd_distance $dx $dy $x $y] > 80.0}]
}

proc sbd_load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc sbd_balance_round {bound step_delay reference} {
  lassign [sbd_groups] mean below
  if {$reference eq ""} { set reference $mean }

  # Late groups: the lowest single-load buffer above them is bypassed
  set shortened 0
  set done {}
  set chains {}
  foreach name [dict keys $below] {
    set inst [$::sbd_block findInst $name]
    if {[string match sbd_sram_clock_* $name] || ![sbd_single_load $inst]} continue
    lappend chains [list [llength [dict get $below $name]] $inst]
  }
  foreach entry [lsort -integer -index 0 $chains] {
    set inst [lindex $entry 1]
    set off [sbd_offset $below [$inst getName] $reference]
    if {$off <= $bound} continue
    set input [[sbd_clock_input $inst] getNet]
    set output [[sbd_clock_output $inst] getNet]
    if {[dict exists $done [$input getName]] || [dict exists $done [$output getName]]} continue
    set load [lindex [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {[$input getFirstOutput] eq "NULL"} continue
    set driver [[$input getFirstOutput] getInst]

    # A far-load repeater stays, because its load would hang on the long
    # wire again (clkbuf_leaf_11_clk, 110 um from its driver, read 110.9 ps
    # at SS at sign-off). The repeater moves up instead, onto the net that
    # feeds its driver, so that the driver's stage comes off the group.
    if {[string match sbd_far_load_* [$inst getName]]} {
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      set above [[sbd_clock_input $driver] getNet]
      if {[$above getFirstOutput] eq "NULL" || [dict exists $done [$above getName]]} continue
      if {[sbd_far_load $above [sbd_clock_input $inst] [expr {[sbd_load_count $above] + 1}]]} continue
      set stage [expr {[sbd_slow_arrival [[sbd_clock_output $driver] getName]] - [sbd_slow_arrival [[sbd_clock_input $driver] getName]]}]
      if {$off - $stage < -$bound} continue
      [sbd_clock_input $inst] disconnect
      [sbd_clock_input $inst] connect $above
      foreach net [list $input $output $above] {
        dict set done [$net getName] 1
      }
      incr shortened
      puts [format "clock group below %s (%d registers) %+.1f ps off the mean: its far-load repeater moves above %s (%.1f ps)" \
        [$load getName] [lindex $entry 0] $off [$driver getName] $stage]
      continue
    }

    # No bypass makes a far load that the far-load step would repeat.
    if {[sbd_far_load $input $load [sbd_load_count $input]]} continue
    set stage [expr {[sbd_slow_arrival [[sbd_clock_output $inst] getName]] - [sbd_slow_arrival [[sbd_clock_input $inst] getName]]}]
    if {$off - $stage < -$bound} continue
    $load disconnect
    $load connect $input
    [sbd_clock_input $inst] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set net $input
    while {$net ne "NULL"} {
      dict set done [$net getName] 1
      if {[$net getFirstOutput] eq "NULL"} break
      set driver [[$net getFirstOutput] getInst]
      if {![sbd_single_load $driver]} break
      set net [[sbd_clock_input $driver] getNet]
    }
    incr shortened
    puts [format "clock group below %s (%d registers) %+.1f ps off the mean: the buffer is bypassed (%.1f ps)" \
      [lindex [list [$load getName]] 0] [lindex $entry 0] $off $stage]
  }

  # Early gates and leaf buffers get delay buffers
  set delayed 0
  set branches {}
  dict for {name times} $below {
    if {[string match sbd_sram_clock_* $name] || ![dict exists $below $name]} continue
    set inst [$::sbd_block findInst $name]
    if {$inst eq "NULL"} continue
    set gate [string match ICG* [[$inst getMaster] getName]]
    set leaf 0
    foreach iterm [[[sbd_clock_output $inst] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![sbd_is_clock_cell [$iterm getInst]]} { set leaf 1 }
    }
    if {!$gate && !$leaf} continue
    lappend branches [list $gate $inst [sbd_offset $below $name $reference]]
  }
  set shifted {}
  foreach branch [lsort -integer -decreasing -index 0 [lsort -real -index 2 $branches]] {
    lassign $branch gate inst off
    if {$off >= -$bound} continue
    set input [sbd_clock_input $inst]
    set above 0
    set net [$input getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[dict exists $shifted [$driver getName]]} { set above 1; break }
      if {![sbd_is_clock_cell $driver]} break
      set net [[sbd_clock_input $driver] getNet]
    }
    if {$above} continue
    set stages [expr {max(1, int(round((-$off - $bound / 2.0) / $step_delay)))}]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $stages} {incr i} {
      set name sbd_branch_delay_[incr ::sbd_branch_delays]
      set buffer [sbd_add_buffer $name [$input getNet] $x $y BUFx2_ASAP7_75t_L]
      $input disconnect
      $input connect [[$buffer findITerm Y] getNet]
    }
    dict set shifted [$inst getName] 1
    incr delayed
    puts [format "clock branch %s %+.1f ps off the mean: %d delay buffers at its clock input" [$inst getName] $off $stages]
  }
  return [list $mean $reference $shortened $delayed]
}

set ::sbd_branch_delays 0
set reference ""
for {set round 0} {$round < 4} {incr round} {
  lassign [sbd_balance_round $::env(SBD_BRANCH_BOUND) 20.0 $reference] mean reference shortened delayed
  puts [format "branch balance round %d: clk mean %.1f ps at SS against %.1f; %d buffers bypassed, %d branches delayed" \
    $round $mean $reference $shortened $delayed]
  if {!$shortened && !$delayed} break
  detailed_placement
  estimate_parasitics -placement
}
