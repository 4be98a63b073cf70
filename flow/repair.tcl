source flow/settings.tcl
source flow/load.tcl
open_stage 10_scan_stitch

# scan_en is held at 0 by case analysis, which would leave every scan enable pin on one unbuffered net.
# It is released for this session only, so that repair builds its buffer tree.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# PORT BUFFERS
# Every port gets its own buffer, so that the block's pins see one known load and drive. A port
# that timing-driven placement already left on buffers counts as buffered, and later repair then
# hung logic beside such a buffer on layout C, so those get their own and the port nets are frozen.
buffer_ports -inputs -outputs
buffer_remaining_inputs BUFx3_ASAP7_75t_L
protect_port_nets

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
check_port_buffers

connect_supplies
save_stage 11_placed
