# Scan insertion

# Centre of an instance or a port, in database units
proc scan_center {object} {
  set box [$object getBBox]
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

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Whether a net is undriven or held by a tie cell, through buffers
proc scan_is_constant {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return 1
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] == 0}]
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return 1
    }
    if {![scan_is_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Remove a net that drives nothing, with the tie cells and buffers that only fed it
proc scan_remove_dead_net {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        return
      }
    }
    set driver [scan_driver $net]
    odb::dbNet_destroy $net
    set net NULL
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[scan_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    }
  }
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
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
      $group addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  global_connect
  puts "scan: swapped $swapped flops for scan flops"
  return $swapped
}

# Put the test enable of every clock gate on scan_en, so that shift clocks every flop.
# Synthesis ties the SE pin of the gates that it infers low, and the instantiated gates
# must have it on scan_en already.
proc connect_clock_gate_enables {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set already 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} {
      incr already
      continue
    }
    if {![scan_is_constant $net]} {
      error "scan: clock gate [$inst getName] has its test enable on [$net getName], not on scan_en or a tie"
    }
    if {$net ne "NULL"} {
      $pin disconnect
      scan_remove_dead_net $net
    }
    $pin connect $enable
    incr moved
  }
  puts "scan: $already clock gates had their test enable on scan_en, $moved tied low now take it"
  return [list $already $moved]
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

# Chains that the netlist leaves open, in ascending order: their scan_in drives nothing and
# their scan_out is held constant. At the top the slices' chains are wired and stay out.
proc scan_open_chains {} {
  set block [ord::get_db_block]
  set open {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} {
      error "scan: scan_in\[$index\] has no scan_out\[$index\]"
    }
    set net [$bterm getNet]
    if {($net eq "NULL" || [llength [$net getITerms]] == 0) && [scan_is_constant [$scan_out getNet]]} {
      lappend open $index
    }
  }
  return [lsort -integer $open]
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
    scan_remove_dead_net $net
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

# Index in a list of flops of the one nearest a point
proc scan_nearest {flops point} {
  set best -1
  set index 0
  foreach flop $flops {
    set distance [scan_distance [scan_center $flop] $point]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Index in a list of flops of the best end for a chain whose scan_out pin lies at point.
# The end drives its own loads as well as the port, so the span of its output net counts
# with the distance to the pin. Excluded ends are skipped.
proc scan_best_end {flops point excluded} {
  set best -1
  set index 0
  foreach flop $flops {
    set span 0
    set net [[$flop findITerm QN] getNet]
    if {$net ne "NULL"} {
      set box [$net getTermBBox]
      set span [expr {[$box dx] + [$box dy]}]
    }
    set cost [expr {[scan_distance [scan_center $flop] $point] + $span}]
    if {($best < 0 || $cost < $best_cost) && ![scan_is_excluded_end $flop $excluded]} {
      set best $index
      set best_cost $cost
    }
    incr index
  }
  if {$best < 0} {
    error "scan: no flop may end a chain"
  }
  return $best
}

# Spans along the south edge that shapes on a layer take there: other ports and supply wires
proc scan_south_edge_shapes {layer} {
  set block [ord::get_db_block]
  set spans {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box yMin] <= 0} {
          lappend spans [list [$box xMin] [$box xMax] [$bterm getName]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] <= 0} {
          lappend spans [list [$box xMin] [$box xMax] [$net getName]]
        }
      }
    }
  }
  return $spans
}

