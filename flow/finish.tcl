# Fill, the final checks, the DEF and netlist, then timing on extracted wires at every corner

set corners {slow fast typical}
source flow/read_corners.tcl
source flow/clock_figures.tcl
source flow/stage_report.tcl
source flow/extract.tcl

# Fill
# The pin keep-outs go first, so that fill closes the n-well between each channel row's end cap and its cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement $fill_cells
global_connect

# Checks
# Each check that fails is named, and the stage fails once all have run.
set failures {}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
drt::check_drc -output_file $::env(REPORTS)/final_drc.rpt
set markers [count_markers $::env(REPORTS)/final_drc.rpt]
if {$markers > 0} {
  lappend failures "$markers markers of the router's checker"
}
set antennas [check_antennas -report_file $::env(REPORTS)/final_antenna.rpt]
if {$antennas > 0} {
  lappend failures "$antennas antenna violations"
}
set wiring [check_wiring]
if {$wiring > 0} {
  lappend failures "$wiring wiring faults"
}
set block [ord::get_db_block]
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  lappend failures "$open_supply supply pins off their net"
}

# Outputs, before extraction drops the router's patches
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# Timing on extracted wires
extract_for_timing $::env(REPORTS)/final.spef
read_modes
report_clock_figures clk $corners $::env(REPORTS)/final_clock.rpt
report_clock_figures hclk $corners $::env(REPORTS)/final_hclk.rpt
lassign [worst_clock_slew clk typical] slew slew_pin
puts [format "finish: clock pin slew at TT at most %.1f ps (%s)" $slew $slew_pin]
if {$slew > $clock_slew_limit} {
  lappend failures [format "clock pin slew %.1f ps at TT, over %s ps" $slew $clock_slew_limit]
}
report_stage final
report_design_area

foreach failure $failures {
  puts "finish: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "finish: [llength $failures] checks failed"
}
puts "finish: placement, router checks, antennas, wiring, supplies and clock slew pass"
