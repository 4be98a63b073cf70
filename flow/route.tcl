source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "global"}]
set reports [expr {[info exists ::env(ROUTE_REPORTS)] ? $::env(ROUTE_REPORTS) : "build/route"}]
file mkdir $reports

# The margin of the routed hold repair (flow/hold_eco.tcl), so that it finds few ends to pad after
# detailed routing: with 10 here, it padded 45 ends beside the register port's pins.
set hold_margin 15

if {$stage eq "global"} {
  open_corners 12_cts 1
  routing_layers

  # GLOBAL ROUTE
  # Overflow is accepted so that its report is written; the overflow check judges it. Both routes
  # of the stage are untimed, so that repair sees the kind of route that detailed routing follows.
  global_route -congestion_report_file $reports/13_grt_congestion_first.rpt -critical_nets_percentage 0 \
    -allow_congestion -verbose
  estimate_parasitics -global_routing
  source flow/macro_clock.tcl
  port_hold_reference {slow fast}
  report_stage global_route

  # REPAIR ON ROUTED ESTIMATES
  # A route session reroutes every net of a cell that changes in it, also where a cell only takes
  # another threshold voltage, with the same outline and pins. At 1111 ps the repair resized 14,214
  # cells, 8,804 of them by threshold alone, so the 900 MHz grade makes those swaps before the
  # session opens, which took a track or two off its routes (runs/grade_900.rst).
  if {$grt_swap_first} {
    repair_timing -setup -sequence vt_swap
    report_stage global_route_swapped
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental

  # MACRO CLOCK LEAD ON GLOBAL ROUTES
  # The taps were chosen on placement estimates, and routing lengthens the flops' leaves more than
  # the macros' short branches. Each macro's buffer cell is chosen again here, on the global routes,
  # so that the final route below lays its clock nets whole. Chosen after detailed routing, as on
  # layouts D to F, it rerouted the core-tree trunks that feed the buffers, whose double spacing
  # no longer fitted beside the detailed wires, and the update overflowed at the macros' pin edges.
  estimate_parasitics -global_routing
  source flow/macro_clock.tcl
  if {$grt_final_update} {
    global_route -start_incremental
  }
  foreach inst [concat [masters_named $data_macro] [masters_named $tag_macro]] {
    set target [expr {[driving_flop_arrival $inst slow] - $macro_lead}]
    set before [arrival_at [$inst getName]/clk slow]
    set line [format "macro clock %s: lead %.1f ps on global routes" [$inst getName] [expr {$target + $macro_lead - $before}]]
    if {[trim_macro_buffer $inst $target]} {
      set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
      append line [format ", %s gives %.1f ps" [[$buffer getMaster] getName] \
        [expr {$target + $macro_lead - [arrival_at [$inst getName]/clk slow]}]]
    }
    puts $line
  }
  detailed_placement

  # The final route gives the stage's congestion table and the guides for detailed routing. A
  # timing-driven route detoured critical nets through the tag macros' pin edges and over way 0,
  # and left a few tracks of overflow there. With GRT_FINAL_UPDATE = 1 (the 900 MHz grade) the
  # routes are not laid anew: an update reroutes the nets that the buffer choice touched, as the
  # routed hold repair does, and the routes of the update after repair stand (runs/grade_900.rst).
  if {$grt_final_update} {
    global_route -end_incremental -congestion_report_file $reports/13_grt_congestion.rpt
  } else {
    global_route -congestion_report_file $reports/13_grt_congestion.rpt -critical_nets_percentage 0 \
      -allow_congestion -verbose
  }
  estimate_parasitics -global_routing
  report_stage global_route_repaired
  report_check_types -max_slew -max_capacitance -max_fanout

  connect_supplies
  save_stage 13_grt
} else {
  open_corners 13_grt 1
  routing_layers

  # DETAILED ROUTE
  detailed_route -output_drc $reports/14_route_drc.rpt -verbose 1
  check_antennas

  # FILL
  # Each threshold flavour has its own implant, so gaps take fill of their neighbours' flavour.
  set fillers {}
  foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  check_placement

  connect_supplies
  save_stage 14_route

  # Extraction comes after the views are written, because it drops the router's patches.
  read_extraction $reports/14_route.spef
  report_stage detailed_route
}
