TOP := bermuda_l1d
# The installed flow, which holds the ASAP7 platform; the machine's environment usually sets it.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
CONFIG := signoff/$(TOP).toml
STAGE := python3 scripts/stage.py

.PHONY: all ci function bench model early check-floorplan check-floorplan-fault scan-flush scan-flush-fault \
        slvt-share slvt-share-fault signoff check-floorplan-final slvt-share-final \
        scan-flush-final clean

all: place

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include flow/route.mk
include flow/views.mk
include eco/eco.mk
include eco/metal.mk

floorplan: synth

# FUNCTION

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/function

model:
	bash model/run.sh

# CHECKS ON THE PLACED DESIGN

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) -j 4 --out build/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl

# The bad case has a die of 1.487:1 and macros turned from their orientations, and both must show.
check-floorplan-fault:
	@mkdir -p build/checks
	! python3 scripts/check_floorplan.py --def tests/cases/bad_orientation.def --settings flow/settings.tcl \
	  > build/checks/floorplan_fault.txt
	grep -q "^FAIL outline: die height over width is 1.48" build/checks/floorplan_fault.txt
	grep -q "^FAIL macro orientation" build/checks/floorplan_fault.txt

# OWN CHECKS

scan-flush: place
	python3 scripts/scan_flush.py --def $(PLACED_DEF)

scan-flush-fault: scan-flush
	python3 tests/cases/scan_cut.py build/checks/scan_flush/netlist.v build/checks/scan_flush_cut/cut.v
	! python3 scripts/scan_flush.py --netlist build/checks/scan_flush_cut/cut.v --build build/checks/scan_flush_cut

slvt-share: place
	python3 scripts/slvt_share.py $(PLACED_DEF)

slvt-share-fault:
	! python3 scripts/slvt_share.py tests/cases/slvt_over_limit.def
	! python3 scripts/slvt_share.py tests/cases/slvt_empty.def

# SIGN-OFF
# Both revisions, base first: each is built, its views are written, the whole sign-off runs on it,
# and then the project's own checks. RECORD=--record writes the runs' figures to runs/signoff.csv.

ECO_CONFIG := signoff/$(TOP)_eco.toml
FINAL_DEF := $(FLOW_DIR)/final.def
OWN_CHECKS := check-floorplan-final slvt-share-final scan-flush-final macro-pins grt-overflow clock-report \
              worst-paths reset-xsim reset-xsim-netlist reset-xsim-final
ECO_FINAL_DEF := $(ECO_FLOW_DIR)/final.def
ECO_OWN_CHECKS := eco-floorplan eco-floorplan-fault eco-slvt-share eco-scan-flush eco-macro-pins eco-edits-fault eco-check eco-reset-xsim \
                  eco-reset-xsim-netlist eco-grt-overflow

.PHONY: signoff-base signoff-eco eco-bench reset-xsim-final $(ECO_OWN_CHECKS)

signoff:
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) signoff-g900 || status=1; \
	$(MAKE) signoff-eco-metal || status=1; \
	exit $$status

signoff-base: finish
	$(MAKE) views
	status=0; \
	signoff run $(CONFIG) -j 8 $(RECORD) --out build/signoff/$(TOP) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

signoff-eco: eco-flow
	$(MAKE) views VIEW_FLOW_DIR=$(ECO_FLOW_DIR) VIEW_NAME=$(TOP)_eco
	status=0; \
	signoff run $(ECO_CONFIG) -j 8 $(RECORD) --out build/signoff/$(TOP)_eco || status=1; \
	$(MAKE) -k $(ECO_OWN_CHECKS) || status=1; \
	exit $$status

# The ECO revision's bench on its patched copy, as CI runs it.
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

eco-floorplan: eco-flow
	python3 scripts/check_floorplan.py --def $(ECO_FINAL_DEF) --settings flow/settings.tcl --base-def $(ECO_BASE_DIR)/final.def

# A copy of the ECO layout with three macros turned or moved: the comparison with the base must fail.
eco-floorplan-fault: eco-flow
	@mkdir -p build/checks
	python3 tests/cases/macro_move.py $(ECO_FINAL_DEF) build/checks/eco_macro_moved.def
	! python3 scripts/check_floorplan.py --def build/checks/eco_macro_moved.def --settings flow/settings.tcl \
	  --base-def $(ECO_BASE_DIR)/final.def > build/checks/eco_floorplan_fault.txt
	grep -q "^FAIL macros against the base: " build/checks/eco_floorplan_fault.txt
	grep -qF "g_way\[1\].u_data.u_ram is " build/checks/eco_floorplan_fault.txt
	grep -qF "g_way\[5\].u_data.u_ram is at " build/checks/eco_floorplan_fault.txt
	grep -qF "g_way\[4\].u_tag.u_high is at " build/checks/eco_floorplan_fault.txt

