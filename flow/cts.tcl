# Clock trees, the SRAM clock lead, then setup and hold repair at both corners on propagated clocks

source flow/read_corners.tcl
source flow/clock_figures.tcl
source flow/stage_report.tcl
source flow/port_buffers.tcl
source flow/port_registers.tcl

# Port buffers
buffer_bare_ports $port_buffer_cell
hold_port_buffers
hold_port_registers
hold_test_port_trees
detailed_placement

# Trees
# The SRAM clock pins stay on clk, so they become sinks of the register tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# SRAM clock lead
# An SRAM whose buffer also drives flops is left as it is and named, because a change there would move the
# flops too. The buffers are held, so that later repairs keep the lead.
estimate_parasitics -placement
set db [ord::get_db]
foreach sram [sram_instances] {
  set driver [sram_clock_driver $sram]
  set flops_at [channel_arrival $sram clk $sram_clock_lead_corner]
  set lead [sram_lead $sram clk $sram_clock_lead_corner $flops_at]
  if {$driver eq "NULL"} {
    puts [format "sram_lead: %s leads by %.1f ps and shares its clock buffer, left as it is" [$sram getName] $lead]
    continue
  }
  set best [[$driver getMaster] getName]
  set best_gap [expr {abs($lead - $sram_clock_lead)}]
  set first $lead
  foreach cell $sram_clock_cells {
    $driver swapMaster [$db findMaster $cell]
    set trial [sram_lead $sram clk $sram_clock_lead_corner $flops_at]
    if {abs($trial - $sram_clock_lead) < $best_gap} {
      set best $cell
      set best_gap [expr {abs($trial - $sram_clock_lead)}]
      set lead $trial
    }
  }
  $driver swapMaster [$db findMaster $best]

  # Buffer one level up the tree
  # Where the fastest size still leaves the lead short, the buffer may also take its clock from the input of the
  # buffer that drives it, one stage earlier, if the level sets sram_clock_lead_taps.
  set tap ""
  if {$sram_clock_lead_taps && $lead < $sram_clock_lead} {
    set input [$driver findITerm A]
    set own_net [$input getNet]
    set parent [net_driver $own_net]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
      set parent_net [[[$parent getInst] findITerm A] getNet]
      $input disconnect
      $input connect $parent_net
      estimate_parasitics -placement
      set moved 0
      foreach cell $sram_clock_cells {
        $driver swapMaster [$db findMaster $cell]
        set trial [sram_lead $sram clk $sram_clock_lead_corner $flops_at]
        if {abs($trial - $sram_clock_lead) < $best_gap} {
          set best $cell
          set best_gap [expr {abs($trial - $sram_clock_lead)}]
          set lead $trial
          set moved 1
        }
      }
      if {$moved} {
        set tap " from [$parent_net getName]"
      } else {
        $input disconnect
        $input connect $own_net
        estimate_parasitics -placement
      }
      $driver swapMaster [$db findMaster $best]
    }
  }
  puts [format "sram_lead: %s led by %.1f ps, by %.1f ps with %s%s (%s)" [$sram getName] $first $lead $best $tap \
    $sram_clock_lead_corner]
}
hold_sram_clock_buffers

# Constraints again, now with the port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_figures clk {slow fast} $::env(REPORTS)/cts_clock.rpt
report_clock_figures hclk {slow fast} $::env(REPORTS)/cts_hclk.rpt
report_stage cts_tree

# Repair
# The enables of the output unit's clock gates see the tree's load for the first time here, so slew comes first.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $placed_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_figures clk {slow fast} $::env(REPORTS)/cts_clock_repaired.rpt
report_stage cts
report_design_area
release_port_registers
write_def $::env(OUTPUT_DEF)
