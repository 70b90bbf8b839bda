# Spare cell groups and the ID tie pairs, placed and fixed after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sbd_dbu $dbu
set ::sbd_core [$block getCoreArea]

# Recipe
# Every group gets one of each gate below, with all inputs on its own tie
# cell. Groups in control logic add two plain flops, away from the pin bands.
set spare_gates {
  tie TIELOx1 inv0 INVx2 inv1 INVx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2
  or2 OR2x2 nand3 NAND3x1 nor3 NOR3x1 nand4 NAND4xp75 nor4 NOR4xp75
  aoi21 AOI21x1 oai21 OAI21x1 ao22 AO22x1 xor2 XOR2x1 buf4 BUFx4
  buf6 BUFx6f delay1 HB1xp67 delay3 HB3xp67
}
set spare_flops {flop0 DFFHQNx1 flop1 DFFHQNx1}

# Rows as segments, with the cells that already hold their place
# (taps) and the soft blockages of the pin channels
set ::sbd_site_width 0
set ::sbd_row_height 0
set ::sbd_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set ::sbd_site_width [[$row getSite] getWidth]
  set ::sbd_row_height [[$row getSite] getHeight]
  lappend ::sbd_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set ::sbd_occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  dict lappend ::sbd_occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set ::sbd_keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::sbd_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc sbd_spare_free {y left right} {
  set inside 0
  foreach row $::sbd_rows {
    lassign $row row_y row_left row_right
    if {$row_y == $y && $left >= $row_left && $right <= $row_right} { set inside 1; break }
  }
  if {!$inside} { return 0 }
  set gap [expr {2 * $::sbd_site_width}]
  if {[dict exists $::sbd_occupied $y]} {
    foreach span [dict get $::sbd_occupied $y] {
      lassign $span span_left span_right
      if {$left < $span_right + $gap && $right > $span_left - $gap} { return 0 }
    }
  }
  foreach box $::sbd_keepouts {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $right > $box_left && $y < $box_top && $y + $::sbd_row_height > $box_bottom} { return 0 }
  }
  return 1
}

proc sbd_spare_orient {y} {
  foreach row $::sbd_rows {
    if {[lindex $row 0] == $y} { return [lindex $row 3] }
  }
  return R0
}

# Place an instance FIXED at the first free site at or after x in the row
# at y, within reach dbu, and return its right edge, or -1
proc sbd_spare_put {inst x y reach} {
  set width [[$inst getMaster] getWidth]
  set x [expr {($x / $::sbd_site_width) * $::sbd_site_width}]
  for {set left $x} {$left <= $x + $reach} {incr left $::sbd_site_width} {
    if {[sbd_spare_free $y $left [expr {$left + $width}]]} {
      $inst setOrient [sbd_spare_orient $y]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      dict lappend ::sbd_occupied $y [list $left [expr {$left + $width}]]
      return [expr {$left + $width}]
    }
  }
  return -1
}

# Row origin nearest to a height
proc sbd_spare_row_y {y} {
  set best ""
  foreach row $::sbd_rows {
    set row_y [lindex $row 0]
    if {$best eq "" || abs($row_y - $y) < abs($best - $y)} { set best $row_y }
  }
  return $best
}

