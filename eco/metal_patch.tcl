source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
source scripts/scan_lib.tcl
source flow/macro_clock.tcl
set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/flow"}]
set reach_um [expr {[info exists ::env(METAL_REACH_UM)] ? $::env(METAL_REACH_UM) : 30.0}]
set reports $flow_dir/reports
file mkdir $reports

# SESSION
# The change starts from the routed base database on the base's extracted wires. Wires that it
# changes are estimated until they are routed.
set corners {slow typical fast}
set typical_libs [lmap lib $slow_libs { string map {_SS_nldm_ _TT_nldm_} $lib }]
set_thread_count $threads
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer
routing_layers
foreach corner $corners {
  read_spef -corner $corner $base_dir/final.spef
}
report_stage 16_metal_start

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set reach [expr {round($reach_um * $unit)}]

# BASE LAYERS
# Every cell's master, place and orientation, fill included, to show at the end that none changed.
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set base_places [cell_places]

proc signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc pins_of {net} {
  lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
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

proc um {value} {
  format %.1f [expr {$value / double($::unit)}]
}

proc add_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "a net or an instance is already named $name"
  }
  odb::dbNet_create $::block $name
}

proc move_load {inst pin net} {
  set iterm [[inst_named $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# SPARES
# Free spare gates by kind, and the spare flops. A kind is the master's name without its library
# suffix, so that a group's INVx1 serves wherever an inverter is asked for.
set free {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_gate\d+$} [$inst getName]]} {
    dict lappend free [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] ""] $inst
  } elseif {[regexp {^spare_\d+_flop\d+$} [$inst getName]]} {
    lappend spare_flops $inst
  }
}
if {![dict size $free] || ![llength $spare_flops]} {
  error "the base database holds no spare gates or no spare flops"
}
set available {}
dict for {kind insts} $free {
  dict set available $kind [llength $insts]
}

