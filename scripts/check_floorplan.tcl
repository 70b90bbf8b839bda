# Floorplan, pin, scan and layer check of the flow's database and settings

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# Database, CHECK_ODB or the latest stage in the results folder
set candidates [list 3_place.odb 3_3_place_gp.odb 2_floorplan.odb]
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set candidates [list $::env(CHECK_ODB)]
}
set odb ""
foreach name $candidates {
  set path [file join $::env(RESULTS_DIR) $name]
  if {[file exists $name]} { set path $name }
  if {[file exists $path]} {
    set odb $path
    break
  }
}
if {$odb eq ""} {
  puts "FAIL  no database among $candidates"
  exit 1
}
puts "Checking $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]

# Flow settings
check {$::env(CORE_UTILIZATION_TARGET) == 52} "starting utilization is set to 52% (CORE_UTILIZATION_TARGET $::env(CORE_UTILIZATION_TARGET))"
check {$::env(DIE_ASPECT_RATIO) == 4} "die aspect ratio is set to 4 (DIE_ASPECT_RATIO $::env(DIE_ASPECT_RATIO))"
check {$::env(SCAN_CHAINS) == 12} "12 scan chains are set (SCAN_CHAINS $::env(SCAN_CHAINS))"
check {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"} \
  "signal routing uses M2 to M7 (MIN/MAX_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER))"
check {[file tail $::env(SDC_FILE)] eq "func.sdc"} "the flow reads the functional SDC ([file tail $::env(SDC_FILE)])"

# Outline and utilization
set ratio [expr {$die_width / $die_height}]
check {abs($ratio - 4.0) < 0.04} [format "die %.2f x %.2f um is a 4:1 strip (%.3f)" $die_width $die_height $ratio]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set cell_area [expr {$cell_area + $area}]
    }
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
check {$utilization >= 51.0 && $utilization <= 58.0} [format "utilization of cells and macros %.1f%% lies within 51%% to 58%%" $utilization]

# Macros by master
proc macros_of {macros master_name} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}
proc box_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set banks [macros_of $macros fakeram_256x64]
set queues [macros_of $macros fakeram7_128x64]
set records [macros_of $macros fakeram_256x128]
check {[llength $banks] == 8 && [llength $queues] == 1 && [llength $records] == 2} \
  "8 banks, 1 queue and 2 record macros ([llength $banks], [llength $queues], [llength $records])"
foreach inst $macros {
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is fixed ([$inst getPlacementStatus])"
}

# Bank row: four facing pairs, MY west of R0, at mid-height
set row_ok 1
set facing_ok 1
foreach {west east} $banks {
  lassign [box_um $west] wx0 wy0 wx1 wy1
  lassign [box_um $east] ex0 ey0 ex1 ey1
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} { set facing_ok 0 }
  if {$ex0 - $wx1 < 6.0} { set facing_ok 0 }
  foreach y [list [expr {($wy0 + $wy1) / 2}] [expr {($ey0 + $ey1) / 2}]] {
    if {abs($y - $core_middle) > 1.5} { set row_ok 0 }
  }
}
check {$facing_ok} "banks stand in facing pairs, MY west of R0, with a pin channel of 6 um or more"
check {$row_ok} "banks stand in one row at mid-height"

# Fragment queue east of the bank row
lassign [box_um [lindex $banks end]] bx0 by0 bx1 by1
lassign [box_um [lindex $queues 0]] qx0 qy0 qx1 qy1
check {$qx0 >= $bx1 && [[lindex $queues 0] getOrient] in {R0 MY}} "queue stands upright east of the bank row"

# Record macros upright side by side at the east end, pins to the west,
# with a pin channel between them for the eastern one
lassign $records west east
lassign [box_um $west] wx0 wy0 wx1 wy1
lassign [box_um $east] ex0 ey0 ex1 ey1
check {[$west getOrient] eq "R0" && [$east getOrient] eq "R0"} \
  "record macros stand upright, R0 ([$west getOrient], [$east getOrient])"
check {$ex0 - $wx1 >= 6.0} [format "eastern record macro's pin channel is %.1f um wide" [expr {$ex0 - $wx1}]]
check {$ex1 >= $core_x1 - 1.0 && $wx0 > $qx1 && $wy0 >= $core_y0 && $wy1 <= $core_y1} "record macros stand inside the core at the east end"

# Keep-outs: no cell within the 2 um halo of a macro, and soft blockages
# over the five pin channels
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round(2.0 * $dbu)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {[$cell getPlacementStatus] eq "NONE"} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no cell lies within 2 um of a macro ($intruders)"
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr channels }
}
check {$channels >= 5} "soft blockages cover the five pin channels ($channels)"

# Registers behind a port: flops and macros reached through up to eight
# levels of buffers and logic, forwards from an input and backwards from an
# output
proc port_registers {bterm} {
  set found {}
  set net [$bterm getNet]
  if {$net eq "NULL"} { return {} }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$input != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$input != [$other isOutputSignal] || $other_net eq "NULL"} continue
          if {[$other_net getSigType] in {POWER GROUND CLOCK}} continue
          if {[dict exists $seen [$other_net getName]]} continue
          dict set seen [$other_net getName] 1
          lappend next $other_net
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

