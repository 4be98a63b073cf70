source flow/settings.tcl
source flow/load.tcl

set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_parasitics

# OUTLINE
# The die is die_aspect tall over wide. Its core, the die less core_margin on each side, holds the
# netlist's cells and macros at core_utilization.
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set design_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}
set core_target [expr {100.0 * $design_area / $core_utilization}]
set a $die_aspect
set m $core_margin
set die_width [expr {(2 * $m * (1 + $a) + sqrt(4 * $m * $m * (1 + $a) ** 2 - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
set die_width_units [expr {2 * round($die_width * $unit / 2)}]
set die_height_units [expr {round($die_width_units * $a)}]
set margin_units [expr {round($m * $unit)}]
# A speed grade takes the 850 MHz grade's die, from the DEF whose pins it copies.
if {$pin_def ne ""} {
  lassign [def_die_area $pin_def] die_width_units die_height_units
}
set die_box [lmap v [list 0 0 $die_width_units $die_height_units] { expr {$v / double($unit)} }]
set core_box [lmap v [list $margin_units $margin_units [expr {$die_width_units - $margin_units}] \
  [expr {$die_height_units - $margin_units}]] { expr {$v / double($unit)} }]
puts [format "design %.1f um2, core target %.1f um2, die %.3f x %.3f um" $design_area $core_target \
  [lindex $die_box 2] [lindex $die_box 3]]
initialize_floorplan -die_area $die_box -core_area $core_box -site $site
source $tracks_script

report_design_area
save_stage 1_floorplan
