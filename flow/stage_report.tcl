# Stage summary: slack with and without the lockup latches' paths, and cell area

# The function constraints time the scan inputs behind the two lockup latches as paths between the unrelated
# clocks, which scan_en at 0 never uses, so these are counted apart.
proc lockup_path {path} {
  set start [$path startpoint]
  set inst [$start instance]
  expr {$inst ne "NULL" && [string match scan_lockup_* [get_full_name $inst]]}
}

# {worst tns function_worst function_tns} in ps, setup (max) or hold (min), over the scenes of a mode
proc slack_figures {kind mode} {
  set scenes [get_scenes -modes $mode *]
  set worst ""
  foreach path [find_timing_paths -scenes $scenes -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  set function_worst ""
  foreach path [find_timing_paths -scenes $scenes -path_delay $kind -group_path_count 50 -endpoint_path_count 1 \
                  -sort_by_slack] {
    if {![lockup_path $path]} {
      set function_worst [$path slack]
      break
    }
  }
  set tns 0.0
  set function_tns 0.0
  foreach path [find_timing_paths -scenes $scenes -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set tns [expr {$tns + [$path slack]}]
    if {![lockup_path $path]} {
      set function_tns [expr {$function_tns + [$path slack]}]
    }
  }
  lmap value [list $worst $tns $function_worst $function_tns] {expr {$value * 1e12}}
}

proc cell_area {} {
  set area 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && [$master getType] ne "CORE_SPACER"} {
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  expr {$area / double([$block getDbUnitsPerMicron]) ** 2}
}

# One line for the log and the run table, and the worst paths into REPORTS
proc report_stage {stage} {
  lassign [slack_figures max func] setup setup_tns function_setup function_setup_tns
  lassign [slack_figures min func] hold hold_tns function_hold function_hold_tns
  lassign [slack_figures min shift] shift_hold shift_hold_tns
  set line [format "%s: setup %.1f ps (function %.1f), TNS %.1f ps (function %.1f), hold %.1f ps (function %.1f),\
 TNS %.1f ps, shift hold %.1f ps, TNS %.1f ps, cells %.1f um2" $stage $setup $function_setup $setup_tns \
    $function_setup_tns $hold $function_hold $function_hold_tns $shift_hold $shift_hold_tns [cell_area]]
  puts $line
  set handle [open $::env(REPORTS)/${stage}_summary.txt w]
  puts $handle $line
  close $handle
  foreach mode {func shift} {
    set scenes [get_scenes -modes $mode *]
    report_checks -scenes $scenes -path_delay max -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/${stage}_${mode}_setup.rpt
    report_checks -scenes $scenes -path_delay min -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/${stage}_${mode}_hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/${stage}_limits.rpt
}
