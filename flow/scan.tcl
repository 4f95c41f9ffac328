# Scan replacement and stitching

# Swap every flop but synchronizer first stages and reset synchronizers for a scan flop
# SDFH has QN only, like the DFFHQN it replaces, and no scan flop has an asynchronous reset.
proc scan_replace {block} {
  global scan_exclude_pattern
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    flow_error "scan_en has no net"
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive tag]} {
      if {[regexp {^DFF} $master_name]} {
        incr kept
      }
      continue
    }
    set name [$inst getName]
    if {[regexp $scan_exclude_pattern $name]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set out_net [[$inst findITerm QN] getNet]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm D] connect $data_net
    if {$out_net ne "NULL"} {
      [$scan_inst findITerm QN] connect $out_net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "place: $swapped flops swapped for scan flops, $kept kept"
}

# Follow a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Stitch chains of one clock each by location, serpentine over columns
# Remove the RTL's tie-off of a scan output once the chain drives the port.
# Left in place, its buffer still drives the port's old net, which the written
# netlist merges with the port, so each scan output had two drivers.
proc scan_remove_tie_off {block net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
        set tie [[lindex [$input getITerms] 0] getInst]
        if {[[$tie getMaster] getName] ne "" && [string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input
        }
      }
    }
  }
  odb::dbNet_destroy $net
}

proc scan_stitch {block chains_by_clock} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  set column_width [expr {10.0 * [$block getDbUnitsPerMicron]}]
  set report {}
  foreach {clock chain_ports} $chains_by_clock {
    set members {}
    foreach inst $flops {
      if {[clock_root [$inst findITerm CLK]] eq $clock} {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 == 0 ? $y : -$y}]
        lappend members [list $column $key [$inst getName] $inst]
      }
    }
    set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    set chain_count [llength $chain_ports]
    set total [llength $members]
    if {$total == 0} {
      flow_error "no scan flops on clock $clock"
    }
    set per_chain [expr {int(ceil($total / double($chain_count)))}]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      lassign [lindex $chain_ports $chain] in_port out_port
      set slice [lrange $members [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
      set previous [[$block findBTerm $in_port] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $in_port]
        [$block findBTerm $in_port] connect $previous
      }
      foreach member $slice {
        set inst [lindex $member 3]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          [$inst findITerm QN] connect $previous
        }
      }
      set out_term [$block findBTerm $out_port]
      set placeholder [$out_term getNet]
      $out_term disconnect
      $out_term connect $previous
      if {$placeholder ne "NULL" && $placeholder ne $previous} {
        scan_remove_tie_off $block $placeholder
      }
      lappend report "$in_port [llength $slice]"
    }
  }
  puts "place: chains stitched, [join $report {, }]"
}
