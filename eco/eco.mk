# SETTINGS
ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_NEW       := $(ECO_DIR)/src.new
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_BASE      := design.json $(sort $(shell find rtl tb doc constraints -type f))
ECO_STAGE     := python3 scripts/stage.py --stamps $(ECO_DIR)/stamps

.PHONY: eco-source eco-synth eco-equiv

# PATCHED SOURCES
# The patches are written against the base tree, so design.json names rtl/, tb/, doc/ and
# constraints/ from the project's root. Sign-off resolves those paths from the root as well, so
# every such path of the copy is moved into the copy after the patches are applied.
ECO_PATHS_PY := import json, os, pathlib, sys; \
  path, root, folders = sys.argv[1], sys.argv[2], sys.argv[3:]; \
  move = lambda v: [move(p) for p in v] if isinstance(v, list) else \
    os.path.join(root, v) if isinstance(v, str) and v.split(os.sep)[0] in folders else v; \
  design = json.load(open(path), object_hook=lambda d: {k: move(v) for k, v in d.items()}); \
  pathlib.Path(path).write_text(json.dumps(design, indent=1))

ECO_COPY = sh -c 'set -e; rm -rf $(ECO_NEW) $(ECO_SRC); mkdir -p $(ECO_NEW); \
  cp -r rtl tb doc constraints design.json $(ECO_NEW)/; \
  $(foreach patch,$(ECO_PATCHES),echo "applying $(patch)"; \
    patch -d $(ECO_NEW) -p1 -N --no-backup-if-mismatch -r - < $(patch);) \
  python3 -c "$(ECO_PATHS_PY)" $(ECO_NEW)/design.json $(ECO_SRC) rtl tb doc constraints; \
  mv $(ECO_NEW) $(ECO_SRC)'

eco-source:
	@test -n "$(ECO_PATCHES)" || { echo "eco/ holds no patch"; exit 1; }
	$(ECO_STAGE) --name source --in $(ECO_BASE) $(ECO_PATCHES) eco/eco.mk \
	  --out $(ECO_SRC)/design.json -- $(ECO_COPY)

# SYNTHESIS AND EQUIVALENCE
# The base targets run again with the copy's files and their own build folder and stamps. The
# folder goes on the command line because the equivalence folder is derived from it at parse time.
ECO_MAKE = $(MAKE) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SDC=$(ECO_SRC)/constraints/func.sdc \
  STAGE="python3 scripts/stage.py --stamps $(ECO_SYNTH_DIR)/stamps" \
  RTL_FILES="$$(python3 -c 'import json, sys; print(*json.load(sys.stdin)["files"])' < $(ECO_SRC)/design.json)"

eco-synth: eco-source
	$(ECO_MAKE) synth

eco-equiv: eco-synth
	$(ECO_MAKE) equiv

# PHYSICAL ECO
# The change is patched into the routed base revision in ECO_BASE_DIR. The nets it acts on are
# found in the base netlist by simulation, since gate names differ from one layout to the next.
# The patch stage edits, repairs and routes; the repair stage repairs again on its extracted wires.
ECO_BASE_DIR   ?= build/flow
ECO_FLOW_DIR   ?= $(ECO_DIR)/flow
ECO_THREADS    ?= $(FLOW_THREADS)
ECO_PLATFORM   := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
ECO_FLOW_STAGE := python3 scripts/stage.py --stamps $(ECO_FLOW_DIR)/stamps
ECO_FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/corners.tcl constraints/func.sdc
ECO_FINAL      := $(addprefix $(ECO_FLOW_DIR)/final.,odb def v gds spef)

.PHONY: eco-edits eco-patch eco-repair eco-flow eco-check eco-check-fault

$(ECO_BASE_DIR)/final.odb:
	@echo "$@ is missing: the base revision must be routed first (make finish)"; exit 1

