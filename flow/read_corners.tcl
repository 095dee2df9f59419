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

# Both modes are timed together, so repairs see the shift mode's crossings and scan inputs too. The function
# mode takes over the corners' scenes, and the shift mode gets its own at each corner. Once the tree is built,
# the constraints take the port budgets from its mean arrival.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
proc read_modes {} {
  global corners slow_libs fast_libs typical_libs macro_libs
  read_sdc -mode func $::env(SDC)
  set new [expr {[llength [get_modes shift]] == 0}]
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {$new} {
    foreach corner $corners {
      set libs [dict get [list slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
      define_scene ${corner}_shift -mode shift -liberty [concat $libs $macro_libs]
    }
  }
  set_mode func
}
read_modes

# ASAP7 has one set of wire values, so every corner takes the platform's.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
