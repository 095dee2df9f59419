# Libraries at the slow and fast corners (and typical, where a stage lists it), then the previous stage's DEF

source flow/settings.tcl
if {![info exists corners]} {
  set corners $route_corners
}

define_corners {*}$corners
foreach corner $corners {
  set libs [dict get [list slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
  foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Once the tree is built, the constraints take the port budgets from its mean arrival.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC)

# ASAP7 has one set of wire values, so every corner takes the platform's.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