# Cell density in windows
# Cell area over free area in square windows of SBD_SPARE_WINDOW um,
# macros, their halos and the blockages taken out of the free area. The
# density of a window is read from the window centred on a point.
set window [expr {round($::env(SBD_SPARE_WINDOW) * $dbu)}]
set ::sbd_bin [expr {$window / 2}]
set ::sbd_columns [expr {int(ceil(double([$::sbd_core dx]) / $::sbd_bin))}]
set ::sbd_lines [expr {int(ceil(double([$::sbd_core dy]) / $::sbd_bin))}]
proc sbd_spare_add {grid box value} {
  lassign $box left bottom right top
  set first_column [expr {max(0, ($left - [$::sbd_core xMin]) / $::sbd_bin)}]
  set last_column [expr {min($::sbd_columns - 1, ($right - 1 - [$::sbd_core xMin]) / $::sbd_bin)}]
  set first_line [expr {max(0, ($bottom - [$::sbd_core yMin]) / $::sbd_bin)}]
  set last_line [expr {min($::sbd_lines - 1, ($top - 1 - [$::sbd_core yMin]) / $::sbd_bin)}]
  upvar 1 $grid cells
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set bin_left [expr {[$::sbd_core xMin] + $column * $::sbd_bin}]
    set overlap_x [expr {min($right, $bin_left + $::sbd_bin) - max($left, $bin_left)}]
    if {$overlap_x <= 0} continue
    for {set line $first_line} {$line <= $last_line} {incr line} {
      set bin_bottom [expr {[$::sbd_core yMin] + $line * $::sbd_bin}]
      set overlap_y [expr {min($top, $bin_bottom + $::sbd_bin) - max($bottom, $bin_bottom)}]
      if {$overlap_y <= 0} continue
      dict incr cells "$column,$line" [expr {$value * wide($overlap_x) * $overlap_y}]
    }
  }
}
set ::sbd_cell_area {}
set ::sbd_pin_count {}
set ::sbd_blocked_area {}
set macro_boxes {}
set halo [expr {round($::env(SBD_SPARE_MACRO_KEEPOUT) * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set macro_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend macro_boxes $macro_box
    sbd_spare_add ::sbd_blocked_area $macro_box 1
  } else {
    sbd_spare_add ::sbd_cell_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { incr pins }
    }
    if {$pins} {
      lassign [sbd_centre $inst] px py
      sbd_spare_add ::sbd_pin_count [list $px $py [expr {$px + 1}] [expr {$py + 1}]] $pins
    }
  }
}
foreach box $::sbd_keepouts {
  sbd_spare_add ::sbd_blocked_area $box 1
}
proc sbd_spare_density {x y} {
  set column [expr {int(round(double($x - [$::sbd_core xMin]) / $::sbd_bin)) - 1}]
  set line [expr {int(round(double($y - [$::sbd_core yMin]) / $::sbd_bin)) - 1}]
  set cells 0.0
  set pins 0
  set free 0.0
  foreach c [list $column [expr {$column + 1}]] {
    foreach l [list $line [expr {$line + 1}]] {
      if {$c < 0 || $l < 0 || $c >= $::sbd_columns || $l >= $::sbd_lines} continue
      set blocked [expr {[dict exists $::sbd_blocked_area "$c,$l"] ? [dict get $::sbd_blocked_area "$c,$l"] : 0.0}]
      set free [expr {$free + max(0.0, double($::sbd_bin) * $::sbd_bin - $blocked)}]
      if {[dict exists $::sbd_cell_area "$c,$l"]} {
        set cells [expr {$cells + [dict get $::sbd_cell_area "$c,$l"]}]
      }
      if {[dict exists $::sbd_pin_count "$c,$l"]} {
        set pins [expr {$pins + [dict get $::sbd_pin_count "$c,$l"]}]
      }
    }
  }
  if {$free < 0.5 * 4 * $::sbd_bin * $::sbd_bin} { return {} }
  return [list [expr {$cells / $free}] [expr {$pins / ($free / $::sbd_dbu / $::sbd_dbu)}]]
}

