# Port buffers: sign-off wants a buffer or inverter between every port and the logic

proc is_buffer_master {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# A port that meets anything but buffers and inverters gets a buffer of its own at its pin. Clock ports are left
# to the tree, and ports that the function mode holds constant (scan_en, test_mode) keep the buffer trees that
# placement gave them, because repair leaves the slew of a constant net alone and one buffer would drive them all.
proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set skip [clock_ports]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $skip} {
      continue
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![is_buffer_master [[$iterm getInst] getMaster]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    if {[$bterm getIoType] eq "OUTPUT"} {
      # The new buffer drives the port, and the old driver keeps its other loads.
      insert_buffer -buffer_cell $cell -load_pins [get_ports $name] -location [list $x $y] \
        -buffer_name port_buffer_$base -net_name port_net_$base]
    } else {
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name port_buffer_$base -net_name port_net_$base]
    }
    incr count
  }
  puts "port_buffers: $count ports buffered"
}

# Repairs leave the single buffer of a port where it is.
proc hold_port_buffers {} {
  set block [ord::get_db_block]
  set skip [clock_ports]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $skip} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [is_buffer_master [[[lindex $iterms 0] getInst] getMaster]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# The buffer and inverter trees of scan_en and test_mode are held too, cells and nets. Both modes hold these
# ports constant, so repairs after placement see no slew on them: they shrank the tree's cells to the smallest
# (0.72 ns at SS), and with the cells held they still hung new inverters on its nets (0.36 ns).
proc hold_test_port_trees {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name {scan_en test_mode} {
    lappend nets [[$block findBTerm $name] getNet]
  }
  set held 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer_master [$inst getMaster]]} {
        continue
      }
      set_dont_touch [get_cells [$inst getName]]
      incr held
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "port_buffers: $held buffers and inverters of the test-port trees held, with their nets"
}
