source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
source scripts/scan_lib.tcl
source flow/macro_clock.tcl
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "patch"}]
set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/flow"}]
set reports $flow_dir/reports
file mkdir $reports

# SESSION
# The patch starts from the routed base database on the base's extracted wires, and the repair
# from the patched one on its own. Wires that a stage changes are estimated until they are routed.
# The typical corner is loaded for hold, as in the base's hold repair.
if {$stage eq "patch"} {
  set database $base_dir/final.odb
  set spef $base_dir/final.spef
  set stage_name 16_eco_patch
} else {
  set database $flow_dir/16_eco_patch.odb
  set spef $reports/16_eco_patch.spef
  set stage_name 17_eco_repair
}
set typical_libs [lmap lib $slow_libs { string map {_SS_nldm_ _TT_nldm_} $lib }]
set corners {slow typical fast}
set_thread_count $threads
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]   ;# shift paths are repaired too
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
routing_layers
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_stage ${stage_name}_start

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# SETUP REPAIR IN PLACE
# A global-route session reroutes every net of a cell that changes in it. On layout G the patch
# stage's repair resized 28 cells of the base, and its update overflowed by 1 or 2 tracks on their
# long nets across the microtag array. The patch stage therefore repairs its own cells alone, and a
# miss that is left is repaired here, before the repair stage opens its session, by swapping cells
# to the same cell of another threshold voltage, whose outline and pins are the same, so that none
# of their wires is routed again.
if {$stage eq "repair"} {
  set masters_in_place {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_in_place [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -sequence vt_swap
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict get $masters_in_place [$inst getName]] ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  puts "ECO threshold swaps in place: $swapped cells"
  report_stage ${stage_name}_in_place
}

# STARTING POINT
# The stage's cells and each signal net's pins, to find what it changed.
proc signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc pins_of {net} {
  lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set connections [$net getName] [pins_of $net]
  }
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the base database"
  }
  return $net
}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the base database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_of {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# NEW CELLS
# A new cell starts at the point it serves, and legalization finds its site. Cell and net names
# are kept apart, since a netlist reader takes them as one name space.
set added {}
set reused {}
proc add_cell {master name point pins} {
  if {[$::block findNet $name] ne "NULL"} {
    error "a net is already named $name"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name of $master"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[lindex $point 0] - $width / 2}] [lindex $point 1]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "an instance is already named $name"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "could not create net $name"
  }
  return $net
}

proc move_load {inst pin net} {
  set iterm [[inst_named $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# A spare is taken off its tie and freed for repair.
proc take_spare {function pins} {
  if {![dict exists $::spares $function] || ![llength [dict get $::spares $function]]} {
    error "spare cluster $::cluster has no $function left"
  }
  set inst [lindex [dict get $::spares $function] 0]
  dict set ::spares $function [lrange [dict get $::spares $function] 1 end]
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set tie [$term getNet]
      $tie setDoNotTouch 0
      $term disconnect
      $tie setDoNotTouch 1
    }
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::reused $inst
  return $inst
}

# The flop that drives an SI pin, through the buffers and inverters of the link.
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "pin"} {
      return ""
    }
    set source [[lindex $driver 1] getInst]
    if {[$source findITerm SI] ne "NULL"} {
      return $source
    }
    set inputs [lmap term [$source getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# LEGALIZATION
# Only the new cells and the logic cells within a few rows of them may move. Flops, clock cells
# and cells kept from repair stay, so that the clock tree and the spares are untouched.
proc legalize {movable} {
  set reach_x [expr {3 * $::unit}]
  set reach_y [expr {3 * [[[lindex [$::block getRows] 0] getSite] getHeight]}]
  set boxes [lmap inst $movable { $inst getBBox }]
  set free [dict create]
  foreach inst $movable {
    dict set free $inst 1
  }
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free $inst]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$master isSequential]} continue
    set box [$inst getBBox]
    foreach near $boxes {
      if {[$box xMax] > [$near xMin] - $reach_x && [$box xMin] < [$near xMax] + $reach_x &&
          [$box yMax] > [$near yMin] - $reach_y && [$box yMin] < [$near yMax] + $reach_y} {
        set clock 0
        foreach term [$inst getITerms] {
          if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            set clock 1
          }
        }
        if {!$clock} {
          dict set free $inst 1
        }
        break
      }
    }
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

remove_fillers
global_route -start_incremental
if {$stage eq "patch"} {
  source $flow_dir/eco_edits.tcl

  # SPARE CLUSTER
  # The cluster nearest the grant loads of all ways gives the inverter, the OR tree and the XOR.
  set grant_points {}
  dict for {way edit} $eco_ways {
    foreach move [dict get $edit moves] {
      lappend grant_points [centre [inst_named [lindex $move 0]]]
    }
  }
  set way_select [mean_of $grant_points]
  set cluster ""
  set cluster_distance 1e12
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> index]} {
      set gap [distance [centre $inst] $way_select]
      if {$gap < $cluster_distance} {
        set cluster_distance $gap
        set cluster $index
      }
    }
  }
  if {$cluster eq ""} {
    error "no spare cluster in the base database"
  }
  puts [format "way select at (%.1f, %.1f) um, spare cluster %s at %.1f um" \
    [expr {[lindex $way_select 0] / double($unit)}] [expr {[lindex $way_select 1] / double($unit)}] \
    $cluster [expr {$cluster_distance / double($unit)}]]

  set spares {}
  foreach inst [$block getInsts] {
    if {[regexp "^spare_${cluster}_gate\\d+$" [$inst getName]]} {
      dict lappend spares [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] ""] $inst
    }
  }
  set cluster_point [centre [inst_named spare_${cluster}_tie]]

  # PRIORITY FLOP
  # Flops on the free clk tree within reach of the cluster, by leaf net.
  set reach [expr {20 * $unit}]
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] || [string match spare_* [$inst getName]]} continue
    if {[distance [centre $inst] $cluster_point] > $reach} continue
    set clock [[$inst findITerm CLK] getNet]
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] || ![on_free_tree [$driver getInst]]} continue
    dict lappend leaves [$clock getName] $inst
  }

  # The scan link nearest the cluster whose two flops share one of those leaves.
  set link ""
  set link_distance 1e12
  dict for {leaf flops} $leaves {
    foreach flop $flops {
      if {[[$flop findITerm SI] getNet] eq "NULL"} continue
      set source [scan_source $flop]
      if {$source eq "" || [[$source findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} continue
      set gap [expr {max([distance [centre $flop] $cluster_point], [distance [centre $source] $cluster_point])}]
      if {$gap < $link_distance} {
        set link_distance $gap
        set link [list $source $flop $leaf]
      }
    }
  }
  if {$link eq ""} {
    error "no scan link on one clk leaf within [expr {$reach / $unit}] um of spare cluster $cluster"
  }
  lassign $link previous next leaf
  puts [format "priority flop on %s between %s and %s, %.1f um from the cluster (%d flops of the leaf in reach)" \
    $leaf [$previous getName] [$next getName] [expr {$link_distance / double($unit)}] [llength [dict get $leaves $leaf]]]

  # Reset from the copy of the core reset nearest the cluster.
  set reset ""
  set reset_distance 1e12
  foreach name $eco_reset_nets {
    set net [net_named $name]
    foreach term [$net getITerms] {
      set gap [distance [centre [$term getInst]] $cluster_point]
      if {$gap < $reset_distance} {
        set reset_distance $gap
        set reset $net
      }
    }
  }

  set flop_point [mean_of [list [centre $previous] [centre $next]]]
  set state_n [add_net eco_port1_first_n]
  set state [add_net eco_port1_first]
  set next_state [add_net eco_port1_first_next]
  set toggle [add_net eco_port1_first_toggle]
  set contested [add_net eco_contested]
  set chain_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  set flop [add_cell SDFHx1_ASAP7_75t_R u_way_select.port1_first\$_DFF_P_ $flop_point \
    [list CLK [net_named $leaf] D $next_state SE [[$next findITerm SE] getNet] SI $chain_net QN $state_n]]
  [$next findITerm SI] connect $state_n

  take_spare INVx1 [list A $state_n Y $state]
  take_spare XOR2x1 [list A $state B $contested Y $toggle]
  add_cell AND2x2_ASAP7_75t_L eco_port1_first_reset $flop_point [list A $reset B $toggle Y $next_state]

  # GRANT GATES
  # Port 0's prediction of a way reaches the grant, enable and address logic as
  # hit0 & ~(hit1 & port1_first), and match0 as before.
  set contest_inputs {}
  dict for {way edit} $eco_ways {
    set hit0 [net_named [dict get $edit hit0]]
    set hit1 [net_named [dict get $edit hit1]]
    set points [lmap move [dict get $edit moves] { centre [inst_named [lindex $move 0]] }]
    foreach entry [dict get $edit derived] {
      foreach load [lindex $entry 2] {
        lappend points [centre [inst_named [lindex $load 0]]]
      }
    }
    set point [mean_of $points]
    set polarities [lsort -unique [lmap move [dict get $edit moves] { lindex $move 2 }]]
    set outputs {}
    if {[dict get $edit polarity] eq "-"} {
      if {"-" in $polarities} {
        dict set outputs - [add_net eco_way${way}_hit0_priority_n]
        add_cell AO21x1_ASAP7_75t_L eco_way${way}_priority_n $point \
          [list A1 $hit1 A2 $state B $hit0 Y [dict get $outputs -]]
      }
      if {"+" in $polarities} {
        dict set outputs + [add_net eco_way${way}_hit0_priority]
        add_cell AOI21x1_ASAP7_75t_L eco_way${way}_priority $point \
          [list A1 $hit1 A2 $state B $hit0 Y [dict get $outputs +]]
      }
    } else {
      set yield [add_net eco_way${way}_yield_n]
      add_cell NAND2x1_ASAP7_75t_L eco_way${way}_yield $point [list A $hit1 B $state Y $yield]
      if {"+" in $polarities} {
        dict set outputs + [add_net eco_way${way}_hit0_priority]
        add_cell AND2x2_ASAP7_75t_L eco_way${way}_priority $point [list A $hit0 B $yield Y [dict get $outputs +]]
      }
      if {"-" in $polarities} {
        dict set outputs - [add_net eco_way${way}_hit0_priority_n]
        add_cell NAND2x1_ASAP7_75t_L eco_way${way}_priority_n $point [list A $hit0 B $yield Y [dict get $outputs -]]
      }
    }
    foreach move [dict get $edit moves] {
      lassign $move inst pin polarity
      move_load $inst $pin [dict get $outputs $polarity]
    }

    # DERIVED NETS
    # A net that the repair derived from hit0, hit1 and ~busy outside hit0's family (eco/eco_patch.py)
    # becomes sel ? c : N on its grant loads, sel = hit1 & port1_first, c by its kind.
    set index 0
    foreach entry [dict get $edit derived] {
      lassign $entry name kind loads
      set net [net_named $name]
      set at [mean_of [lmap load $loads { centre [inst_named [lindex $load 0]] }]]
      set out [add_net eco_way${way}_derived$index]
      if {$kind in {0 busy_n busy} && ![info exists derived_yield]} {
        set derived_yield [add_net eco_way${way}_derived_yield_n]
        add_cell NAND2x1_ASAP7_75t_L eco_way${way}_derived_yield $point [list A $hit1 B $state Y $derived_yield]
      }
      switch -- $kind {
        0 {
          add_cell AND2x2_ASAP7_75t_L eco_way${way}_derived${index}_gate $at [list A $net B $derived_yield Y $out]
        }
        1 {
          add_cell AO21x1_ASAP7_75t_L eco_way${way}_derived${index}_gate $at [list A1 $hit1 A2 $state B $net Y $out]
        }
        busy_n {
          add_cell AO32x1_ASAP7_75t_L eco_way${way}_derived${index}_gate $at \
            [list A1 $hit1 A2 $state A3 [net_named [dict get $edit busy_n]] B1 $net B2 $derived_yield Y $out]
        }
        busy {
          set busy [add_net eco_way${way}_derived${index}_busy]
          add_cell INVx1_ASAP7_75t_L eco_way${way}_derived${index}_busy_inv $at [list A [net_named [dict get $edit busy_n]] Y $busy]
          add_cell AO32x1_ASAP7_75t_L eco_way${way}_derived${index}_gate $at \
            [list A1 $hit1 A2 $state A3 $busy B1 $net B2 $derived_yield Y $out]
        }
        default {
          error "way $way: derived net $name of unknown kind $kind"
        }
      }
      foreach load $loads {
        move_load [lindex $load 0] [lindex $load 1] $out
      }
      incr index
    }
    unset -nocomplain derived_yield

    # CONTESTED WAY
    if {[llength [dict get $edit hit0_true]]} {
      set true0 [net_named [lindex [dict get $edit hit0_true] 0]]
    } else {
      set true0 [add_net eco_way${way}_hit0_true]
      add_cell INVx1_ASAP7_75t_L eco_way${way}_hit0 $point [list A $hit0 Y $true0]
    }
    lappend contest_inputs [list $true0 $hit1 [net_named [dict get $edit busy_n]] $point]
  }

  # EIGHT-WAY OR
  # Two ways an AND-OR gate, between their grant gates; the spare NOR and NAND gates join the pairs.
  set pairs {}
  for {set way 0} {$way < 8} {incr way 2} {
    lassign [lindex $contest_inputs $way] a1 a2 a3 first
    lassign [lindex $contest_inputs [expr {$way + 1}]] b1 b2 b3 second
    set pair [add_net eco_contested_ways$way[expr {$way + 1}]]
    add_cell AO33x2_ASAP7_75t_L eco_contested_$way[expr {$way + 1}] [mean_of [list $first $second]] \
      [list A1 $a1 A2 $a2 A3 $a3 B1 $b1 B2 $b2 B3 $b3 Y $pair]
    lappend pairs $pair
  }
  set low [add_net eco_contested_low_n]
  set high [add_net eco_contested_high_n]
  take_spare NOR2x1 [list A [lindex $pairs 0] B [lindex $pairs 1] Y $low]
  take_spare NOR2x1 [list A [lindex $pairs 2] B [lindex $pairs 3] Y $high]
  take_spare NAND2x1 [list A $low B $high Y $contested]

  puts "ECO edit: [llength $added] cells added, [llength $reused] spare cells of cluster $cluster used"

  legalize $added
}

# TIMING REPAIR
# The base met timing, so every miss lies on a path that the ECO touched. Hold is repaired to
# 10 ps, under the 15 ps of the base's own hold repair, so that base paths are not padded again.
report_stage ${stage_name}_placed
# In the patch stage the base's cells are held, so that its repair sizes and buffers the new cells
# alone; the base's cells are left to the threshold swaps in place of the repair stage.
set held {}
if {$stage eq "patch"} {
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && $inst ni $reused && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
repair_design
repair_timing -setup
foreach inst $held {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 10 -hold_missed_only
set repaired {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {!([dict exists $before $inst_name] && [lindex [dict get $before $inst_name] 0] eq [[$inst getMaster] getName])} {
    lappend repaired $inst
  }
}
legalize $repaired
report_stage ${stage_name}_repaired

# CHANGES
# Against the stage's start: added, resized, moved and removed cells, fill aside. Every net whose pins
# changed, and every net on a changed cell, is routed again.
proc fill {master} {
  regexp {^(FILLER|DECAP)} $master
}

set counts {added 0 resized 0 moved 0 removed 0}
set touched {}
set seen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set seen $name 1
  if {[fill $master]} continue
  if {![dict exists $before $name]} {
    dict incr counts added
  } else {
    lassign [dict get $before $name] old x y
    if {$old ne $master} {
      dict incr counts resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
      dict incr counts moved
    } else {
      continue
    }
  }
  foreach term [$inst getITerms] {
    if {[signal_net [$term getNet]]} {
      dict set touched [[$term getNet] getName] [$term getNet]
    }
  }
}
dict for {name entry} $before {
  if {![dict exists $seen $name] && ![fill [lindex $entry 0]]} {
    dict incr counts removed
  }
}
foreach net [$block getNets] {
  if {[signal_net $net] && (![dict exists $connections [$net getName]] ||
                            [dict get $connections [$net getName]] ne [pins_of $net])} {
    dict set touched [$net getName] $net
  }
}
puts "ECO cells: [dict get $counts added] added, [dict get $counts resized] resized, [dict get $counts moved] moved,\
  [dict get $counts removed] removed; [llength $reused] spares used"

# INCREMENTAL ROUTE
dict for {net_name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $reports/${stage_name}_congestion.rpt
detailed_route -output_drc $reports/${stage_name}_drc.rpt -verbose 1
check_antennas

# FILL
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement

connect_supplies
save_stage $stage_name

# EXTRACTED TIMING
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/$stage_name.spef
foreach corner $corners {
  read_spef -corner $corner $reports/$stage_name.spef
}
report_stage $stage_name
