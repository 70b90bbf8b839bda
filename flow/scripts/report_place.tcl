# Timing and area of the placed design; setup is set by the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
file delete $report
proc sbd_report {args} {
  upvar 1 report report
  tee -file $report -append $args
}

sbd_report report_design_area
sbd_report report_wns
sbd_report report_tns
sbd_report report_worst_slack -min
foreach clock {clk axi_clk} {
  sbd_report report_checks -path_delay max -corner slow -to [all_registers -clock $clock] \
    -group_path_count 3 -fields {slew cap fanout} -digits 1
}
sbd_report report_checks -path_delay max -corner slow -to [all_outputs] -digits 1
sbd_report report_checks -path_delay max -corner slow -from [all_inputs] -digits 1
sbd_report report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
