# inc scan shift mode (ps, fF)

# Clocks
# Both clocks run at 100 MHz in phase during shift, so chains may pass between the domains through lockup latches.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Test pins held on
# Shift holds scan_en and the reset bypass on, so both pins are constants here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Fabric ports
set fabric_edge [at_mean_arrival hclk]
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set fabric_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fabric_edge -max 1250 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 1250 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs

# Core ports, scan included
# In shift the resets pass the bypassed synchronizers, so they are timed like any other input.
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {rst_n s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready scan_in*}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tuser* m_axis_tlast scan_out*}]
set_input_delay {*}$core_edge -max 1250 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 1250 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
