source flow/settings.tcl
source flow/load.tcl
open_stage 11_placed

set reports $flow_dir/reports
file mkdir $reports
estimate_parasitics -placement

proc macro_pins {master direction} {
  set names [lmap inst [masters_named $master] { $inst getName }]
  get_pins -of_objects [get_cells $names] -filter "direction == $direction"
}

# TIMING BY GROUP
# U stage: into the data and tag macros. M stage: out of them. Ports: from inputs and to outputs.
set report $reports/placed_timing.rpt
set fields {slew cap input_pins fanout}
with_output_to_variable summary {
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}
set text "SUMMARY\n$summary\n"
foreach {group options} [list \
    all {} \
    u_stage_data [list -to [macro_pins $data_macro input]] \
    u_stage_tag [list -to [macro_pins $tag_macro input]] \
    m_stage_data [list -from [get_pins -of_objects [get_cells [lmap inst [masters_named $data_macro] { $inst getName }]] -filter "name == clk"]] \
    m_stage_tag [list -from [get_pins -of_objects [get_cells [lmap inst [masters_named $tag_macro] { $inst getName }]] -filter "name == clk"]] \
    input_ports [list -from [all_inputs]] \
    output_ports [list -to [all_outputs]]] {
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields $fields -digits 1 {*}$options
  }
  append text "\n[string toupper $group]\n$paths\n"
}
with_output_to_variable endpoints {
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
}
append text "\nWORST ENDPOINTS\n$endpoints\n"
with_output_to_variable area {
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
append text "\nAREA AND ELECTRICAL\n$area\n"
set file [open $report w]
puts $file $text
close $file
puts $summary

# CONGESTION
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
