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
# With DATA_M6_ALIGN the data macros' M6 straps lie on the core's M6 strap rows: a macro's strap
# offset counts from its own lower edge, so each macro row gets a grid whose offset puts its straps
# where the core's stop at the macro halo. A strap row of the macro then narrows the same gcell row
# as the core's in the pin channel, in place of a second row at the macro's pin edge. The rows are
# told apart by orientation (the grid takes no escaped instance names), which the floorplan check
# holds: the north row faces down and the south row up.
proc aligned_data_grids {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core_m6 [dict get $::straps M6]
  set pitch [expr {round([dict get $core_m6 pitch] * $unit)}]
  set first [expr {[[$block getCoreArea] yMin] + round([dict get $core_m6 offset] * $unit)}]
  set groups {}
  set owner {}
  foreach inst [masters_named $::data_macro] {
    set offset [expr {($first - [[$inst getBBox] yMin]) % $pitch}]
    set orient [$inst getOrient]
    if {[dict exists $owner $orient] && [dict get $owner $orient] != $offset} {
      error "data macros in $orient need M6 offsets [dict get $owner $orient] and $offset"
    }
    dict set owner $orient $offset
    if {![dict exists $groups $offset] || $orient ni [dict get $groups $offset]} {
      dict lappend groups $offset $orient
    }
  }
  set grids {}
  foreach offset [lsort -integer [dict keys $groups]] {
    set strap_set [dict replace $::macro_straps M6 \
      [dict replace [dict get $::macro_straps M6] offset [expr {double($offset) / $unit}]]]
    lappend grids [list data_macros_[llength $grids] [list -cells [list $::data_macro] -orient [dict get $groups $offset]] $strap_set]
    puts "data macro M6 straps at [expr {double($offset) / $unit}] um from the macro's lower edge: [dict get $groups $offset]"
  }
  return $grids
}

if {$data_m6_align} {
  set macro_grids [aligned_data_grids]
} else {
  set macro_grids [list [list data_macros [list -cells [list $data_macro]] $macro_straps]]
}
lappend macro_grids [list tag_macros [list -cells [list $tag_macro]] $tag_macro_straps]
foreach entry $macro_grids {
  lassign $entry grid selection strap_set
  define_pdn_grid -name $grid -macro {*}$selection -voltage_domains CORE -halo $macro_grid_halo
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
