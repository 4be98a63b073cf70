source flow/settings.tcl
source flow/load.tcl
open_stage 4_taps

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

proc cut_pitch {layer} {
  if {[dict exists $::via_cut_pitch $layer]} {
    return [list -cut_pitch [dict get $::via_cut_pitch $layer]]
  }
  return {}
}

# CORE GRID
# Rails on M1 and M2, straps on M5 to M9; the top's power arrives on the M9 straps, which are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {layer strap} $straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
set stack [concat M1 M2 [dict keys $straps]]
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  add_pdn_connect -grid core -layers [list $lower $upper] {*}[cut_pitch $lower]
}

# MACRO GRIDS
# The SRAMs have their supply on M4 stripes under an M1 to M4 obstruction, so M5 straps are laid
# over each macro and dropped onto the stripes. Over the data macros their own M6 straps, at twice
# the core's pitch, join the M5 straps to the core's M7.
foreach {grid cell strap_set} [list data_macros $data_macro $macro_straps tag_macros $tag_macro $tag_macro_straps] {
  define_pdn_grid -name $grid -macro -cells [list $cell] -voltage_domains CORE -halo $macro_grid_halo
  dict for {layer strap} $strap_set {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
      -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  }
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  if {[dict exists $strap_set M6]} {
    add_pdn_connect -grid $grid -layers {M6 M7} {*}[cut_pitch M6]
  }
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 5_grid
