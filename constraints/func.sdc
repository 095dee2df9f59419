# inc function mode (ps, fF)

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
# Timing views are written without the driving cell, because the view would count it into every arc.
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
# The test controller holds scan_in still and ignores scan_out outside shift, which times both, so here they only keep
# the one-period bound of a static signal.
set_max_delay 889 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 889 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Core reset
# rst_n is asynchronous. Its fall reaches the port gates of s_axis_tready and m_axis_tvalid at once and its rise goes
# through inc_reset_sync, so every path from the pin gets a one-period bound and no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Fabric reset
# hresetn is asynchronous as well, but the port gate on hreadyout only has to settle within an hclk cycle, which a
# one-period bound less the 1250 ps AHB budget cannot express. We bound the pin-to-synchronizer paths alone.
set_max_delay 889 -ignore_clock_latency -from [get_ports hresetn] -to [get_cells u_fabric_reset.*]
set_false_path -hold -from [get_ports hresetn] -to [get_cells u_fabric_reset.*]

# Configuration crossing, hclk to clk
# inc_cdc holds the configuration bus stable while its request is high and takes it only after the synchronized request,
# so bus and request need only reach the core flops within one core period. Hold has no meaning between unrelated clocks.
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Status crossing, clk to hclk
# The status bus is held while its request is high and the acknowledge and config-needed levels go through two-flop
# synchronizers, so the same one-period bound applies in this direction.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
