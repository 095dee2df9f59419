# Macro band along the north edge, found by name and placed column by column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros by path, with the netlist's separator turned into a slash
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ "" . /} [$inst getName]] $inst
  }
}

# Band width
set band_width 0.0
foreach column $macro_band {
  if {$column eq "channel"} {
    set band_width [expr {$band_width + $channel_width}]
    continue
  }
  set widest 0.0
  foreach path [lrange $column 1 end] {
    if {![dict exists $macros $path/u_macro]} {
      error "macros: no instance $path/u_macro in the netlist"
    }
    set master [[dict get $macros $path/u_macro] getMaster]
    set widest [expr {max($widest, [$master getWidth] / double($dbu))}]
  }
  set band_width [expr {$band_width + $widest}]
}
if {[llength [dict keys $macros]] != [llength [concat {*}[lmap c $macro_band {lrange $c 1 end}]]]} {
  error "macros: the netlist has macros that the band does not list: [dict keys $macros]"
}

# The west end holds the capture logic, which the observation table faces, so
# it gets what the band leaves. The east end gets half of that once both ends
# can have rows of taps.
set spare [expr {int(($core_width - $band_width) / $site_width) * $site_width}]
if {$spare < $min_row_beside_macro} {
  error "macros: the band ($band_width um) leaves $spare um of the core's width, under $min_row_beside_macro"
}
set west_width $spare
if {$spare >= 2 * $min_row_beside_macro} {
  set west_width [expr {int($spare / 2.0 / $site_width) * $site_width}]
}
puts "macros: band $band_width um, [format %.3f $west_width] um west of it, [format %.3f [expr {$spare - $west_width}]] um east"

# Place the columns. An MX or R180 macro has its pins on the M4 tracks when its
# origin sits 0.024 um above a multiple of the 0.048 um track pitch.
set track_pitch [expr {round(0.048 * $dbu)}]
set track_shift [expr {round(0.024 * $dbu)}]
set x [expr {round(($core_margin + $west_width) * $dbu)}]
set top [expr {round(($core_margin + $core_height) * $dbu)}]
set keepout [expr {round($pin_keepout * $dbu)}]
set keepouts {}
set endcap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
set site_dbu [expr {round($site_width * $dbu)}]
set row_x0 [expr {round($core_margin * $dbu)}]
set row_gap [expr {round($macro_row_gap * $dbu)}]
set stack_gap [expr {round($macro_stack_gap * $dbu)}]
foreach column $macro_band {
  if {$column eq "channel"} {
    set x [expr {$x + round($channel_width * $dbu)}]
    continue
  }
  set orient [lindex $column 0]
  set y $top
  set widest 0
  foreach path [lrange $column 1 end] {
    set inst [dict get $macros $path/u_macro]
    set master [$inst getMaster]
    set y [expr {$y - [$master getHeight]}]
    if {$y + [$master getHeight] < $top} {
      set y [expr {$y - $stack_gap}]
    }
    set y [expr {(($y - $track_shift) / $track_pitch) * $track_pitch + $track_shift}]
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    # The row beside the pin edge ends on the site grid, with its end cap
    if {$orient eq "MX"} {
      set row_end [expr {$row_x0 + (([$box xMin] - $row_gap - $row_x0) / $site_dbu) * $site_dbu}]
      set area [list [expr {[$box xMin] - $keepout}] [$box yMin] [expr {$row_end - $endcap}] [$box yMax] west]
    } else {
      set row_start [expr {$row_x0 + (([$box xMax] + $row_gap - $row_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
      set area [list [expr {$row_start + $endcap}] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax] east]
    }
    odb::dbBlockage_create $block {*}[lrange $area 0 3]
    lappend keepouts $area
    set widest [expr {max($widest, [$master getWidth])}]
    puts "macros: $path $orient at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
  }
  set x [expr {$x + $widest}]
}
