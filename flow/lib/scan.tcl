# Scan insertion

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Position along a Hilbert curve over the die, so that runs of the order stay compact
proc scan_hilbert {x y} {
  set die [[ord::get_db_block] getDieArea]
  set side 1024
  set span [expr {max([$die dx], [$die dy])}]
  set x [expr {min($side - 1, int(double($x - [$die xMin]) / $span * $side))}]
  set y [expr {min($side - 1, int(double($y - [$die yMin]) / $span * $side))}]
  set d 0
  for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

proc scan_order_by_location {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    lappend keyed [list [scan_hilbert $x $y] [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Swap every plain flop for the scan flop of the same drive
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
      if {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "no scan twin for [$inst getName] ($master)"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for [$inst getName] ($master)"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
      $scan_inst setOrient [$inst getOrient]
      $scan_inst setLocation {*}[$inst getLocation]
      $scan_inst setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  global_connect
  puts "scan: swapped $swapped flops for scan flops"
  return $swapped
}

# Name of the clock port that an instance pin is clocked from, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Register name of a flop without escapes, bit index or the synthesis suffix
proc scan_register_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc scan_is_excluded_end {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [scan_register_name $inst]]} {
      return 1
    }
  }
  return 0
}

# Cut the design's constant drive of an output port and return the port
proc scan_free_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    set driver [scan_driver $net]
    if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set tie [$driver getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
  return $bterm
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitch the flops of each clock domain into chains by location.
# domains: list of {clock_port first_chain chain_count}
proc stitch_scan_chains {domains max_length excluded_ends report} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set by_root [dict create]
  foreach flop [scan_flops] {
    dict lappend by_root [scan_clock_root [$flop findITerm CLK]] $flop
  }
  set known {}
  foreach domain $domains {
    lappend known [lindex $domain 0]
  }
  dict for {root flops} $by_root {
    if {$root ni $known} {
      error "scan: [llength $flops] flops clocked from '$root', which has no chains"
    }
  }

  set channel [open $report w]
  puts $channel [format "%-6s %-6s %7s  %s" chain clock flops "first ... last"]
  foreach domain $domains {
    lassign $domain root first_chain chain_count
    if {![dict exists $by_root $root]} {
      error "scan: no flops on clock $root"
    }
    set ordered [scan_order_by_location [dict get $by_root $root]]
    set total [llength $ordered]
    if {$total > $chain_count * $max_length} {
      error "scan: $total flops on $root do not fit $chain_count chains of $max_length"
    }
    for {set k 0} {$k < $chain_count} {incr k} {
      set chain [lrange $ordered [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
      set index [expr {$first_chain + $k}]
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [scan_free_output "scan_out\[$index\]"]

      # Run the chain in the direction that keeps its port wires short
      set in_point [scan_bterm_center $scan_in]
      set out_point [scan_bterm_center $scan_out]
      set forward [expr {[scan_distance $in_point [scan_center [lindex $chain 0]]] + [scan_distance [scan_center [lindex $chain end]] $out_point]}]
      set backward [expr {[scan_distance $in_point [scan_center [lindex $chain end]]] + [scan_distance [scan_center [lindex $chain 0]] $out_point]}]
      if {$backward < $forward} {
        set chain [lreverse $chain]
      }

      # Move a synchronizer's first stage away from the chain end
      set last [expr {[llength $chain] - 1}]
      for {set i $last} {$i >= 0 && [scan_is_excluded_end [lindex $chain $i] $excluded_ends]} {incr i -1} {}
      if {$i < 0} {
        error "scan: chain $index holds only synchronizer stages"
      }
      if {$i != $last} {
        set end [lindex $chain $i]
        set chain [linsert [lreplace $chain $i $i] end $end]
      }

      # Wire enable, serial inputs and the output port
      set previous [$scan_in getNet]
      foreach flop $chain {
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $previous
        set previous [scan_output_net $flop]
      }
      $scan_out connect $previous
      puts $channel [format "%-6d %-6s %7d  %s ... %s" $index $root [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      puts "scan: chain $index on $root, [llength $chain] flops"
    }
  }
  close $channel
}

# Drive a high-fanout net through a tree of buffers placed at their sinks' centres, with a
# single buffer at the root
proc buffer_fanout_tree {net_name master_name max_fanout prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $master_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  set level 0
  set count 0
  set tree {}
  while {[llength $sinks] > 1} {
    set by_inst [dict create]
    foreach iterm $sinks {
      dict lappend by_inst [$iterm getInst] $iterm
    }
    set ordered {}
    foreach inst [scan_order_by_location [dict keys $by_inst]] {
      lappend ordered {*}[dict get $by_inst $inst]
    }
    set next {}
    for {set i 0} {$i < [llength $ordered]} {incr i $max_fanout} {
      set group [lrange $ordered $i [expr {$i + $max_fanout - 1}]]
      set name "${prefix}_${level}_[expr {$i / $max_fanout}]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $output
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
        lassign [scan_center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      lappend tree $buffer $output
      incr count
    }
    set sinks $next
    incr level
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $net} {
      $iterm connect $net
    }
  }
  global_connect

  # Keep the tree through timing repair, which would rebuild it
  foreach object $tree {
    $object setDoNotTouch 1
  }
  puts "scan: $net_name buffered by $count cells in $level levels"
}
