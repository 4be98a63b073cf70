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

# SPARE CLUSTERS
# Gates and flops for a later metal change beside the way select. Their inputs are tied low, the
# flops hang on the core clock so that the tree gives them a leaf, and only the gates are kept
# from repair, because a dont_touch flop stops the clock tree builder.
set clock_net [[$block findBTerm clk] getNet]
set cluster 0
foreach offset $spare_clusters {
  set x [expr {$centre_x + round([lindex $offset 0] * $unit)}]
  set y [expr {$centre_y + round([lindex $offset 1] * $unit)}]
  set tie [odb::dbInst_create $block [$db findMaster $tie_low] spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $tie_net
  place_spare $tie $x $y
  set kept [list $tie]
  set index 0
  foreach {master count} $spare_gates {
    for {set i 0} {$i < $count} {incr i} {
      set gate [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_gate$index]
      connect_inputs $gate $tie_net
      place_spare $gate $x $y
      lappend kept $gate
      incr index
    }
  }
  for {set i 0} {$i < $spare_flops_per_cluster} {incr i} {
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${cluster}_flop$i]
    connect_inputs $flop $tie_net
    [$flop findITerm CLK] connect $clock_net
    place_spare $flop $x $y
  }
  set_dont_touch [get_cells [lmap inst $kept { $inst getName }]]
  set_dont_touch [get_nets [$tie_net getName]]
  incr cluster
}

connect_supplies
save_stage 7_spares
