# Layout settings of inc and its levels, by stage

# Level
# LEVEL picks the design: inc, or inc4, the four-lane core under a wrapper. A level is named after its top
# module, and its own file gives the core's instance path and the figures that size its outline. Sign-off reads
# that file ahead of the constraints, which take the instance path from it.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
  set level $::env(LEVEL)
} else {
  set level inc
}
set level_file [file join [file dirname [info script]] levels $level.tcl]
if {![file exists $level_file]} {
  error "settings: no level $level ($level_file)"
}
source $level_file
set top_module $level

# Platform
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef]
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# Slow corner (SS, 0.63 V, 100 C)
# RVT is read only for the port driver that the constraints name.
set slow_libs {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib]
set dont_use {*_ASAP7_75t_R *x1p*_ASAP7* DFFHQx4* DFFLQx4* ICG* DHL* DLL*}

# Outline
# The core holds the level's synthesized cells and the ten macros at 53%, with
# the width 1.5 times the height, and the die area goal holds the outline
# once sized. inc was sized at the RTL freeze from the two-lane synthesis of
# 8304808: 61,362 cells and 20,973.3 um2, of which the macros' Liberty area is
# 12,383.5, so the cells took 8,589.8 um2 (their LEF area is the same):
#   core area = (8,589.8 + 12,640) / 0.53 = 40,056 um2
#   height = sqrt(40,056 / 1.5) = 163.41 um, snapped to 605 rows = 163.35 um
#   width = 1.5 * 163.35 = 245.03 um, snapped to 4,538 sites = 245.052 um
# The band needs 221.1 um (nine columns of 16.72 um with the observation table
# stacked, four channels and 14 um of rows west of it), so an outline at 53%
# holds it from about 4,650 um2 of cells. The clock gates of release 1.1
# bring synthesis to 61,853 cells and 8,657.7 um2, which start at 53.2%.
# inc4 takes the four-lane synthesis before the clock gates, 10,462.8 um2,
# which gives 631 rows by 4,733 sites (255.582 x 170.37 um).
set macro_area 12640.0
set core_utilization 0.53
set aspect_ratio 1.5
set core_area [expr {($synth_cell_area + $macro_area) / $core_utilization}]
set core_rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {round($aspect_ratio * $core_height / $site_width)}]
set core_width [expr {$core_sites * $site_width}]

# The margin is four rows and twenty sites, so the core stays on both grids.
set core_margin 1.08
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Macro band, west to east
# Each column lists its macros from north to south. Pins face west in MX and
# east in R180, with clock, address and control pins at the bottom. The
# observation table banks are stacked and face the capture logic to the west.
# The paths are the core's, so they stand under the level's core_path.
# Stacked macros stand 0.096 um apart, because the top data pin of the lower one
# lies 0.048 um below its edge and the router cannot reach it against the upper
# one's obstruction. More would put the lower one on the rail below the band.
set macro_stack_gap 0.096
set core_scope [expr {$core_path eq "" ? "" : "$core_path/"}]
set macro_band {}
foreach column {
  {MX u_obs_table/u_bank0 u_obs_table/u_bank1}
  {R180 u_symbol_store/u_bank0_lo}
  channel
  {MX u_symbol_store/u_bank0_hi}
  {R180 u_symbol_store/u_bank1_lo}
  channel
  {MX u_symbol_store/u_bank1_hi}
  {R180 u_transform/u_buf_a_lo}
  channel
  {MX u_transform/u_buf_b_lo}
  {R180 u_transform/u_buf_a_hi}
  channel
  {MX u_transform/u_buf_b_hi}
} {
  if {$column ne "channel"} {
    set column [list [lindex $column 0] {*}[lmap path [lrange $column 1 end] {string cat $core_scope $path}]]
  }
  lappend macro_band $column
}

# A channel holds the read flops, write flops and hold buffers of two macros:
# 2 x 267 scan flops (195 um2) and five buffers for each of 2 x 139 inputs
# (122 um2), 3.8 um of an 84 um column at full density. Rows under 14 um
# beside a macro get no taps, so that sets the width. Rows stop one site short
# of each macro, because a row that ends on a macro's edge puts its end cap and
# rails against the macro's M1 and M2 obstruction, which the router reports as
# shorts and spacing faults. With the macro edges off the site grid, a
# channel's rows are then three sites shorter than the channel.
set channel_width 14.256
set macro_row_gap 0.054
set min_row_beside_macro 14.0
set band_height 84.0

# Placement keep-out along each pin edge, so the M4 pins keep room to drop
# vias into the channel. It starts behind the row's end cap.
set pin_keepout 1.08

# Pins
set pin_layers_side {M4 M6}
set pin_layers_south {M5 M7}
set pin_edge_margin 2.0

