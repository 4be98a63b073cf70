source flow/settings.tcl
source flow/load.tcl

set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_parasitics

# OUTLINE
initialize_floorplan -utilization $core_utilization -aspect_ratio $core_aspect -core_space $core_margin -site $site
source $tracks_script

report_design_area
save_stage 1_floorplan
