# Parasitics of the routed layout, once for all corners, since ASAP7 has one set of extraction rules

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# A layout without signal wires would give a SPEF of pin loads alone, so it stops here.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "extract_parasitics: FAIL $::env(STAGE_DEF) has no routed signal wires"
  exit 1
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
