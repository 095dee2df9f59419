# Read one mode's SDC on a gate netlist and list what it leaves unconstrained

# The level's settings give the top and the core's instance path, which the constraints take.
source flow/settings.tcl

foreach lib $::env(SDC_CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_CHECK_NETLIST)
link_design $top_module

read_sdc $::env(SDC_CHECK_SDC)

# Clocks as read
report_clock_properties

# Unclocked registers, unconstrained endpoints, loops
check_setup -verbose

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_tns
report_wns
