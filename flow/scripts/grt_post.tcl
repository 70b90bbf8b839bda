# Global route follow-up: slew and clock reports on global-route parasitics

set ::sbd_slew_report 5_1_slew
set ::sbd_slew_parasitics global_routing
source $::env(SBD_FLOW)/scripts/report_slew.tcl

set ::sbd_clock_report 5_1_clock
set ::sbd_clock_parasitics global_routing
source $::env(SBD_FLOW)/scripts/clock_report.tcl
