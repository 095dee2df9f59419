# Insertion delay and skew of the core clock tree at one corner
#
# To see it fail, give it a copy of the routed DEF in which one leaf clock buffer is swapped for the
# delay cell HB4xp67, with the original's SPEF (the new cell's pins break the extraction). On a full
# leaf its sinks then arrive over 100 ps late at SS, and the skew goes over the limit at every corner.

source scripts/read_corner.tcl

set max_insertion_ps 350.0
set max_skew_ps 80.0

# Sinks: every register and latch clock pin in the clk domain and each SRAM clock pin, once
set block [ord::get_db_block]
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins "[$inst getName]/clk"]
    lappend macro_pins $pin
    dict set sinks [get_full_name $pin] $pin
  }
}

set failures {}
set expected_macros [llength [concat {*}[lmap column $macro_band {lrange $column 1 end}]]]
if {[llength $macro_pins] != $expected_macros} {
  lappend failures "[llength $macro_pins] SRAM clock pins, the band lists $expected_macros macros"
}

# Arrivals of the rising edge, counted from the clk pin. Insertion is judged on the late arrival, and skew
# on the mean of early and late, as the constraints count port budgets from it.
set clock_pin [sta::get_port_pin [get_ports clk]]
set origin [get_property $clock_pin arrival_max_rise]
set report [open $::env(REPORT) w]
puts $report "sink\tearly_ps\tlate_ps"
set latest ""
set first_mean ""
set last_mean ""
set macro_total 0.0
set flop_total 0.0
set count 0
set unclocked 0
dict for {name pin} $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  set early [expr {$early - $origin}]
  set late [expr {$late - $origin}]
  set mean [expr {($early + $late) / 2.0}]
  puts $report "$name\t[format %.1f $early]\t[format %.1f $late]"
  if {$latest eq "" || $late > $latest} {
    set latest $late
    set latest_pin $name
  }
  if {$first_mean eq "" || $mean < $first_mean} {
    set first_mean $mean
    set first_pin $name
  }
  if {$last_mean eq "" || $mean > $last_mean} {
    set last_mean $mean
    set last_pin $name
  }
  if {$pin in $macro_pins} {
    set macro_total [expr {$macro_total + $mean}]
  } else {
    set flop_total [expr {$flop_total + $mean}]
  }
  incr count
}
close $report

if {$unclocked > 0 || $count == 0} {
  lappend failures "$unclocked of [dict size $sinks] sinks have no clk arrival"
} else {
  set skew [expr {$last_mean - $first_mean}]

  # The SRAMs should lead the flops by about 25 ps
  set macro_mean [expr {$macro_total / max(1, [llength $macro_pins])}]
  set flop_mean [expr {$flop_total / max(1, $count - [llength $macro_pins])}]

  puts [format "clock_tree: %s %d sinks, mean arrival %.1f to %.1f ps, latest %.1f ps, skew %.1f ps, SRAM mean %.1f ps, flop mean %.1f ps" \
    $corner $count $first_mean $last_mean $latest $skew $macro_mean $flop_mean]
  puts "clock_tree: $corner earliest $first_pin, latest $last_pin"
  if {$latest > $max_insertion_ps} {
    lappend failures [format "insertion %.1f ps at %s, over %.0f" $latest $latest_pin $max_insertion_ps]
  }
  if {$skew > $max_skew_ps} {
    lappend failures [format "skew %.1f ps from %s to %s, over %.0f" $skew $first_pin $last_pin $max_skew_ps]
  }
}

foreach failure $failures {
  puts "clock_tree: FAIL $corner $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock_tree: PASS $corner insertion at most $max_insertion_ps ps and skew at most $max_skew_ps ps"
