# Quick synthesis of the peak locator alone, for its cell count: LVT cells at SS, run as yosys -c synth.tcl
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
set sequential $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# One Liberty file for the mapper, because it cannot merge the kit's combinational libraries itself
set merged [open asap7_lvt_ss.lib w]
set first 1
foreach name {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
    set text [exec zcat $kit/asap7sc7p5t_$name.lib.gz]
    set cells [string first "\n  cell (" $text]
    set end [string last "\}" $text]
    if {$first} {
        puts -nonewline $merged [string range $text 0 [expr {$cells - 1}]]
        set first 0
    }
    puts -nonewline $merged [string range $text $cells [expr {$end - 1}]]
}
puts $merged "\}"
close $merged

yosys read_slang {*}[lsort [glob $root/rtl/inc_peak*.sv]] --top inc_peak
yosys synth -top inc_peak -flatten
yosys dfflibmap -liberty $sequential -dont_use *x1p* -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN*
yosys abc -D 889 -liberty asap7_lvt_ss.lib -dont_use *x1p*
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys opt_clean -purge
yosys tee -o cells.rpt stat -liberty asap7_lvt_ss.lib -liberty $sequential
yosys write_verilog -noattr inc_peak.v
