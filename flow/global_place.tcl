source flow/settings.tcl
source flow/load.tcl
open_stage 8_scan_swap

# A quick placement first lets the pins move to where their logic lands.
global_placement -skip_io -density $place_density
clear_io_pin_constraints
constrain_pins
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $pin_corner_keepout

global_placement -timing_driven -density $place_density
save_stage 9_global_place
