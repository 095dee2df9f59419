# Timing view of the routed macro at one corner: Liberty and clock arrival

source flow/settings.tcl

# One corner a session, because with several loaded every view takes the slow clock-to-output.
set corner $::env(CORNER)
set corner_libs(SS) $slow_libs
if {![info exists corner_libs($corner)]} {
  error "views: no libraries for corner $corner"
}
foreach lib [concat $corner_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Parasitics of the abstract's session, which flat timing reads too. They come before the constraints, whose
# port budgets take their reference register from the clock arrival on these wires.
read_spef $::env(SPEF)

# The constraints come without set_driving_cell (SDC_NO_DRIVING_CELL), since the model would count the
# clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  error "views: SDC_NO_DRIVING_CELL must be set, or the driver of clk lands in every arc"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The tables of the model run over the clock pin's slew. The clock ports get the slew that the block's own tree
# is built to, at which the clock arrival below is taken, and at which check-views reads the views.
set_input_transition $clock_max_slew [get_ports {clk hclk}]

# Port exceptions
# The model keeps exceptions named -from alone and drops those with -to, so the reset and scan bounds
# would come out half kept. Every port gets its plain timing instead, and the top restates the bounds.
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -to [all_outputs]

# Liberty
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $::env(OUTPUT_LIB)

# Port gates' clock arrival
# A model's reset arc counts from the clock pin of the registers that the reset reaches, where the block's bound on
# the resets ignores clock latency. The top takes this early arrival off the bound that it restates on the pin.
set reset_clocks {rst_n clk hresetn hclk}
set reset_arrival {}
foreach {port clock} $reset_clocks {
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {![get_property $clock_pin is_register_clock]} {
        continue
      }
      with_output_to_variable text {report_arrival -digits 3 $clock_pin}
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
        dict lappend reset_arrival $clock $early
      }
    }
  }
  if {![dict exists $reset_arrival $clock]} {
    error "views: $port reaches no register of $clock"
  }
}

# Clock arrival, which the top balances its own registers against. The mean is that of the port budgets
# (registers alone), the earliest and latest count the SRAM clock pins too.
set handle [open $::env(OUTPUT_CLOCKS) w]
puts $handle "clock\tcorner\tmean_ps\tearliest_ps\tlatest_ps\tsinks\treset_gate_ps"
foreach clock {clk hclk} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $times] == 0} {
    error "views: $clock reaches no register"
  }
  set mean [mean_clock_arrival $clock]
  puts $handle [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%.1f" $clock $corner $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] \
    [tcl::mathfunc::min {*}[dict get $reset_arrival $clock]]]
}
close $handle

report_worst_slack -max
report_worst_slack -min
puts "views: $corner Liberty and clock arrival written"