# A point is hot when the window centred on it is over its cell or pin
# density limit, or when it lies in or within a quarter window of one of
# the windows that SBD_SPARE_ROUTER_HOT lists, on the grid of windows from
# the core's lower left corner
set ::sbd_router_hot {}
foreach entry $::env(SBD_SPARE_ROUTER_HOT) {
  lassign [split $entry ,] column line
  set margin [expr {$window / 4}]
  lappend ::sbd_router_hot [list \
    [expr {[$::sbd_core xMin] + $column * $window - $margin}] [expr {[$::sbd_core yMin] + $line * $window - $margin}] \
    [expr {[$::sbd_core xMin] + ($column + 1) * $window + $margin}] [expr {[$::sbd_core yMin] + ($line + 1) * $window + $margin}]]
}
proc sbd_spare_hot {x y} {
  foreach box $::sbd_router_hot {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
  }
  set found [sbd_spare_density $x $y]
  if {![llength $found]} { return 1 }
  lassign $found cells pins
  return [expr {$cells > $::env(SBD_SPARE_HOT_DENSITY) || $pins > $::env(SBD_SPARE_HOT_PINS)}]
}

# Window densities over the core, for the report
set cell_densities {}
set pin_densities {}
for {set column 1} {$column < $::sbd_columns} {incr column} {
  for {set line 1} {$line < $::sbd_lines} {incr line} {
    set found [sbd_spare_density [expr {[$::sbd_core xMin] + $column * $::sbd_bin}] \
      [expr {[$::sbd_core yMin] + $line * $::sbd_bin}]]
    if {![llength $found]} continue
    lappend cell_densities [lindex $found 0]
    lappend pin_densities [lindex $found 1]
  }
}
set density_summary {}
foreach {label values} [list "cell density" $cell_densities "pins per um2" $pin_densities] {
  set values [lsort -real $values]
  set count [llength $values]
  lappend density_summary [format "%s: median %.3f, 90th percentile %.3f, 99th %.3f, highest %.3f over %d windows" \
    $label [lindex $values [expr {$count / 2}]] [lindex $values [expr {$count * 9 / 10}]] \
    [lindex $values [expr {$count * 99 / 100}]] [lindex $values end] $count]
}

# Regions
# The bank row splits the strip into the control ends (AXI registers and
# crossings in the west; walker, cutter, queue, sequencer and packer in the
# east) and the two bands along the banks, which hold the return and drain
# datapaths. Control ends get the finer pitch.
set bank_left [$::sbd_core xMax]
set bank_right [$::sbd_core xMin]
set east_limit [$::sbd_core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      set bank_left [expr {min($bank_left, [$box xMin])}]
      set bank_right [expr {max($bank_right, [$box xMax])}]
    }
    fakeram_256x128 {
      set east_limit [expr {min($east_limit, [$box xMin])}]
    }
  }
}
set regions [list \
  [list control [$::sbd_core xMin] [expr {$bank_left - $halo}]] \
  [list datapath [expr {$bank_left - $halo}] [expr {$bank_right + $halo}]] \
  [list control [expr {$bank_right + $halo}] [expr {$east_limit - $halo}]]]

# Lattice
# Every region is cut into columns of at most its pitch, and every column
# holds a group at each of SBD_SPARE_LEVELS heights spread evenly over the
# core. A point on a macro or its halo is dropped.
set levels $::env(SBD_SPARE_LEVELS)
set points {}
foreach region $regions {
  lassign $region kind left right
  set pitch [expr {$kind eq "control" ? $::env(SBD_SPARE_CONTROL_PITCH) : $::env(SBD_SPARE_PITCH)}]
  set count [expr {max(1, int(ceil(double($right - $left) / ($pitch * $dbu))))}]
  for {set column 0} {$column < $count} {incr column} {
    set x [expr {round($left + ($column + 0.5) * ($right - $left) / $count)}]
    for {set level 0} {$level < $levels} {incr level} {
      set y [expr {round([$::sbd_core yMin] + ($level + 0.5) * [$::sbd_core dy] / $levels)}]
      set blocked 0
      foreach box $macro_boxes {
        lassign $box box_left box_bottom box_right box_top
        if {$x > $box_left && $x < $box_right && $y > $box_bottom && $y < $box_top} { set blocked 1 }
      }
      if {!$blocked} {
        lappend points [list $kind $x $y [expr {$level == ($levels - 1) / 2}]]
      }
    }
  }
}

