# Global route follow-up: slew report on global-route parasitics

set ::sbd_slew_report 5_1_slew
set ::sbd_slew_parasitics global_routing
source $::env(SBD_FLOW)/scripts/report_slew.tcl
