# Scan chains by location after global placement
#
# The scan flops are ordered along vertical stripes, up one stripe and down the
# next, so each chain runs from the south edge and back. The hclk flops go in
# as one block where their centre falls, which leaves at most two domain
# changes, each behind a lockup latch. Each chain starts and ends on the flops
# nearest its scan_in and scan_out pins, which move to the pins, and the rest of
# the order is cut between them, so lengths still differ by at most one.

source flow/read_design.tcl
source flow/port_registers.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Scan flops with their domain and place
set stripes [expr {2 * $scan_chains}]
set stripe_width [expr {$core_width * $dbu / $stripes}]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port reaches [$inst getName]"
  }
  set domain $root[string range $master 0 3]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set stripe [expr {min($stripes - 1, int(($x - $core_margin * $dbu) / $stripe_width))}]
  set height [expr {$stripe % 2 == 0 ? $y : -$y}]
  lappend flops [list $inst $domain $stripe $height]
}
set count [llength $flops]
if {$count < 3 * $scan_chains} {
  error "scan_stitch: only $count scan flops"
}

# The main domain in serpentine order, the others spliced in as blocks
set by_domain [dict create]
foreach flop $flops {
  dict lappend by_domain [lindex $flop 1] $flop
}
set main_domain ""
foreach domain [dict keys $by_domain] {
  if {$main_domain eq "" || [llength [dict get $by_domain $domain]] > [llength [dict get $by_domain $main_domain]]} {
    set main_domain $domain
  }
}
set order [lsort -index 3 -integer [dict get $by_domain $main_domain]]
set order [lsort -index 2 -integer $order]

# Clock groups
# A hop between flops under different clock gates, or between a gated and an ungated flop, times two branches that
# part near the tree's root, so it needs hold buffers. In inc4, 4,603 of the 5,014 scan inputs that the tree stage
# buffered sat on such hops. Where the level sets scan_by_clock_group, the flops of each clock net follow one
# another in the serpentine order, and the groups come in the order in which the serpentine first meets them.
if {$scan_by_clock_group} {
  set first [dict create]
  set index 0
  foreach flop $order {
    set group [[[[lindex $flop 0] findITerm CLK] getNet] getName]
    if {![dict exists $first $group]} {
      dict set first $group $index
    }
    incr index
  }
  set order [lsort -index 4 -integer [lmap flop $order {
    list {*}$flop [dict get $first [[[[lindex $flop 0] findITerm CLK] getNet] getName]]
  }]]
  puts "scan_stitch: [dict size $first] clock groups kept together"
}
foreach domain [dict keys $by_domain] {
  if {$domain eq $main_domain} {
    continue
  }
  set block_flops [lsort -index 3 -integer [dict get $by_domain $domain]]
  set block_flops [lsort -index 2 -integer $block_flops]
  set middle [lindex $block_flops [expr {[llength $block_flops] / 2}]]
  set at 0
  foreach flop $order {
    if {[lindex $flop 2] > [lindex $middle 2] || ([lindex $flop 2] == [lindex $middle 2] && [lindex $flop 3] >= [lindex $middle 3])} {
      break
    }
    incr at
  }
  set order [linsert $order $at {*}$block_flops]
}

# Chain ends at the scan pins
# Ends come from the main domain, so they add no lockup latch, and never from the registers of another port.
# A tail must not be the first stage of a synchronizer, which takes its D from a register of the other clock
# through buffers alone, because the scan output would then time a crossing.
proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_crossing_capture {inst} {
  set data [$inst findITerm D]
  if {[$data getNet] eq "NULL"} {
    return 0
  }
  lassign [source_through_buffers [$data getNet]] kind source
  if {$kind ne "pin" || [inst_kind [$source getInst]] ne "register"} {
    return 0
  }
  expr {[clock_root [[$source getInst] findITerm CLK]] ne [clock_root [$inst findITerm CLK]]}
}

set held [dict create]
foreach entry [port_registers] {
  foreach inst [lrange $entry 1 end] {
    dict set held $inst 1
  }
}

proc take_nearest {name tail} {
  global order main_domain held
  lassign [pin_centre $name] pin_x pin_y
  set best -1
  set best_distance 0
  set index 0
  foreach flop $order {
    set box [[lindex $flop 0] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {($best < 0 || $distance < $best_distance) && [lindex $flop 1] eq $main_domain
        && ![dict exists $held [lindex $flop 0]] && !($tail && [is_crossing_capture [lindex $flop 0]])} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "scan_stitch: no flop of $main_domain for $name"
  }
  set flop [lindex $order $best]
  set order [lreplace $order $best $best]
  return $flop
}

set heads {}
set tails {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [take_nearest "scan_in\[$chain\]" 0]
  lappend tails [take_nearest "scan_out\[$chain\]" 1]
  lappend ends [list "scan_in\[$chain\]" [lindex $heads end 0]] [list "scan_out\[$chain\]" [lindex $tails end 0]]
}

# The nearest flop can still stand some way off where the placer left the corner to other logic, so the ends
# move to the sites at their pins, and detailed placement legalizes around them.
foreach inst [place_at_pins $ends] {
  $inst setPlacementStatus PLACED
}

# Cut into chains and wire them
set lockup_master [$db findMaster $lockup_master]
set base [expr {$count / $scan_chains}]
set longer [expr {$count % $scan_chains}]
set start 0
set lockups 0
set report [open $::env(CHAINS) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  set middle [lrange $order $start [expr {$start + $length - 3}]]
  set members [list [lindex $heads $chain] {*}$middle [lindex $tails $chain]]
  set start [expr {$start + $length - 2}]

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $source
  }
  set previous ""
  set names {}
  foreach flop $members {
    lassign $flop inst domain
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      # A latch clocked by the launching flop holds its bit past the other clock's edge
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set latch_out [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_out
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      set source $latch_out
      lappend names [$latch getName]
      incr lockups
    }
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set source [$output getNet]
    set previous $flop
    lappend names [$inst getName]
  }

  # The scan output leaves its tie cell for the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $source
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
  puts $report "chain $chain length $length: $names"
}
close $report

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

puts "scan_stitch: $count flops in $scan_chains chains of $base or [expr {$base + 1}], $lockups lockup latches"
write_def $::env(OUTPUT_DEF)
