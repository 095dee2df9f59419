# Constraints of one mode as the routed macro resolves them, for the top's flat timing

source flow/settings.tcl

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
read_spef $::env(SPEF)

# With the tree built, the port budgets name the register nearest the mean arrival on the extracted wires as
# their reference, at SS.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(OUTPUT_SDC)
puts "views: [file tail $::env(SDC)] written as $::env(OUTPUT_SDC)"
