# Clock arrival figures: insertion, skew, SRAM lead and port registers

# Mean of the early and late arrival of the rising clock edge at a pin, or "" if the clock does not reach it
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Flops that launch into an SRAM's inputs, through buffers and inverters, by their timing names
proc channel_flops {sram} {
  set flops [dict create]
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 10} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match ICG* $master]} {
        dict set flops [string map {\\ {}} [$inst getName]] 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return [dict keys $flops]
}

# Mean clock arrival of an SRAM's channel flops, and the lead of the SRAM's own clock pin over it
proc channel_arrival {sram clock corner} {
  set times {}
  foreach flop [channel_flops $sram] {
    set time [clock_arrival [get_pins $flop/CLK] $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  mean $times
}

proc sram_lead {sram clock corner {flops_at ""}} {
  if {$flops_at eq ""} {
    set flops_at [channel_arrival $sram $clock $corner]
  }
  set name [string map {\\ {}} [$sram getName]]
  expr {$flops_at - [clock_arrival [get_pins $name/clk] $clock $corner]}
}

# The buffer that drives an SRAM's clock pin alone, or NULL
proc sram_clock_driver {sram} {
  set net [[$sram findITerm clk] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    return NULL
  }
  return [$driver getInst]
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the registers that port paths start or end at
proc port_register_pins {} {
  set found [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set inst [[$path endpoint] instance]
    if {$inst ne "NULL"} {
      dict set found [get_full_name $inst]/CLK 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set inst [[$path startpoint] instance]
    if {$inst ne "NULL"} {
      dict set found [get_full_name $inst]/CLK 1
    }
  }
  return [get_pins -quiet [dict keys $found]]
}

# Arrival spread of a clock at each corner, the port registers' distance from the mean and the SRAMs' lead
# over their channel flops, into a report file and in short on the log
proc report_clock_figures {clock corners file} {
  set handle [open $file w]
  set port_pins [port_register_pins]
  foreach corner $corners {
    set times [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set time [clock_arrival $pin $clock $corner]
      if {$time ne ""} {
        dict set times [get_full_name $pin] $time
      }
    }
    set sorted [lsort -real -stride 2 -index 1 $times]
    set earliest [lindex $sorted 1]
    set latest [lindex $sorted end]
    set average [mean [dict values $times]]
    set summary [format "%s %s: %d sinks, arrival %.1f to %.1f ps, mean %.1f, skew %.1f" $clock $corner \
      [dict size $times] $earliest $latest $average [expr {$latest - $earliest}]]
    puts $handle "$summary\n  earliest [lindex $sorted 0], latest [lindex $sorted end-1]"
    set flop_times [dict values [dict filter $times key */CLK]]
    puts $handle [format "  flops alone: %.1f to %.1f ps, skew %.1f" [tcl::mathfunc::min {*}$flop_times] \
      [tcl::mathfunc::max {*}$flop_times] [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]]
    puts "clock: $summary"

    set port_gap 0.0
    set port_worst ""
    foreach pin $port_pins {
      set name [get_full_name $pin]
      if {[dict exists $times $name] && abs([dict get $times $name] - $average) >= $port_gap} {
        set port_gap [expr {abs([dict get $times $name] - $average)}]
        set port_worst $name
      }
    }
    puts $handle [format "  port registers: at most %.1f ps from the mean (%s)" $port_gap $port_worst]

    if {$clock ne "clk"} {
      continue
    }
    foreach sram [sram_instances] {
      set name [string map {\\ {}} [$sram getName]]
      set flop_times {}
      foreach flop [channel_flops $sram] {
        if {[dict exists $times $flop/CLK]} {
          lappend flop_times [dict get $times $flop/CLK]
        }
      }
      set sram_time [dict get $times $name/clk]
      puts $handle [format "  %s: SRAM at %.1f ps, %d channel flops at %.1f, lead %.1f" \
        $name $sram_time [llength $flop_times] [mean $flop_times] [expr {[mean $flop_times] - $sram_time}]]
    }
  }
  close $handle
}

# Keep the SRAM clock buffers that the tree stage sized out of later repairs
proc hold_sram_clock_buffers {} {
  foreach sram [sram_instances] {
    set driver [sram_clock_driver $sram]
    if {$driver ne "NULL"} {
      set_dont_touch [get_cells [$driver getName]]
    }
  }
}

# Largest rising or falling slew at the register clock pins of a clock, at one corner
proc worst_clock_slew {clock corner} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable text {report_slews -corner $corner -digits 2 $pin}
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
    }
  }
  list $worst $worst_pin
}
