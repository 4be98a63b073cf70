source flow/settings.tcl
source flow/load.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]

proc macro_size {name} {
  set master [[ord::get_db] findMaster $name]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]
}

proc halo {inst} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($::macro_halo * $unit)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# DATA MACROS
# Two rows of four, flush with the north and south core edges. Each row is two face-to-face pairs
# sharing a pin channel, and the pairs stand back to back in the middle.
lassign [macro_size $data_macro] data_width data_height
set row_width [expr {4 * $data_width + 2 * $data_channel}]
set row_left [expr {$centre_x - $row_width / 2}]
set columns [list $row_left \
  [expr {$row_left + $data_width + $data_channel}] \
  [expr {$row_left + 2 * $data_width + $data_channel}] \
  [expr {$row_left + 3 * $data_width + 2 * $data_channel}]]

set data_banks [by_way [masters_named $data_macro]]
if {[llength $data_banks] != 8} {
  error "expected 8 $data_macro instances, found [llength $data_banks]"
}
foreach entry $data_banks {
  lassign $entry way inst
  set column [expr {$way % 4}]
  if {$way < 4} {
    set y [expr {$core_top - $data_height}]
    set orient [lindex $data_north_orient $column]
  } else {
    set y $core_bottom
    set orient [lindex $data_south_orient $column]
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $columns $column] $y] -orientation $orient
  $inst setPlacementStatus FIRM
  halo $inst
}

# TAG MACROS
# Two groups of eight in the central band, either side of the way select. Each group is two
# back-to-back columns of four rows; a row holds the low and high macro of one way, and the
# north ways sit above the south ways.
lassign [macro_size $tag_macro] tag_width tag_height
set tag_pitch [expr {$tag_height + 0.2}]   ;# place_macro snaps to tracks, so rows keep a small gap
set tag_banks [by_way [masters_named $tag_macro]]
if {[llength $tag_banks] != 16} {
  error "expected 16 $tag_macro instances, found [llength $tag_banks]"
}
set group_bottom [expr {$centre_y - 2 * $tag_pitch}]
foreach {side ways orients} [list west $tag_west_ways $tag_west_orient east $tag_east_ways $tag_east_orient] {
  if {$side eq "west"} {
    set group_left [expr {$centre_x - $tag_offset - 2 * $tag_width}]
  } else {
    set group_left [expr {$centre_x + $tag_offset}]
  }
  foreach way $ways {
    set row [expr {3 - [lsearch $ways $way]}]
    set pair [lmap entry $tag_banks { if {[lindex $entry 0] == $way} { lindex $entry 1 } else continue }]
    foreach inst $pair column {0 1} {
      set x [expr {$group_left + $column * $tag_width}]
      set y [expr {$group_bottom + $row * $tag_pitch}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $orients $column]
      $inst setPlacementStatus FIRM
      halo $inst
    }
  }
}

save_stage 2_macros
