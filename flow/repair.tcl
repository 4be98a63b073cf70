source flow/settings.tcl
source flow/load.tcl
open_stage 10_scan_stitch

# scan_en is held at 0 by case analysis, which would leave every scan enable pin on one unbuffered net.
# It is released for this session only, so that repair builds its buffer tree.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# PORT BUFFERS
# Every port gets its own buffer, so that the block's pins see one known load and drive.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

connect_supplies
save_stage 11_placed
