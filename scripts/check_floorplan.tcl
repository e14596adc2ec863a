# Floorplan and scan check

set level $::env(LEVEL)
source flow/$level/setup.tcl
set database $level_dir/place.odb
if {[info exists ::env(DB)]} {
  set database $::env(DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "check: $level from $database"

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc check {ok text} {
  global failures
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc instances_matching {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc bbox_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Sides of the die that a port's shapes touch
proc port_side {bterm} {
  global block
  set die [$block getDieArea]
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  return $sides
}

proc ports_matching {patterns} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# Ports of the list that are not on the side, or outside the span along it (microns)
proc ports_off_side {bterms side {low -1e9} {high 1e9}} {
  set bad {}
  foreach bterm $bterms {
    set box [$bterm getBBox]
    if {$side in {west east}} {
      set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if {$side ni [port_side $bterm] || $along < $low || $along > $high} {
      lappend bad [$bterm getName]
    }
  }
  return $bad
}

proc first_of {names} {
  if {$names eq {}} {
    return ""
  }
  return " (first: [lindex $names 0], [llength $names] in all)"
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer [$inst getMaster]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and scan output ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {$nets ne {}} {
    set nets [lassign $nets current]
    if {$current eq "NULL" || $current in $seen} {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found $iterm
      } elseif {[is_buffer [$inst getMaster]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The hard-block pin ("instance/pin") that a net reaches through buffers, forwards to its
# load or back to its driver, or an empty string
proc block_pin_behind {net direction} {
  set nets [list $net]
  set seen {}
  while {$nets ne {}} {
    set nets [lassign $nets current]
    if {$current eq "NULL" || $current in $seen} {
      continue
    }
    lappend seen $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set wanted [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
      if {[$iterm getIoType] ne $wanted} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {[is_buffer [$inst getMaster]]} {
        lappend nets [[$inst findITerm [expr {$direction eq "forward" ? "Y" : "A"}]] getNet]
      }
    }
  }
  return ""
}

# Whether a flop samples another clock domain or an asynchronous port within a few gates,
# as the first stage of a synchronizer does
proc samples_crossing {flop root asynchronous_ports} {
  set nets [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && $nets ne {}} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $asynchronous_ports} {
          return 1
        }
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[clock_root [$inst findITerm CLK]] ne $root} {
          return 1
        }
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc register_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# Trace chain INDEX from scan_in to scan_out and check its length, clock and end
proc check_chain {index root max_length asynchronous_ports} {
  global block
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  set flops {}
  set problem ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    set load [lindex $loads 0]
    if {$load eq $scan_out} {
      break
    }
    if {[string match "*dbBTerm*" $load]} {
      set problem "reaches port [$load getName]"
      break
    }
    set flop [$load getInst]
    if {$flop in $flops || [llength $flops] > 5000} {
      set problem "loops"
      break
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set roots [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
  check [expr {$problem eq ""}] "chain $index runs from scan_in to scan_out[expr {$problem eq "" ? "" : ": $problem"}]"
  check [expr {[llength $flops] > 0 && [llength $flops] <= $max_length}] "chain $index has [llength $flops] flops (at most $max_length)"
  if {$root eq ""} {
    set root [lindex $roots 0]
  }
  check [expr {$roots eq [list $root]}] "chain $index is clocked by $root alone (found: $roots)"

  # Every synchronizer is a cce_sync, whose first stage is its register meta. A chain may
  # end on another register that samples a crossing, such as held data, so that only gets a note.
  if {$flops ne {}} {
    set last [lindex $flops end]
    check [expr {![string match *.meta [register_name $last]]}] "chain $index ends on [$last getName], no synchronizer's first stage"
    if {[samples_crossing $last $root $asynchronous_ports]} {
      puts "  note  chain $index ends on a register that samples another clock domain"
    }
  }
  return $flops
}

# Check that no cell comes within the halo of a macro
proc check_keepouts {macros halo} {
  global block
  set close {}
  foreach macro $macros {
    lassign [bbox_um $macro] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} {
        continue
      }
      lassign [bbox_um $inst] a0 b0 a1 b1
      if {$a1 > $x0 - $halo && $a0 < $x1 + $halo && $b1 > $y0 - $halo && $b0 < $y1 + $halo} {
        lappend close "[$inst getName] at [$macro getName]"
      }
    }
  }
  check [expr {$close eq {}}] "no cell within $halo um of a macro[first_of $close]"
}

# Trace a net back through buffers and inverters to the port that drives it
# The depth bound only stops a loop. Timing repair at the top strings up to 19 buffers on a
# long scan_en branch, so it is well above that.
proc driving_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "check: die %.3f x %.3f um" $die_width $die_height]

# Check the placement
puts "placement"
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
}
check [expr {$unplaced eq {}}] "every instance is placed[first_of $unplaced]"
set legal [expr {![catch {check_placement} message]}]
check $legal "check_placement is clean"

# Check the taps
# Every cell must lie within 30 um of a tap in its own row.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set nearest 1e9
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      set nearest [expr {min($nearest, abs($x - [$box xMin]))}]
    }
  }
  if {[um $nearest] > 30.0} {
    lappend far [$inst getName]
  }
}
check [expr {$far eq {}}] "every cell within 30 um of a tap in its row[first_of $far]"

# Check the routing layers
puts "routing layers"
set top_layer [dict get {cce_slice M6 cce_top M7} $level]
check [expr {$max_routing_layer eq $top_layer}] "the flow's top routing layer is $max_routing_layer (target $top_layer)"
set block_top [$block getMaxRoutingLayer]
check [expr {$block_top == [layer_number $top_layer]}] "the placed design routes up to level $block_top ($top_layer is [layer_number $top_layer])"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {$high_pins eq {}}] "no signal pin above $top_layer[first_of $high_pins]"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_top [dict get {cce_slice M6 cce_top M9} $level]
check [expr {[lindex [lsort -integer [lmap layer $supply_layers {layer_number $layer}]] end] == [layer_number $supply_top]}] \
  "the supply grid reaches $supply_top (layers: $supply_layers)"

# Measure utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]

# Indices of the scan_in ports, ascending
proc scan_indices {} {
  global block
  set indices {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend indices $index
    }
  }
  return [lsort -integer $indices]
}

if {$level eq "cce_slice"} {
  puts "utilization"
  check [expr {abs($utilization - 62.0) <= 3.0}] [format "utilization %.1f%% (target 62 +- 3)" $utilization]

  # Check the SRAM band
  # The banks are the u_bank_N that own SRAMs, and each owns an equal column.
  puts "SRAMs"
  set srams [instances_matching $sram_name]
  set banks {}
  foreach sram $srams {
    if {[regexp {u_bank_([0-9]+)\.} [$sram getName] -> bank]} {
      lappend banks $bank
    }
  }
  set banks [lsort -unique -integer $banks]
  set numbers {}
  for {set bank 0} {$bank < [llength $banks]} {incr bank} {
    lappend numbers $bank
  }
  check [expr {[llength $banks] > 0 && [llength $srams] == 2 * [llength $banks] && $banks eq $numbers}] \
    "[llength $srams] SRAMs in banks $banks (target two in each of banks 0 to N-1)"
  set core_west [um [$core xMin]]
  set column_width [expr {[um [$core dx]] / max(1, [llength $banks])}]
  set band_bottom $die_height
  set pairs [dict create]
  foreach sram $srams {
    set name [$sram getName]
    if {![regexp {u_bank_([0-9]+)\.} $name -> bank] || ![regexp {u_sram_([ab])\.} $name -> side]} {
      check 0 "$name belongs to a bank"
      continue
    }
    lassign [bbox_um $sram] x0 y0 x1 y1
    set band_bottom [expr {min($band_bottom, $y0)}]
    dict set pairs $bank $side [list $x0 $x1]
    set orientation [$sram getOrient]
    set wanted [expr {$side eq "a" ? "MY" : "R0"}]
    check [expr {$orientation eq $wanted}] "$name is $orientation (target $wanted)"
    check [expr {abs($y1 - [um [$core yMax]]) < 0.05}] [format "%s is flush with the north edge (top at %.3f)" $name $y1]
    check [expr {$x0 >= $core_west + $bank * $column_width - 0.1 && $x1 <= $core_west + ($bank + 1) * $column_width + 0.1}] \
      [format "%s lies in column %d (%.3f to %.3f)" $name $bank $x0 $x1]
  }
  dict for {bank sides} $pairs {
    if {[dict exists $sides a] && [dict exists $sides b]} {
      set gap [expr {[lindex [dict get $sides b] 0] - [lindex [dict get $sides a] 1]}]
      check [expr {$gap > 2.0}] [format "bank %d: SRAM pins face each other across %.3f um" $bank $gap]
    } else {
      check 0 "bank $bank has both SRAMs"
    }
  }
  check_keepouts $srams 1.0

  # Check the pins
  puts "pins"
  set lanes [ports_off_side [ports_matching {mark_valid* mark_data* mark_credit*}] west 0 [expr {$die_height / 2}]]
  check [expr {$lanes eq {}}] "lanes and credits on the south half of the west edge[first_of $lanes]"
  set rates [ports_off_side [ports_matching {rate_valid rate_ready rate_data*}] east [expr {$band_bottom - 15}] $band_bottom]
  check [expr {$rates eq {}}] "rate stream on the east edge just south of the SRAMs[first_of $rates]"
  set south [ports_off_side [ports_matching {cfg_* dbg_* slice_id* clk rst_n scan_*}] south]
  check [expr {$south eq {}}] "configuration, debug, clock, reset and scan on the south edge[first_of $south]"

  # Check the scan chains
  # Every scan port pair of the slice is a chain of clk flops.
  puts "scan"
  set chains {}
  set indices [scan_indices]
  check [expr {[llength $indices] > 0 && [lindex $indices end] == [llength $indices] - 1}] \
    "scan ports 0 to [expr {[llength $indices] - 1}]"
  foreach index $indices {
    lappend chains {*}[check_chain $index clk 1000 {}]
  }
  set flops [instances_matching SDFH*]
} else {
  puts [format "utilization %.1f%%" $utilization]

  # Check the slices
  puts "slices"
  set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_matching cce_slice]]
  check [expr {[llength $slices] == 8}] "[llength $slices] slices (target 8)"
  set boxes [dict create]
  foreach slice $slices {
    regexp {u_slice_([0-9]+)} [$slice getName] -> index
    dict set boxes $index [bbox_um $slice]
    set wanted [expr {$index < 4 ? "R0" : "MX"}]
    check [expr {[$slice getOrient] eq $wanted}] "[$slice getName] is [$slice getOrient] (target $wanted)"
  }
  if {[dict size $boxes] == 8} {
    foreach row {{0 1 2 3} {4 5 6 7}} {
      set bottoms [lsort -unique [lmap index $row {lindex [dict get $boxes $index] 1}]]
      check [expr {[llength $bottoms] == 1}] "slices $row stand in one row"
      for {set k 1} {$k < 4} {incr k} {
        set west [dict get $boxes [lindex $row [expr {$k - 1}]]]
        set east [dict get $boxes [lindex $row $k]]
        set channel [expr {[lindex $east 0] - [lindex $west 2]}]
        check [expr {$channel > 0 && $channel <= 12.0}] [format "channel between u_slice_%d and u_slice_%d is %.3f um (at most 12)" \
          [lindex $row [expr {$k - 1}]] [lindex $row $k] $channel]
      }
    }
    set spine [expr {[lindex [dict get $boxes 0] 1] - [lindex [dict get $boxes 4] 3]}]
    check [expr {abs($spine - 84.0) <= 2.0}] [format "spine between the rows is %.3f um (target 84)" $spine]
    set west_column [expr {[lindex [dict get $boxes 0] 0] - [um [$die xMin]]}]
    set east_column [expr {[um [$die xMax]] - [lindex [dict get $boxes 3] 2]}]
    set north_strip [expr {[um [$die yMax]] - [lindex [dict get $boxes 0] 3]}]
    set south_strip [expr {[lindex [dict get $boxes 4] 1] - [um [$die yMin]]}]
    check [expr {abs($west_column - 60.0) <= 2.0}] [format "west column %.3f um (target 60)" $west_column]
    check [expr {abs($east_column - 30.0) <= 2.0}] [format "east column %.3f um (target 30)" $east_column]
    check [expr {abs($north_strip - 12.0) <= 1.0}] [format "north strip %.3f um (target 12)" $north_strip]
    check [expr {abs($south_strip - 20.0) <= 1.0}] [format "south strip %.3f um (target 20)" $south_strip]
  }
  set aspect [expr {$die_width / $die_height}]
  check [expr {abs($aspect - 2.0) <= 0.1}] [format "aspect %.3f (target 2)" $aspect]
  check_keepouts $slices 1.0

  # Check the pins
  puts "pins"
  set marks [ports_off_side [ports_matching {mark_*}] west]
  check [expr {$marks eq {}}] "mark ports on the west edge[first_of $marks]"
  set rates [ports_off_side [ports_matching {rate_*}] east]
  check [expr {$rates eq {}}] "rate ports on the east edge[first_of $rates]"
  set south [ports_off_side [ports_matching {apb_* pclk presetn scan_*}] south]
  check [expr {$south eq {}}] "APB, pclk, presetn and scan on the south edge[first_of $south]"
  set centre [expr {$die_width / 2}]
  set clocks [ports_off_side [ports_matching {clk rst_n}] south [expr {$centre - 0.05 * $die_width}] [expr {$centre + 0.05 * $die_width}]]
  check [expr {$clocks eq {}}] "clk and rst_n at the centre of the south edge[first_of $clocks]"

  # Check the scan chains
  # With N chains a slice, chain Ns+k is chain k of slice s and goes straight into it. The
  # top's own chains follow, clk chains first and the pclk chains last.
  puts "scan"
  set indices [scan_indices]
  set slice_master [[lindex $slices 0] getMaster]
  set per_slice [llength [lsearch -all [lmap mterm [$slice_master getMTerms] {$mterm getName}] {scan_in\[*}]]
  set slice_chains [expr {[llength $slices] * $per_slice}]
  check [expr {[lindex $indices end] == [llength $indices] - 1 && [llength $indices] > $slice_chains}] \
    "scan ports 0 to [expr {[llength $indices] - 1}], of which the slices' [llength $slices] x $per_slice come first"
  set miswired {}
  foreach slice $slices {
    regexp {u_slice_([0-9]+)} [$slice getName] -> slice_index
    for {set k 0} {$k < $per_slice} {incr k} {
      set index [expr {$slice_index * $per_slice + $k}]
      foreach {port pin} [list scan_in\[$index\] scan_in\[$k\] scan_out\[$index\] scan_out\[$k\]] {
        set net [[$block findBTerm $port] getNet]
        set direction [expr {[string match scan_in* $port] ? "forward" : "back"}]
        if {[block_pin_behind $net $direction] ne "[$slice getName]/$pin"} {
          lappend miswired $port
        }
      }
    }
  }
  check [expr {$miswired eq {}}] "scan port ${per_slice}s+k reaches chain k of slice s[first_of $miswired]"
  set chains {}
  set roots {}
  foreach index [lrange $indices $slice_chains end] {
    set chain [check_chain $index "" 1000 {rst_n presetn}]
    lappend chains {*}$chain
    lappend roots [lsort -unique [lmap flop $chain {clock_root [$flop findITerm CLK]}]]
  }
  set clk_chains [llength [lsearch -all -exact $roots clk]]
  set pclk_chains [llength [lsearch -all -exact $roots pclk]]
  check [expr {$clk_chains + $pclk_chains == [llength $roots] && $roots eq [concat [lrepeat $clk_chains clk] [lrepeat $pclk_chains pclk]] && $pclk_chains > 0}] \
    "the top's chains hold clk flops first ($clk_chains chains) and pclk flops last ($pclk_chains)"
  set flops [instances_matching SDFH*]
}

