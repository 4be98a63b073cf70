source flow/settings.tcl
source flow/load.tcl
open_stage 3_pins

# Rows under a macro and its halo are cut here, which keeps every cell out of the halo.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 4_taps
