source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
set reports [expr {[info exists ::env(ROUTE_REPORTS)] ? $::env(ROUTE_REPORTS) : "build/route"}]
file mkdir $reports

# ROUTE PROBE
# The first route of the global-route stage again, on the database behind the tree, with its
# guides written out so that scripts/guide_crossings.py can count the nets over a line. The
# database is not saved.
open_corners 12_cts 1
routing_layers
global_route -guide_file $reports/12_cts.guide -critical_nets_percentage 0 -allow_congestion -verbose
