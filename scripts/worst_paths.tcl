# Worst setup or hold paths of one sign-off timing run, clock paths expanded

# The liberty, database, parasitics, constraints and variables are those
# that sign-off's own run of the mode and corner read, taken from its run
# script in WORST_PATHS_DIR, and are read in the same order, the parasitics
# before and after the constraints.
set dir $::env(WORST_PATHS_DIR)
namespace eval ::so {}
set channel [open $dir/sta.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root|helper) } $line]} {
    eval $line
  }
}
close $channel
foreach name {libs odb spef sdc vars root helper} {
  if {![info exists ::so::$name]} {
    error "worst_paths: no $name in $dir/sta.tcl"
  }
}

suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
cd $::so::root
foreach file $::so::sdc {
  source $file
}
cd $dir
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

set kind $::env(WORST_PATHS_KIND)
report_worst_slack -$kind -digits 4
report_checks -path_delay $kind -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 4
