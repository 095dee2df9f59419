# Outline, macro band, pins and taps

source flow/read_design.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source $::env(PINS_TCL)

# Rows end one site short of the macros, and every row piece gets taps.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_row_gap -halo_width_y 0

# A tap that falls in a pin keep-out moves just outside it, away from the macro.
set block [ord::get_db_block]
set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set row_x0 [expr {round($core_margin * [$block getDbUnitsPerMicron])}]
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAP_* [$inst getName]]} {
    lappend taps $inst
  }
}
foreach area $keepouts {
  lassign $area x0 y0 x1 y1 side
  foreach tap $taps {
    set box [$tap getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    if {$side eq "west"} {
      set x [expr {$row_x0 + (($x0 - [$box getDX] - $row_x0) / $site_dbu) * $site_dbu}]
    } else {
      set x [expr {$row_x0 + (($x1 - $row_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    }
    set status [$tap getPlacementStatus]
    $tap setPlacementStatus PLACED
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus $status
  }
}

report_design_area
write_def $::env(OUTPUT_DEF)