# Power grid
# M1 and M2 follow the rows. M9 straps run north to south and reach the rails
# by via stacks. The macro columns repeat every 47.696 um, so with five strap
# pairs to that period every channel sees the same straps. The straps are laid
# from the band's west edge, so they keep their places among the macros
# whatever the level's outline: a VSS strap has its centre 2.402 um into the
# band, and the VDD straps lie half a pitch from the VSS ones. That keeps each
# strap at least 0.47 um clear of every pin keep-out, where a stack would crowd
# the pins' own wires, and gives each channel three straps. In inc's core it is
# the offset of 2.06 um from the core's west edge that the grid had before it
# was tied to the band.
set rail_width 0.018
set strap_width 1.6
set m9_pitch 9.54
set m9_band_offset 2.402

# The SRAMs' supply pins are M4 stripes across the macro, 0.768 um apart for
# each net, and each M8 strap lies over two of them. Straps of 1 um and more
# need 1.0 um to their neighbours, so 1.5 um straps stand at 5.0 um. The deck
# allows M7 at most 640 nm across, so a stack has six cuts (624 nm) on each via
# layer, except V5, where the kit's via rule makes a single cut. One stack a
# meeting left the observation banks as the worst point of VDD (10.6 mV),
# so the stacks are repeated along each stripe, 1.2 um apart, and stop 1 um
# short of the macro's edges, clear of the signal pins.
set sram_strap_width 1.5
set sram_strap_pitch 5.0
set sram_strap_offset 1.0
set sram_stack_columns 6
set sram_stack_step 1.2
set sram_stack_margin 1.0

# Via stacks are two cuts wide, so they leave the signal layers under the
# straps open. Cuts stand 0.114 um apart, which keeps V6 and V8 spacing legal.
set stack_columns 2
set supply_cut_pitch 0.114

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Placement
# Taps, scan and repair add area to the 53% start. The floorplan check holds the
# placed design to 68%, which leaves room for the clock tree and hold buffers.
set place_density 0.60

# Electrical repair at placement keeps slew 30% under the limits, because the
# trees of scan_en and test_mode are repaired nowhere else
set placed_slew_margin 30
set max_placed_utilization 0.68
set place_seed 1

# Port registers
# Every port but these drives or is driven by a register placed next to its pin.
# The handshake outputs may pass one gate that takes the reset port gate.
set port_register_exempt {clk hclk rst_n hresetn scan_en test_mode}
set port_gated_outputs {s_axis_tready m_axis_tvalid hreadyout hresp}
set reset_ports {rst_n hresetn}
set port_register_distance 20.0

# Scan
set scan_chains 16
set scan_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set lockup_master DLLx1_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Clock tree, routing and finish
# ---------------------------------------------------------------------------

# Fast (FF, 0.77 V, 0 C) and typical (TT, 0.70 V, 25 C) corners, with the same
# Vt flavours as the slow one. The file dates are those that sign-off reads,
# since the RVT SIMPLE library ships in two at FF.
foreach corner {FF TT} {
  set libs {}
  foreach vt {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.$suffix
    }
  }
  set corner_libs($corner) $libs
}
set fast_libs $corner_libs(FF)
set typical_libs $corner_libs(TT)
set route_corners {slow fast}

# Extraction takes the wires from the platform's rules and the cuts from its
# setRC values, in ohms a cut, which the rules leave out.
set extraction_rules $platform_dir/rcx_patterns.rules
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Clock tree
# Clock wires are estimated as M5, where the tree is routed, instead of the
# platform's 51 ohm/um average. The skew bound leaves 20 ps of the plan's 80
# to routing. The tree aims at 50 ps of slew at SS, and the finish stage holds
# the clock pins to sign-off's 60 ps at TT.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 60
set clock_max_slew 50
set clock_slew_limit 60

# The tree hangs most SRAM clock pins on a buffer of their own, and their
# lead over the channel flops at SS comes out anywhere from 10 to 45 ps. That
# buffer takes the size and Vt from this list, fastest first, that bring the
# lead nearest the plan's 25 ps at the level's sram_clock_lead_corner.
set sram_clock_lead 25
set sram_clock_cells {
  BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
}

# Ports that meet logic get a buffer of their own before the tree.
set port_buffer_cell BUFx4_ASAP7_75t_L

# Hold margins at the fast corner, on estimated wires before routing and on
# extracted ones after it
set placed_hold_margin 10
set routed_hold_margin 10
set setup_margin 0

# Routed ECO
# Hold buffers go from paths under the trim target at SS where hold without them keeps the routed margin plus the
# guard, which covers the new wire. The repair rounds then aim at a setup margin of their own.
set trim_setup_target 40
set trim_hold_guard 5
set routed_setup_margin 30

# Global routing keeps a quarter of each signal layer's tracks back for the
# detailed router, as the platform does.
set route_layer_adjustment 0.25

# Fill after routing takes plain fillers alone, because decap cells carry M1
# that could stand too near the router's pin wires. A gap takes the filler of
# its neighbours' Vt, so both flavours are listed.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# GDS merge
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
set gds_allow_empty {fakeram_.*}
