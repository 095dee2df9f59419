# Global route, repair on its wires, then detailed route

source flow/read_corners.tcl
source flow/clock_figures.tcl
source flow/stage_report.tcl
source flow/extract.tcl
source flow/port_buffers.tcl
source flow/port_registers.tcl
hold_sram_clock_buffers
hold_port_buffers
hold_port_registers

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
# The test-port trees are repaired here once more, with their constants lifted, because leaves that met the slew
# limit on placement estimates missed it on routed wires (0.35 ns at SS). They are held from here on.
set test_ports [get_ports {scan_en test_mode}]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $test_ports
}
repair_design
set_mode func
set_case_analysis 0 $test_ports
set_mode shift
set_case_analysis 1 $test_ports
set_mode func
hold_test_port_trees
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
# Tracks may move to the pins, because the SRAM pin columns lie off the track grid, and the vias into them
# crowded each other on M6 (39 shorts along one column, which rerouting moved rather than removed).
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1 -spread_off_track
puts "route: [count_markers $::env(REPORTS)/route_drc.rpt] markers left for the ECO stage"
set antennas [check_antennas -report_file $::env(REPORTS)/antenna.rpt]
puts "route: $antennas antenna violations"
release_port_registers
write_def $::env(OUTPUT_DEF)
