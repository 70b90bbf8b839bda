# sbd_top functional mode (ps, fF)

# Mode variables
# HOLD_UNCERTAINTY and MAX_DATA_TRANSITION carry the revision's figures
# (A0 by default). SCAN_EN_FREE is set by the implementation flow only.
proc sbd_setting {name default} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set hold_uncertainty [sbd_setting HOLD_UNCERTAINTY 5]
set max_data_transition [sbd_setting MAX_DATA_TRANSITION 150]
set scan_en_free [sbd_setting SCAN_EN_FREE 0]

# Clocks
# axi_clk is clk divided by two, rising with every other clk edge, so both
# start at 0 and the paths between them are timed.
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Port-to-port skew
# clk and axi_clk reach the block on separate nets from the clock
# controller, and the integration notes allow 10 ps of skew between the two
# ports, so the paths between the clocks carry it on top of the uncertainty.
set port_skew 10
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -setup [expr {30 + $port_skew}] -from $from -to $to
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_skew}] -from $from -to $to
}

# Design rules
set_max_transition $max_data_transition [current_design]
set_max_transition 100 -clock_path [all_clocks]
set_max_transition $max_data_transition -data_path [all_clocks]

# Variation
# The SRAM macros have a typical view only, so they carry a wider derate on
# their arcs and on their own setup and hold checks. OpenSTA applies the
# late check factor in setup analysis and the early one in hold analysis,
# so both check factors are 1.10 to make each requirement 10% larger.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan enable
# The flow leaves scan_en free so that the shift paths are repaired for
# hold along with the functional ones.
if {!$scan_en_free} {
  # Functional mode holds scan_en low.
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

proc sbd_port_budget {clock budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# Mode info from the entropy decoder
sbd_port_budget $core_clock 400 \
  [get_ports {mi_valid mi_data[*]}] \
  [get_ports mi_ready]

# Fragment requests to MC fetch
sbd_port_budget $core_clock 450 \
  [get_ports frag_ready] \
  [get_ports {frag_valid frag_data[*]}]

# Sample return from MC fetch
sbd_port_budget $core_clock 450 \
  [get_ports {pred_valid pred_tag[*] pred_data[*]}] \
  [get_ports pred_ready]

# Reconstruction
sbd_port_budget $core_clock 400 \
  [get_ports {rc_mi_ready rc_px_ready}] \
  [get_ports {rc_mi_valid rc_mi_data[*] rc_mi_last rc_px_valid rc_px_data[*] rc_px_last}]

# AXI4-Lite slave
sbd_port_budget $axi_clock 1100 \
  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}] \
  [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# Scan ports
# scan_out leaves from the last register of each chain, which is also a
# functional register, so it keeps an output budget in this mode.
sbd_port_budget $core_clock 500 \
  [get_ports {scan_in[*]}] \
  [get_ports {scan_out[*]}]

# scan_en is held low here. The flow leaves it free and builds its tree to
# every scan flop in the rest of the core cycle.
sbd_port_budget $core_clock 200 [get_ports scan_en] {}

# Resets
# Their bound counts from the pin, so the input delay is taken at the ideal
# clock edge and not at the registers' mean arrival, which would use up the
# bound once the tree is built.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
# Both resets are asynchronous and only reach the synchronisers, so they get
# a bounded delay in place of a clocked check.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# An asynchronous input has no hold requirement against either clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
