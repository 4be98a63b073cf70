source flow/settings.tcl
source flow/load.tcl
open_stage 8_scan_swap

# Without a pin file, a quick placement first lets the pins move to where their logic lands. Both
# grades have layout G's pins already (flow/pins.tcl).
if {$pin_def eq ""} {
  global_placement -skip_io -density $place_density
  clear_io_pin_constraints
  constrain_pins
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $pin_corner_keepout
}

# Routability looks at global routes with the routing stage's layer reserves. Without them it
# missed the horizontal overflow where the west strip beside way 0 meets the band. It aims at 90%
# of capacity, since the tree and hold repair add about 1,600 cells after placement.
routing_layers
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $place_density
save_stage 9_global_place