# A spare is taken off its tie on the pins that it is given, and the rest stay tied. Each choice
# is a kind and its pins; the nearest free spare of the first choice that has one within reach is
# taken. A miss is recorded, so that the whole shortfall is reported before the stage fails.
set taken {}
set missed {}
proc take_spare {choices point purpose} {
  set best ""
  foreach choice $choices {
    lassign $choice kind pins
    if {![dict exists $::free $kind]} continue
    foreach inst [dict get $::free $kind] {
      set gap [distance [centre $inst] $point]
      if {$gap <= $::reach && ($best eq "" || $gap < $best_gap)} {
        set best $inst
        set best_gap $gap
        set best_kind $kind
        set best_pins $pins
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    lappend ::missed [list [lindex $choices 0 0] $purpose $point]
    return ""
  }
  dict set ::free $best_kind [lsearch -all -inline -not -exact [dict get $::free $best_kind] $best]
  $best setDoNotTouch 0
  foreach {pin net} $best_pins {
    set term [$best findITerm $pin]
    if {$term eq "NULL"} {
      error "[$best getName] has no pin $pin"
    }
    set tie [$term getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $term disconnect
      $tie setDoNotTouch 1
    }
    $term connect $net
  }
  $best setDoNotTouch 1
  lappend ::taken [list $best $best_kind $purpose $best_gap]
  return $best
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

global_route -start_incremental
source $flow_dir/eco_edits.tcl

# WAY POINTS
# Each way's grant loads, and the centre of all of them, where the priority logic is wanted.
set way_points {}
set load_points {}
dict for {way edit} $eco_ways {
  if {[llength [dict get $edit derived]]} {
    error "way $way: the repair derived nets from hit0 outside its family ([lmap entry [dict get $edit derived] { lindex $entry 0 }]); the stepping maps hit0's family alone"
  }
  set points [lmap move [dict get $edit moves] { centre [inst_named [lindex $move 0]] }]
  dict set way_points $way [mean_of $points]
  foreach polarity {+ -} {
    set side [lmap move [dict get $edit moves] { expr {[lindex $move 2] eq $polarity ? [centre [inst_named [lindex $move 0]]] : [continue]} }]
    if {[llength $side]} {
      dict set load_points $way $polarity [mean_of $side]
    }
  }
}
set way_select [mean_of [dict values $way_points]]
puts "way select at ([um [lindex $way_select 0]], [um [lindex $way_select 1]]) um"

# PRIORITY FLOP
# The spare flop nearest the way select; its QN carries ~port1_first.
set flop ""
foreach inst $spare_flops {
  if {$flop eq "" || [distance [centre $inst] $way_select] < [distance [centre $flop] $way_select]} {
    set flop $inst
  }
}
set flop_point [centre $flop]
puts "priority flop [$flop getName], [um [distance $flop_point $way_select]] um from the way select"
set file [open $flow_dir/priority_flop.txt w]
puts $file [$flop getName]
close $file
set state_n [add_net eco_port1_first_n]
set state [add_net eco_port1_first]
set next_state [add_net eco_port1_first_next]
take_spare [list [list INVx1 [list A $state_n Y $state]]] $flop_point port1_first

# POLARITIES
# Each way needs hit0 and hit1 in both polarities. A net of the base that carries one is used;
# for the others a net is made now and its inverter taken once the grant gates have theirs.
set inverters {}
proc polarity_net {names from point label} {
  if {[llength $names]} {
    return [net_named [lindex $names 0]]
  }
  set net [add_net $label]
  lappend ::inverters [list $from $net $point $label]
  return $net
}

# GRANT GATES
# Port 0's prediction of a way reaches the grant, enable and address logic as
# hit0 & ~(hit1 & port1_first), and match0 as before. The true form is AOI21(hit1, p, ~hit0), the
# complement OAI21(~hit1, ~p, hit0). They lie on the U stage, so they take the nearest spares.
set contest {}
dict for {way edit} $eco_ways {
  set point [dict get $way_points $way]
  set root [net_named [dict get $edit hit0]]
  set hit1 [net_named [dict get $edit hit1]]
  if {[dict get $edit polarity] eq "+"} {
    set true0 $root
    set false0 [polarity_net [dict get $edit hit0_false] $root $point eco_way${way}_hit0_n]
  } else {
    set false0 $root
    set true0 [polarity_net [dict get $edit hit0_true] $root $point eco_way${way}_hit0]
  }
  set false1 [polarity_net [dict get $edit hit1_false] $hit1 $point eco_way${way}_hit1_n]

  set outputs {}
  foreach polarity {+ -} {
    if {![dict exists $load_points $way $polarity]} continue
    set target [dict get $load_points $way $polarity]
    if {$polarity eq "+"} {
      set net [add_net eco_way${way}_hit0_priority]
      take_spare [list [list AOI21x1 [list A1 $hit1 A2 $state B $false0 Y $net]] \
                       [list AOI22x1 [list A1 $hit1 A2 $state B1 $false0 B2 $false0 Y $net]]] \
        $target "way $way grant"
    } else {
      set net [add_net eco_way${way}_hit0_priority_n]
      take_spare [list [list OAI21x1 [list A1 $false1 A2 $state_n B $true0 Y $net]]] \
        $target "way $way grant complement"
    }
    dict set outputs $polarity $net
  }
  foreach move [dict get $edit moves] {
    lassign $move inst pin polarity
    move_load $inst $pin [dict get $outputs $polarity]
  }
  lappend contest [list $false0 $false1 [net_named [dict get $edit busy_n]] $point $way]
}

foreach entry $inverters {
  lassign $entry from net point label
  take_spare [list [list INVx1 [list A $from Y $net]]] $point $label
}

# CONTESTED WAYS
foreach entry $contest {
  lassign $entry false0 false1 idle point way
  set both [add_net eco_way${way}_both]
  take_spare [list [list NOR2x1 [list A $false0 B $false1 Y $both]]] $point "way $way both ports"
  lset contest $way [list $both $idle $point]
}

# EIGHT-WAY OR
# A pair of ways in an AOI22 beside them, the pairs joined by NAND2 and a NOR2 beside the flop.
set pairs {}
for {set way 0} {$way < 8} {incr way 2} {
  lassign [lindex $contest $way] a_both a_idle a_point
  lassign [lindex $contest [expr {$way + 1}]] b_both b_idle b_point
  set pair [add_net eco_contested_ways$way[expr {$way + 1}]_n]
  take_spare [list [list AOI22x1 [list A1 $a_both A2 $a_idle B1 $b_both B2 $b_idle Y $pair]]] \
    [mean_of [list $a_point $b_point]] "ways $way and [expr {$way + 1}] contested"
  lappend pairs [list $pair [mean_of [list $a_point $b_point]]]
}
set halves {}
foreach {first second} $pairs {
  set half [add_net eco_contested_half[llength $halves]]
  take_spare [list [list NAND2x1 [list A [lindex $first 0] B [lindex $second 0] Y $half]]] \
    [mean_of [list [lindex $first 1] [lindex $second 1]]] "four ways contested"
  lappend halves $half
}

# NEXT STATE
# port1_first toggles on a contest and clears in reset: D = reset_n & (p ^ contested), made as
# XOR2(OAI21(half0, half1, reset_n), NAND2(p, reset_n)), so that the contest passes only two gates
# after the last NAND2 of the tree.
proc nearest_net {names point} {
  set best ""
  foreach name $names {
    set net [net_named $name]
    foreach term [$net getITerms] {
      set gap [distance [centre [$term getInst]] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "no net of [llength $names] names has a pin"
  }
  return $best
}
set reset_n [nearest_net $eco_reset_nets $flop_point]
set contested_reset_n [add_net eco_contested_reset_n]
set state_reset_n [add_net eco_port1_first_reset_n]
take_spare [list [list OAI21x1 [list A1 [lindex $halves 0] A2 [lindex $halves 1] B $reset_n Y $contested_reset_n]]] \
  [mean_of [list $way_select $flop_point]] "contest in reset"
take_spare [list [list NAND2x1 [list A $state B $reset_n Y $state_reset_n]]] $flop_point "port1_first in reset"
take_spare [list [list XOR2x1 [list A $contested_reset_n B $state_reset_n Y $next_state]]] $flop_point "toggle"

# SCAN LINK
# The priority flop joins the clk chain whose link passes nearest it: the link's SI net moves to
# the flop, and the flop's QN drives the link's far end.
set link ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} continue
  if {[distance [centre $inst] $flop_point] > $reach} continue
  if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk"} continue
  set source [scan_source $inst]
  if {$source eq "" || [clock_root [[$source findITerm CLK] getNet]] ne "clk"} continue
  set gap [expr {max([distance [centre $inst] $flop_point], [distance [centre $source] $flop_point])}]
  if {$link eq "" || $gap < $link_gap} {
    set link [list $source $inst]
    set link_gap $gap
  }
}
if {$link eq ""} {
  error "no clk scan link within $reach_um um of the priority flop"
}
lassign $link previous next
puts "priority flop joins the chain between [$previous getName] and [$next getName], [um $link_gap] um away"

proc retie {inst pin net} {
  set term [$inst findITerm $pin]
  set tie [$term getNet]
  if {$tie ne "NULL"} {
    $tie setDoNotTouch 0
    $term disconnect
    $tie setDoNotTouch 1
  }
  $term connect $net
}
set chain_net [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
retie $flop D $next_state
retie $flop SI $chain_net
retie $flop SE [[$next findITerm SE] getNet]
[$flop findITerm QN] connect $state_n
[$next findITerm SI] connect $state_n

# SHORTFALL
puts "spares taken:"
foreach entry $taken {
  lassign $entry inst kind purpose gap
  puts [format "  %-28s %-8s %-26s %5s um" [$inst getName] $kind $purpose [um $gap]]
}
set counts {}
foreach entry $taken {
  dict incr counts [lindex $entry 1]
}
foreach entry $missed {
  dict incr counts [lindex $entry 0]
}
puts "kind      needed  in the base"
dict for {kind count} $counts {
  puts [format "%-9s %6d %12d" $kind $count [expr {[dict exists $available $kind] ? [dict get $available $kind] : 0}]]
}
if {[llength $missed]} {
  foreach entry $missed {
    lassign $entry kind purpose point
    puts "MISSED $kind for $purpose at ([um [lindex $point 0]], [um [lindex $point 1]]) um: none free within $reach_um um"
  }
  error "[llength $missed] gates of the change found no spare within $reach_um um"
}
puts "metal change: [llength $taken] spare gates and 1 spare flop taken"

# INCREMENTAL ROUTE
proc touched_nets {} {
  set touched {}
  foreach net [$::block getNets] {
    if {[signal_net $net] && (![dict exists $::connections [$net getName]] ||
                              [dict get $::connections [$net getName]] ne [pins_of $net])} {
      lappend touched $net
    }
  }
  return $touched
}
set touched [touched_nets]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal change nets routed again: [llength $touched]"
global_route -end_incremental -congestion_report_file $reports/16_metal_congestion.rpt
estimate_parasitics -global_routing
report_stage 16_metal_routed_estimate
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_nets {eco_*}]] -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -to [get_pins [$next getName]/SI] -format full_clock_expanded -digits 1

# HOLD ON THE SCAN LINK
# The flop's QN now reaches the next flop of the chain over a few microns. Spare buffers are put
# into the link, nearest that flop first, until hold at the fast corner keeps the base's margin.
set hold_margin 15
proc link_slack {pin} {
  get_property [get_pins $pin] slack_min
}
set link_pin [$next getName]/SI
set link_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set slack [link_slack $link_pin]
  puts "scan link hold slack [format %.1f $slack] ps with $link_buffers spare buffers"
  if {$slack >= $hold_margin} break
  global_route -start_incremental
  set sink [$next findITerm SI]
  set from [$sink getNet]
  set to [add_net eco_scan_link$link_buffers]
  if {[take_spare [list [list BUFx2 [list A $from Y $to]]] [centre $next] "scan link hold"] eq ""} {
    error "no spare buffer within $reach_um um of [$next getName] for the scan link"
  }
  $sink disconnect
  $sink connect $to
  incr link_buffers
  foreach net [list $from $to] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/16_metal_link$round.rpt
  estimate_parasitics -global_routing
}
if {[link_slack $link_pin] < $hold_margin} {
  error "hold on the scan link into $link_pin stays under $hold_margin ps"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/16_metal_drc.rpt -verbose 1
check_antennas

# Every cell keeps its master, place and orientation: a metal-only change.
set changed {}
set after [cell_places]
dict for {name place} $base_places {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    lappend changed $name
  }
}
dict for {name place} $after {
  if {![dict exists $base_places $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "the change added, removed, moved or resized [llength $changed] cells: [lrange $changed 0 9]"
}
puts "base layers: [dict size $after] cells, none added, removed, moved or resized"
puts "spares taken in all: [llength $taken] gates, 1 flop"

save_stage 16_metal

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/16_metal.spef
foreach corner $corners {
  read_spef -corner $corner $reports/16_metal.spef
}
report_stage 16_metal
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_nets {eco_*}]] -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -to [get_pins $link_pin] -format full_clock_expanded -digits 1
