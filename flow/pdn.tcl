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
add_pdn_stripe -grid sram -layer M8 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M8} -max_columns $sram_stack_columns -cut_pitch $supply_cut_pitch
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

# Rail stacks under an M9 strap that crosses a pin keep-out put a wall of M3 to M8 pads beside the pin column,
# and the router left M6 shorts between the pins' own wires there. The whole stacks of such a strap go, over the
# macro's height, and those rails are fed from the next strap. The rails themselves and the SRAM grid's shapes,
# which are over 0.1 um tall, stay. A stack that only touches the macro's height goes too, since the rail between
# two stacked macros would otherwise keep the upper half of its stack with nothing under it.
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($pin_keepout * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    lappend strips [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    lappend strips [list [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]]
  }
}
set cleared 0
foreach net {VDD VSS} {
  set areas {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
          lappend areas [list [$box xMin] $y0 [$box xMax] $y1]
        }
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getDY] > $dbu / 10} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
      } else {
        set bottom [[$box getTechLayer] getName]
      }
      if {$bottom in {M1 M2} && ![$box isVia] || $bottom eq "M1"} {
        continue
      }
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          odb::dbSBox_destroy $box
          incr cleared
          break
        }
      }
    }
  }
}
puts "pdn: removed $cleared rail stack shapes under straps that cross a pin keep-out"

check_power_grid -net VDD
check_power_grid -net VSS
write_def $::env(OUTPUT_DEF)
