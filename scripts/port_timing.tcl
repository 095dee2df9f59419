# Port timing of the level's top at one corner, flat from the routed netlist and its parasitics, or through its Liberty view
# in a context netlist that holds the block as one cell. The same figures come out of both, so that
# scripts/compare_views.py can set each arc of the view against flat timing.

source flow/settings.tcl

set corner $::env(CORNER)
set corner_libs(SS) $slow_libs
if {![info exists corner_libs($corner)]} {
  error "port_timing: no libraries for corner $corner"
}
set flat [expr {$::env(PORT_VIEW) eq "flat"}]

# Context
# Both readings take the block's own constraints without their driving cell, and then put the constraints'
# driver on every data input. The clock ports get the transition that the views were written at instead, so
# that the clock tree and pulse width figures of a view are read at the slew that flat timing sees.
set ::env(SDC_NO_DRIVING_CELL) 1
set port_driver BUFx4_ASAP7_75t_R
set clocks {clk hclk}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$flat} {
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib [concat $corner_libs($corner) $macro_libs] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $top_module
  read_sdc constraints/func.sdc
  read_spef $::env(SPEF)
} else {
  read_lef $::env(ABSTRACT)
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  read_liberty $::env(LIBERTY)
  read_verilog $::env(CONTEXT)
  link_design ${top_module}_context
  # The context has no instances of the block's own, so the constraints' exceptions on them find nothing.
  read_sdc constraints/func.sdc
}
set_propagated_clock [all_clocks]

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
set_driving_cell -lib_cell $port_driver -pin Y $data_inputs
set_input_transition $clock_max_slew [get_ports $clocks]

# The views hold the plain timing of every port, so the port exceptions go here as well.
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -to [all_outputs]

set output [open $::env(OUTPUT) w]
puts $output "arc\tpin\trelated\tedge\tvalue_ps"

proc record {arc pin related edge value} {
  puts $::output [format "%s\t%s\t%s\t%s\t%.2f" $arc $pin $related $edge $value]
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Keeps the larger (late) or smaller (early) value for a key.
proc keep {table_name key value side} {
  upvar $table_name table
  if {![info exists table($key)] ||
      ($side eq "late" && $value > $table($key)) || ($side eq "early" && $value < $table($key))} {
    set table($key) $value
  }
}

proc edge_name {transition} {
  expr {$transition eq "^" ? "rise" : "fall"}
}

# Inputs, each clock in turn with every port delay at zero against it: setup and hold slack at the
# registers of that clock. Inputs that reach an output without a register are noted, and timed below.
set through {}
foreach clock $clocks {
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock $outputs
  array unset worst
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach delay {max min} check {setup hold} {
        foreach path_end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay \
                            -group_path_count 100000 -endpoint_path_count 1] {
          if {[$path_end is_output_delay]} {
            dict set through $name [get_full_name [$path_end pin]] 1
          } else {
            keep worst [list $check $name $clock $edge] [ps [$path_end slack]] early
          }
        }
      }
    }
  }
  foreach key [lsort [array names worst]] {
    record {*}$key $worst($key)
  }
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock $outputs
}

# Paths from an input straight to an output, each pair of edges on its own, since a path search keeps one
# edge an endpoint. The arrival counts from the input's edge.
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk $outputs
array unset worst
dict for {name ends} $through {
  foreach end [dict keys $ends] {
    foreach edge {rise fall} {
      foreach out_edge {rise fall} {
        foreach delay {max min} side {late early} {
          foreach path_end [find_timing_paths -${edge}_from [get_ports $name] -${out_edge}_to [get_ports $end] \
                              -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            keep worst [list combinational_$side $end $name $out_edge] [ps [$path_end data_arrival_time]] $side
          }
        }
      }
    }
  }
}
foreach key [lsort [array names worst]] {
  record {*}$key $worst($key)
}
unset_input_delay -clock clk $data_inputs
unset_output_delay -clock clk $outputs

# Outputs: arrival from the registers of each clock, against an output delay on the same clock, so the
# launch edge is at zero
foreach clock $clocks {
  set_output_delay 0 -clock $clock $outputs
  array unset worst
  foreach edge {rise fall} {
    foreach delay {max min} side {late early} {
      foreach path_end [find_timing_paths -${edge}_to $outputs -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 8] {
        if {[lindex [[$path_end path] tag] 3] eq $clock} {
          set key [list clock_to_output_$side [get_full_name [$path_end pin]] $clock $edge]
          keep worst $key [ps [$path_end data_arrival_time]] $side
        }
      }
    }
  }
  foreach key [lsort [array names worst]] {
    record {*}$key $worst($key)
  }
  unset_output_delay -clock $clock $outputs
}

