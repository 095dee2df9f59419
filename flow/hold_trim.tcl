# Surplus hold buffers on slow paths
#
# Hold repair before routing pads paths on estimated wires. Routed and extracted, some of them hold with far more
# than the margin, and on a path that is also among the slowest at SS the surplus costs setup (the west inputs of
# b3b5c8a carried two hold buffers and 36 ps of hold slack at FF). We remove such buffers one at a time, slowest
# path first, where hold without the buffer keeps the margin in both modes, and bring timing up to date after each,
# so the second buffer of a chain is judged on what the first one's removal left.

# Fast-corner delay of a buffer on its earliest path, and the hold and setup slack through it, worst of both modes
proc hold_buffer_figures {inst} {
  set name [$inst getName]
  set in_pin [get_pins $name/A]
  set out_pin [get_pins $name/Y]
  set hold {}
  set setup {}
  set delay {}
  foreach mode {func shift} {
    set_mode $mode
    lappend hold [get_property $out_pin slack_min]
    lappend setup [get_property $out_pin slack_max]
    foreach edge {rise fall} {
      set from [get_property $in_pin arrival_min_$edge]
      set to [get_property $out_pin arrival_min_$edge]
      if {[string is double -strict $from] && [string is double -strict $to]} {
        lappend delay [expr {$to - $from}]
      }
    }
  }
  set_mode func
  foreach value [concat $hold $setup] {
    if {![string is double -strict $value]} {
      return {}
    }
  }
  if {[llength $delay] == 0} {
    return {}
  }
  list [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::max {*}$delay]
}

# Returns the names of the nets that lost a buffer, so that the caller routes them again.
proc trim_hold_buffers {setup_target hold_keep {dry_run 0}} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match HB* $master] || ![string match hold* [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set figures [hold_buffer_figures $inst]
    if {$figures eq ""} {
      continue
    }
    lassign $figures hold setup delay
    if {$setup < $setup_target} {
      lappend candidates [list $inst $setup]
    }
  }
  set candidates [lsort -real -index 1 $candidates]
  puts "hold_trim: [llength $candidates] hold buffers on paths under $setup_target ps of setup slack"

  set nets {}
  set removed 0
  set kept 0
  foreach entry $candidates {
    set inst [lindex $entry 0]
    set figures [hold_buffer_figures $inst]
    if {$figures eq ""} {
      continue
    }
    lassign $figures hold setup delay
    if {$setup >= $setup_target || $hold - $delay < $hold_keep} {
      continue
    }
    set net_names [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
    puts [format "hold_trim: %s (%s), setup %.1f ps, hold %.1f ps, fast delay %.1f ps" \
      [$inst getName] [[$inst getMaster] getName] $setup $hold $delay]
    if {$dry_run} {
      continue
    }
    set name [$inst getName]
    remove_buffers [get_cells $name]
    # The resizer keeps a buffer that it may not take out (one whose nets are held, for instance); it stays.
    if {[$block findInst $name] ne "NULL"} {
      puts "hold_trim: $name kept by the resizer"
      incr kept
      continue
    }
    # The buffer's input net normally survives and takes the loads; either way, the one that is left is routed again.
    foreach net_name $net_names {
      if {[$block findNet $net_name] ne "NULL"} {
        lappend nets $net_name
      }
    }
    incr removed
  }
  puts "hold_trim: $removed hold buffers removed, $kept kept by the resizer"

  # A later removal can merge a listed net into its neighbour, which is then listed as well
  lsort -unique [lmap net_name $nets {expr {[$block findNet $net_name] ne "NULL" ? $net_name : [continue]}}]
}