eco-slvt-share: eco-flow
	python3 scripts/slvt_share.py $(ECO_FINAL_DEF)

eco-scan-flush: eco-flow
	python3 scripts/scan_flush.py --def $(ECO_FINAL_DEF) --build build/checks/scan_flush_eco

eco-macro-pins: eco-flow
	python3 scripts/macro_pins.py --def $(ECO_FINAL_DEF)

# A routed database with one hold buffer that drives nothing: the clock report must stop on it.
CLOCK_FAULT_DIR := $(CHECKS_DIR)/clock_report_fault

.PHONY: clock-report-fault

clock-report-fault: finish
	@mkdir -p $(CLOCK_FAULT_DIR)
	STUB_INPUT=$(FLOW_DIR)/final.odb STUB_OUTPUT=$(CLOCK_FAULT_DIR)/final.odb \
	  $(PNR) -exit tests/cases/hold_buffer_stub.tcl > $(CLOCK_FAULT_DIR)/stub.log 2>&1
	! FLOW_DIR=$(CLOCK_FAULT_DIR) CLOCK_REPORT=$(CLOCK_FAULT_DIR)/clock_final.rpt CLOCK_SPEF=$(FLOW_DIR)/final.spef \
	  $(PNR) -exit scripts/clock_report.tcl > $(CLOCK_FAULT_DIR)/clock_report.log 2>&1
	grep -q "^unclassified hold buffer hold_stub$$" $(CLOCK_FAULT_DIR)/clock_final.rpt

# The four-state reset simulation on the routed netlist, with scan, tree and hold cells.
reset-xsim-final: finish
	$(RESET_XSIM) --name final --netlist $(FINAL_DEF:.def=.v)

check-floorplan-final: finish
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --settings flow/settings.tcl

slvt-share-final: finish
	python3 scripts/slvt_share.py $(FINAL_DEF)

scan-flush-final: finish
	python3 scripts/scan_flush.py --def $(FINAL_DEF) --build $(CHECKS_DIR)/scan_flush_final

# 900 MHZ GRADE
# The same flow and constraints at a core period of 1111 ps, in a build folder of its own.
# Synthesis runs again at that period, and the die and pins are the 850 MHz grade's, read from its
# routed DEF. The grade aims the macro clocks 88 ps ahead of their driving flops, lays M6 over the
# data macros at 17.28 um and makes the global-route stage's threshold swaps before its route
# session; the corrections that both grades take are set in flow/flow.mk (flow/settings.tcl;
# runs/grade_900.rst). make g900-TARGET runs a target of the flow for the grade, such as g900-place
# or g900-finish.
G900_DIR    := build/g900
G900_CONFIG := signoff/$(TOP)_900.toml
G900_VARS   := CORE_PERIOD_PS=1111 PIN_DEF=$(FINAL_DEF) MACRO_LEAD_PS=88 DATA_M6_PITCH=17.28 \
               GRT_SWAP_FIRST=1 SYNTH_DIR=$(G900_DIR)/synth \
               FLOW_NETLIST=$(G900_DIR)/synth/$(TOP).v FLOW_DIR=$(G900_DIR)/flow \
               CHECKS_DIR=$(G900_DIR)/checks RESET_XSIM_NETLIST=$(G900_DIR)/synth/$(TOP).v

.PHONY: signoff-g900

g900-%: finish
	$(MAKE) $* $(G900_VARS)

# The grade's views, its whole sign-off and every own check of the base, in the grade's folders.
signoff-g900: g900-finish
	$(MAKE) views $(G900_VARS) VIEW_FLOW_DIR=$(G900_DIR)/flow VIEW_NAME=$(TOP)_900
	status=0; \
	signoff run $(G900_CONFIG) -j 8 $(RECORD) --out build/signoff/$(TOP)_900 || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(G900_VARS) || status=1; \
	exit $$status

# LANDING

ci:
	python3 scripts/ci.py

clean:
	rm -rf build/*
