# PERIOD
# The core clock's period in ps: 1176 for the 850 MHz grade. The 900 MHz grade sets CORE_PERIOD_PS
# to 1111, in its sign-off configuration's [[mode]] vars and in the flow's environment.
if {[info exists ::CORE_PERIOD_PS]} {
  set ::core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set ::core_period $::env(CORE_PERIOD_PS)
} else {
  set ::core_period 1176
}

# Each core port budget keeps its share of the period: the 850 MHz grade's budget in ps, scaled to
# the period and rounded up to a whole ps, so that no share falls below the 850 MHz grade's.
proc core_budget {ps} {
  expr {int(ceil($ps * $::core_period / 1176.0 - 1e-6))}
}

# CLOCKS
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name rp_clk -period 5000 [get_ports rp_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# So is the test bypass of the clock gates and reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

# load ports and fill wake
set load_inputs [get_ports {ld0_* ld1_*} -filter "direction == input"]
set load_outputs [get_ports {ld0_* ld1_* ld_wake_*} -filter "direction == output"]
set_input_delay {*}$core -max [core_budget 530] $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max [core_budget 590] $load_outputs
set_output_delay {*}$core -min 0 $load_outputs

# store port
set store_inputs [get_ports st_* -filter "direction == input"]
set store_outputs [get_ports st_* -filter "direction == output"]
set_input_delay {*}$core -max [core_budget 470] $store_inputs
set_input_delay {*}$core -min 0 $store_inputs
set_output_delay {*}$core -max [core_budget 470] $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# L2 request, fill, eviction and probe
set l2_inputs [get_ports l2_* -filter "direction == input"]
set l2_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$core -max [core_budget 470] $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max [core_budget 470] $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# TLB refill and invalidate
set tlb_inputs [get_ports tlb_* -filter "direction == input"]
set tlb_outputs [get_ports tlb_* -filter "direction == output"]
set_input_delay {*}$core -max [core_budget 420] $tlb_inputs
set_input_delay {*}$core -min 0 $tlb_inputs
set_output_delay {*}$core -max [core_budget 420] $tlb_outputs
set_output_delay {*}$core -min 0 $tlb_outputs

# register port
set register_inputs [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set register_outputs [get_ports {rp_ack rp_rdata*}]
set_input_delay {*}$register_port -max 2000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 2000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# scan ports
# Unused in functional operation. Chains 0 to 14 run on clk and chain 15 on rp_clk, each with 30% of its period
# (353 ps of 1176).
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs [get_ports scan_in\[$chain\]]
  lappend scan_core_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max [core_budget 353] $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max [core_budget 353] $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$register_port -max 1500 [get_ports {scan_in[15]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_port -max 1500 [get_ports {scan_out[15]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# clk and rp_clk are asynchronous, so hold means nothing between them. Each crossing is bounded by
# one core cycle instead, which keeps its wire short against the synchronizer's settling time.
set request_sync [get_pins -hierarchical *u_regs.u_req_sync.stage?0?*/D]
set request_fields [get_cells -hierarchical {*u_regs.request_write* *u_regs.request_addr* *u_regs.request_wdata*}]
set acknowledge_sync [get_pins -hierarchical *u_regs.u_ack_sync.stage?0?*/D]
set holding_data [get_cells -hierarchical *u_regs.holding_rdata*]

# The register port request enters clk through a two-flop synchronizer.
set_max_delay $::core_period -ignore_clock_latency -to $request_sync
set_false_path -hold -to $request_sync -comment "asynchronous request crossing"

# The request fields are loaded in rp_clk before the request rises and hold until the acknowledge
# falls. The core copies them into its command register only after the synchronized request.
set_max_delay $::core_period -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk] -comment "held request fields crossing"

# The acknowledge returns to rp_clk through a two-flop synchronizer.
set_max_delay $::core_period -ignore_clock_latency -to $acknowledge_sync
set_false_path -hold -to $acknowledge_sync -comment "asynchronous acknowledge crossing"

# The holding register is loaded before the acknowledge rises in clk, and rp_rdata takes it two
# synchronizer stages later in rp_clk, so it is stable when captured.
set_max_delay $::core_period -ignore_clock_latency -from $holding_data -to [get_clocks rp_clk]
set_false_path -hold -from $holding_data -to [get_clocks rp_clk] -comment "held read data crossing"

# RESETS
set core_reset_sync [get_pins -hierarchical *u_core_reset.u_sync.stage?0?*/D]
set port_reset_sync [get_pins -hierarchical *u_port_reset.u_sync.stage?0?*/D]
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register_port 0 [get_ports rp_rst_n]

# Both resets may assert asynchronously. With the test bypass off, each reaches only the first
# stage of its synchronizer, bounded by one cycle of that synchronizer's clock.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync -comment "asynchronous core reset"
# The port reset gets one rp_clk cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rp_rst_n] -to $port_reset_sync
set_false_path -hold -from [get_ports rp_rst_n] -to $port_reset_sync -comment "asynchronous port reset"
