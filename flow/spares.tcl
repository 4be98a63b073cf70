source flow/settings.tcl
source flow/load.tcl
open_stage 6_blockages

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Sites taken so far, by row origin.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![$inst isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]

proc free_at {y x1 x2} {
  if {![dict exists $::taken $y]} { return 1 }
  foreach span [dict get $::taken $y] {
    if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} { return 0 }
  }
  return 1
}

# Puts a cell on the nearest free sites to the target, searching outward row by row.
proc place_spare {inst x y} {
  set width [[$inst getMaster] getWidth]
  set ranked [lsort -integer -index 0 [lmap entry $::rows { list [expr {abs([lindex $entry 0] - $y)}] [lindex $entry 1] }]]
  foreach entry $ranked {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
        if {[free_at [$box yMin] $candidate [expr {$candidate + $width}]]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate [$box yMin]
          $inst setPlacementStatus FIRM
          dict lappend ::taken [$box yMin] [list $candidate [expr {$candidate + $width}]]
          return
        }
      }
    }
  }
  error "no free site for [$inst getName]"
}

proc connect_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
      $iterm connect $net
    }
  }
}

# LOGIC DENSITY
# A first placement shows where the logic lands. Cell area is summed in square bins, and every cell
# goes back to where it was, unplaced, so that the flow's own placement starts as before.
set movable {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend movable [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
  }
}
global_placement -skip_io -density $place_density

set bin [expr {round($spare_bin * $unit)}]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set rows_y [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
set area {}
foreach entry $movable {
  set box [[lindex $entry 0] getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {min($columns - 1, ($cx - [$core xMin]) / $bin)}] [expr {min($rows_y - 1, ($cy - [$core yMin]) / $bin)}]]
  set size [expr {double([$box dx]) * [$box dy] / $unit / $unit}]
  if {![dict exists $area $key]} {
    dict set area $key {0.0 0.0 0.0}
  }
  lassign [dict get $area $key] sum sx sy
  dict set area $key [list [expr {$sum + $size}] [expr {$sx + $size * $cx}] [expr {$sy + $size * $cy}]]
}
foreach entry $movable {
  lassign $entry inst status x y
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# GROUP POINTS
# Bins are walked row by row, turning at each end, and a group is due whenever the logic passed
# since the last one reaches spare_logic_per_group. It goes to the centre of the bin's logic.
set points {}
set carried 0.0
set logic_total 0.0
for {set row 0} {$row < $rows_y} {incr row} {
  for {set step 0} {$step < $columns} {incr step} {
    set column [expr {$row % 2 ? $columns - 1 - $step : $step}]
    if {![dict exists $area [list $column $row]]} continue
    lassign [dict get $area [list $column $row]] sum sx sy
    set carried [expr {$carried + $sum}]
    set logic_total [expr {$logic_total + $sum}]
    set due 0
    while {$carried >= $spare_logic_per_group} {
      set carried [expr {$carried - $spare_logic_per_group}]
      set offset [expr {$due * round(2.0 * $unit)}]
      lappend points [list [expr {round($sx / $sum) + $offset}] [expr {round($sy / $sum)}]]
      incr due
    }
  }
}
puts [format "spare groups: %d for %.0f um2 of logic in %d bins of %.0f um" \
  [llength $points] $logic_total [dict size $area] $spare_bin]

# SPARE GROUPS
# Their inputs are tied low, the flops hang on the core clock so that the tree gives them a leaf,
# and only the gates are kept from repair, because a dont_touch flop stops the clock tree builder.
set clock_net [[$block findBTerm clk] getNet]
set group 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block [$db findMaster $tie_low] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  place_spare $tie $x $y
  set kept [list $tie]
  set index 0
  foreach {master count} $spare_gates {
    for {set i 0} {$i < $count} {incr i} {
      set gate [odb::dbInst_create $block [$db findMaster $master] spare_${group}_gate$index]
      connect_inputs $gate $tie_net
      place_spare $gate $x $y
      lappend kept $gate
      incr index
    }
  }
  for {set i 0} {$i < $spare_flops_per_group} {incr i} {
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${group}_flop$i]
    connect_inputs $flop $tie_net
    [$flop findITerm CLK] connect $clock_net
    place_spare $flop $x $y
  }
  set_dont_touch [get_cells [lmap inst $kept { $inst getName }]]
  set_dont_touch [get_nets [$tie_net getName]]
  incr group
}

connect_supplies
save_stage 7_spares
