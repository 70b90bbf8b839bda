# Scan chains restitched by clock leaf once the tree is built

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Scan input that a net feeds, through any buffers that placement repair put
# on it, with the buffers passed
proc sbd_scan_next {net} {
  set found {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master]) ||
          ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) ||
          [string match scan_out_buffer_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 940 "Net [$net getName] feeds [llength $found] scan inputs, not one."
  }
  return [list [lindex $found 0] $buffers]
}

# Stages of a chain from its scan_in buffer to its scan_out buffer, and the
# buffers between them
proc sbd_scan_trace {chain} {
  set start [[ord::get_db_block] findInst scan_in_buffer_$chain]
  if {$start eq "NULL"} {
    utl::error FLW 941 "Chain $chain has no scan_in buffer."
  }
  set stages [list $start]
  set buffers {}
  set net [[$start findITerm Y] getNet]
  while {1} {
    lassign [sbd_scan_next $net] iterm passed
    lappend buffers {*}$passed
    set inst [$iterm getInst]
    lappend stages $inst
    if {[string match scan_out_buffer_* [$inst getName]]} break
    if {[llength $stages] > 4096} {
      utl::error FLW 942 "Chain $chain does not reach a scan_out buffer."
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      utl::error FLW 943 "[$inst getName] in chain $chain has no output net."
    }
  }
  return [list $stages $buffers]
}

proc sbd_scan_distance {from to} {
  lassign [dict get $::sbd_scan_locations $from] x0 y0
  lassign [dict get $::sbd_scan_locations $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Clock nets from the port down to a leaf net, through buffers, inverters
# and clock gates
proc sbd_scan_tree_path {leaf} {
  set path [list $leaf]
  set net $leaf
  while {![llength [$net getBTerms]] && [llength $path] < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    set path [linsert $path 0 $net]
  }
  return $path
}

# Tree stages below the last clock net that two leaves share
proc sbd_scan_unshared {first second} {
  set first [dict get $::sbd_scan_paths $first]
  set second [dict get $::sbd_scan_paths $second]
  set shared 0
  foreach a $first b $second {
    if {$a ne $b} break
    incr shared
  }
  return [expr {max([llength $first], [llength $second]) - $shared}]
}

# Flops, leaf runs and scan wire in um along a chain
proc sbd_scan_measure {stages} {
  set flops 0
  set runs 0
  set wire 0
  set previous_leaf ""
  set previous ""
  foreach inst $stages {
    if {$previous ne ""} {
      incr wire [sbd_scan_distance $previous $inst]
    }
    set previous $inst
    if {![string match SDF* [[$inst getMaster] getName]]} {
      set previous_leaf ""
      continue
    }
    incr flops
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} { incr runs }
    set previous_leaf $leaf
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $flops $runs [expr {double($wire) / $micron}]]
}

# Chains as placement stitched them
set ::sbd_scan_locations {}
set ::sbd_scan_paths {}
set traced {}
set repair_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [sbd_scan_trace $chain] stages buffers
  foreach inst $stages {
    set box [$inst getBBox]
    dict set ::sbd_scan_locations $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lappend traced $stages
  lappend repair_buffers {*}$buffers
}

# New order
# A segment runs from the scan_in buffer or the lockup latch up to the next
# latch or the scan_out buffer, and holds flops of one clock. Its flops are
# grouped by leaf net, and each group keeps its order (reversed when its far
# end is nearer). The walk takes the group with the lowest cost next, which
# is the distance to it plus a charge for every tree stage that the two
# leaves do not share, because the early and late derates on those stages
# are what fails hold on a shift path.
# A stage is charged as 5 um of wire. A higher charge saves a few hold
# buffers but leaves more long shift nets for slew repair.
set stage_cost [expr {5.0 * [$block getDbUnitsPerMicron]}]
set orders {}
foreach stages $traced {
  set order [list [lindex $stages 0]]
  set segment {}
  foreach inst [lrange $stages 1 end] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend segment $inst
      continue
    }

    set groups {}
    foreach flop $segment {
      set leaf [[$flop findITerm CLK] getNet]
      if {$leaf eq "NULL"} {
        utl::error FLW 944 "[$flop getName] has no clock net."
      }
      dict lappend groups $leaf $flop
      if {![dict exists $::sbd_scan_paths $leaf]} {
        dict set ::sbd_scan_paths $leaf [sbd_scan_tree_path $leaf]
      }
    }

    set cursor [lindex $order end]
    set cursor_leaf ""
    while {[dict size $groups]} {
      set best ""
      dict for {leaf group} $groups {
        set charge 0.0
        if {$cursor_leaf ne ""} {
          set charge [expr {$stage_cost * [sbd_scan_unshared $cursor_leaf $leaf]}]
        }
        foreach side {0 end} {
          set cost [expr {[sbd_scan_distance $cursor [lindex $group $side]] + $charge}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $leaf $side]
          }
        }
      }
      lassign $best cost leaf side
      set group [dict get $groups $leaf]
      if {$side eq "end"} {
        set group [lreverse $group]
      }
      lappend order {*}$group
      dict unset groups $leaf
      set cursor [lindex $group end]
      set cursor_leaf $leaf
    }
    lappend order $inst
    set segment {}
  }
  lappend orders $order
}

# Restitching
# Every scan input is driven straight from the previous stage. Buffers that
# placement repair put on the old shift nets and that now drive nothing are
# removed.
foreach order $orders {
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set input [$inst findITerm SI]
      } elseif {[string match scan_lockup_* [$inst getName]]} {
        set input [$inst findITerm D]
      } else {
        set input [$inst findITerm A]
      }
      if {[$input getNet] ne $previous} {
        $input disconnect
        $input connect $previous
      }
    }
    foreach pin {QN Q Y} {
      set output [$inst findITerm $pin]
      if {$output ne "NULL"} break
    }
    set previous [$output getNet]
  }
}

set removed 0
foreach buffer [lreverse $repair_buffers] {
  set net [[$buffer findITerm Y] getNet]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
}

# Check and report
# The chains are traced again from the netlist, so that the report lists
# what was built.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set totals {0 0.0 0 0.0}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $orders $chain]
  lassign [sbd_scan_trace $chain] stages buffers
  if {$stages ne $order} {
    utl::error FLW 945 "Chain $chain does not follow its new order."
  }
  set before [lindex $traced $chain]
  if {[lsort $stages] ne [lsort $before]} {
    utl::error FLW 946 "Chain $chain changed its members."
  }

  puts $report "chain $chain"
  foreach inst [lrange $stages 1 end-1] {
    puts $report "  [$inst getName]"
  }

  lassign [sbd_scan_measure $before] flops runs_before wire_before
  lassign [sbd_scan_measure $stages] flops runs_after wire_after
  puts [format "Scan chain %2d: %4d flops, leaf runs %4d -> %4d, scan wire %6.0f -> %6.0f um" \
    $chain $flops $runs_before $runs_after $wire_before $wire_after]
  set measured [list $runs_before $wire_before $runs_after $wire_after]
  set totals [lmap total $totals value $measured {expr {$total + $value}}]
}
close $report

lassign $totals runs_before wire_before runs_after wire_after
utl::info FLW 947 [format "Scan restitched by clock leaf: leaf runs %d -> %d, scan wire %.0f -> %.0f um, %d repair buffers removed." \
  $runs_before $runs_after $wire_before $wire_after $removed]
