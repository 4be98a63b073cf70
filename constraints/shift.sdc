# CLOCKS
# The tester drives both clocks at 100 MHz in shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name rp_clk -period 10000 [get_ports rp_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# In scan shift every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds every clock gate open and hands both resets to the tester past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so they carry 10% on each side.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival rp_clk]

# Every port has 30% of the period on each side, against the clock of its logic.
set core_inputs [get_ports {ld* st_* l2_* tlb_* rst_n} -filter "direction == input"]
set core_outputs [get_ports {ld* st_* l2_* tlb_*} -filter "direction == output"]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set register_inputs [get_ports {rp_req rp_write rp_addr* rp_wdata* rp_rst_n}]
set register_outputs [get_ports {rp_ack rp_rdata*}]
set_input_delay {*}$register_port -max 3000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 3000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# scan ports
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs [get_ports scan_in\[$chain\]]
  lappend scan_core_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max 3000 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 3000 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$register_port -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_port -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# clk and rp_clk stay asynchronous in shift, so the crossings keep their functional bounds and
# hold means nothing between them.
set request_sync [get_pins -hierarchical *u_regs.u_req_sync.stage?0?*/D]
set request_fields [get_cells -hierarchical {*u_regs.request_write* *u_regs.request_addr* *u_regs.request_wdata*}]
set acknowledge_sync [get_pins -hierarchical *u_regs.u_ack_sync.stage?0?*/D]
set holding_data [get_cells -hierarchical *u_regs.holding_rdata*]

# The register port request enters clk through a two-flop synchronizer.
set_max_delay 1176 -ignore_clock_latency -to $request_sync
set_false_path -hold -to $request_sync -comment "asynchronous request crossing"

# The request fields are loaded in rp_clk before the request rises and hold until the acknowledge
# falls. The core copies them into its command register only after the synchronized request.
set_max_delay 1176 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk] -comment "held request fields crossing"

# The acknowledge returns to rp_clk through a two-flop synchronizer.
set_max_delay 1176 -ignore_clock_latency -to $acknowledge_sync
set_false_path -hold -to $acknowledge_sync -comment "asynchronous acknowledge crossing"

# The holding register is loaded before the acknowledge rises in clk, and rp_rdata takes it two
# synchronizer stages later in rp_clk, so it is stable when captured.
set_max_delay 1176 -ignore_clock_latency -from $holding_data -to [get_clocks rp_clk]
set_false_path -hold -from $holding_data -to [get_clocks rp_clk] -comment "held read data crossing"

# RESETS
# The resets stay asynchronous at their synchronizers in shift, bounded by one shift cycle since
# they keep the shift budget of every port. Only the first stage is excepted, and the paths
# through the test bypass to the registers keep their checks.
set core_reset_sync [get_pins -hierarchical *u_core_reset.u_sync.stage?0?*/D]
set port_reset_sync [get_pins -hierarchical *u_port_reset.u_sync.stage?0?*/D]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync -comment "asynchronous core reset"
set_max_delay 10000 -ignore_clock_latency -from [get_ports rp_rst_n] -to $port_reset_sync
set_false_path -hold -from [get_ports rp_rst_n] -to $port_reset_sync -comment "asynchronous port reset"
