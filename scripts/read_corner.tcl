# Libraries of one corner (SS, TT or FF), the routed layout, its constraints and parasitics

source flow/settings.tcl

# The SRAMs have one typical view, which serves every corner.
set corner $::env(CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $::env(STAGE_DEF)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# The checks look at the nominal design, so the constraints' derates are taken off.
unset_timing_derate

read_spef $::env(SPEF)
