# Clock balance report: port registers by branch, register spread, mean
# insertion delays and SRAM arrivals, at SS, TT and FF

# Inside the flow the caller sets sbd_clock_report (the report's stem, such
# as 4_clock) and sbd_clock_parasitics (placement or global_routing). A copy
# of the database, the SDC and the stage's parasitics goes to one session a
# corner, each with that corner's libraries alone, because with several
# corners loaded a clock's latency can mix them. Outside the flow,
# scripts/clock_report.sh sets SBD_CLOCK_INPUT to a database, an SDC and a
# SPEF of its own and calls the corner sessions directly.
if {![info exists ::env(SBD_CLOCK_CORNER)]} {
  set clock_input $::env(OBJECTS_DIR)/$::sbd_clock_report
  set clock_output $::env(REPORTS_DIR)/$::sbd_clock_report
  foreach corner {slow typical fast} {
    file delete ${clock_output}_$corner.rpt ${clock_output}_$corner.tsv
  }
  write_db $clock_input.odb
  write_sdc -no_timestamp $clock_input.sdc
  estimate_parasitics -$::sbd_clock_parasitics -spef_file $clock_input.spef
  if {![file exists ${clock_input}_slow.spef]} {
    utl::error FLW 970 "No slow-corner parasitics were written for the clock report."
  }
  set sessions {}
  foreach corner {slow typical fast} {
    set spef ${clock_input}_[expr {$corner eq "fast" ? "fast" : "slow"}].spef
    lappend sessions [open "| env SBD_CLOCK_INPUT=$clock_input.odb SBD_CLOCK_SDC=$clock_input.sdc \
      SBD_CLOCK_SPEF=$spef SBD_CLOCK_CORNER=$corner SBD_CLOCK_OUTPUT=${clock_output}_$corner \
      SBD_CLOCK_STAGE=$::sbd_clock_report SBD_CLOCK_PARASITICS=$::sbd_clock_parasitics \
      [info nameofexecutable] -exit -no_init -no_splash -threads 1 [info script] 2>@1" r]
  }
  set failed {}
  foreach session $sessions corner {slow typical fast} {
    set text [read $session]
    if {[catch {close $session} message] || ![file exists ${clock_output}_$corner.rpt]} {
      puts $text
      lappend failed $corner
    }
  }
  file delete $clock_input.odb $clock_input.sdc {*}[glob -nocomplain ${clock_input}_*.spef]
  if {[llength $failed]} {
    utl::error FLW 971 "The clock report was not made at: $failed"
  }
  foreach corner {slow typical fast} {
    puts [exec cat ${clock_output}_$corner.rpt]
  }
  return
}

# Libraries of one corner
# The macros have one view, which serves every corner.
set corner $::env(SBD_CLOCK_CORNER)
suppress_message STA 1212
set libraries [dict create \
  slow [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach file [dict get $libraries $corner] {
  read_liberty $file
}

# Design, constraints, parasitics
read_db $::env(SBD_CLOCK_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SBD_CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SBD_CLOCK_SPEF)
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# Register arrivals
# Taken as sign-off takes them: every register's active edge, midway
# between early and late, macros left out.
set arrival {}
set clock_of {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    dict set arrival [$iterm getName] [expr {[sta::time_sta_ui [lindex [dict values $corners] 0]]}]
    dict set clock_of [$iterm getName] $clock
  }
}
foreach clock {clk axi_clk} {
  set times {}
  dict for {name time} $arrival {
    if {[dict get $clock_of $name] eq $clock} { lappend times $time }
  }
  if {![llength $times]} {
    error "no register on $clock has a clock arrival"
  }
  dict set mean $clock [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
  dict set spread $clock [list [expr {[tcl::mathfunc::min {*}$times] - [dict get $mean $clock]}] \
    [expr {[tcl::mathfunc::max {*}$times] - [dict get $mean $clock]}] [llength $times]]
}

proc sbd_pin_arrival {name} {
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock {clk axi_clk} {
    if {[dict exists $times $clock]} {
      return [sta::time_sta_ui [lindex [dict values [dict get $times $clock]] 0]]
    }
  }
  return ""
}

# Port registers
# Registers that a data or scan data port reaches or is reached from. The
# clocks, resets and the scan enable are left out.
set data_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in {clk axi_clk rst_n axi_rst_n scan_en}} continue
  lappend data_ports $port
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_ports -endpoints_only -flat] \
    [get_fanin -to $data_ports -startpoints_only -flat]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set clock_pin [[$iterm getInst] findITerm CLK]
  if {$clock_pin eq "NULL" || ![dict exists $arrival [$clock_pin getName]]} continue
  dict set port_registers [$clock_pin getName] 1
}

