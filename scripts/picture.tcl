# Layout picture

set level $::env(LEVEL)
source flow/$level/setup.tcl

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lef] {
  read_lef $lef
}
if {$level eq "cce_top"} {
  read_lef $slice_lef
}
# A layout outside the level's own folder, such as the timing ECO's, is named by LAYOUT_DIR
if {[info exists ::env(LAYOUT_DIR)]} {
  set level_dir $::env(LAYOUT_DIR)
  set report_dir $level_dir/reports
}
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_def $level_dir/$stage.def

# Draw it without the supply grid and low metal, which would hide the cells
set picture $report_dir/$level.png
if {$stage ne "place"} {
  set picture $report_dir/${level}_$stage.png
}
set options {}
foreach layer {M1 M2 M3} {
  lappend options -display_option [list Layers/$layer false]
}
foreach net {Power Ground} {
  lappend options -display_option [list Nets/$net false]
}
file mkdir $report_dir
file delete $picture
set width 5000
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -width $width -display_option {{Misc/Scale bar} true} {*}$options $picture
if {![file exists $picture]} {
  error "picture: $picture was not written"
}
puts "picture: wrote $picture"
