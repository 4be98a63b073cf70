# SETTINGS
POPPY              ?= poppy
CHECKS_DIR         ?= build/checks
RESET_XSIM_NETLIST ?= build/synth/bermuda_l1d.v

# GLOBAL-ROUTE OVERFLOW
# The router closes a global-route call with a timing line, though not some short incremental
# updates, whose lines then count with the next call or, at the end of a log, as a call of their
# own (any GRT line). It reports a route that ends over the adjusted capacity in a line of its own,
# also for incremental updates that print no table.
GRT_ROUTE_END    := 'LPN-0001\] global_route:'
GRT_ROUTE_LINE   := 'GRT-[0-9]+\]'
GRT_OVER_RESERVE := 'GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks'
GRT_OVERFLOW     = python3 scripts/grt_overflow.py --route-end $(GRT_ROUTE_END) --route-line $(GRT_ROUTE_LINE) \
                   --over-reserve $(GRT_OVER_RESERVE)

.PHONY: grt-overflow-fault

# Each bad log must fail, and the clean one pass: overflow in a full route's table, overflow in an
# incremental update without a table, and overflow in a last update without a closing line.
grt-overflow-fault:
	! $(GRT_OVERFLOW) tools/cases/grt_overflow_full.log
	! $(GRT_OVERFLOW) tools/cases/grt_overflow_incremental.log
	! $(GRT_OVERFLOW) tools/cases/grt_overflow_unclosed.log
	$(GRT_OVERFLOW) tools/cases/grt_overflow_clean.log

# FOUR-STATE RESET SIMULATION
# The script appends the file list and any plusargs to this command.
RESET_XSIM_SIM = $(POPPY) sim -nospecify --top reset_xsim_tb --seed 1 -f
RESET_XSIM     = python3 scripts/reset_xsim.py --simulator '$(RESET_XSIM_SIM)' --build $(CHECKS_DIR)/reset_xsim

.PHONY: reset-xsim reset-xsim-netlist reset-xsim-fault

reset-xsim:
	$(RESET_XSIM)

reset-xsim-netlist:
	$(RESET_XSIM) --name netlist --netlist $(RESET_XSIM_NETLIST)

# Each bad input must fail: a core reset that is never applied, and rp_clk held still until its
# reset has been released.
reset-xsim-fault:
	! $(RESET_XSIM) --name no_reset --args tests/cases/reset_xsim_no_reset.args
	! $(RESET_XSIM) --name port_clock_late --args tests/cases/reset_xsim_port_clock_late.args
