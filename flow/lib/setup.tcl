# Shared flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_dir build/kit
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set site asap7sc7p5t
set corners {SS TT FF}
set slow_corner SS

# SRAM macro
# Its Liberty is a typical view only, so every corner reads the same file and the SDC derates it by 10%.
set sram_name fakeregfile_128x64
set sram_lef $platform_dir/lef/fakeregfile_128x64.lef
set sram_lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# Standard cells
# LVT is the main flavour and SLVT is kept for paths that need it. Every library is read from build/kit,
# where the kit stage puts plain copies of the gzipped files beside the sequential ones.
set flavours {LVT SLVT}
proc corner_libs {corner} {
  global kit_dir flavours
  set files {}
  foreach flavour $flavours {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[lsort [glob $kit_dir/lib/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib]]
    }
  }
  return $files
}

# Cells kept out of synthesis and repair
# Flops without a scan twin (DFFHQx4 and the like) would stop the scan swap after the floorplan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set clock_gate_cell ICGx2_ASAP7_75t_L

# Run settings
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set rtl_files [concat rtl/cce_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/cce_pkg.sv]]]

# Read the kit for one corner
proc read_kit {corner} {
  global tech_lef cell_lefs sram_lef sram_lib
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $sram_lib
}

# Tool hooks
# The make include names a file of procs that wrap a tool's own commands. A step that
# finds no such proc goes on without it.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Effort
# The top met setup only at the higher effort (-10 ps at normal, +8.7 ps at high), for about
# three times the run time. The slice is built the same way.
if {[llength [info procs set_pnr_effort]]} {
  set_pnr_effort high
}
