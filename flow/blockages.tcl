source flow/settings.tcl
source flow/load.tcl
open_stage 5_grid

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set depth [expr {round($mouth_depth * $unit)}]
set reach [expr {round($mouth_reach * $unit)}]

# CHANNEL MOUTHS
# The pins of a face-to-face pair leave their channel at the end that faces the central band.
# Soft blockages keep global placement from filling that opening, while repair buffers may still use it.
foreach row {north south} {
  set boxes {}
  foreach inst [masters_named $data_macro] {
    set box [$inst getBBox]
    if {($row eq "north") == ([$box yMin] > $centre_y)} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set x1 [lindex $left 2]
    set x2 [lindex $right 0]
    if {$x2 - $x1 < $unit} continue
    if {$row eq "south"} {
      set edge [lindex $left 3]
      set blockage [odb::dbBlockage_create $block $x1 [expr {$edge - $depth}] $x2 [expr {$edge + $reach}]]
    } else {
      set edge [lindex $left 1]
      set blockage [odb::dbBlockage_create $block $x1 [expr {$edge - $reach}] $x2 [expr {$edge + $depth}]]
    }
    $blockage setSoft
    puts "soft blockage at the $row channel mouth [expr {$x1 / double($unit)}] to [expr {$x2 / double($unit)}] um"
  }
}

save_stage 6_blockages