# Check that every flop is a scan flop on exactly one chain, with its enable from scan_en
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
check [expr {$plain eq {}}] "no flop without scan[first_of $plain]"
set on_chain [dict create]
foreach flop $chains {
  dict incr on_chain $flop
}
set off_chain 0
foreach flop $flops {
  if {![dict exists $on_chain $flop]} {
    incr off_chain
  }
}
set repeated [llength [lsearch -all -not -exact [dict values $on_chain] 1]]
check [expr {$off_chain == 0 && $repeated == 0}] \
  "every one of [llength $flops] scan flops is on exactly one chain ($off_chain off, $repeated repeated)"
set enables [dict create]
set unbuffered 0
foreach flop $flops {
  set net [[$flop findITerm SE] getNet]
  if {![dict exists $enables $net]} {
    dict set enables $net [driving_port $net]
  }
  if {[dict get $enables $net] ne "scan_en"} {
    incr unbuffered
  }
}
check [expr {$unbuffered == 0}] "every scan enable comes from scan_en through buffers ([dict size $enables] nets, $unbuffered flops otherwise)"

# Check that shift opens every clock gate
set gates [instances_matching ICG*]
set closed {}
foreach gate $gates {
  set net [[$gate findITerm SE] getNet]
  if {![dict exists $enables $net]} {
    dict set enables $net [driving_port $net]
  }
  if {[dict get $enables $net] ne "scan_en"} {
    lappend closed [$gate getName]
  }
}
check [expr {$closed eq {}}] "every one of [llength $gates] clock gates has its test enable on scan_en[first_of $closed]"

if {$failures > 0} {
  puts "check: $level FAILED, $failures misses"
  exit 1
}
puts "check: $level passed"
