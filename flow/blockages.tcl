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

# WEST STRIP MOUTHS
# The load and store wires from the west pins turn into the band where the west strips open onto
# it, and the first global route overflowed horizontally on M2, M4 and M6 below the south-west
# corner of way 0. Soft blockages keep placement thin there too.
set strip_reach [expr {round($strip_mouth_reach * $unit)}]
foreach row {north south} {
  set first ""
  foreach inst [masters_named $data_macro] {
    set box [$inst getBBox]
    if {($row eq "north") == ([$box yMin] > $centre_y) && ($first eq "" || [$box xMin] < [lindex $first 0])} {
      set first [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign $first x2 y1 x3 y2
  if {$row eq "north"} {
    set blockage [odb::dbBlockage_create $block [$core xMin] [expr {$y1 - $strip_reach}] $x2 [expr {$y1 + $depth}]]
  } else {
    set blockage [odb::dbBlockage_create $block [$core xMin] [expr {$y2 - $depth}] $x2 [expr {$y2 + $strip_reach}]]
  }
  $blockage setSoft
  puts "soft blockage at the west strip mouth of the $row row"
}

save_stage 6_blockages
