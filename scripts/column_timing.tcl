# Timing of the column of copies of the level's top at one corner: flat from the routed netlist and its parasitics, through the
# Liberty model, or the block alone as the reference for both, in function or scan shift mode

source flow/settings.tcl

set corner $::env(CORNER)
set corner_libs(SS) $slow_libs
if {![info exists corner_libs($corner)]} {
  error "column_timing: no libraries for corner $corner"
}
set view $::env(COLUMN_VIEW)
if {$view ni {block flat model}} {
  error "column_timing: view $view is none of block, flat and model"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift} || ($mode eq "shift" && $view eq "model")} {
  error "column_timing: no $view view in $mode mode"
}
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set started [clock seconds]

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Copies are named after the level's top: u_inc_0 to u_inc_7, or u_inc4_0 to u_inc4_7
set copy_prefix u_${top_module}_

proc copy_index {copy} {
  string range $copy [string length $::copy_prefix] end
}

proc note {text} {
  puts "column_timing: $text"
}

# Design
# The flat views link from Liberty alone. With LEF read the design goes into the layout database flat, where
# current_instance cannot enter a copy. Taps and fillers then link as empty boxes.
if {$view eq "model"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $::env(ABSTRACT)
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  read_liberty $::env(LIBERTY)
} else {
  foreach lib [concat $corner_libs($corner) $macro_libs] {
    read_liberty $lib
  }
  read_verilog $::env(BLOCK_NETLIST)
}
if {$view eq "block"} {
  link_design $top_module
  set copies {}
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  set copies {}
  foreach instance [get_cells ${copy_prefix}*] {
    lappend copies [get_full_name $instance]
  }
  set copies [lsort -dictionary $copies]
}
note "$view view at $corner in $mode mode, copies: [expr {[llength $copies] ? $copies : {none, the block alone}}]"

# Parasitics, once for each copy
# With read_spef -path a port net's node stays the copy's pin, and the top port that drives or loads the net is
# not joined to it, which left the west inputs 1 ps optimistic. Each copy's file therefore names its
# port nodes after the copy's top ports (scripts/column_spef.py) and is read at the top. COPY_SPEF_DIR unset
# reads the block's file with -path, as the integration notes first had it.
if {$view eq "block"} {
  read_spef $::env(SPEF)
} elseif {$view eq "flat"} {
  foreach copy $copies {
    if {[info exists ::env(COPY_SPEF_DIR)]} {
      read_spef $::env(COPY_SPEF_DIR)/${top_module}_copy[copy_index $copy].spef
    } else {
      read_spef -path $copy $::env(SPEF)
    }
  }
}

with_output_to_variable annotation {report_parasitic_annotation}
foreach line [split $annotation \n] {
  if {[string match "Found*" $line]} {
    note "parasitics: [string trim $line]"
  }
}

# Block constraints
# The constraints come resolved on the routed netlist. Each command goes to one of three places: clocks and
# derates once for the column, port context once for each copy's ports, inner exceptions into each copy.
set handle [open $::env(BLOCK_SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set commands {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
      lappend commands [string trim $command]
    }
    set command ""
  }
}

# A copy's port is its own top port, and the top has every copy's clock port under one clock.
proc on_copy {command copy} {
  set index [copy_index $copy]
  set command [regsub -all {\[get_ports \{([^\}]*)\}\]} $command "\[get_ports \{copy${index}_\\1\}\]"]
  regsub -all {\[get_pins \{([^\}]*)\}\]} $command "\[get_pins \{$copy/\\1\}\]"
}

proc on_all_copies {command} {
  global copies
  if {![llength $copies]} {
    return $command
  }
  while {[regexp {\[get_ports \{([^\}]*)\}\]} $command whole port]} {
    set names [lmap copy $copies {string cat copy [copy_index $copy] _ $port}]
    set command [string map [list $whole "\[get_ports_all \{$names\}\]"] $command]
  }
  return $command
}

proc get_ports_all {names} {
  get_ports $names
}

