# Floorplan helpers

proc read_level_netlist {} {
  global netlist design sdc_func dont_use
  read_verilog $netlist
  link_design $design
  read_sdc $sdc_func
  set_dont_use $dont_use
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    error "no instance of $master_name"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc bus_bits {name low count} {
  set bits {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Round a length in microns to a whole number of steps, or to the grid of steps shifted by an offset
proc snap {value step {offset 0.0}} {
  return [expr {round(($value - $offset) / $step) * $step + $offset}]
}

proc save_stage {stage} {
  global level_dir
  file mkdir $level_dir/reports
  write_db $level_dir/$stage.odb
  write_def $level_dir/$stage.def
  puts "$stage: wrote $level_dir/$stage.odb and .def"
}

# Repair slew, load and fanout with LVT cells alone
# The slew buffers are many and rarely on a critical path, and SLVT is held to a quarter of
# the cells, so it is kept for timing repair.
proc repair_design_lvt {} {
  global dont_use
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt
  repair_design
  unset_dont_use $slvt
  set_dont_use $dont_use
}
