source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
open_corners 11_placed

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set hold_margin 10

# Scan shift paths need hold repair too, so the enable is left free in this session.
unset_case_analysis [get_ports scan_en]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a tree of their own, far ahead of the flops. They are
# hung on the register tree below instead, at a point about macro_lead ahead of the flops.
set macro_clock_pins {}
foreach master [list $data_macro $tag_macro] {
  foreach inst [masters_named $master] {
    set pin [$inst findITerm clk]
    lappend macro_clock_pins $pin
    $pin disconnect
  }
}

# TREES
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none

# Trunks of the core tree, the nets that drive other tree buffers above the clock gates, get
# double width and spacing. The trunks behind a clock gate keep the default rule. The microtag
# array is placed by bit, so each of its 64 row gates drives a trunk of 150 um or more across the
# array, and with the double rule the 127 gated trunks took 4.5% of the global router's demand
# and held the microtag array and the tag groups at their capacity.
create_ndr -name clock_trunk -width {M2:M7 *2} -spacing {M2:M7 *2}
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    lappend tree_cells $inst
  }
}

# The cell that drives the net into a tree cell's input.
proc tree_driver {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getInst]
        }
      }
    }
  }
  return ""
}

# A tree cell is behind a clock gate when the walk up through tree cells ends at a gate.
proc behind_clock_gate {inst} {
  set seen 0
  while {$inst ne "" && [string match clkbuf* [$inst getName]] && $seen < 64} {
    set inst [tree_driver $inst]
    incr seen
  }
  expr {$inst ne "" && [string match ICG* [[$inst getMaster] getName]]}
}

set trunk_count 0
set gated_trunk_count 0
foreach inst $tree_cells {
  set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set drives_tree 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match clkbuf* [[$term getInst] getName]]} {
      set drives_tree 1
      break
    }
  }
  if {!$drives_tree} continue
  if {[behind_clock_gate $inst]} {
    incr gated_trunk_count
  } else {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "clock trunks behind a clock gate, default rule: $gated_trunk_count"
puts "clock trunks with the double rule: $trunk_count"

# MACRO CLOCK PINS BACK ON THE TREE
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/macro_clock.tcl
set taps [free_tree_taps slow]
puts "free tree taps: [llength $taps]"

# Each macro gets a buffer of its own beside its clock pin, fed from a nearby tap whose arrival,
# with the buffer and its wire, comes nearest the target. Each pass measures what the buffer and
# wire took and chooses again with that figure.
set buffer_delay 20             ;# ps, first guess of the buffer and its wire
set macro_passes 3
set block [ord::get_db_block]

set macro_buffers {}
foreach pin $macro_clock_pins {
  set inst [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name "macro_clock_buffer_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $pin connect $net
  [$buffer findITerm Y] connect $net
  set target [expr {[driving_flop_arrival $inst slow] - $macro_lead}]
  set near [taps_near $taps $x $y]
  lappend macro_buffers [list $pin $buffer $near $target]
}

set offsets {}
foreach entry $macro_buffers {
  dict set offsets [lindex $entry 0] $buffer_delay
}
for {set pass 0} {$pass < $macro_passes} {incr pass} {
  set chosen {}
  foreach entry $macro_buffers {
    lassign $entry pin buffer near target
    set best [best_tap $near [dict get $offsets $pin] $target]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $best 0]
    dict set chosen $pin $best
  }
  estimate_parasitics -placement
  set errors {}
  foreach entry $macro_buffers {
    lassign $entry pin buffer near target
    lassign [dict get $chosen $pin] net arrival distance
    set measured [arrival_at [[$pin getInst] getName]/clk slow]
    dict set offsets $pin [expr {$measured - $arrival - $wire_toll * $distance}]
    lappend errors [expr {abs($measured - $target)}]
  }
  puts [format "macro clock pass %d: worst error %.1f ps" $pass [tcl::mathfunc::max {*}$errors]]
}
foreach entry $macro_buffers {
  lassign $entry pin buffer near target
  trim_macro_buffer [$pin getInst] $target
}
detailed_placement
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry pin buffer near target
  set name [[$pin getInst] getName]/clk
  puts [format "macro clock %s from %s through %s at %.1f ps, target %.1f ps" $name \
    [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] [arrival_at $name slow] $target]
}

source scripts/scan_reorder.tcl

# REPAIR
# The port delays now count from the tree's mean arrival.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
port_hold_reference {slow fast}
report_stage clock_tree
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage clock_tree_repaired
connect_supplies
save_stage 12_cts
