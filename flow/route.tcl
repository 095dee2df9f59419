# Global route, repair on its wires, then detailed route

source flow/read_corners.tcl
source flow/clock_figures.tcl
source flow/stage_report.tcl
source flow/port_buffers.tcl
hold_sram_clock_buffers
hold_port_buffers

# Global route
# A route that ends with overflow stops here, before detailed routing, with the congestion report written.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
if {[catch {global_route -verbose -congestion_report_file $::env(REPORTS)/congestion.rpt} message]} {
  puts "route: global route failed: $message"
  write_def $::env(REPORTS)/global_route_failed.def
  exit 1
}
estimate_parasitics -global_routing
report_clock_figures clk {slow fast} $::env(REPORTS)/groute_clock.rpt
report_stage groute

# Repair on the global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $placed_hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage groute_repaired

if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
  write_def $::env(OUTPUT_DEF)
  exit 0
}

# Detailed route
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS)/antenna.rpt]
puts "route: $antennas antenna violations"
write_def $::env(OUTPUT_DEF)
