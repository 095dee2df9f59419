# Synthesis at the slow corner, run as: gatesyn tools/synth.tcl FILELIST SDC OUTDIR THREADS TOP LEVEL_FILE
lassign $argv file_list sdc_file out_dir threads top level_file
if {$top eq "" || $level_file eq ""} {
    error "synth.tcl: give the top and the level's settings file"
}

# The level's file gives the core's instance path, which the SDC takes. Each read_sdc sees the variables of this
# script, not those that an earlier SDC file set, so the file is sourced here.
source $level_file

set platform /opt/orfs/flow/platforms/asap7
set nldm $platform/lib/NLDM

# Libraries
# LVT and SLVT at SS give every logic cell. The RVT buffer library is read only for the SDC's driving cell, and the
# macros come last because the first library sets the units (ps, fF).
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram_256x64.lib

# Cells kept out
# The layout's own list comes first (RVT, x1p sizes, the flops without a scan twin, latches, clock gates). Synthesis
# also bars scan flops, which only scan insertion places, falling-edge flops and the flop with asynchronous set and
# clear, so that every register it maps is a DFFHQN that scan can swap for an SDFH. Cells that the wrappers
# instantiate stay.
set_dont_use {
    *_ASAP7_75t_R *x1p*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHLx* DLLx*
    SDF* DFFLQN* DFFASRHQN*
}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# The port budgets of the SDC count from the mean clock arrival at the registers, not from the clock pin, so the
# depth of the clock tree must not count at the ports. With a latency of 0 it counts nowhere, which leaves the
# registers' paths as they were, since both ends see the same tree.
set_layout_estimate -figures {latency 0}

# Registers by name
# Every register of the RTL stays, under its own name and polarity, so that equivalence and sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}
set_thread_count $threads

# Sources
set sources {}
set include_dirs {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] \n] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
        lappend include_dirs {*}[split [string trimright $dir +] +]
    } elseif {[regexp {^-I\s*(.+)$} $line -> dir]} {
        lappend include_dirs $dir
    } else {
        lappend sources $line
    }
}
close $list_channel

set read_options [list -top $top]
foreach dir $include_dirs {
    lappend read_options -include $dir
}
read_rtl {*}$read_options {*}$sources

# Clock gates
# An instantiated gate whose enable is tied on would be removed, and scan needs every one of them.
link_design
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# In function mode both resets reach logic only through their synchronizer flops. The test bypass multiplexers pass
# them straight to every flop and gated port, and synthesis does not follow the case analysis through logic, so it
# would build for those paths. They are cut here, for synthesis alone, on every top with inc's resets.
if {[llength [get_ports -quiet {rst_n hresetn}]] == 2} {
    set_false_path -from [get_ports {rst_n hresetn}]
}

# Build
synthesize -effort high -stages $out_dir/stages

# Results
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_check_types -violators > $out_dir/electrical.rpt
report_self_check > $out_dir/self_check.rpt