# Move a port to the free track of the layer nearest x (microns) on the south edge, a track
# and a half clear of the shapes in the list that spans_name holds, and add it there
proc scan_move_pin {name x layer_name spans_name} {
  upvar $spans_name spans
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set clearance [expr {3 * $pitch / 2}]
  set others [lsearch -all -inline -not -exact -index 2 $spans $name]
  set start [expr {int(round(([ord::microns_to_dbu $x] - [lindex $tracks 0]) / double($pitch)))}]
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach index [list [expr {$start + $step}] [expr {$start - $step}]] {
      if {$index < 0 || $index >= [llength $tracks]} {
        continue
      }
      set center [lindex $tracks $index]
      set free 1
      foreach span $others {
        if {$center + $clearance > [lindex $span 0] && $center - $clearance < [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        place_pin -pin_name $name -layer $layer_name -location [list [microns $center] 0] -force_to_die_boundary
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set spans [concat $others [list [list [$box xMin] [$box xMax] $name]]]
        return
      }
    }
  }
  error "scan: no free track on $layer_name for $name"
}

# Share the open chains among the clock domains in the order given. Each domain gets the
# chains that its flops need at max_length a chain, and every spare chain goes to the domain
# whose chains are longest at that point.
proc scan_chain_plan {domains by_root max_length chains} {
  set counts [dict create]
  set needed 0
  foreach root $domains {
    set flops [llength [dict get $by_root $root]]
    dict set counts $root [expr {max(1, ($flops + $max_length - 1) / $max_length)}]
    incr needed [dict get $counts $root]
  }
  if {$needed > [llength $chains]} {
    error "scan: the flops need $needed chains of $max_length, and the design has [llength $chains] open"
  }
  for {set spare [expr {[llength $chains] - $needed}]} {$spare > 0} {incr spare -1} {
    set longest ""
    foreach root $domains {
      set length [expr {double([llength [dict get $by_root $root]]) / [dict get $counts $root]}]
      if {$longest eq "" || $length > $longest_length} {
        set longest $root
        set longest_length $length
      }
    }
    dict incr counts $longest
  }
  set plan [dict create]
  set next 0
  foreach root $domains {
    set count [dict get $counts $root]
    dict set plan $root [lrange $chains $next [expr {$next + $count - 1}]]
    incr next $count
  }
  return $plan
}

# Stitch the flops of each clock domain into chains by location.
# domains lists the clock ports in chain order, and the open chains are shared among them.
# The flops of a domain are cut into stretches of a Hilbert curve, one a chain. Each chain
# starts on the flop nearest its scan_in pin and ends on the flop nearest its scan_out pin,
# so that the port paths stay short in functional timing.
# With pin_layer set, the pins of the open chains move first to the south edge below the
# lowest flop of their stretch, and the ends come from the chain's own stretch, so that no
# long hop between flops is left either. Without it the pins stay, the ends are the flops
# nearest the pins, and each chain takes the stretch that joins them with the shortest hops.
proc stitch_scan_chains {domains max_length excluded_ends report {pin_layer ""}} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set by_root [dict create]
  foreach flop [scan_flops] {
    dict lappend by_root [scan_clock_root [$flop findITerm CLK]] $flop
  }
  dict for {root flops} $by_root {
    if {$root ni $domains} {
      error "scan: [llength $flops] flops clocked from '$root', which has no chains"
    }
  }
  foreach root $domains {
    if {![dict exists $by_root $root]} {
      error "scan: no flops on clock $root"
    }
  }
  set plan [scan_chain_plan $domains $by_root $max_length [scan_open_chains]]

  set channel [open $report w]
  puts $channel [format "%-6s %-6s %7s %9s %9s  %s" chain clock flops "in um" "out um" "first ... last"]
  foreach root $domains {
    set indices [dict get $plan $root]
    set pool [dict get $by_root $root]
    set count [llength $indices]
    if {[llength $pool] < 2 * $count} {
      error "scan: [llength $pool] flops on $root are too few for $count chains"
    }
    foreach index $indices {
      scan_free_output "scan_out\[$index\]"
    }
    set chains [dict create]

    if {$pin_layer ne ""} {
      # Cut the domain into stretches and order them west to east by their lowest flop
      set ordered [scan_order_by_location $pool]
      set total [llength $ordered]
      set keyed {}
      for {set k 0} {$k < $count} {incr k} {
        set stretch [lrange $ordered [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set lowest [lindex [lsort -integer -index 1 [lmap flop $stretch {list $flop [lindex [scan_center $flop] 1]}]] 0 0]
        lappend keyed [list [lindex [scan_center $lowest] 0] $stretch]
      }
      set keyed [lsort -integer -index 0 $keyed]

      # Move the pins below each stretch and take its ends from the stretch
      set spans [scan_south_edge_shapes [[ord::get_db_tech] findLayer $pin_layer]]
      foreach index $indices item $keyed {
        lassign $item x stretch
        set x [microns $x]
        scan_move_pin "scan_in\[$index\]" $x $pin_layer spans
        scan_move_pin "scan_out\[$index\]" $x $pin_layer spans
        set found [scan_best_end $stretch [scan_center [$block findBTerm "scan_out\[$index\]"]] $excluded_ends]
        set end [lindex $stretch $found]
        set stretch [lreplace $stretch $found $found]
        set found [scan_nearest $stretch [scan_center [$block findBTerm "scan_in\[$index\]"]]]
        set start [lindex $stretch $found]
        set stretch [lreplace $stretch $found $found]
        dict set chains $index [concat [list $start] $stretch [list $end]]
      }
    } else {
      # Take the chain ends next to the ports
      set starts [dict create]
      set ends [dict create]
      foreach index $indices {
        set found [scan_best_end $pool [scan_center [$block findBTerm "scan_out\[$index\]"]] $excluded_ends]
        dict set ends $index [lindex $pool $found]
        set pool [lreplace $pool $found $found]
        set found [scan_nearest $pool [scan_center [$block findBTerm "scan_in\[$index\]"]]]
        dict set starts $index [lindex $pool $found]
        set pool [lreplace $pool $found $found]
      }

      # Cut the rest into stretches of the curve
      set ordered [scan_order_by_location $pool]
      set total [llength $ordered]
      set stretches {}
      for {set k 0} {$k < $count} {incr k} {
        lappend stretches [lrange $ordered [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
      }

      # Give each chain the stretch that joins its two ends with the shortest hops
      set pairs {}
      foreach index $indices {
        set start [scan_center [dict get $starts $index]]
        set end [scan_center [dict get $ends $index]]
        for {set k 0} {$k < $count} {incr k} {
          set first [scan_center [lindex $stretches $k 0]]
          set last [scan_center [lindex $stretches $k end]]
          set forward [expr {[scan_distance $start $first] + [scan_distance $last $end]}]
          set backward [expr {[scan_distance $start $last] + [scan_distance $first $end]}]
          lappend pairs [list [expr {min($forward, $backward)}] $index $k [expr {$backward < $forward}]]
        }
      }
      set taken {}
      foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair cost index k reversed
        if {[dict exists $chains $index] || $k in $taken} {
          continue
        }
        set stretch [lindex $stretches $k]
        if {$reversed} {
          set stretch [lreverse $stretch]
        }
        dict set chains $index [concat [list [dict get $starts $index]] $stretch [list [dict get $ends $index]]]
        lappend taken $k
      }
    }

    # Wire enable, serial inputs and the output port
    foreach index $indices {
      set chain [dict get $chains $index]
      if {[llength $chain] > $max_length} {
        error "scan: chain $index would hold [llength $chain] flops"
      }
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set previous [$scan_in getNet]
      foreach flop $chain {
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $previous
        set previous [scan_output_net $flop]
      }
      $scan_out connect $previous
      set in_gap [microns [scan_distance [scan_center $scan_in] [scan_center [lindex $chain 0]]]]
      set out_gap [microns [scan_distance [scan_center [lindex $chain end]] [scan_center $scan_out]]]
      puts $channel [format "%-6d %-6s %7d %9.1f %9.1f  %s ... %s" $index $root [llength $chain] $in_gap $out_gap \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      puts [format "scan: chain %d on %s, %d flops, ends %.1f and %.1f um from its ports" $index $root [llength $chain] $in_gap $out_gap]
    }
  }
  close $channel
}

# Drive a high-fanout net through a tree of buffers placed at their sinks' centres, with a
# single buffer at the root. The leaves take many nearby sinks each. Above them the buffers
# lie far apart, so each level up takes few of them with a stronger cell.
proc buffer_fanout_tree {net_name leaf_master_name leaf_fanout upper_master_name upper_fanout prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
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
    if {$level == 0} {
      set master [[ord::get_db] findMaster $leaf_master_name]
      set max_fanout $leaf_fanout
    } else {
      set master [[ord::get_db] findMaster $upper_master_name]
      set max_fanout $upper_fanout
    }
    set next {}
    for {set i 0} {$i < [llength $ordered]} {incr i $max_fanout} {
      set group [lrange $ordered $i [expr {$i + $max_fanout - 1}]]
      set name "${prefix}_${level}_[expr {$i / $max_fanout}]"
      set buffer [odb::dbInst_create $block $master $name]
      # Give the net a name of its own, since a netlist reader refuses a cell and a net of one name.
      set output [odb::dbNet_create $block "${name}_out"]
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

  # Keep the tree's buffers through timing repair, which would rebuild it
  # Its nets stay free, so that repair can put repeaters on the long upper wires.
  foreach {buffer output} $tree {
    $buffer setDoNotTouch 1
  }
  puts "scan: $net_name buffered by $count cells in $level levels"
}
