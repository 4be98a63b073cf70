# SETTINGS
POPPY              ?= poppy
CHECKS_DIR         ?= build/checks
RESET_XSIM_NETLIST ?= build/synth/bermuda_l1d.v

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
