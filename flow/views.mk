# SETTINGS
# VIEW_FLOW_DIR holds the routed revision (final.odb, .spef, .v, .gds); the ECO revision is built
# with VIEW_FLOW_DIR=build/eco/flow VIEW_NAME=bermuda_l1d_eco.
VIEW_FLOW_DIR ?= build/flow
VIEW_NAME     ?= bermuda_l1d
VIEW_DIR      ?= build/views/$(VIEW_NAME)
VIEW_WORK     ?= build/views/work/$(VIEW_NAME)
VIEW_SDC_DIR  ?= constraints
VIEW_COMMIT   ?= views
VIEW_THREADS  ?= 4
VIEW_CORNERS  := SS TT FF
VIEW_MODES    := func shift
VIEW_STAGE    := python3 scripts/stage.py --stamps $(VIEW_WORK)/stamps
VIEW_COMMON   := flow/settings.tcl flow/load.tcl $(VIEW_FLOW_DIR)/final.odb
VIEW_MODEL_SDC := $(VIEW_WORK)/func_model.sdc
VIEW_ENV      := VIEW_FLOW_DIR=$(VIEW_FLOW_DIR) VIEW_NAME=$(VIEW_NAME) VIEW_DIR=$(VIEW_DIR) \
                 VIEW_WORK=$(VIEW_WORK) FLOW_THREADS=$(VIEW_THREADS)

VIEW_SPEF_TARGETS  := $(addprefix views-spef-,$(VIEW_CORNERS))
VIEW_MODEL_TARGETS := $(addprefix views-model-,$(VIEW_CORNERS))
VIEW_SDC_TARGETS   := $(foreach mode,$(VIEW_MODES),$(addprefix views-sdc-$(mode)-,$(VIEW_CORNERS)))

# STAGES
# Each view is a stage of its own, written again only when its script, its constraints or the
# routed revision change. Each session gets VIEW_THREADS threads.
# $(call view_stage,NAME,SCRIPT,INPUTS,OUTPUTS,ENVIRONMENT)
define view_stage
	@test -n "$(PNR)" || { echo "PNR names no place-and-route tool; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)/logs
	$(VIEW_STAGE) --name $(1) --in $(2) $(VIEW_COMMON) $(3) --out $(4) -- \
	  sh -c '$(FLOW_PARAM_MARK)$(VIEW_ENV) $(5) $(PNR) -exit $(2) > $(VIEW_WORK)/logs/$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/logs/$(1).log; exit 1; }'
endef

# $(call view_copy,NAME,FROM,TO)
define view_copy
	@mkdir -p $(VIEW_DIR)
	$(VIEW_STAGE) --name $(1) --in $(2) --out $(3) -- cp $(2) $(3)
endef

.PHONY: views views-lef views-models views-sdc views-spef views-netlist views-gds views-model-sdc views-commit \
        $(VIEW_SPEF_TARGETS) $(VIEW_MODEL_TARGETS) $(VIEW_SDC_TARGETS)

views: views-lef views-models views-sdc views-spef views-netlist views-gds

# One session at a time, also under make -j.
.NOTPARALLEL: views views-models views-sdc views-spef

views-lef:
	$(call view_stage,lef,flow/views.tcl,,$(VIEW_DIR)/$(VIEW_NAME).lef,VIEW_STEP=abstract)

views-netlist:
	$(call view_copy,netlist,$(VIEW_FLOW_DIR)/final.v,$(VIEW_DIR)/$(VIEW_NAME).v)

views-gds:
	$(call view_copy,gds,$(VIEW_FLOW_DIR)/final.gds,$(VIEW_DIR)/$(VIEW_NAME).gds)

# PARASITICS
# ASAP7 has one set of extraction rules, so each corner's SPEF is the flow's extraction under the
# corner's name.
views-spef: $(VIEW_SPEF_TARGETS)

$(VIEW_SPEF_TARGETS): views-spef-%:
	$(call view_copy,spef_$*,$(VIEW_FLOW_DIR)/final.spef,$(VIEW_DIR)/$(VIEW_NAME)_$*.spef)

# TIMING MODELS
views-model-sdc:
	@mkdir -p $(VIEW_WORK)
	$(VIEW_STAGE) --name model_sdc --in $(VIEW_SDC_DIR)/func.sdc --out $(VIEW_MODEL_SDC) -- \
	  sh -c 'sed "/^[[:space:]]*set_driving_cell/d" $(VIEW_SDC_DIR)/func.sdc > $(VIEW_MODEL_SDC) && \
	    if grep -n set_driving_cell $(VIEW_MODEL_SDC); then echo "$(VIEW_MODEL_SDC) keeps a driving cell"; exit 1; fi'

views-models: $(VIEW_MODEL_TARGETS)

$(VIEW_MODEL_TARGETS): views-model-%: views-spef-% views-model-sdc
	$(call view_stage,model_$*,flow/views.tcl,$(VIEW_MODEL_SDC) $(VIEW_DIR)/$(VIEW_NAME)_$*.spef /opt/signoff/sdc.tcl,\
	  $(VIEW_DIR)/$(VIEW_NAME)_$*.lib,VIEW_STEP=model VIEW_CORNER=$* VIEW_SDC=$(VIEW_MODEL_SDC))

# CONSTRAINTS
# One file a mode and corner, since the port delays take the clock latency of the corner.
views-sdc: $(VIEW_SDC_TARGETS)

$(VIEW_SDC_TARGETS): view_mode = $(word 1,$(subst -, ,$*))
$(VIEW_SDC_TARGETS): view_corner = $(word 2,$(subst -, ,$*))
$(VIEW_SDC_TARGETS): views-sdc-%: views-spef
	$(call view_stage,sdc_$(view_mode)_$(view_corner),flow/views_sdc.tcl,$(VIEW_SDC_DIR)/$(view_mode).sdc \
	  $(VIEW_DIR)/$(VIEW_NAME)_$(view_corner).spef /opt/signoff/sdc.tcl,$(VIEW_DIR)/$(VIEW_NAME)_$(view_mode)_$(view_corner).sdc,\
	  VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner) VIEW_SDC=$(VIEW_SDC_DIR)/$(view_mode).sdc)

# COMMITTED COPIES
views-commit: views-lef views-models
	@mkdir -p $(VIEW_COMMIT)
	cp $(VIEW_DIR)/$(VIEW_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_NAME)_$(corner).lib) $(VIEW_COMMIT)/
