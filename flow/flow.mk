# SETTINGS
FLOW_DIR     ?= build/flow
FLOW_NETLIST ?= build/synth/bermuda_l1d.v
FLOW_THREADS ?= 8
OPENROAD     ?= openroad
FLOW_STAGE   := python3 scripts/stage.py --stamps $(FLOW_DIR)/stamps
FLOW_COMMON  := flow/settings.tcl flow/load.tcl constraints/func.sdc
PLACED_DEF   := $(FLOW_DIR)/11_placed.def

export FLOW_DIR FLOW_NETLIST FLOW_THREADS

# The flow's parameters from the environment (a speed grade's; flow/settings.tcl). Those that are
# set lead each stage's command, so that a stage runs again when one of them changes; unset, the
# commands are as they were before the parameters.
# Both grades take the M6 straps of the data macros on the core's strap rows, the global-route
# stage's last routes as an update, port hold against each corner's reference register and routed
# setup swaps (flow/settings.tcl).
DATA_M6_ALIGN       ?= 1
GRT_FINAL_UPDATE    ?= 1
HOLD_PORT_REFERENCE ?= 1
ROUTED_SETUP_SWAP   ?= 1
export DATA_M6_ALIGN GRT_FINAL_UPDATE HOLD_PORT_REFERENCE ROUTED_SETUP_SWAP

# The die and pins of layout G, which the top has taken (scripts/pin_def.py wrote the file).
PIN_DEF ?= flow/bermuda_l1d_pins.def
export PIN_DEF

FLOW_PARAM_NAMES := CORE_PERIOD_PS PIN_DEF MACRO_LEAD_PS DATA_M6_PITCH DATA_M6_ALIGN GRT_SWAP_FIRST \
                    HOLD_PORT_REFERENCE ROUTED_SETUP_SWAP GRT_FINAL_UPDATE
FLOW_PARAMS      = $(strip $(foreach name,$(FLOW_PARAM_NAMES),$(if $($(name)),$(name)=$($(name)))))
FLOW_PARAM_MARK  = $(if $(FLOW_PARAMS),: $(FLOW_PARAMS); )

# STAGES
# Each stage reads the database of the one before and writes its own database and DEF. A stage
# runs again only when its script, the settings, the constraints or its input have changed.
# $(call flow_stage,NAME,SCRIPT,INPUTS)
define flow_stage
	@test -n "$(PNR)" || { echo "PNR names no place-and-route tool; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_STAGE) --name $(1) --in $(2) $(FLOW_COMMON) $(3) \
	  --out $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def -- \
	  sh -c '$(FLOW_PARAM_MARK)$(PNR) -exit $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }'
endef

.PHONY: floorplan macros pins taps grid blockages spares scan-swap global-place scan-stitch place \
        place-report place-picture

floorplan:
	$(call flow_stage,1_floorplan,flow/floorplan.tcl,$(FLOW_NETLIST) $(PIN_DEF))

macros: floorplan
	$(call flow_stage,2_macros,flow/macros.tcl,$(FLOW_DIR)/1_floorplan.odb)

pins: macros
	$(call flow_stage,3_pins,flow/pins.tcl,$(FLOW_DIR)/2_macros.odb $(PIN_DEF))

taps: pins
	$(call flow_stage,4_taps,flow/taps.tcl,$(FLOW_DIR)/3_pins.odb)

grid: taps
	$(call flow_stage,5_grid,flow/grid.tcl,$(FLOW_DIR)/4_taps.odb)

blockages: grid
	$(call flow_stage,6_blockages,flow/blockages.tcl,$(FLOW_DIR)/5_grid.odb)

spares: blockages
	$(call flow_stage,7_spares,flow/spares.tcl,$(FLOW_DIR)/6_blockages.odb)

scan-swap: spares
	$(call flow_stage,8_scan_swap,scripts/scan_swap.tcl,$(FLOW_DIR)/7_spares.odb)

global-place: scan-swap
	$(call flow_stage,9_global_place,flow/global_place.tcl,$(FLOW_DIR)/8_scan_swap.odb)

scan-stitch: global-place
	$(call flow_stage,10_scan_stitch,scripts/scan_stitch.tcl,scripts/scan_lib.tcl $(FLOW_DIR)/9_global_place.odb)

place: scan-stitch
	$(call flow_stage,11_placed,flow/repair.tcl,$(FLOW_DIR)/10_scan_stitch.odb)

# REPORTS
# Timing at the slow corner by group, and the global route's congestion, of the placed design.
place-report: place
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_STAGE) --name place_report --in flow/report.tcl $(FLOW_COMMON) $(FLOW_DIR)/11_placed.odb \
	  --out $(FLOW_DIR)/reports/placed_timing.rpt -- \
	  sh -c '$(PNR) -exit flow/report.tcl > $(FLOW_DIR)/logs/place_report.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/place_report.log; exit 1; }'

place-picture: place
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