# Branch of a register
# The clock path is followed up from the register to the port. A register
# behind a clock gate belongs to that gate's tree; otherwise to the first of
# these on its path: a far-load repeater, a split leaf, the axi_clk tree, or
# the free-register tree of clk.
proc sbd_branch {iterm} {
  set gate ""
  set marks {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} { lappend marks port:[[lindex $ports 0] getName] }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $gate eq ""} {
      set gate [$inst getName]
    }
    foreach pattern {sbd_far_load_* sbd_leaf_split_*} {
      if {[string match $pattern [$inst getName]]} { lappend marks $pattern }
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {"port:axi_clk" in $marks} {
    set kind axi_clk
  } elseif {$gate ne ""} {
    set kind gated
  } elseif {"sbd_far_load_*" in $marks} {
    set kind far_load
  } elseif {"sbd_leaf_split_*" in $marks} {
    set kind split_leaf
  } else {
    set kind free
  }
  return [list $kind $gate]
}

proc sbd_stats {times} {
  if {![llength $times]} { return [list 0 "" "" ""] }
  return [list [llength $times] [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set by_kind {}
set by_gate {}
set worst_port {}
dict for {name time} $arrival {
  set clock [dict get $clock_of $name]
  set off [expr {$time - [dict get $mean $clock]}]
  lassign [sbd_branch [$block findITerm $name]] kind gate
  set port [dict exists $port_registers $name]
  dict lappend by_kind $kind,all $off
  if {$port} {
    dict lappend by_kind $kind,port $off
    if {![dict exists $worst_port $clock] || abs($off) > abs([lindex [dict get $worst_port $clock] 0])} {
      dict set worst_port $clock [list $off [string map {\\ ""} $name]]
    }
  }
  if {$gate ne ""} {
    dict lappend by_gate $gate,all $off
    if {$port} { dict lappend by_gate $gate,port $off }
  }
}

# Report
set stage $::env(SBD_CLOCK_STAGE)
set lines {}
set rows {}
lappend lines "Clock report of $stage ($::env(SBD_CLOCK_PARASITICS) parasitics), $corner corner, in ps"
lappend lines ""
foreach clock {clk axi_clk} {
  lassign [dict get $spread $clock] low high count
  lappend lines [format "%-8s %5d registers, mean insertion delay %6.1f, registers %6.1f to %+6.1f of it" \
    $clock $count [dict get $mean $clock] $low $high]
  lappend rows [list mean $clock $count [dict get $mean $clock] $low $high]
}
lappend lines [format "axi_clk mean less clk mean: %+.1f" [expr {[dict get $mean axi_clk] - [dict get $mean clk]}]]
foreach clock {clk axi_clk} {
  if {![dict exists $worst_port $clock]} continue
  lassign [dict get $worst_port $clock] off name
  lappend lines [format "worst port register on %-8s %+6.1f %s" $clock $off $name]
  lappend rows [list worst_port $clock 1 $off $off $off $name]
}
lappend lines ""
lappend lines "Registers by branch, against their clock's mean"
lappend lines ""
set rule [format "%-11s %6s %7s %7s %7s   %6s %7s %7s %7s" =========== ====== ======= ======= ======= ====== ======= ======= =======]
lappend lines $rule
lappend lines [format "%-11s %6s %7s %7s %7s   %6s %7s %7s %7s" Branch Ports Mean Min Max All Mean Min Max]
lappend lines $rule
foreach kind {free split_leaf far_load gated axi_clk} {
  set cells {}
  foreach group {port all} {
    set times [expr {[dict exists $by_kind $kind,$group] ? [dict get $by_kind $kind,$group] : {}}]
    lassign [sbd_stats $times] count average low high
    lappend rows [list branch_$group $kind $count $average $low $high]
    if {$count} {
      lappend cells [format "%6d %+7.1f %+7.1f %+7.1f" $count $average $low $high]
    } else {
      lappend cells [format "%6d %7s %7s %7s" 0 - - -]
    }
  }
  lappend lines [format "%-11s %s   %s" $kind {*}$cells]
}
lappend lines $rule

# Clock gates: every gate with port registers, and the gates whose
# registers lie farthest from the mean either way
set gates {}
foreach key [dict keys $by_gate *,all] {
  set gate [string range $key 0 end-4]
  lassign [sbd_stats [dict get $by_gate $key]] count average low high
  set ports [expr {[dict exists $by_gate $gate,port] ? [dict get $by_gate $gate,port] : {}}]
  lassign [sbd_stats $ports] port_count port_average port_low port_high
  set pin [sbd_pin_arrival $gate/CLK]
  set pin_off [expr {$pin eq "" ? "" : $pin - [dict get $mean clk]}]
  set gate [string map {\\ ""} $gate]
  lappend gates [list $gate $count $average $low $high $port_count $port_average $port_low $port_high $pin_off]
  lappend rows [list gate $gate $count $average $low $high $port_count $port_average $port_low $port_high $pin_off]
}
set gates [lsort -real -index 2 $gates]
set shown {}
foreach entry $gates {
  if {[lindex $entry 5] > 0} { dict set shown [lindex $entry 0] $entry }
}
foreach entry [concat [lrange $gates 0 4] [lrange $gates end-4 end]] {
  dict set shown [lindex $entry 0] $entry
}
lappend lines ""
lappend lines "Clock gates ([llength $gates]): those with port registers and the five earliest and latest, against the clk mean"
lappend lines ""
set rule [format "%-52s %5s %7s %7s %7s %5s %7s %7s" [string repeat = 52] ===== ======= ======= ======= ===== ======= =======]
lappend lines $rule
lappend lines [format "%-52s %5s %7s %7s %7s %5s %7s %7s" Gate Regs Mean Min Max Ports Mean Gate]
lappend lines $rule
foreach entry [lsort -real -index 2 [dict values $shown]] {
  lassign $entry gate count average low high port_count port_average port_low port_high pin_off
  lappend lines [format "%-52s %5d %+7.1f %+7.1f %+7.1f %5d %7s %7s" $gate $count $average $low $high $port_count \
    [expr {$port_count ? [format %+.1f $port_average] : "-"}] [expr {$pin_off eq "" ? "-" : [format %+.1f $pin_off]}]]
}
lappend lines $rule

# SRAM clocks against the registers that write and read each macro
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

proc sbd_mean_of {names} {
  global arrival
  set times {}
  foreach name $names {
    if {[dict exists $arrival $name]} { lappend times [dict get $arrival $name] }
  }
  return [lindex [sbd_stats $times] 1]
}

lappend lines ""
lappend lines "SRAM clocks: arrival at the macro, mean arrival at its write and read registers, and lead (write less macro)"
lappend lines ""
set rule [format "%-44s %-18s %7s %7s %7s %7s" [string repeat = 44] [string repeat = 18] ======= ======= ======= =======]
lappend lines $rule
lappend lines [format "%-44s %-18s %7s %7s %7s %7s" Macro Driver Clock Write Read Lead]
lappend lines $rule
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set driver -
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [string map {_ASAP7_75t_L ""} [[[[$net getFirstOutput] getInst] getMaster] getName]]
  }
  set clock [sbd_pin_arrival [$clock_pin getName]]
  set write [sbd_mean_of [sbd_macro_registers $inst write]]
  set read [sbd_mean_of [sbd_macro_registers $inst read]]
  if {$clock eq "" || $write eq "" || $read eq ""} {
    lappend lines [format "%-44s %-18s %7s %7s %7s %7s" [string map {\\ ""} [$inst getName]] $driver \
      [expr {$clock eq "" ? "-" : [format %.1f $clock]}] - - -]
    continue
  }
  lappend lines [format "%-44s %-18s %7.1f %7.1f %7.1f %7.1f" [string map {\\ ""} [$inst getName]] $driver \
    $clock $write $read [expr {$write - $clock}]]
  lappend rows [list macro [string map {\\ ""} [$inst getName]] 1 $clock $write $read [expr {$write - $clock}]]
}
lappend lines $rule

set output [open $::env(SBD_CLOCK_OUTPUT).rpt w]
puts $output [join $lines \n]
close $output
set output [open $::env(SBD_CLOCK_OUTPUT).tsv w]
foreach row $rows {
  puts $output [join [lmap value $row {expr {[string is double -strict $value] ? [format %.2f $value] : $value}}] \t]
}
close $output
