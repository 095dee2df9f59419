# CI checks of the placed design: constraints, macros and supplies

source flow/read_design.tcl

set block [ord::get_db_block]
set failures {}

# Every endpoint constrained, every register clocked, no loop
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $::env(REPORTS)/ci_check_setup.rpt
set handle [open $::env(REPORTS)/ci_check_setup.rpt]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  lappend failures "constraints: [join [lrange [split $findings \n] 0 5] {, }]"
}

# Macros: placed, fixed, MX or R180, inside the core, apart from each other
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {MX R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set expected [llength [concat {*}[lmap column $macro_band {lrange $column 1 end}]]]
if {[llength $boxes] != 2 * $expected} {
  lappend failures "[expr {[llength $boxes] / 2}] macros, not $expected"
}

# Supplies: every supply pin on its net, and both grids in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_pins
      }
    }
  }
}
if {$open_pins > 0} {
  lappend failures "$open_pins supply pins are not on their supply"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

foreach failure $failures {
  puts "ci_checks: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "ci_checks: [llength $failures] failures"
}
puts "ci_checks: constraints, macros, supplies and placement pass"
