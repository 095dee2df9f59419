# Extraction with the platform's rules and cut resistances, read back for every scene, since ASAP7 has one set

proc extract_for_timing {spef} {
  global extraction_rules via_resistance
  set tech [ord::get_db_tech]
  dict for {layer ohms} $via_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  read_spef $spef
}

# Markers in a report of the router's checker
proc count_markers {file} {
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
