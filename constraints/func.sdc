# inc function mode (ps, fF)

# Core instances
# The core's instances stand under core_path, which the level's own file sets before this one is read, whether by
# the flow's settings or first in sign-off's list.
if {![info exists core_path]} {
    error "func.sdc: core_path is not set, so the level's file was not read first"
}
set core_prefix [expr {$core_path eq "" ? "" : "$core_path."}]

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test pins held off
# Function mode runs with scan and the reset bypass off, so both pins are constants here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# Timing views are written without the driving cell, because the view would count it into every arc. Their session
# sets SDC_NO_DRIVING_CELL in the environment.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# West stream
set core_edge [at_mean_arrival clk]
set west_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set_input_delay {*}$core_edge -max 578 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 578 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# East stream
set east_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tuser* m_axis_tlast}]
set_input_delay {*}$core_edge -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_edge -max 400 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# AHB-Lite
set fabric_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fabric_edge -max 1250 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1250 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Scan ports
# A port without a delay leaves its paths untimed, so the scan ports get a zero delay on clk. The bound below sets
# what they must meet.
set_input_delay {*}$core_edge 0 [get_ports scan_in*]
set_output_delay {*}$core_edge 0 [get_ports scan_out*]

# The test controller holds scan_in still and ignores scan_out outside shift, which times both. Here they keep the
# one-period bound of a static signal, whichever domain the chain ends in, and no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 889 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Reset inputs
set reset_synchronizers [get_cells [list ${core_prefix}u_core_reset.* ${core_prefix}u_fabric_reset.*]]
set port_gates ${core_prefix}u_*_reset.u_gate_*
set reset_nets [get_nets -quiet -of_objects [get_pins -quiet [list ${core_prefix}u_core_reset.u_gate_last/SETN \
    ${core_prefix}u_fabric_reset.u_gate_last/SETN]]]

# rst_n and hresetn are asynchronous and land only on the clear and set pins of their own inc_reset_sync, whose
# flops drive the port gates and the logic reset. The pin-to-synchronizer paths get a one-period bound and no hold
# check. A bound through to the gated ports would have to subtract the port budget, which leaves nothing on
# hreadyout (889 less 1250 ps).
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n hresetn}] -to $reset_synchronizers
set_false_path -hold -from [get_ports {rst_n hresetn}] -to $reset_synchronizers

# Synthesis builds the test bypass of each port gate with a consensus term (reset input or gate flop) that the case
# analysis of test_mode leaves open, so the timer runs the resets through it into the logic and the gated ports, and
# the timing views take that as the resets' setup arcs. In function mode a reset reaches the logic only through the
# port gates' clear and set, so the bypass inputs on the reset nets are cut.
if {[llength $reset_nets]} {
    set_disable_timing [get_pins -of_objects $reset_nets -filter "direction == input && full_name !~ $port_gates"]
}

# Crossings into clk
set core_receivers [get_cells [list ${core_prefix}u_cdc.u_request_sync.capture* \
    ${core_prefix}u_cdc.u_status_ack_sync.capture* ${core_prefix}u_cdc.staging*]]

# The configuration request and the status acknowledge go through two-flop synchronizers. The register file holds
# the configuration bus until the core's acknowledge, and inc_cdc takes it into staging only after the synchronized
# request, so all of these only need to arrive within one core period. Hold has no meaning between unrelated clocks.
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to $core_receivers
set_false_path -hold -from [get_clocks hclk] -to $core_receivers

# Crossings into hclk
set fabric_receivers [get_cells [list ${core_prefix}u_cdc.u_ack_sync.capture* ${core_prefix}u_cdc.u_loaded_sync.capture* \
    ${core_prefix}u_cdc.u_status_request_sync.capture* ${core_prefix}u_regs.symbols* \
    ${core_prefix}u_regs.last_status* ${core_prefix}u_regs.discards*]]

# The acknowledge, loaded and status request levels go through two-flop synchronizers, and the status bus stays
# still while its request is high, so the register file takes it only after the synchronized request.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to $fabric_receivers
set_false_path -hold -from [get_clocks clk] -to $fabric_receivers

# Lockup latches
set lockup_latches [get_cells -quiet scan_lockup_*]

# Scan insertion puts a lockup latch where a chain passes between the domains, so these exist only in the placed
# netlist. In function mode scan_en keeps every flop on its functional input, and the latch output reaches only the
# scan input of a flop in the other domain, so that path keeps the crossings' one-period bound and no hold check.
if {[llength $lockup_latches]} {
    set_max_delay 889 -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}
