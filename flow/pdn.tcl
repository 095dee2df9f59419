# Supply grid: M1 and M2 rails, M9 and M8 straps, and the macros' M4 pins from M8

source flow/read_design.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Nothing is drawn on M3 to M7, which carry the buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch $supply_cut_pitch

# SRAM supply pins on M4, reached from M8 straps over each macro
define_pdn_grid -macro -name sram -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M8 -width $strap_width -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid sram -layers {M4 M8} -max_columns $stack_columns -cut_pitch $supply_cut_pitch
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $supply_cut_pitch

pdngen

# Where a rail stack lands under an SRAM grid's M8 strap, its V8 cuts stand beside the strap's own via array and
# break cut spacing. The array already joins the strap to M9 there, so those stack vias are removed.
set block [ord::get_db_block]
set removed 0
foreach net {VDD VSS} {
  set straps {}
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [string match via8_9_* [$via getName]]} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M8" && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach via $vias {
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {[$via xMin] >= $x0 && [$via xMax] <= $x1 && [$via yMin] >= $y0 && [$via yMax] <= $y1 &&
          [$via yMax] - [$via yMin] < $y1 - $y0} {
        odb::dbSBox_destroy $via
        incr removed
        break
      }
    }
  }
}
puts "pdn: removed $removed rail stack vias under SRAM straps"

check_power_grid -net VDD
check_power_grid -net VSS
write_def $::env(OUTPUT_DEF)
