source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "global"}]
set reports [expr {[info exists ::env(ROUTE_REPORTS)] ? $::env(ROUTE_REPORTS) : "build/route"}]
file mkdir $reports

set hold_margin 10

if {$stage eq "global"} {
  open_corners 12_cts 1
  routing_layers

  # GLOBAL ROUTE
  # Overflow is accepted so that its report is written; the overflow check judges it. Both routes
  # of the stage are untimed, so that repair sees the kind of route that detailed routing follows.
  global_route -congestion_report_file $reports/13_grt_congestion_first.rpt -critical_nets_percentage 0 \
    -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_stage global_route

  # REPAIR ON ROUTED ESTIMATES
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental

  # The final route gives the stage's congestion table and the guides for detailed routing. A
  # timing-driven route detoured critical nets through the tag macros' pin edges and over way 0,
  # and left a few tracks of overflow there.
  global_route -congestion_report_file $reports/13_grt_congestion.rpt -critical_nets_percentage 0 \
    -allow_congestion -verbose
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
