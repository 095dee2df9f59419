# Electrical repair, detailed placement, then the netlist and timing at SS

source flow/read_design.tcl
source flow/port_registers.tcl

estimate_parasitics -placement

# Test-port trees
# The function mode holds scan_en and test_mode at 0, and repair leaves the slew of a constant net alone, so
# the placer's smallest inverters stayed on the scan_en tree (0.72 ns at SS). The constants are lifted while
# the design is repaired, and set again for timing. Later stages hold these trees, so they are sized here with
# a margin for the routed wires, which took one leaf from under the limit to 0.43 ns.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $placed_slew_margin
set_case_analysis 0 $test_ports
detailed_placement

# Setup repair at SS, so the clock tree starts from met paths
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Port registers found again
# Repair remaps gates, so a register can come within reach of a port only now (u_output.status_valid behind
# m_axis_tready). Those that stand farther from their pins than the bound move to them, and setup is repaired
# once more.
set far [far_port_registers [port_registers] $port_register_distance]
if {[llength $far] > 0} {
  foreach inst [place_at_pins $far] {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
}
check_placement -verbose

# Timing of the placed design, with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS)/place_hold.rpt

# Worst endpoints by unit of the core, for the RTL owners
set handle [open $::env(REPORTS)/place_long_paths.tsv w]
puts $handle "slack_ps\tunit\tstart\tend"
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set name [string map {/ .} $end]
  if {$core_path ne "" && [string first $core_path. $name] == 0} {
    set name [string range $name [string length $core_path.] end]
  }
  set unit [lindex [split $name .] 0]
  puts $handle "[format %.1f [expr {[$path slack] * 1e12}]]\t$unit\t$start\t$end"
}
close $handle

report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_verilog $::env(OUTPUT_NETLIST)
write_def $::env(OUTPUT_DEF)
