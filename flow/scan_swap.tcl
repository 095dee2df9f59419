# Scan flops in place of the plain ones, but for the synchronizers

source flow/read_design.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $::env(SYNCHRONIZERS)]
set synchronizers [split [string trim [read $handle]] "\n"]
close $handle

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_swap: the scan_en port drives no net"
}

set swapped 0
set kept 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $master_name] || [string match SDF* $master_name]} {
    continue
  }
  set path [string map {\\ "" / .} [$inst getName]]
  set synchronizer 0
  foreach pattern $synchronizers {
    if {[string match $pattern.* $path]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr kept
    continue
  }
  if {![dict exists $scan_map $master_name]} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }

  # Rebuild the instance on the scan master, since the pin lists differ
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master_name]] $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}
if {[llength $missing] > 0} {
  error "scan_swap: no scan master for [llength $missing] flops, such as [lrange $missing 0 4]"
}

# Clock gates take scan_en on their test enable
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      $enable connect $scan_en
    }
    if {[$enable getNet] ne $scan_en} {
      error "scan_swap: clock gate [$inst getName] takes [[$enable getNet] getName] on SE"
    }
    incr gates
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept, $gates clock gates on scan_en"
write_def $::env(OUTPUT_DEF)
