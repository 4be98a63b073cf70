source flow/settings.tcl
source flow/load.tcl
open_stage 2_macros

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($unit)}]
set core_left [expr {[$core xMin] / double($unit)}]
set core_width [expr {[$core dx] / double($unit)}]

# A speed grade keeps the 850 MHz grade's pins, copied from its routed DEF.
if {$pin_def ne ""} {
  copy_pins $pin_def
} else {
  # FIXED PINS
  # The clock enters at the middle of the north edge. Chains 0 to 14 each run down and back up one
  # column of the core, so each pair of scan pins sits at the head of its column.
  set vertical [lindex $pin_layers_vertical 0]
  place_pin -pin_name clk -layer $vertical -location [list [expr {$core_left + $core_width / 2}] $die_top] -force_to_die_boundary
  set columns [expr {$scan_chains - 1}]
  for {set chain 0} {$chain < $columns} {incr chain} {
    set x [expr {$core_left + ($chain + 0.5) * $core_width / $columns}]
    place_pin -pin_name scan_in\[$chain\] -layer $vertical -location [list [expr {$x - 0.48}] $die_top] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer $vertical -location [list [expr {$x + 0.48}] $die_top] -force_to_die_boundary
  }

  constrain_pins

  # The rp_clk chain ends beside the register port, where its flops are. The group is kept in the
  # database for later pin placement.
  set register_group [lmap port [get_ports {rp_* scan_in[15] scan_out[15]}] { get_name $port }]
  set_io_pin_constraint -group -pin_names $register_group

  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $pin_corner_keepout
}
save_stage 3_pins
