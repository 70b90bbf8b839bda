# Route of B1's patch nets on a DEF whose held nets are special wiring

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(B1_HELD_DEF)
set block [ord::get_db_block]
set layers $::env(MIN_ROUTING_LAYER)-$::env(B1_TOP_LAYER)
set_routing_layers -signal $layers

# Guides of the patch nets, every other net held
if {$::env(B1_ROUTE_STEP) eq "guides"} {
  set_global_routing_layer_adjustment $layers $::env(ROUTING_LAYER_ADJUSTMENT)
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/b1_congestion.rpt
  write_guides $::env(B1_PATCH_GUIDES)
  exit
}

# Detailed route
# Nets let go keep the guides that B0 routed them in. Fresh guides that
# miss a net's present wires let the router rip it up and route it anew.
read_guides $::env(B1_GUIDES)
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
# On B0 the patch settled within five iterations, and a marker against a
# held net stayed through the last. Such a net is let go in the next try,
# so the route stops after 15.
sbd_eco_detailed_route $block -output_drc $::env(REPORTS_DIR)/b1_route_drc.rpt \
  -droute_end_iter 15 -drc_report_iter_step 5 -verbose 1 {*}$drt_args
set violations [drt::detailed_route_num_drvs]
puts "B1: $violations routing violations"
set channel [open $::env(B1_VIOLATIONS) w]
puts $channel $violations
close $channel
if {$violations == 0} {
  write_def $::env(B1_ROUTED_DEF)
}
