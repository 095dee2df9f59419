# Extraction with the platform's rules and cut resistances, read back at each corner

proc extract_for_timing {spef} {
  global extraction_rules via_resistance corners
  set tech [ord::get_db_tech]
  dict for {layer ohms} $via_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Markers in a report of the router's checker
proc count_markers {file} {
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
