# The router's last markers, then a timing ECO on the extracted routed design

source flow/read_corners.tcl
source flow/clock_figures.tcl
source flow/stage_report.tcl
source flow/extract.tcl
source flow/port_buffers.tcl
source flow/port_registers.tcl
source flow/hold_trim.tcl
hold_sram_clock_buffers
hold_port_buffers
hold_port_registers
hold_test_port_trees

# Markers that detailed routing left go first, because extraction refuses shorts.
puts "eco: [mend_markers $::env(REPORTS)/eco_route_drc.rpt] markers left after detailed routing"
extract_for_timing $::env(REPORTS)/eco_before.spef

# The port budgets count from the register nearest the mean clock arrival, which the tree stage chose on estimated
# wires. On the routed layout of ef699c8 that register was 11 ps late at the fast corner, which hid as much input
# hold, so the constraints are read again on extracted wires, as sign-off reads them.
read_modes
report_stage eco_before

# Surplus hold buffers on slow paths go, and their nets are routed again before the repair rounds, which extract
# the result and mend any hold that it misses.
suppress_message STA 1556
set trimmed [trim_hold_buffers $trim_setup_target [expr {$routed_hold_margin + $trim_hold_guard}]]
if {[llength $trimmed] > 0} {
  set block [ord::get_db_block]
  foreach name $trimmed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS)/eco_trim_drc.rpt -verbose 0
  extract_for_timing $::env(REPORTS)/eco_trimmed.spef
  report_stage eco_trimmed
}

# Repair rounds, each routed and extracted again; a round that loses is taken back. Hold is mended only where
# it misses the margin, so the ECO touches few nets.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $extraction_rules]

# Wiring faults
# Neither the router's checker nor finish_route counts a ring of wire, and one was left on an M2 net. Every net
# that check_wiring names loses its wire and is routed again. The router can lay the same ring again, as it did on a
# scan enable net of inc, so a second round also reroutes the signal nets of every cell within 2 um of it.
proc wiring_faults {} {
  with_output_to_variable wiring {check_wiring -verbose}
  set faults {}
  foreach line [split $wiring "\n"] {
    if {[regexp {^\w+ (\S+) M\d+ \(([-0-9.]+), ([-0-9.]+)\)} $line -> name x y]} {
      lappend faults [list $name $x $y]
    }
  }
  return $faults
}

proc nets_near {x y radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round(($x - $radius) * $dbu)}]
  set x1 [expr {round(($x + $radius) * $dbu)}]
  set y0 [expr {round(($y - $radius) * $dbu)}]
  set y1 [expr {round(($y + $radius) * $dbu)}]
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

set block [ord::get_db_block]
set rerouted 0
foreach round {1 2} {
  set faults [wiring_faults]
  if {[llength $faults] == 0} {
    break
  }
  set names {}
  foreach fault $faults {
    lassign $fault name x y
    lappend names $name
    if {$round > 1} {
      lappend names {*}[nets_near $x $y 2.0]
    }
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS)/eco_wiring_drc.rpt -verbose 0
  incr rerouted [llength [lsort -unique $names]]
}
set faults [wiring_faults]
puts "eco: $rerouted nets routed again for wiring faults, [llength $faults] faults left"
if {[llength $faults] > 0} {
  error "eco: wiring faults left on [lmap fault $faults {lindex $fault 0}]"
}

# Markers that the repair rounds left
set markers [mend_markers $::env(REPORTS)/eco_drc.rpt]
puts "eco: $markers markers left"
if {$markers > 0} {
  error "eco: $markers markers of the router's checker are left"
}

# The DEF goes out before the last extraction, which drops the router's patches.
release_port_registers
write_def $::env(OUTPUT_DEF)
extract_for_timing $::env(REPORTS)/eco.spef
report_clock_figures clk {slow fast} $::env(REPORTS)/eco_clock.rpt
report_stage eco
