source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "final"}]
set report [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) : "$flow_dir/reports/worst_paths_$stage.rpt"}]
# Behind the tree the clocks are propagated; before it they are ideal. A stage before detailed
# routing is timed on the placement's wire estimates (PATHS_ESTIMATE=placement), a routed one on
# extracted wires.
set estimate [expr {[info exists ::env(PATHS_ESTIMATE)] ? $::env(PATHS_ESTIMATE) : ""}]
open_corners $stage [expr {![string match *_placed $stage]}]
set_case_analysis 0 [get_ports scan_en]
if {$estimate eq "placement"} {
  estimate_parasitics -placement
} else {
  read_extraction [file rootname $report].spef
}

# GROUPS
set macro_cells [get_cells -filter "ref_name =~ fakeram*"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set macro_clocks [get_pins -of_objects $macro_cells -filter "name == clk"]
# Flops and latches of the block itself, without the macros: their clock pins start a group, and
# their data pins end it.
set flop_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] ni [list $data_macro $tag_macro]} {
    lappend flop_clocks $pin
  }
}
set flop_data {}
foreach pin [all_registers -data_pins] {
  if {[get_property [get_property $pin instance] ref_name] ni [list $data_macro $tag_macro]} {
    lappend flop_data $pin
  }
}
if {![llength $flop_clocks] || ![llength $flop_data]} {
  error "no register pins found for the register-to-register group"
}
set groups [list \
  "U stage into the macros" [list -to $macro_inputs] \
  "M stage out of the macros" [list -from $macro_clocks] \
  "register to register inside the block" [list -from $flop_clocks -to $flop_data] \
  "input ports" [list -from [all_inputs -no_clocks]] \
  "output ports" [list -to [all_outputs]] \
  "crossings rp_clk to clk" [list -from [get_clocks rp_clk] -to [get_clocks clk]] \
  "crossings clk to rp_clk" [list -from [get_clocks clk] -to [get_clocks rp_clk]] \
]

set lines {}
lappend lines "stage $stage, func constraints, [expr {$estimate eq {placement} ? {wires estimated from the placement} : {extracted wires}}]; setup at slow, hold at fast"
foreach {delay corner} {max slow min fast} {
  foreach {label selection} $groups {
    lappend lines ""
    lappend lines [format "%s %s, %s" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $label]
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5 -endpoint_path_count 1 \
      -sort_by_slack {*}$selection]
    if {![llength $paths]} {
      lappend lines "  no path"
      continue
    }
    foreach path $paths {
      lappend lines [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
