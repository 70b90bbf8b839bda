# Global route follow-up: slew and clock reports on global-route parasitics

set ::sbd_slew_report 5_1_slew
set ::sbd_slew_parasitics global_routing
source $::env(SBD_FLOW)/scripts/report_slew.tcl

set ::sbd_clock_report 5_1_clock
set ::sbd_clock_parasitics global_routing
source $::env(SBD_FLOW)/scripts/clock_report.tcl

# Clock slew stop
# The specification holds every clock net to 100 ps at SS. A clock pin over
# it here has so far only grown at sign-off (107.8 ps here, 110.9 there),
# and the tree is frozen from the detailed route on, so the flow stops
# before the route.
set report [open $::env(REPORTS_DIR)/5_1_slew.rpt]
set slow_row ""
foreach line [split [read $report] \n] {
  if {[regexp {^slow\s+(\d+)\s+([0-9.]+)\s+(\d+)\s+(\S+)$} $line -> limit worst over pin]} {
    set slow_row [list $limit $worst $over $pin]
  }
}
close $report
if {$slow_row eq ""} {
  utl::error FLW 972 "The slew report has no clock row for the slow corner."
}
lassign $slow_row limit worst over pin
if {$over > 0} {
  utl::error FLW 973 "$over clock pins exceed $limit ps at SS on global-route parasitics, up to $worst ps at $pin."
}
