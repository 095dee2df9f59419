# Hold through each hold buffer's place at one corner and mode, on the routed netlist or on its bypassed copy

source flow/settings.tcl
source flow/clock_figures.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set copy $::env(COPY)
set libs [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Clock gates
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave every register behind a
# gate untimed in shift mode. The gates' clock arcs are therefore read without their condition, from copies of
# the register libraries in the work folder.
file mkdir $::env(LIBERTY_DIR)
foreach lib [concat $libs $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set count [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
      puts "hold_buffers: FAIL no clock gate condition found in $lib"
      exit 1
    }
    set lib $::env(LIBERTY_DIR)/[file tail $lib]
    set handle [open $lib.part w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $lib.part $lib
  }
  read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design $top_module
read_spef $::env(SPEF)

# The port budgets take this layout's mean clock arrival, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
suppress_message STA 1010

set report [open $::env(REPORT).part w]
puts $report "# hold_buffers $copy $corner $mode"
puts $report "== summary"
puts $report "worst_hold\t[format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# Buffers
# Each buffer is judged by the worst of the pins that it drives, directly or through more hold buffers. Paths
# to an endpoint are found from it; a path through a gate's input needs a search of its own, which is slow, so
# it runs once for each set of pins.
proc find_pin_or_fail {name} {
  global copy
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "hold_buffers: FAIL no pin $name in the $copy netlist"
    exit 1
  }
  return $pin
}

# Clock arrival at a pin, midway between the early and late rising edge, as the flow measures it
proc rising_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return NULL
  }
  set instance [get_full_name [$pin instance]]
  foreach name {CLK clk} {
    set found [sta::find_pin $instance/$name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

proc worst_path {endpoints through} {
  set worst ""
  foreach name [concat $endpoints $through] {
    set slack [get_property [find_pin_or_fail $name] slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack $name [expr {$name in $endpoints ? "-to" : "-through"}]]
    }
  }
  if {$worst eq ""} {
    return [lrepeat 11 -]
  }
  lassign $worst slack name option
  set path [lindex [find_timing_paths $option [find_pin_or_fail $name] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1] 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set figures {}
  foreach value [list [[$path path] arrival] [$path target_clk_delay] [$path margin]] {
    lappend figures [format %.2f [sta::time_sta_ui $value]]
  }
  set names [list [get_full_name $start] [get_full_name $end] \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]]

  # Clock arrivals at both registers, early and midway at the launch and midway at the capture. These queries may
  # free the path found above, so they come last.
  set clocks {}
  foreach pin [list [clock_pin $start] [clock_pin $end]] {
    if {$pin eq "NULL"} {
      lappend clocks - -
    } else {
      lappend clocks [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [rising_arrival $pin]]
    }
  }
  concat [format %.2f $slack] $names [lrange $clocks 0 1] [lindex $clocks 3] $figures
}

set buffers [open $::env(BUFFERS)]
gets $buffers
set seen [dict create]
puts $report "== paths"
puts $report [join {buffer slack start end launch capture launch_early launch_mean capture_mean arrival capture_late
  hold} "\t"]
while {[gets $buffers line] >= 0} {
  lassign [split $line "\t"] name cell group root endpoints through
  set key "$endpoints $through"
  if {![dict exists $seen $key]} {
    set endpoints [expr {$endpoints eq "-" ? "" : $endpoints}]
    set through [expr {$through eq "-" ? "" : $through}]
    dict set seen $key [worst_path $endpoints $through]
  }
  puts $report [join [concat $name [dict get $seen $key]] "\t"]
}
close $buffers

# SRAM clock lead
# The lead is the mean arrival of the flops that launch into an SRAM less the arrival at its clock pin. The mean
# over every clk register is given too.
if {$mode eq "func" && $copy eq "routed"} {
  puts $report "== lead"
  puts $report "sram\tsram_ps\tflops\tflops_ps\tlead_ps\tsetup_ps"
  foreach sram [sram_instances] {
    set name [$sram getName]
    set times {}
    foreach flop [channel_flops $sram] {
      set time [rising_arrival [find_pin_or_fail $flop/CLK]]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set at [rising_arrival [find_pin_or_fail $name/clk]]
    if {$at eq "" || [llength $times] == 0} {
      puts "hold_buffers: FAIL no clk arrival at $name or its channel flops"
      exit 1
    }
    set setup ""
    foreach iterm [$sram getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        set slack [get_property [find_pin_or_fail $name/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($setup eq "" || $slack < $setup)} {
          set setup $slack
        }
      }
    }
    puts $report [format "%s\t%.2f\t%d\t%.2f\t%.2f\t%.2f" $name $at [llength $times] [mean $times] \
      [expr {[mean $times] - $at}] $setup]
  }
  set times {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set time [rising_arrival $pin]
    if {$time ne "" && ![get_property [$pin instance] is_macro]} {
      lappend times $time
    }
  }
  puts $report [format "all_flops\t-\t%d\t%.2f\t-\t-" [llength $times] [mean $times]]
}

puts $report "== end"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