set sides_ok 1
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    puts "      $name has no pin"
    set sides_ok 0
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y >= $die_height - 0.5} {
    set side north
  } elseif {$y <= 0.5} {
    set side south
  } elseif {$x <= 0.5} {
    set side west
  } else {
    set side east
  }
  switch -glob $name {
    mi_* { set want north; set group mi }
    frag_* { set want north; set group frag }
    pred_* { set want north; set group pred }
    rc_mi_* { set want south; set group rc_mi }
    rc_px_* { set want south; set group rc_px }
    default { set want west; set group "" }
  }
  if {$side ne $want} {
    puts "      $name is on the $side edge, not $want"
    set sides_ok 0
  }
  if {$group ne ""} {
    dict lappend groups $group [list $x [port_registers $bterm]]
  }
}
check {$sides_ok} "every port is on its interface's edge"

# Each north and south interface over its port registers
set over_ok 1
dict for {group entries} $groups {
  # Each port counts once, with the mean x of its own registers
  set pin_total 0.0
  set register_total 0.0
  set ports 0
  foreach entry $entries {
    lassign $entry x registers
    if {![llength $registers]} continue
    set sum 0.0
    foreach inst $registers {
      lassign [box_um $inst] x0 y0 x1 y1
      set sum [expr {$sum + ($x0 + $x1) / 2.0}]
    }
    set pin_total [expr {$pin_total + $x}]
    set register_total [expr {$register_total + $sum / [llength $registers]}]
    incr ports
  }
  if {$ports < [llength $entries]} {
    puts "      $group: [expr {[llength $entries] - $ports}] ports with no register found"
    set over_ok 0
    continue
  }
  set pin_x [expr {$pin_total / $ports}]
  set register_x [expr {$register_total / $ports}]
  puts [format "      %-6s pins at mean x %6.1f um, port registers at mean x %6.1f um" \
    $group $pin_x $register_x]
  if {abs($pin_x - $register_x) > 30.0} { set over_ok 0 }
}
check {$over_ok} "each north and south interface lies within 30 um of its port registers"

# Routing layers of pins and wires
set layer_ok 1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} { set layer_ok 0 }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::dbWire_getShapes $wire] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > 7} { set layer_ok 0 }
  }
}
check {$layer_ok} "no signal pin or wire above M7"

# Scan chains, once stitched
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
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
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDF* $master]} { return [list flop $inst] }
    if {[string match DLL* $master] && $pin eq "D"} { return [list latch $inst] }
    if {[string match BUF* $master] || [string match HB* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      foreach bterm [$out getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
      }
      set found [scan_load $out]
      if {[llength $found]} { return $found }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  return {}
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set stitched 0
for {set chain 0} {$chain < 12} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm ne "NULL" && [llength [[$bterm getNet] getITerms]]} { set stitched 1 }
}
if {!$stitched} {
  puts "note  scan chains are not stitched in this database; chain checks skipped"
} else {
  set lengths {}
  set ends_ok 1
  set mix_ok 1
  set chained 0
  for {set chain 0} {$chain < 12} {incr chain} {
    set load [scan_load [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set clock ""
    set latched 0
    while {[llength $load] && [lindex $load 0] ne "port" && $length < 100000} {
      lassign $load kind inst
      if {$kind eq "latch"} {
        set latched 1
        set load [scan_load [[$inst findITerm Q] getNet]]
        continue
      }
      set root [clock_root [$inst findITerm CLK]]
      if {$clock ne "" && $root ne $clock && !$latched} { set mix_ok 0 }
      set clock $root
      set latched 0
      incr length
      set load [scan_load [[$inst findITerm QN] getNet]]
    }
    if {[lindex $load 1] ne "scan_out\[$chain\]"} {
      puts "      chain $chain ends at '[lindex $load 1]'"
      set ends_ok 0
    }
    lappend lengths $length
    incr chained $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check {$ends_ok} "each scan_in\[i\] reaches scan_out\[i\]"
  check {$chained == $scan_flops} "every scan flop is on a chain ($chained of $scan_flops)"
  check {$longest <= 1.1 * $shortest} "chains are balanced within 10% ($shortest to $longest)"
  check {$mix_ok} "clock domains meet only through a lockup latch"
}

# Spare flops
# They are plain flops, so the stitch and the chain walk above pass them
# by, and each hangs on a clock port like the logic around it.
set spare_flops 0
set spare_ok 1
foreach inst [$block getInsts] {
  if {![string match spare_g*_flop* [$inst getName]]} continue
  incr spare_flops
  set master [[$inst getMaster] getName]
  set root [clock_root [$inst findITerm CLK]]
  if {[string match SDF* $master] || $root ni {clk axi_clk}} {
    puts "      [$inst getName] is $master on '$root'"
    set spare_ok 0
  }
}
if {$spare_flops} {
  check {$spare_ok} "spare flops are plain flops on clk or axi_clk, off the chains ($spare_flops)"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
