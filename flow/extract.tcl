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

# Nets that a report of the router's checker names
proc marked_nets {file} {
  set handle [open $file]
  set names [dict create]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    if {$name ni {VDD VSS}} {
      dict set names $name 1
    }
  }
  close $handle
  dict keys $names
}

# Check the routed design with the router's checker and mend what it finds; returns the markers left. Where
# finish_route leaves some, the marked nets lose their wires and are routed again around the others.
proc mend_markers {file {rounds 3}} {
  drt::check_drc -output_file $file
  set markers [count_markers $file]
  if {$markers > 0} {
    set markers [finish_route]
  }
  set block [ord::get_db_block]
  for {set round 1} {$markers > 0 && $round <= $rounds} {incr round} {
    drt::check_drc -output_file $file
    set nets [marked_nets $file]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "mend_markers: round $round, $markers markers, [llength $nets] nets routed again"
    detailed_route -output_drc $file -verbose 0
    drt::check_drc -output_file $file
    set markers [count_markers $file]
  }
  return $markers
}