# Clock pins
# With no port delay left, only paths inside the block are timed. The view's minimum period is the clock's
# period less the worst slack of its full-cycle paths from and to its own registers. Crossings, which the
# constraints bound by set_max_delay, and the half-cycle paths into the lockup latches are left out, as the
# view leaves them out.
foreach clock $clocks {
  set slack ""
  foreach path_end [find_timing_paths -from [get_clocks $clock] -to [get_clocks $clock] -path_delay max \
                      -group_path_count 1000 -endpoint_path_count 1] {
    if {[$path_end is_path_delay] || [$path_end is_output_delay] || [$path_end is_latch_check]} {
      continue
    }
    if {$slack eq "" || [ps [$path_end slack]] < $slack} {
      set slack [ps [$path_end slack]]
    }
  }
  if {$flat && $slack ne ""} {
    record minimum_period $clock $clock rise $slack
  }
}

# Pulse width slack, the worst of each clock's sinks. A view's pulse width tables leave out the removal of
# clock reconvergence pessimism (its figures equal flat timing's with that removal turned off), so flat timing
# gives both: pulse_width without the removal, which the view must match, and pulse_width_crpr with it, which
# shows how much the view gives away.
# Every pin that a clock reaches counts, clock gates as well as registers, since the view's pulse width holds
# them all.
set sinks {}
foreach clock $clocks {
  foreach pin [get_fanout -from [get_ports $clock] -trace_arcs all] {
    dict set sinks [get_full_name $pin] $clock
  }
}
proc pulse_widths {arc} {
  global flat sinks
  with_output_to_variable widths {report_check_types -min_pulse_width -max_count 1000000 -digits 3}
  array unset worst
  foreach line [split $widths \n] {
    if {![regexp {^(\S+) \((high|low)\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin level slack]} {
      continue
    }
    set edge [expr {$level eq "high" ? "rise" : "fall"}]
    if {$flat} {
      if {![dict exists $sinks $pin]} {
        continue
      }
      set clock [dict get $sinks $pin]
    } else {
      set clock [lindex [split $pin /] end]
    }
    keep worst [list $arc $clock $clock $edge] $slack early
  }
  foreach key [lsort [array names worst]] {
    record {*}$key $worst($key)
  }
}
if {$flat} {
  pulse_widths pulse_width_crpr
  sta::set_crpr_enabled 0
  pulse_widths pulse_width
  sta::set_crpr_enabled 1
} else {
  pulse_widths pulse_width
}
if {!$flat} {
  with_output_to_variable periods {report_check_types -min_period -max_count 100 -digits 3}
  foreach line [split $periods \n] {
    if {[regexp "^u_$top_module/(\\S+)\\s+\\S+\\s+\\S+\\s+(-?\[0-9.\]+)" $line -> clock slack]} {
      record minimum_period $clock $clock rise $slack
    }
  }
}

# Clock insertion, flat alone: earliest and latest arrival at any register or SRAM clock pin, counted from
# the clock port, with the port's slew that the view's tables are read at. A view's clock tree paths are
# nominal delays, which the top derates like any other, so they are measured here without the derates.
if {$flat} {
  unset_timing_derate
  foreach clock $clocks {
    set port [sta::get_port_pin_error port [get_ports $clock]]
    set port_vertex [lindex [$port vertices] 0]
    foreach edge {rise fall} {
      record clock_port_slew $clock $clock $edge [get_property [get_ports $clock] slew_max_$edge]
      set port_early [ps [[sta::vertex_worst_arrival_path_rf $port_vertex $edge min] arrival]]
      set port_late [ps [[sta::vertex_worst_arrival_path_rf $port_vertex $edge max] arrival]]
      set earliest ""
      set latest ""
      foreach pin [all_registers -clock $clock -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set early [ps [[sta::vertex_worst_arrival_path_rf $vertex $edge min] arrival]]
        set late [ps [[sta::vertex_worst_arrival_path_rf $vertex $edge max] arrival]]
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
          set latest $late
        }
      }
      record clock_tree_min $clock $clock $edge [expr {$earliest - $port_early}]
      record clock_tree_max $clock $clock $edge [expr {$latest - $port_late}]
    }
  }
}

close $output
puts "port_timing: $::env(PORT_VIEW) view at $corner written to $::env(OUTPUT)"