# Clock of the logic around a point
# A flop group takes the clock port behind most of the 16 scan flops
# nearest to it, except the flop group nearest the centre of the axi_clk
# flops, which takes axi_clk, since the register block is mostly clk
# status and crossing flops around a small axi_clk core.
set flop_clocks {}
set axi_x 0.0
set axi_y 0.0
set axi_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [sbd_clock_root [$inst findITerm CLK]]
  if {$root eq ""} continue
  lassign [sbd_centre $inst] fx fy
  lappend flop_clocks [list $fx $fy $root]
  if {$root eq "axi_clk"} {
    set axi_x [expr {$axi_x + $fx}]
    set axi_y [expr {$axi_y + $fy}]
    incr axi_count
  }
}
proc sbd_spare_clock {flop_clocks x y} {
  set near {}
  foreach entry $flop_clocks {
    lassign $entry fx fy root
    lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $root]
  }
  set votes {}
  foreach entry [lrange [lsort -integer -index 0 $near] 0 15] {
    dict incr votes [lindex $entry 1]
  }
  set best ""
  dict for {root count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} { set best $root }
  }
  return $best
}
set axi_group ""
if {$axi_count} {
  set axi_x [expr {$axi_x / $axi_count}]
  set axi_y [expr {$axi_y / $axi_count}]
  set nearest ""
  foreach point $points {
    lassign $point kind x y middle
    if {$kind ne "control" || !$middle} continue
    set distance [expr {abs($x - $axi_x) + abs($y - $axi_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set axi_group [list $x $y]
    }
  }
}

set flop_clock {}
foreach point $points {
  lassign $point kind x y middle
  if {$kind ne "control" || !$middle} continue
  dict set flop_clock "$x,$y" [expr {[list $x $y] eq $axi_group ? "axi_clk" : [sbd_spare_clock $flop_clocks $x $y]}]
}

# Port registers
# A spare flop must not share a clock leaf with a register that a data
# port reaches or is reached from, because the leaf's extra load moves that
# register against the port budget. The flops hang on the ungated tree and
# the tree builder clusters sinks by place, so a flop group keeps
# SBD_SPARE_FLOP_CLEARANCE um from every ungated port register of its
# clock. The tree stage moves any flop that still lands on such a leaf.
set data_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in {clk axi_clk rst_n axi_rst_n scan_en}} continue
  lappend data_ports $port
}
set ::sbd_port_registers {}
foreach pin [concat [get_fanout -from $data_ports -endpoints_only -flat] \
    [get_fanin -to $data_ports -startpoints_only -flat]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set inst [$iterm getInst]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  if {![llength [[$clock_pin getNet] getBTerms]]} continue
  dict set ::sbd_port_registers [$inst getName] [list [sbd_clock_root $clock_pin] {*}[sbd_centre $inst]]
}
proc sbd_spare_crowded {clock x y} {
  if {$clock eq ""} { return 0 }
  set clearance [expr {$::env(SBD_SPARE_FLOP_CLEARANCE) * $::sbd_dbu}]
  dict for {name entry} $::sbd_port_registers {
    lassign $entry root px py
    if {$root eq $clock && abs($px - $x) + abs($py - $y) < $clearance} { return 1 }
  }
  return 0
}