# Mean arrival at the registers of each clock, which stands in for the budgets' reference pin where the copies
# are models, and the early arrival at its port gates
set mean_arrival {}
set reset_gate_arrival {}
if {$view eq "model"} {
  set handle [open $::env(CLOCK_FILE)]
  set columns [split [gets $handle] \t]
  while {[gets $handle line] >= 0} {
    foreach name $columns value [split $line \t] {
      set field($name) $value
    }
    if {$field(corner) ne $corner} {
      error "column_timing: $::env(CLOCK_FILE) is for $field(corner), not $corner"
    }
    if {![info exists field(reset_gate_ps)]} {
      error "column_timing: $::env(CLOCK_FILE) gives no arrival at the port gates"
    }
    dict set mean_arrival $field(clock) $field(mean_ps)
    dict set reset_gate_arrival $field(clock) $field(reset_gate_ps)
  }
  close $handle
}

proc port_delay_for_model {command} {
  global mean_arrival
  if {![regexp {^(set_(?:input|output)_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} $command \
          -> name value head tail]} {
    return $command
  }
  if {![regexp {\-clock \[get_clocks \{(\w+)\}\]} $head -> clock] || ![dict exists $mean_arrival $clock]} {
    error "column_timing: no mean arrival for the port delay: $command"
  }
  # An input arrives the delay after the mean arrival, and an output is needed the delay before it.
  set shift [expr {$name eq "set_input_delay" ? [dict get $mean_arrival $clock] : -[dict get $mean_arrival $clock]}]
  format "%s %.3f %s%s" $name [expr {$value + $shift}] $head $tail
}

# An exception names cells inside the copy and ports of the block. The cells are found from inside the copy,
# with current_instance. get_ports finds only top ports, whatever the current instance, so the ports become the
# copy's own top ports first.
namespace eval ::exception_words {
  proc set_max_delay {args} {
    list set_max_delay {*}$args
  }
  proc set_false_path {args} {
    list set_false_path {*}$args
  }
  proc set_disable_timing {args} {
    list set_disable_timing {*}$args
  }
}
set exception_log [open $output_dir/exceptions.txt w]
set exception_failures 0
proc apply_exception {command copy} {
  global exception_log exception_failures view
  set index [expr {$copy eq "" ? "" : [copy_index $copy]}]
  if {$copy ne ""} {
    set command [regsub -all {\[get_ports \{([^\}]*)\}\]} $command "\[get_ports \{copy${index}_\\1\}\]"]
    current_instance $copy
  }
  set words [namespace eval ::exception_words $command]
  current_instance
  set lists {}
  set option ""
  foreach word [lrange $words 1 end] {
    if {$option ne ""} {
      dict lappend lists $option {*}[concat {*}$word]
      set option ""
    } elseif {$word in {-from -to -through}} {
      set option $word
    }
  }
  # A disabled pin is searched through, and matches when no path is left through it.
  if {[lindex $words 0] eq "set_disable_timing"} {
    dict lappend lists -through {*}[concat {*}[lindex $words end]]
  }
  # The resolved constraints name each object exactly, so every name must find one. A pattern must find the
  # same number in every copy.
  set counts {}
  set empty 0
  set found 0
  dict for {option objects} $lists {
    lappend counts "$option [llength $objects]"
    incr found [llength $objects]
    if {![llength $objects]} {
      set empty 1
    }
  }
  set names [regexp -all -inline {\[get_(?:cells|ports|pins|clocks) \{?[^\]\}]*\}?\]} $command]
  if {[string first * $command] < 0} {
    if {$found != [llength $names]} {
      set empty 1
    }
  } elseif {$found % [llength $::copies]} {
    set empty 1
  }
  {*}$words
  set kind [lindex $words 0]
  set side [expr {$kind eq "set_max_delay" ? "max" : "min"}]
  set search {}
  dict for {option objects} $lists {
    lappend search $option $objects
  }
  set timed 0
  set governed 0
  set worst ""
  if {!$empty} {
    foreach path_end [find_timing_paths {*}$search -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      incr timed
      if {$kind eq "set_max_delay" && [$path_end is_path_delay]} {
        incr governed
        set slack [ps [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  # A matched bound times every endpoint it reaches by itself; a matched hold exception leaves none on the hold side.
  if {$kind eq "set_max_delay"} {
    set matched [expr {!$empty && $timed > 0 && $governed == $timed}]
  } else {
    set matched [expr {!$empty && $timed == 0}]
  }
  if {!$matched} {
    incr exception_failures
  }
  set place [expr {$copy eq "" ? "top" : $copy}]
  set shown [regsub -all {\s+} [string range $command 0 100] " "]
  puts $exception_log [format "%s\t%s\t%s\t%s\t%s\t%s\t%s" $place [expr {$matched ? "matched" : "UNMATCHED"}] \
                         [join $counts ", "] $timed $governed [expr {$worst eq "" ? "-" : [format %.2f $worst]}] $shown]
}

set top_commands {}
set copy_commands {}
set exceptions {}
foreach command $commands {
  set name [lindex [regexp -inline {^\S+} $command] 0]
  switch -- $name {
    current_design {}
    create_clock - set_clock_uncertainty - set_propagated_clock - set_timing_derate {
      lappend top_commands $command
    }
    set_input_delay - set_output_delay - set_load - set_driving_cell - set_case_analysis {
      lappend copy_commands $command
    }
    set_max_delay - set_false_path - set_disable_timing {
      lappend exceptions $command
    }
    default {
      error "column_timing: no place for $name in $::env(BLOCK_SDC)"
    }
  }
}

foreach command $top_commands {
  eval [on_all_copies $command]
}
if {$view eq "block"} {
  foreach command $copy_commands {
    eval $command
  }
} else {
  # The column ties the inputs that the block never reads and gives them no port, so their context goes.
  set tied {}
  foreach copy $copies {
    foreach command $copy_commands {
      if {$view eq "model"} {
        set command [port_delay_for_model $command]
      }
      set command [on_copy $command $copy]
      if {[regexp {\[get_ports \{([^\}]*)\}\]} $command -> port] && ![llength [get_ports -quiet $port]]} {
        dict set tied $port 1
        continue
      }
      eval $command
    }
  }
  note "port context left out for [dict size $tied] tied inputs: [lsort -dictionary [dict keys $tied]]"
}

puts $exception_log "where\tresult\tobjects\tendpoints\tby_bound\tworst_ps\tcommand"
if {$view eq "block"} {
  foreach command $exceptions {
    apply_exception $command ""
  }
} elseif {$view eq "flat"} {
  foreach copy $copies {
    foreach command $exceptions {
      apply_exception $command $copy
    }
  }
} else {
  # The model holds the plain timing of every port, and the integration notes restate the port exceptions on
  # each copy's pins. A reset's bound loses the early clock arrival at its port gates, from which the model's
  # arc counts.
  set core_reset_bound [format %.1f [expr {889 - [dict get $reset_gate_arrival clk]}]]
  set fabric_reset_bound [format %.1f [expr {889 - [dict get $reset_gate_arrival hclk]}]]
  foreach command [list \
    "set_max_delay $core_reset_bound -ignore_clock_latency -to \[get_pins COPY*/rst_n\]" \
    {set_false_path -hold -to [get_pins COPY*/rst_n]} \
    "set_max_delay $fabric_reset_bound -ignore_clock_latency -to \[get_pins COPY*/hresetn\]" \
    {set_false_path -hold -to [get_pins COPY*/hresetn]} \
    {set_max_delay 889 -ignore_clock_latency -to [get_pins COPY*/scan_in*]} \
    {set_false_path -hold -to [get_pins COPY*/scan_in*]} \
    {set_max_delay 889 -ignore_clock_latency -through [get_pins COPY*/scan_out*]} \
    {set_false_path -hold -through [get_pins COPY*/scan_out*]}] {
    apply_exception [string map [list COPY $copy_prefix] $command] ""
  }
}
close $exception_log
note "exceptions: $exception_failures unmatched, see $output_dir/exceptions.txt"

# Constraint check, every check of it
check_setup -verbose > $output_dir/check_setup.txt
set handle [open $output_dir/check_setup.txt]
set setup_report [string trim [read $handle]]
close $handle
note "check_setup: [expr {$setup_report eq "" ? "no warning" : "[llength [split $setup_report \n]] lines"}]"

# Worst setup and hold of each copy, bucketed by the endpoint's copy
proc copy_of {pin_name} {
  if {[regexp "^(${::copy_prefix}\\d+)/" $pin_name -> copy]} {
    return $copy
  }
  if {[regexp {^copy(\d+)_} $pin_name -> index]} {
    return $::copy_prefix$index
  }
  return block
}
set handle [open $output_dir/slack.tsv w]
puts $handle "copy\tcheck\tslack_ps\tendpoint\tstartpoint"
foreach side {max min} check {setup hold} {
  array unset worst
  foreach path_end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 4000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path_end pin]]
    set copy [copy_of $endpoint]
    set slack [ps [$path_end slack]]
    if {![info exists worst($copy)] || $slack < [lindex $worst($copy) 0]} {
      set start -
      catch {set start [get_full_name [lindex [[$path_end path] pins] end]]}
      set worst($copy) [list $slack $endpoint $start]
    }
  }
  set expected [expr {[llength $copies] ? $copies : {block}}]
  foreach copy $expected {
    if {![info exists worst($copy)]} {
      error "column_timing: no $check path found in $copy"
    }
    lassign $worst($copy) slack endpoint start
    puts $handle [format "%s\t%s\t%.2f\t%s\t%s" $copy $check $slack $endpoint $start]
    note [format "%s worst %s %.2f ps at %s" $copy $check $slack $endpoint]
  }
}
close $handle

