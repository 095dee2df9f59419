# Supply grid: M1 and M2 rails, M9 and M8 straps, and the macros' M4 pins from M8

source flow/read_design.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 strap offset from the core's west edge, taken from the band as the floorplan placed it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set x [[$inst getBBox] xMin]
    if {$band_west eq "" || $x < $band_west} {
      set band_west $x
    }
  }
}
if {$band_west eq ""} {
  error "pdn: no macros, so the straps have no band to follow"
}
set m9_offset [format %.3f [expr {fmod($band_west / double($dbu) - $core_margin + $m9_band_offset, $m9_pitch)}]]
puts "pdn: band west edge at [expr {$band_west / double($dbu)}] um, M9 straps offset $m9_offset um"

# West strip
# With the first VSS strap more than half a pitch in, the grid starts with a VDD strap half a pitch west of it
# where that strap clears the core's edge, so the strip keeps a strap of each net. The grid otherwise starts with
# VSS.
set first_net GROUND
set half_pitch [expr {$m9_pitch / 2.0}]
if {$m9_offset > $half_pitch && $m9_offset - $half_pitch - $strap_width / 2.0 >= 0} {
  set m9_offset [format %.3f [expr {$m9_offset - $half_pitch}]]
  set first_net POWER
  puts "pdn: VDD strap added at $m9_offset um, west of the first VSS strap"
}

# Core grid. Nothing is drawn on M3 to M7, which carry the buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with $first_net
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

# Over each SRAM, the stack where an M8 strap meets an M4 supply stripe passes a single V5 cut. Each stack over
# a macro, its vias and the patches that give its pads their least area, is repeated along the stripe. The first
# via's M4 pad runs the whole meeting, so the copies take a via of their own with a short M4 pad.
set step [expr {round($sram_stack_step * $dbu)}]
set margin [expr {round($sram_stack_margin * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set short_vias [dict create]
set copies 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set stacks [dict create]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set bottom [[$via getBottomLayer] getName]
      } else {
        set bottom [[$box getTechLayer] getName]
        if {[$box getWireShapeType] ne "DRCFILL"} {
          continue
        }
      }
      if {$bottom ni {M4 M5 M6 M7}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          dict lappend stacks "$x $y $x0 $x1" $box
          break
        }
      }
    }
    dict for {place boxes} $stacks {
      lassign $place x y x0 x1
      set low [expr {$x0 + $margin}]
      set high [expr {$x1 - $margin}]
      set half 0
      set base ""
      foreach box $boxes {
        if {[$box isVia] && [[[$box getBlockVia] getBottomLayer] getName] eq "M4"} {
          set base $box
          set low [expr {max($low, [$box xMin])}]
          set high [expr {min($high, [$box xMax])}]
        } else {
          set half [expr {max($half, $x - [$box xMin], [$box xMax] - $x)}]
        }
      }
      if {$base eq ""} {
        continue
      }

      # Via of the copies on V4
      set long [$base getBlockVia]
      set name "[$long getName]_short"
      if {![dict exists $short_vias $name]} {
        set short [odb::dbVia_create $block $name]
        foreach rect [$long getBoxes] {
          set layer [$rect getTechLayer]
          if {[$layer getName] eq "M4"} {
            odb::dbBox_create $short $layer [expr {-$half}] [$rect yMin] $half [$rect yMax]
          } else {
            odb::dbBox_create $short $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
          }
        }
        dict set short_vias $name $short
      }
      set short [dict get $short_vias $name]

      set first [expr {$x - (($x - $low - $half) / $step) * $step}]
      for {set copy $first} {$copy + $half <= $high} {incr copy $step} {
        if {abs($copy - $x) < $step} {
          continue
        }
        set shift [expr {$copy - $x}]
        foreach box $boxes {
          if {$box eq $base} {
            lassign [$box getViaXY] via_x via_y
            odb::dbSBox_create $swire $short [expr {$via_x + $shift}] $via_y STRIPE
          } elseif {[$box isVia]} {
            lassign [$box getViaXY] via_x via_y
            odb::dbSBox_create $swire [$box getBlockVia] [expr {$via_x + $shift}] $via_y STRIPE
          } else {
            odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
              [expr {[$box xMax] + $shift}] [$box yMax] DRCFILL
          }
        }
        incr copies
      }
    }
  }
}
puts "pdn: repeated the SRAM stacks $copies times"

# A strap across a pin keep-out would put its rail stacks, a wall of M3 to M8 pads, beside the pin column,
# where the router left M6 shorts between the pins' own wires. The pitch and the offset from the band keep every
# strap clear.
set keepout [expr {round($pin_keepout * $dbu)}]
set crossings 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set x0 [expr {[$box xMin] - $keepout}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $keepout}]
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach strap [$swire getWires] {
        if {![$strap isVia] && [[$strap getTechLayer] getName] eq "M9" && [$strap xMax] > $x0 && [$strap xMin] < $x1} {
          puts "pdn: $net strap at x [expr {[$strap xMin] / double($dbu)}] crosses the pin keep-out of [$inst getName]"
          incr crossings
        }
      }
    }
  }
}
if {$crossings > 0} {
  error "pdn: $crossings M9 straps cross a pin keep-out"
}

check_power_grid -net VDD
check_power_grid -net VSS
write_def $::env(OUTPUT_DEF)
