# Libraries, then the design from a netlist or from the previous stage's DEF

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

if {[info exists ::env(STAGE_DEF)]} {
  read_def $::env(STAGE_DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $top_module
}

# The constraints carry the clocks, uncertainty, port budgets and derates.
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use
if {[info exists ::env(STAGE_DEF)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
