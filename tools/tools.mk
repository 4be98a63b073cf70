# SETTINGS
TOP           ?= bermuda_l1d
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC     ?= constraints/func.sdc
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES  := $(SYNTH_DIR)/stages
STAGE         ?= python3 scripts/stage.py --stamps $(SYNTH_DIR)/stamps

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR     ?= laypnr

# SYNTHESIS
SYNTH_CMD = $(GATESYN) tools/synth.tcl $(TOP) $(SYNTH_NETLIST) $(SYNTH_STAGES) $(SYNTH_SDC) $(RTL_FILES)

.PHONY: synth
synth:
	mkdir -p $(SYNTH_DIR)
	$(STAGE) --name synth --stamps $(SYNTH_DIR)/stamps --in tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) \
	  --out $(SYNTH_NETLIST) $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes -- \
	  sh -c '$(if $(CORE_PERIOD_PS),: CORE_PERIOD_PS=$(CORE_PERIOD_PS); )$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }'
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs
# in the resolved build folder with its inputs one level below.
EQUIV_DIR  := $(shell realpath -m $(SYNTH_DIR))/equiv
EQUIV_LIBS := $(filter-out %_SRAM_% %FAKE%, \
                $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)) \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x21.lib

comma := ,
empty :=
space := $(empty) $(empty)

# Both clocks are listed, so the pulse rule is off and crossings are left to sign-off.
# scan_en is held at 0, as it will be once scan is stitched.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$(TOP).v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(EQUIV_LIBS))))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'rp_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

EQUIV_CMD = sh -c 'rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in && \
  cp $(SYNTH_NETLIST) $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(EQUIV_DIR)/in/ && \
  cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages && \
  cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h "Verdict" run.log; exit $$status'

.PHONY: equiv
equiv: synth
	$(shell mkdir -p $(EQUIV_DIR))$(file > $(EQUIV_DIR)/job.yaml,$(EQUIV_JOB))
	$(STAGE) --name equiv --in $(EQUIV_DIR)/job.yaml $(SYNTH_NETLIST) $(SYNTH_DIR)/ref.v \
	  '$(SYNTH_STAGES)/*' --out $(EQUIV_DIR)/report.json -- $(EQUIV_CMD)

# EQUIVALENCE AFTER PLACEMENT
# The placed netlist carries the scan chains, which the RTL ties off, so scan_out is taken off
# both sides and scan_en is held at 0. Tap cells have no function and are left out of the netlist.
EQUIV_PLACED_DIR := $(shell realpath -m $(SYNTH_DIR))/equiv_placed
EQUIV_FAULT_DIR  := $(shell realpath -m build/equiv)/flip_gate
PLACED_NETLIST   := $(EQUIV_PLACED_DIR)/netlist/$(TOP).v
PLACED_SCANLESS  := $(EQUIV_PLACED_DIR)/netlist/$(TOP)_scanless.v

define PLACED_EXPORT
source flow/settings.tcl
read_lef $$tech_lef
foreach lef [concat $$cell_lefs $$macro_lefs] {
  read_lef $$lef
}
read_def $(PLACED_DEF)
write_verilog -remove_cells $$tap_cell $(PLACED_NETLIST)

set block [ord::get_db_block]
foreach bterm [$$block getBTerms] {
  if {[string match {scan_out*} [$$bterm getName]]} {
    $$bterm disconnect
    odb::dbBTerm_destroy $$bterm
  }
}
write_verilog -remove_cells $$tap_cell $(PLACED_SCANLESS)
endef

define EQUIV_PLACED_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$(TOP).v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(EQUIV_LIBS))))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'rp_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# The reference of synthesis loses its scan_out port, and the tie-off stays as an internal wire.
# $(call equiv_placed_run,FOLDER,NETLIST)
equiv_placed_run = sh -c 'rm -rf $(1)/in && mkdir -p $(1)/in && \
  sed -e "2s/, scan_out);$$/);/" -e "/^  output \[15:0\] scan_out;$$/d" $(SYNTH_DIR)/ref.v > $(1)/in/ref.v && \
  cp $(SYNTH_DIR)/ref.v.boxes $(1)/in/ && cp $(2) $(1)/in/$(TOP).v && \
  cp -r $(SYNTH_STAGES) $(1)/in/stages && \
  cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h "Verdict" run.log; exit $$status'

.PHONY: equiv-placed-netlist equiv-placed equiv-placed-fault

equiv-placed-netlist: place
	$(shell mkdir -p $(EQUIV_PLACED_DIR)/netlist)$(file > $(EQUIV_PLACED_DIR)/export.tcl,$(PLACED_EXPORT))
	$(STAGE) --stamps $(EQUIV_PLACED_DIR)/stamps --name placed_netlist \
	  --in $(EQUIV_PLACED_DIR)/export.tcl flow/settings.tcl $(PLACED_DEF) \
	  --out $(PLACED_NETLIST) $(PLACED_SCANLESS) -- \
	  sh -c '$(PNR) -exit $(EQUIV_PLACED_DIR)/export.tcl > $(EQUIV_PLACED_DIR)/export.log 2>&1 || \
	    { tail -20 $(EQUIV_PLACED_DIR)/export.log; exit 1; }'

equiv-placed: synth equiv-placed-netlist
	$(file > $(EQUIV_PLACED_DIR)/job.yaml,$(EQUIV_PLACED_JOB))
	$(STAGE) --stamps $(EQUIV_PLACED_DIR)/stamps --name equiv_placed \
	  --in $(EQUIV_PLACED_DIR)/job.yaml $(PLACED_SCANLESS) $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes \
	  '$(SYNTH_STAGES)/*' --out $(EQUIV_PLACED_DIR)/report.json -- \
	  $(call equiv_placed_run,$(EQUIV_PLACED_DIR),$(PLACED_SCANLESS))

# One gate of the placed netlist is changed. Not equivalent (1) or no answer (2) is the expected
# outcome, while a pass or a refused run fails the target.
equiv-placed-fault: synth equiv-placed-netlist
	$(shell mkdir -p $(EQUIV_FAULT_DIR))$(file > $(EQUIV_FAULT_DIR)/job.yaml,$(EQUIV_PLACED_JOB))
	python3 tests/cases/netlist_flip_gate.py $(PLACED_SCANLESS) $(EQUIV_FAULT_DIR)/flipped.v
	$(call equiv_placed_run,$(EQUIV_FAULT_DIR),$(EQUIV_FAULT_DIR)/flipped.v); \
	  status=$$?; echo "equivalence exit $$status on the changed netlist"; test $$status = 1 -o $$status = 2
