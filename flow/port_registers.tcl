# Registers at the ports, traced from each pin as the floorplan check traces them

# A register has a CLK input and a Q or QN output, a buffer or inverter one input and one output.
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {[info exists master_kinds($name)]} {
    return $master_kinds($name)
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
    }
  }
  if {"CLK" in $inputs && ("Q" in $outputs || "QN" in $outputs)} {
    set kind register
  } elseif {"CLK" ni $inputs && [llength $inputs] == 1 && [llength $outputs] == 1} {
    set kind buffer
  } elseif {[llength $outputs] > 0} {
    set kind logic
  } else {
    set kind other
  }
  set master_kinds($name) $kind
  return $kind
}

proc inst_kind {inst} {
  master_kind [$inst getMaster]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Inputs of registers and gates that a net reaches through buffers and inverters
proc loads_through_buffers {net} {
  set loads {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[inst_kind $inst] eq "buffer"} {
        foreach output [signal_iterms $inst OUTPUT] {
          lappend queue [$output getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Source of a net through buffers and inverters: {port NAME}, {pin ITERM} or {none}
proc source_through_buffers {net} {
  for {set step 0} {$step < 100} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[inst_kind [$driver getInst]] ne "buffer"} {
      return [list pin $driver]
    }
    set net [[lindex [signal_iterms [$driver getInst] INPUT] 0] getNet]
  }
  return none
}

# A reset port gate is a register set or cleared from a reset port, or a gate that takes such a register and a
# reset port, as the test bypass does.
proc is_port_gate {inst} {
  global reset_ports
  set from_port 0
  set from_register 0
  foreach input [signal_iterms $inst INPUT] {
    lassign [source_through_buffers [$input getNet]] kind source
    if {$kind eq "port" && $source in $reset_ports} {
      set from_port 1
    } elseif {$kind eq "pin" && [inst_kind $inst] ne "register"} {
      set driver [$source getInst]
      if {[inst_kind $driver] eq "register" && [is_port_gate $driver]} {
        set from_register 1
      }
    }
  }
  if {[inst_kind $inst] eq "register"} {
    return $from_port
  }
  expr {$from_port && $from_register}
}

# Cells to hold at each port, as a list of {port cell...}: the register that drives an output with the one gate
# that the handshake outputs may have, or the registers that an input reaches first
proc port_registers {} {
  global port_register_exempt port_gated_outputs
  set result {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $port_register_exempt} {
      continue
    }
    set cells {}
    if {[$bterm getIoType] eq "OUTPUT"} {
      lassign [source_through_buffers $net] kind driver
      if {$kind ne "pin"} {
        continue
      }
      set inst [$driver getInst]
      if {[inst_kind $inst] eq "register"} {
        lappend cells $inst
      } elseif {$name in $port_gated_outputs} {
        set registers {}
        set others 0
        foreach input [signal_iterms $inst INPUT] {
          lassign [source_through_buffers [$input getNet]] kind source
          if {$kind eq "pin" && [is_port_gate [$source getInst]]} {
            continue
          }
          if {$kind eq "pin" && [inst_kind [$source getInst]] eq "register"} {
            lappend registers [$source getInst]
          } else {
            incr others
          }
        }
        if {$others == 0 && [llength $registers] == 1} {
          lappend cells [lindex $registers 0] $inst
        }
      }
    } else {
      # Synthesis may build a register's load multiplexer as two cells, so the first registers are looked for
      # up to two gates in.
      set loads [loads_through_buffers $net]
      for {set depth 0} {$depth <= 2 && [llength $cells] == 0} {incr depth} {
        set next_loads {}
        foreach load $loads {
          if {[inst_kind [$load getInst]] eq "register"} {
            lappend cells [$load getInst]
          } else {
            foreach output [signal_iterms [$load getInst] OUTPUT] {
              lappend next_loads {*}[loads_through_buffers [$output getNet]]
            }
          }
        }
        set loads $next_loads
      }
    }
    if {[llength $cells] > 0} {
      lappend result [list $name {*}[lsort -unique $cells]]
    }
  }
  return $result
}

# Each cell goes to the free site nearest the mean of its pins, in the order of those targets along the edges.
# Only fixed cells and blockages take sites here, so after global placement the detailed placer legalizes the
# cells around the new places.
proc place_at_pins {entries} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # Free intervals of each row
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set taken [dict create]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
  }
  foreach box $obstacles {
    foreach row $rows {
      lassign $row y x0 x1
      if {$y >= [$box yMin] && $y < [$box yMax] && [$box xMax] > $x0 && [$box xMin] < $x1} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Target of each cell: the mean of the pins that it serves
  set pins [dict create]
  foreach entry $entries {
    set box [[$block findBTerm [lindex $entry 0]] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach inst [lrange $entry 1 end] {
      dict lappend pins $inst [list $x $y]
    }
  }
  set targets {}
  dict for {inst points} $pins {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set master [$inst getMaster]
    set x [expr {$sum_x / [llength $points] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $points] - [$master getHeight] / 2}]
    lappend targets [list $inst $x $y [expr {$x + $y}]]
  }

  set window [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set worst 0
  foreach target [lsort -real -index 3 $targets] {
    lassign $target inst target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
      lassign $row y x0 x1 orient site
      set dy [expr {abs($y - $target_y)}]
      if {$dy > $window} {
        continue
      }
      # Gaps between the taken intervals, each tried at the site nearest the target
      set edges {}
      if {[dict exists $taken $y]} {
        set edges [lsort -integer -index 0 [dict get $taken $y]]
      }
      set start $x0
      foreach interval [concat $edges [list [list $x1 $x1]]] {
        lassign $interval left right
        set gap_end [expr {min($left, $x1)}]
        if {$gap_end - $start >= $width} {
          set x [expr {min(max($target_x, $start), $gap_end - $width)}]
          set x [expr {$x0 + (($x - $x0 + $site / 2) / $site) * $site}]
          if {$x < $start} { incr x $site }
          if {$x + $width > $gap_end} { incr x -$site }
          if {$x >= $start && $x + $width <= $gap_end} {
            set cost [expr {abs($x - $target_x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $x $y $orient]
            }
          }
        }
        set start [expr {max($start, $right)}]
      }
    }
    if {$best eq ""} {
      error "port_registers: no free site near the pins of [$inst getName]"
    }
    lassign $best cost x y orient
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set worst [expr {max($worst, $cost)}]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "port_registers: %d cells placed at their pins, at most %.2f um from their targets" \
    [llength $targets] [expr {double($worst) / $dbu}]]
  return [dict keys $pins]
}

# Entries cut down to the cells that stand farther than the bound from one of their pins
proc far_port_registers {entries bound} {
  set block [ord::get_db_block]
  set limit [expr {$bound * [$block getDbUnitsPerMicron]}]
  set far {}
  foreach entry $entries {
    set box [[$block findBTerm [lindex $entry 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [lrange $entry 1 end] {
      set cell [$inst getBBox]
      if {abs(([$cell xMin] + [$cell xMax]) / 2 - $x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $y) > $limit} {
        lappend far $inst
      }
    }
  }
  set result {}
  foreach entry $entries {
    set cells {}
    foreach inst [lrange $entry 1 end] {
      if {$inst in $far} {
        lappend cells $inst
      }
    }
    if {[llength $cells] > 0} {
      lappend result [list [lindex $entry 0] {*}$cells]
    }
  }
  return $result
}

# Gates of the inputs whose first registers are two gates in, where the rule has no gate to spare
proc port_input_gates {} {
  global port_register_exempt
  set gates {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
        || [$bterm getName] in $port_register_exempt} {
      continue
    }
    set loads [loads_through_buffers $net]
    set passed {}
    for {set depth 0} {$depth <= 2} {incr depth} {
      set next_loads {}
      set level {}
      set found 0
      foreach load $loads {
        set inst [$load getInst]
        if {[inst_kind $inst] eq "register"} {
          set found 1
        } else {
          lappend level $inst
          foreach output [signal_iterms $inst OUTPUT] {
            lappend next_loads {*}[loads_through_buffers [$output getNet]]
          }
        }
      }
      if {$found} {
        if {$depth == 2} {
          lappend gates {*}$passed
        }
        break
      }
      lappend passed {*}$level
      set loads $next_loads
    }
  }
  lsort -unique $gates
}

# Repairs after placement resize cells and move them off sagging supply rails, which took scan chain ends 23 um
# from their pins, and dont_touch alone did not stop the moves. So the registers and gates of the ports are held
# and FIRM in each stage that repairs, and PLACED again before its DEF is written.
# Setup repair can also remap the gate behind an input into two, which puts its registers a gate further from the
# pin than the rule allows. Where the level sets hold_port_gates, those gates are held as well.
proc hold_port_registers {} {
  global held_port_cells hold_port_gates
  set held_port_cells [dict create]
  foreach entry [port_registers] {
    foreach inst [lrange $entry 1 end] {
      dict set held_port_cells $inst 1
    }
  }
  if {$hold_port_gates} {
    set gates [port_input_gates]
    foreach inst $gates {
      dict set held_port_cells $inst 1
    }
    puts "port_registers: [llength $gates] gates between inputs and their registers held"
  }
  foreach inst [dict keys $held_port_cells] {
    set_dont_touch [get_cells [$inst getName]]
    $inst setPlacementStatus FIRM
  }
  puts "port_registers: [dict size $held_port_cells] registers and gates of the ports held"
}

proc release_port_registers {} {
  global held_port_cells
  foreach inst [dict keys $held_port_cells] {
    $inst setPlacementStatus PLACED
  }
}