# Hot windows
# A point whose window is hot, or a flop group's point too near a port
# register, moves to the nearest point within a third of the pitch that is
# neither, so that no group adds pins where the router already has the
# most work.
set step [expr {round($dbu)}]
set moved_points 0
set spots {}
foreach point $points {
  lassign $point kind x y middle
  set pitch [expr {$kind eq "control" ? $::env(SBD_SPARE_CONTROL_PITCH) : $::env(SBD_SPARE_PITCH)}]
  set reach [expr {round($pitch * $dbu / 3)}]
  set shift 0
  set clock [expr {[dict exists $flop_clock "$x,$y"] ? [dict get $flop_clock "$x,$y"] : ""}]
  if {[sbd_spare_hot $x $y] || [sbd_spare_crowded $clock $x $y]} {
    set candidates {}
    for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
      for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
        set cx [expr {$x + $dx}]
        set cy [expr {$y + $dy}]
        if {![sbd_spare_hot $cx $cy] && ![sbd_spare_crowded $clock $cx $cy]} {
          lappend candidates [list [expr {abs($dx) + abs($dy)}] $cx $cy]
        }
      }
    }
    if {[llength $candidates]} {
      lassign [lindex [lsort -integer -index 0 $candidates] 0] shift x y
      incr moved_points
    } else {
      utl::warn FLW 961 [format "No cool window clear of port registers within reach of the spare point at %.1f %.1f um." \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  lappend spots [list $kind $x $y $middle $shift $clock]
}

# Groups
# Cells fill SBD_SPARE_GROUP_ROWS rows from the group's corner, two sites
# apart. Gates are dont_touch. Flops are left free, so
# that the tree builder clocks them, and are clocked from the port of the
# logic around them with D on the tie cell.
set group_rows $::env(SBD_SPARE_GROUP_ROWS)
set ::sbd_spare_cells {}
set group 0
set total_cells 0
set total_flops 0
set total_area 0.0
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "%-10s %-8s %9s %9s %9s %9s %9s %-8s" Group Region "x (um)" "y (um)" Cells "Pins/um2" "Moved" Clock]
foreach spot [lsort -integer -index 1 $spots] {
  lassign $spot kind x y middle shift clock
  set name [format spare_g%02d $group]
  set recipe $spare_gates
  if {$clock ne ""} {
    lappend recipe {*}$spare_flops
  }
  set cells {}
  set row_width 0
  foreach {role master_name} $recipe {
    set master [$db findMaster ${master_name}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      utl::error FLW 962 "No master ${master_name}_ASAP7_75t_L for the spare cells."
    }
    lappend cells [odb::dbInst_create $block $master ${name}_$role]
    incr row_width [expr {[$master getWidth] + 2 * $::sbd_site_width}]
  }
  set row_width [expr {$row_width / $group_rows + 8 * $::sbd_site_width}]

  # Cells row by row, from the lower left corner of the group
  set left [expr {$x - $row_width / 2}]
  set line_y [sbd_spare_row_y [expr {$y - $group_rows * $::sbd_row_height / 2}]]
  set cursor $left
  set placed_rows 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    while {1} {
      set right -1
      if {$cursor + $width <= $left + $row_width} {
        set right [sbd_spare_put $inst $cursor $line_y [expr {$left + $row_width - $cursor - $width}]]
      }
      if {$right >= 0} {
        set cursor [expr {$right + 2 * $::sbd_site_width}]
        break
      }
      incr placed_rows
      if {$placed_rows > 4 * $group_rows} {
        utl::error FLW 963 "No room for [$inst getName] near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um."
      }
      set line_y [expr {$line_y + $::sbd_row_height}]
      set cursor $left
    }
  }

  # Connections
  set tie [lindex $cells 0]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  foreach inst $cells {
    set is_flop [string match DFF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$is_flop && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [[$block findBTerm $clock] getNet]
        continue
      }
      $iterm connect $low
    }
    if {$is_flop} {
      incr total_flops
    }
    set master [$inst getMaster]
    set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr total_cells
  }
  lappend ::sbd_spare_cells {*}$cells
  lassign [sbd_spare_density $x $y] cell_density pin_density
  puts $report [format "%-10s %-8s %9.2f %9.2f %9.3f %9.2f %9.1f %-8s" $name $kind \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cell_density $pin_density [expr {$shift / double($dbu)}] $clock]
  incr group
}

