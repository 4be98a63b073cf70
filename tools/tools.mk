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

# SYNTHESIS
SYNTH_CMD = $(GATESYN) tools/synth.tcl $(TOP) $(SYNTH_NETLIST) $(SYNTH_STAGES) $(SYNTH_SDC) $(RTL_FILES)

.PHONY: synth
synth:
	mkdir -p $(SYNTH_DIR)
	$(STAGE) --name synth --in tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) \
	  --out $(SYNTH_NETLIST) $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes -- \
	  sh -c '$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }'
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