# Reset bounds of each copy: flat from the copy's reset ports, through the models to their pins
if {$mode eq "func"} {
  set handle [open $output_dir/resets.tsv w]
  puts $handle "copy\tport\tslack_ps\tendpoint"
  foreach copy [expr {[llength $copies] ? $copies : {block}}] {
    foreach port {rst_n hresetn} {
      switch -- $view {
        block {set search [list -from [get_ports $port]]}
        flat {set search [list -from [get_ports copy[copy_index $copy]_$port]]}
        model {set search [list -to [get_pins $copy/$port]]}
      }
      set path_ends [find_timing_paths {*}$search -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {![llength $path_ends] || ![[lindex $path_ends 0] is_path_delay]} {
        error "column_timing: no bound on $port of $copy"
      }
      set path_end [lindex $path_ends 0]
      set slack [ps [$path_end slack]]
      puts $handle [format "%s\t%s\t%.2f\t%s" $copy $port $slack [get_full_name [$path_end pin]]]
      note [format "%s reset %s %.2f ps" $copy $port $slack]
    }
  }
  close $handle
}

# Port arcs of every copy, as the view check times them: the constraints' driver on every data input, no port
# exception, and each clock in turn with every port delay at zero. The clock ports keep the constraints' driver
# too, where the view check gives them 50 ps, since a driving cell outranks an input transition here.
if {$view ne "block" && [info exists ::env(PORT_ARCS)] && $::env(PORT_ARCS)} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {![regexp {^copy\d+_(clk|hclk|scan_en|test_mode)$} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set outputs [all_outputs]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -to [all_outputs]
  foreach copy $copies {
    foreach pin {rst_n hresetn scan_in* scan_out*} {
      foreach direction {-to -through} {
        unset_path_exceptions $direction [get_pins -quiet $copy/$pin]
      }
    }
  }
  foreach clock {clk hclk} {
    unset_input_delay -clock $clock $data_inputs
    unset_output_delay -clock $clock $outputs
  }

  set handle [open $output_dir/port_arcs.tsv w]
  puts $handle "copy\tarc\tport\tclock\tvalue_ps"
  foreach clock {clk hclk} {
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $data_inputs {
      set name [get_full_name $port]
      foreach side {max min} check {setup hold} {
        set least ""
        foreach path_end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side \
                            -group_path_count 100 -endpoint_path_count 1] {
          if {[$path_end is_output_delay]} {
            continue
          }
          set slack [ps [$path_end slack]]
          if {$least eq "" || $slack < $least} {
            set least $slack
          }
        }
        if {$least ne ""} {
          puts $handle [format "%s\t%s\t%s\t%s\t%.2f" [copy_of $name] $check $name $clock $least]
        }
      }
    }
    foreach side {max min} arc {clock_to_output_late clock_to_output_early} {
      array unset arrival
      foreach path_end [find_timing_paths -to $outputs -path_delay $side -group_path_count 100000 \
                          -endpoint_path_count 8] {
        if {[lindex [[$path_end path] tag] 3] ne $clock} {
          continue
        }
        set name [get_full_name [$path_end pin]]
        set value [ps [$path_end data_arrival_time]]
        if {![info exists arrival($name)] || ($side eq "max" && $value > $arrival($name)) ||
            ($side eq "min" && $value < $arrival($name))} {
          set arrival($name) $value
        }
      }
      foreach name [lsort -dictionary [array names arrival]] {
        puts $handle [format "%s\t%s\t%s\t%s\t%.2f" [copy_of $name] $arc $name $clock $arrival($name)]
      }
    }
    unset_input_delay -clock $clock $data_inputs
    unset_output_delay -clock $clock $outputs
  }
  close $handle
}

note "done in [expr {[clock seconds] - $started}] s"
