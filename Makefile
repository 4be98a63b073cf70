TOP := bermuda_l1d
CONFIG := signoff/$(TOP).toml
STAGE := python3 scripts/stage.py

.PHONY: all ci function bench model early check-floorplan check-floorplan-fault scan-flush scan-flush-fault \
        slvt-share slvt-share-fault signoff clean

all: place

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk

floorplan: synth

# FUNCTION

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/function

model:
	bash model/run.sh

# CHECKS ON THE PLACED DESIGN

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) -j 4 --out build/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl

check-floorplan-fault:
	! python3 scripts/check_floorplan.py --def tests/cases/bad_orientation.def --settings flow/settings.tcl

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

# LANDING

ci:
	python3 scripts/ci.py

clean:
	rm -rf build/*