# Reach
# Farthest distance, along x and y, from any site of a row to the centre
# of the nearest group, sampled every um. The strips beside the record
# macros take no cells and are left out.
set centres [lmap spot $spots {lrange $spot 1 2}]
set farthest 0
set farthest_spot {}
foreach row $::sbd_rows {
  lassign $row row_y row_left row_right
  if {($row_y - [$::sbd_core yMin]) % (4 * $::sbd_row_height)} continue
  for {set sx $row_left} {$sx <= min($row_right, $east_limit - $halo)} {incr sx $step} {
    set kept_out 0
    foreach box $::sbd_keepouts {
      lassign $box box_left box_bottom box_right box_top
      if {$sx >= $box_left && $sx <= $box_right && $row_y >= $box_bottom && $row_y <= $box_top} { set kept_out 1 }
    }
    if {$kept_out} continue
    set nearest ""
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($cx - $sx) + abs($cy - $row_y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_spot [list $sx $row_y]
    }
  }
}
set summary [format "Spares: %d groups, %d cells (%d flops), %.2f um2; %d points moved off hot windows or port registers; farthest row site %.1f um from a group (at %.1f %.1f um)." \
  $group $total_cells $total_flops $total_area $moved_points [expr {$farthest / double($dbu)}] \
  {*}[lmap v $farthest_spot {expr {$v / double($dbu)}}]]
puts $report $summary
puts $report [join $density_summary \n]
close $report
utl::info FLW 960 $summary

# ID tie pairs
# The unloaded tie cell of each revision bit goes beside its loaded
# partner in the same row, and both are fixed, so that a metal-only
# revision finds each pair where this stage left it.
set pairs 0
foreach inst [$block getInsts] {
  if {![string match u_axi_regs.revision_tie*.u_high.u_tie [$inst getName]]} continue
  set partner [$block findInst [string map {.u_high. .u_low.} [$inst getName]]]
  if {$partner eq "NULL"} {
    utl::error FLW 964 "[$inst getName] has no low partner."
  }
  set loaded {}
  set unloaded {}
  foreach tie [list $inst $partner] {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { incr loads }
      }
    }
    if {$loads} { lappend loaded $tie } else { lappend unloaded $tie }
  }
  if {[llength $loaded] != 1 || [llength $unloaded] != 1} {
    utl::error FLW 965 "[$inst getName] and its partner do not have one load between them."
  }
  set loaded [lindex $loaded 0]
  set unloaded [lindex $unloaded 0]
  lassign [sbd_centre $loaded] tx ty
  set line_y [sbd_spare_row_y $ty]
  set right -1
  for {set attempt 0} {$attempt < 8 && $right < 0} {incr attempt} {
    set right [sbd_spare_put $loaded [expr {$tx - 2 * $::sbd_site_width}] $line_y [expr {20 * $::sbd_site_width}]]
    if {$right >= 0} {
      set right [sbd_spare_put $unloaded [expr {$right + 2 * $::sbd_site_width}] $line_y [expr {20 * $::sbd_site_width}]]
      if {$right < 0} {
        $loaded setPlacementStatus PLACED
        dict set ::sbd_occupied $line_y [lrange [dict get $::sbd_occupied $line_y] 0 end-1]
      }
    }
    set line_y [expr {$line_y + ($attempt % 2 ? -1 : 1) * ($attempt + 1) * $::sbd_row_height}]
  }
  if {$right < 0} {
    utl::error FLW 966 "No room for the ID tie pair of [$inst getName]."
  }
  incr pairs
}
if {$pairs != 8} {
  utl::error FLW 967 "Placed $pairs ID tie pairs, expected 8."
}
utl::info FLW 968 "ID tie cells: $pairs pairs fixed side by side."

# Supplies, then dont_touch
# global_connect skips dont_touch cells, so the spare gates are joined to
# the rails first. The ID tie cells have been dont_touch since the
# floorplan, before the grid joined any cell, so they are freed for this.
set id_ties {}
foreach inst [$block getInsts] {
  if {[string match u_axi_regs.revision_tie*.u_tie [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend id_ties $inst
  }
}
global_connect
foreach inst [concat $::sbd_spare_cells $id_ties] {
  if {![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