# $(call eco_stage,NAME,SCRIPT,INPUTS,OUTPUTS,ENVIRONMENT)
define eco_stage
	@test -n "$(PNR)" || { echo "PNR names no place-and-route tool; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	$(ECO_FLOW_STAGE) --name $(1) --in $(2) $(ECO_FLOW_COMMON) $(3) --out $(4) -- \
	  sh -c 'FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_DIR=$(ECO_BASE_DIR) FLOW_THREADS=$(ECO_THREADS) $(5) \
	    $(PNR) -exit $(2) > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/$(1).log; exit 1; }'
endef

# The search ends by simulating the base netlist with its edits against the ECO netlist, and stops
# on any differing point.
eco-edits: $(ECO_BASE_DIR)/final.odb eco-synth
	@mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_FLOW_STAGE) --name edits --in eco/eco_patch.py $(ECO_BASE_DIR)/final.v $(ECO_SYNTH_DIR)/bermuda_l1d.v \
	  --out $(ECO_FLOW_DIR)/eco_edits.tcl -- \
	  sh -c 'python3 eco/eco_patch.py --platform $(ECO_PLATFORM) --netlist $(ECO_BASE_DIR)/final.v \
	    --reference $(ECO_SYNTH_DIR)/bermuda_l1d.v --out $(ECO_FLOW_DIR)/eco_edits.tcl \
	    > $(ECO_FLOW_DIR)/logs/edits.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/edits.log; exit 1; }'

eco-patch: eco-edits
	$(call eco_stage,16_eco_patch,eco/eco_patch.tcl,scripts/scan_lib.tcl flow/macro_clock.tcl \
	  $(ECO_FLOW_DIR)/eco_edits.tcl $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.spef,\
	  $(ECO_FLOW_DIR)/16_eco_patch.odb $(ECO_FLOW_DIR)/16_eco_patch.def $(ECO_FLOW_DIR)/reports/16_eco_patch.spef,ECO_STAGE=patch)

eco-repair: eco-patch
	$(call eco_stage,17_eco_repair,eco/eco_patch.tcl,scripts/scan_lib.tcl flow/macro_clock.tcl \
	  $(ECO_FLOW_DIR)/16_eco_patch.odb $(ECO_FLOW_DIR)/reports/16_eco_patch.spef,\
	  $(ECO_FLOW_DIR)/17_eco_repair.odb $(ECO_FLOW_DIR)/17_eco_repair.def $(ECO_FLOW_DIR)/reports/17_eco_repair.spef,ECO_STAGE=repair)

eco-flow: eco-synth eco-repair
	$(call eco_stage,final,eco/eco_finish.tcl,flow/gds_merge.py $(ECO_FLOW_DIR)/17_eco_repair.odb,$(ECO_FINAL))

# CHECKS
# Every register, clock gate enable, macro input and output of the patched netlist is simulated
# against the ECO netlist on random states. The unpatched base netlist must fail it.
eco-check: eco-flow
	python3 eco/eco_patch.py --platform $(ECO_PLATFORM) --check $(ECO_FLOW_DIR)/final.v \
	  --reference $(ECO_SYNTH_DIR)/bermuda_l1d.v

eco-check-fault: synth eco-synth
	! python3 eco/eco_patch.py --platform $(ECO_PLATFORM) --check $(SYNTH_NETLIST) \
	  --reference $(ECO_SYNTH_DIR)/bermuda_l1d.v --rounds 1

# The search's own check must fail when one grant load of way 2 is left out of it.
.PHONY: eco-edits-fault

eco-edits-fault: eco-synth $(ECO_BASE_DIR)/final.odb
	@mkdir -p $(ECO_FLOW_DIR)/logs
	! python3 eco/eco_patch.py --platform $(ECO_PLATFORM) --netlist $(ECO_BASE_DIR)/final.v \
	  --reference $(ECO_SYNTH_DIR)/bermuda_l1d.v --out $(ECO_FLOW_DIR)/eco_edits_fault.tcl --rounds 1 \
	  --drop-move 2 > $(ECO_FLOW_DIR)/logs/edits_fault.log 2>&1
	grep -q "^the edits do not make the base netlist the ECO netlist" $(ECO_FLOW_DIR)/logs/edits_fault.log
	test ! -e $(ECO_FLOW_DIR)/eco_edits_fault.tcl

# Overflow of the ECO's incremental routes, as in the base revision's check.
.PHONY: eco-grt-overflow

eco-grt-overflow: eco-flow
	$(GRT_OVERFLOW) $(ECO_FLOW_DIR)/logs/16_eco_patch.log $(ECO_FLOW_DIR)/logs/17_eco_repair.log

# The four-state reset simulation on the patched RTL and on the routed ECO netlist. Its loads miss
# a cold cache, so the priority flop's value does not reach an output there.
.PHONY: eco-reset-xsim eco-reset-xsim-netlist

eco-reset-xsim: eco-source
	$(RESET_XSIM) --build $(CHECKS_DIR)/reset_xsim_eco --design $(ECO_SRC)/design.json

eco-reset-xsim-netlist: eco-flow
	$(RESET_XSIM) --build $(CHECKS_DIR)/reset_xsim_eco --name netlist --netlist $(ECO_FLOW_DIR)/final.v
