# Netlist, parasitics and one mode's SDC read back and timed at one corner

foreach lib $::env(HANDOFF_LIBS_$::env(HANDOFF_CORNER)) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_VERILOG)
link_design sbd_top

# The SDC reads without a warning, and every endpoint is constrained. It
# comes ahead of the parasitics, because loads set after them are timed
# wrongly.
set log $::env(HANDOFF_LOG)
log_begin $log
read_sdc $::env(HANDOFF_SDC)
check_setup -verbose
log_end
set file [open $log]
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [read $file]]
close $file
if {[llength $messages]} {
  error "[file tail $::env(HANDOFF_SDC)]: [join $messages {; }]"
}

read_spef $::env(HANDOFF_SPEF)

# Only drivers without a load may lack parasitics (unread ports, and the
# clock tree's dummy loads)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    lappend unannotated $name
  }
}
foreach name $unannotated {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [[get_pins $name] net]
  }
  if {$net eq "NULL" || ![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    error "$name drives a load and has no parasitics"
  }
}
puts "parasitics: [llength $unannotated] drivers without a load are not annotated"

report_worst_slack -max
report_worst_slack -min
report_tns
