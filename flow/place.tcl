# Timing-driven global placement at the slow corner

source flow/read_design.tcl
source flow/port_registers.tcl

# Port registers
# The registers at the ports are placed at their pins first and held FIRM, so the placer builds the logic
# around them. They are PLACED again afterwards, so that repair can resize them and legalization move them.
set port_cells [place_at_pins [port_registers]]

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

foreach inst $port_cells {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_def $::env(OUTPUT_DEF)
