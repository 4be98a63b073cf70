# METAL-ONLY STEPPING
# The ECO revision's function made on the routed base by rewiring spare cells alone: no cell is
# added, removed, moved or resized, and only the nets that the change touches are routed again.
METAL_DIR        := build/eco_metal
METAL_FLOW_DIR   := $(METAL_DIR)/flow
METAL_CONFIG     := signoff/$(TOP)_eco_metal.toml
METAL_FINAL_DEF  := $(METAL_FLOW_DIR)/final.def
METAL_FLOW_STAGE := python3 scripts/stage.py --stamps $(METAL_FLOW_DIR)/stamps
METAL_FINAL      := $(addprefix $(METAL_FLOW_DIR)/final.,odb def v gds spef)
METAL_FLOP        = $$(cat $(METAL_FLOW_DIR)/priority_flop.txt)

.PHONY: metal-edits metal-patch metal-flow signoff-eco-metal

# $(call metal_stage,NAME,SCRIPT,INPUTS,OUTPUTS,ENVIRONMENT)
define metal_stage
	@test -n "$(PNR)" || { echo "PNR names no place-and-route tool; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(METAL_FLOW_DIR)/logs $(METAL_FLOW_DIR)/reports
	$(METAL_FLOW_STAGE) --name $(1) --in $(2) $(ECO_FLOW_COMMON) $(3) --out $(4) -- \
	  sh -c 'FLOW_DIR=$(METAL_FLOW_DIR) ROUTE_REPORTS=$(METAL_FLOW_DIR)/reports ECO_BASE_DIR=$(ECO_BASE_DIR) \
	    FLOW_THREADS=$(ECO_THREADS) $(5) $(PNR) -exit $(2) > $(METAL_FLOW_DIR)/logs/$(1).log 2>&1 || \
	    { tail -20 $(METAL_FLOW_DIR)/logs/$(1).log; exit 1; }'
endef

metal-edits: $(ECO_BASE_DIR)/final.odb eco-synth
	@mkdir -p $(METAL_FLOW_DIR)/logs
	$(METAL_FLOW_STAGE) --name edits --in eco/eco_patch.py $(ECO_BASE_DIR)/final.v $(ECO_SYNTH_DIR)/bermuda_l1d.v \
	  --out $(METAL_FLOW_DIR)/eco_edits.tcl -- \
	  sh -c 'python3 eco/eco_patch.py --platform $(ECO_PLATFORM) --netlist $(ECO_BASE_DIR)/final.v \
	    --reference $(ECO_SYNTH_DIR)/bermuda_l1d.v --out $(METAL_FLOW_DIR)/eco_edits.tcl \
	    > $(METAL_FLOW_DIR)/logs/edits.log 2>&1 || { tail -20 $(METAL_FLOW_DIR)/logs/edits.log; exit 1; }'

metal-patch: metal-edits
	$(call metal_stage,16_metal,eco/metal_patch.tcl,scripts/scan_lib.tcl flow/macro_clock.tcl \
	  $(METAL_FLOW_DIR)/eco_edits.tcl $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.spef,\
	  $(METAL_FLOW_DIR)/16_metal.odb $(METAL_FLOW_DIR)/16_metal.def $(METAL_FLOW_DIR)/reports/16_metal.spef \
	  $(METAL_FLOW_DIR)/priority_flop.txt)

metal-flow: eco-synth metal-patch
	$(call metal_stage,final,eco/eco_finish.tcl,flow/gds_merge.py $(METAL_FLOW_DIR)/16_metal.odb,$(METAL_FINAL),ECO_LAST_STAGE=16_metal)

# CHECKS
METAL_OWN_CHECKS := metal-floorplan metal-slvt-share metal-scan-flush metal-macro-pins metal-check \
                    metal-reset-xsim-netlist metal-grt-overflow metal-clock-report metal-worst-paths \
                    metal-layers metal-lef

.PHONY: $(METAL_OWN_CHECKS) metal-check-fault

metal-floorplan: metal-flow
	python3 scripts/check_floorplan.py --def $(METAL_FINAL_DEF) --settings flow/settings.tcl

metal-slvt-share: metal-flow
	python3 scripts/slvt_share.py $(METAL_FINAL_DEF)

metal-scan-flush: metal-flow
	python3 scripts/scan_flush.py --def $(METAL_FINAL_DEF) --build build/checks/scan_flush_metal --in-chain $(METAL_FLOP)

metal-macro-pins: metal-flow
	python3 scripts/macro_pins.py --def $(METAL_FINAL_DEF)

# The spare flop holds port1_first, so it is compared under that register's name.
metal-check: metal-flow
	python3 eco/eco_patch.py --platform $(ECO_PLATFORM) --check $(METAL_FLOW_DIR)/final.v \
	  --reference $(ECO_SYNTH_DIR)/bermuda_l1d.v --rename $(METAL_FLOP)='u_way_select.port1_first$$_DFF_P_'

# The routed base, whose spare flop is still tied, must differ from the ECO netlist.
metal-check-fault: metal-flow
	@mkdir -p $(METAL_DIR)
	! python3 eco/eco_patch.py --platform $(ECO_PLATFORM) --check $(FLOW_DIR)/final.v \
	  --reference $(ECO_SYNTH_DIR)/bermuda_l1d.v --rounds 1 \
	  --rename $(METAL_FLOP)='u_way_select.port1_first$$_DFF_P_' > $(METAL_DIR)/check_fault.txt
	grep -q "^DIFFERS " $(METAL_DIR)/check_fault.txt

metal-reset-xsim-netlist: metal-flow
	$(RESET_XSIM) --build $(CHECKS_DIR)/reset_xsim_metal --name netlist --netlist $(METAL_FLOW_DIR)/final.v

metal-grt-overflow: metal-flow
	$(GRT_OVERFLOW) $(METAL_FLOW_DIR)/logs/16_metal.log

metal-clock-report: metal-flow
	$(call metal_stage,clock_report,scripts/clock_report.tcl,$(METAL_FLOW_DIR)/final.odb,$(METAL_FLOW_DIR)/reports/clock_final.rpt,CLOCK_STAGE=final)
	@cat $(METAL_FLOW_DIR)/reports/clock_final.rpt

metal-worst-paths: metal-flow
	$(call metal_stage,worst_paths,scripts/worst_paths.tcl,$(METAL_FLOW_DIR)/final.odb,$(METAL_FLOW_DIR)/reports/worst_paths_final.rpt,PATHS_STAGE=final)

# Layers whose wires, vias or fill differ from the base's, for the masks that the stepping changes.
metal-layers: metal-flow
	python3 scripts/def_layers.py $(FINAL_DEF) $(METAL_FINAL_DEF)

# The stepping's abstract equals the base's, its first line aside.
metal-lef: signoff-views-metal
	@mkdir -p $(METAL_DIR)
	tail -n +2 build/views/$(TOP)/$(TOP).lef > $(METAL_DIR)/base.lef
	tail -n +2 build/views/$(TOP)_eco_metal/$(TOP)_eco_metal.lef > $(METAL_DIR)/stepping.lef
	cmp $(METAL_DIR)/base.lef $(METAL_DIR)/stepping.lef

.PHONY: signoff-views-metal

signoff-views-metal: metal-flow
	$(MAKE) views VIEW_FLOW_DIR=$(METAL_FLOW_DIR) VIEW_NAME=$(TOP)_eco_metal

signoff-eco-metal: metal-flow
	$(MAKE) views
	$(MAKE) signoff-views-metal
	status=0; \
	signoff run $(METAL_CONFIG) -j 8 $(RECORD) --out build/signoff/$(TOP)_eco_metal || status=1; \
	$(MAKE) -k $(METAL_OWN_CHECKS) || status=1; \
	exit $$status
