source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
set reports [expr {[info exists ::env(ROUTE_REPORTS)] ? $::env(ROUTE_REPORTS) : "build/route"}]
file mkdir $reports

# SESSION
# As open_corners, with the typical corner added so that its hold is repaired and reported too.
set typical_libs [lmap lib $slow_libs { string map {_SS_nldm_ _TT_nldm_} $lib }]
set corners {slow typical fast}
set_thread_count $threads
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $flow_dir/14_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]   ;# shift paths are repaired too
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
routing_layers

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Worst slack and the sum of the misses of one side at one corner.
proc corner_slack {delay corner} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $corner -format end -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0
  }
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1 }
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  format "wns %s tns %.2f failing %d" $worst $total $count
}

proc report_eco {label} {
  puts "STAGE $label"
  puts "setup slow: [corner_slack max slow]"
  foreach corner {typical fast} {
    puts "hold $corner: [corner_slack min $corner]"
  }
}

read_parasitics $reports/14_route.spef
report_eco before_hold_eco
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end

# SETUP BY THRESHOLD SWAPS
# With ROUTED_SETUP_SWAP = 1 (the 900 MHz grade), a setup miss left on the extracted wires is
# repaired by threshold swaps alone, SLVT included, before the hold repair's route session opens:
# a swap keeps the cell's outline and pins, so no wire changes, and the swapped cells count as
# unchanged below. The own check holds the SLVT share (runs/grade_900.rst).
if {[info exists ::env(ROUTED_SETUP_SWAP)] && $::env(ROUTED_SETUP_SWAP) eq "1"} {
  set routed_setup_margin 5
  unset_dont_use *_SL
  repair_timing -setup -sequence vt_swap -setup_margin $routed_setup_margin
  set_dont_use *_SL
  report_eco after_setup_swap
}

# HOLD REPAIR
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# MACRO CLOCK LEAD ON EXTRACTED WIRES
# The macros' buffer cells are chosen on the global routes (flow/route.tcl), so that no clock trunk
# is routed again here. The lead on the extracted wires is reported.
source flow/macro_clock.tcl
port_hold_reference $corners
foreach inst [concat [masters_named $data_macro] [masters_named $tag_macro]] {
  set target [expr {[driving_flop_arrival $inst slow] - $macro_lead}]
  puts [format "macro clock %s: lead %.1f ps" [$inst getName] \
    [expr {$target + $macro_lead - [arrival_at [$inst getName]/clk slow]}]]
}
set retuned {}

# SLEW
# test_mode is 0 by case analysis, and repair takes a constant net's slew as met, while sign-off
# holds every pin to its limit. On layout D its tree reached 346 ps at the clock gates' SE pins
# (320 allowed), so it is released for a design repair.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Ends that already meet the margin get no padding. Without that, this margin took 4,552 buffers
# in place of 2,625 for the same result.
set hold_margin 15
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# Cells that the repair added or resized, and the nets on their pins.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set touched {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $retuned {
  dict set touched [$net getName] $net
}
puts "hold ECO: [llength $changed] cells added or resized, [dict size $touched] nets touched"

# LEGALIZATION
# Only the changed cells may move, so every other placed cell is locked around the placer.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# INCREMENTAL ROUTE
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# An update that ends over the adjusted capacity goes on and says so in the log, where the overflow
# check (make grt-overflow) counts it.
global_route -end_incremental -congestion_report_file $reports/15_hold_eco_congestion.rpt
detailed_route -output_drc $reports/15_hold_eco_drc.rpt -verbose 1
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
save_stage 15_hold_eco

# EXTRACTED TIMING
# Extraction comes after the views are written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/15_hold_eco.spef
read_parasitics $reports/15_hold_eco.spef
report_eco after_hold_eco
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
