# SETTINGS
ROUTE_COMMON  := $(FLOW_COMMON) flow/corners.tcl
ROUTE_REPORTS := $(FLOW_DIR)/reports
FINAL_VIEWS   := $(addprefix $(FLOW_DIR)/final.,odb def v gds spef)

export ROUTE_REPORTS

# STAGES
# As in flow.mk, a stage runs again only when its scripts, settings, constraints or input change.
# $(call route_stage,NAME,SCRIPT,INPUTS,OUTPUTS,ENVIRONMENT)
define route_stage
	@test -n "$(PNR)" || { echo "PNR names no place-and-route tool; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs $(ROUTE_REPORTS)
	$(FLOW_STAGE) --name $(1) --in $(2) $(ROUTE_COMMON) $(3) --out $(4) -- \
	  sh -c '$(FLOW_PARAM_MARK)$(5) $(PNR) -exit $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }'
endef

.PHONY: cts grt route hold-eco finish clock-report worst-paths grt-overflow macro-pins macro-pins-fault \
        layout-picture route-probe

cts: place
	$(call route_stage,12_cts,flow/cts.tcl,flow/macro_clock.tcl scripts/scan_lib.tcl scripts/scan_reorder.tcl $(FLOW_DIR)/11_placed.odb,$(FLOW_DIR)/12_cts.odb $(FLOW_DIR)/12_cts.def)

grt: cts
	$(call route_stage,13_grt,flow/route.tcl,flow/macro_clock.tcl $(FLOW_DIR)/12_cts.odb,$(FLOW_DIR)/13_grt.odb $(FLOW_DIR)/13_grt.def,ROUTE_STAGE=global)

route: grt
	$(call route_stage,14_route,flow/route.tcl,$(FLOW_DIR)/13_grt.odb,$(FLOW_DIR)/14_route.odb $(FLOW_DIR)/14_route.def,ROUTE_STAGE=detailed)

# Hold is repaired once more on the extracted route, as an ECO on the routed database.
hold-eco: route
	$(call route_stage,15_hold_eco,flow/hold_eco.tcl,flow/macro_clock.tcl $(ROUTE_REPORTS)/14_route.spef $(FLOW_DIR)/14_route.odb,$(FLOW_DIR)/15_hold_eco.odb $(FLOW_DIR)/15_hold_eco.def)

finish: hold-eco
	$(call route_stage,final,flow/finish.tcl,flow/gds_merge.py $(FLOW_DIR)/15_hold_eco.odb,$(FINAL_VIEWS))

# REPORTS AND CHECKS
clock-report: finish
	$(call route_stage,clock_report,scripts/clock_report.tcl,$(FLOW_DIR)/final.odb,$(ROUTE_REPORTS)/clock_final.rpt,CLOCK_STAGE=final)
	@cat $(ROUTE_REPORTS)/clock_final.rpt

# The five worst setup paths at SS and hold paths at FF of each group, for the run records.
worst-paths: finish
	$(call route_stage,worst_paths,scripts/worst_paths.tcl,$(FLOW_DIR)/final.odb,$(ROUTE_REPORTS)/worst_paths_final.rpt,PATHS_STAGE=final)

# Every global route of the stages counts: the first and final routes of the global-route stage,
# its incremental update after repair, and the hold ECO's incremental update.
grt-overflow: hold-eco
	$(GRT_OVERFLOW) $(FLOW_DIR)/logs/13_grt.log $(FLOW_DIR)/logs/15_hold_eco.log

macro-pins: finish
	python3 scripts/macro_pins.py --def $(FLOW_DIR)/final.def

macro-pins-fault:
	! python3 scripts/macro_pins.py --def tests/cases/macro_pins_open.def

# The picture is drawn with KLayout's Python module from the routed DEF.
layout-picture: finish
	python3 scripts/layout_picture.py --def $(FLOW_DIR)/final.def --out doc/layout.png > $(FLOW_DIR)/logs/layout_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/layout_picture.log; exit 1; }

# The first route again with its guides, and the nets over three lines of layout E: the middle of
# the east and of the west tag group on M6 (tag rows y 98.4 to 144.0 um), and the pin edge of way
# 5 on M6 (x 64.1 um, y 2.2 to 86.2 um). For the run records; no target rests on it.
ROUTE_PROBE_LINES := "east tag group:91.5:98.4:144.0" "west tag group:70.0:98.4:144.0" "way 5 pin edge:64.1:2.2:86.2"

route-probe: cts
	$(call route_stage,route_probe,flow/route_probe.tcl,$(FLOW_DIR)/12_cts.odb,$(ROUTE_REPORTS)/12_cts.guide)
	@rm -f $(ROUTE_REPORTS)/route_probe.rpt
	@for line in $(ROUTE_PROBE_LINES); do \
	  label=$${line%%:*}; rest=$${line#*:}; at=$${rest%%:*}; span=$$(echo $${rest#*:} | tr : ' '); \
	  python3 scripts/guide_crossings.py --guide $(ROUTE_REPORTS)/12_cts.guide --def $(FLOW_DIR)/12_cts.def \
	    --layer M6 --at $$at --span $$span --label "$$label" >> $(ROUTE_REPORTS)/route_probe.rpt || exit 1; \
	done
	grep -E "nets cross|^  [a-z]" $(ROUTE_REPORTS)/route_probe.rpt | grep -v "cells," 
