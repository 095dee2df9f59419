# Abstract of the routed macro: LEF, netlist, parasitics and pin plan

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_def $::env(STAGE_DEF)

# Every layer that the macro uses is blocked over its whole outline, so the top routes around it and
# reaches the pins from outside.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
write_verilog $::env(OUTPUT_NETLIST)

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner. The Liberty views are written from it
# and flat timing reads it, so both see the same wires. A layout with opens or shorts stops here.
set tech [ord::get_db_tech]
dict for {layer ohms} $via_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(OUTPUT_SPEF)

# Pin plan
# Offsets run along the edge from the die's lower left corner, to the pin's centre. Supply straps are
# listed once each, by their centre across the die, although the DEF also gives them stubs at the edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set handle [open $::env(OUTPUT_PINS) w]
puts $handle "port,direction,edge,layer,offset_um,width_um"
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set edge over
        set offset $x
        set width [$box getDX]
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set offset $y
        set width [$box getDY]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set offset $y
        set width [$box getDY]
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set offset $x
        set width [$box getDX]
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set offset $x
        set width [$box getDX]
      } else {
        error "abstract: pin $name on $layer does not touch the die edge"
      }
      lappend rows [list $name $direction $edge $layer [expr {$offset / $dbu}] [expr {$width / double($dbu)}]]
    }
  }
}
set lines {}
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row name direction edge layer offset width
  lappend lines [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $offset $width]
}
foreach line [lsort -unique -dictionary $lines] {
  puts $handle $line
}
close $handle

puts [format "abstract: die %.3f x %.3f um, %d pins and straps" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [llength [lsort -unique $lines]]]
