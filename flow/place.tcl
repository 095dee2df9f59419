# Timing-driven global placement at the slow corner

source flow/read_design.tcl

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_def $::env(OUTPUT_DEF)
