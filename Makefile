SHELL := /bin/bash
.DEFAULT_GOAL := help

VARIANT ?= base
THREADS ?= 8
BUILD := build
SIGNOFF_CONFIG := signoff/loris_mbr.toml

include tools/tools.mk
-include tools/sim.mk
include tools/equiv.mk
include flow/flow.mk
-include flow/eco.mk
-include flow/experiment.mk

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: help
help:
	@echo "make lint          RTL lint"
	@echo "make bench         every testbench run on the RTL"
	@echo "make model         protocol model checks (outside CI)"
	@echo "make flow          synthesis to GDS for VARIANT=$(VARIANT)"
	@echo "make views         hand-off views"
	@echo "make eco           revision B on the routed base database"
	@echo "make handoff-check both revisions' abstracts and timing models against the port budgets"
	@echo "make signoff       clean rebuild of both revisions and the sign-off run"
	@echo "make ci            what CI runs"

# RTL
.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module loris_mbr $(RTL_FILES) models/*.v

# FUNCTION
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

-include formal/model.mk

# LANDING CHECKS OF THE ROUTED LAYOUT
.PHONY: route-gate
route-gate: route
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode IN_DB=$(RESULTS)/5_route.odb CHECK_SUMMARY=$(RESULTS)/reports/route_checks_$$mode.summary \
	    $(PNR_RUN) flow/route_checks.tcl > $(RESULTS)/logs/route_checks_$$mode.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/route_gate.py $(RESULTS)/reports/5_route.summary \
	  $(RESULTS)/reports/route_checks_func.summary $(RESULTS)/logs/route_checks_func.log \
	  $(RESULTS)/reports/route_checks_shift.summary $(RESULTS)/logs/route_checks_shift.log

.PHONY: early
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/early

# CI
.PHONY: ci
ci:
	$(PYTHON) model/mbr_model.py --self-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-function
	$(MAKE) route-gate
	$(MAKE) equiv EQUIV_NETLIST=$(RESULTS)/5_route.v
	$(MAKE) early
	$(MAKE) views
	$(MAKE) check-floorplan
	$(PYTHON) tests/check_scripts.py

# OWN CHECKS
SCAN_NETLIST ?= $(RESULTS)/6_final.v

.PHONY: scan-shift x-check bench-sim
scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) $(RESULTS)/reports/scan_chains.txt

x-check:
	$(PYTHON) scripts/x_check.py
	$(PYTHON) scripts/x_check.py --netlist build/flow/base/6_final.v --work $(BUILD)/checks/x_check_base
	$(PYTHON) scripts/x_check.py --netlist build/flow/revb/6_final.v --work $(BUILD)/checks/x_check_revb

# Every bench run on both revisions under the simulator of the own checks.
bench-sim:
	$(PYTHON) scripts/bench_sim.py
	$(PYTHON) scripts/bench_sim.py --revb

# REVISION-B VIEWS
# The views of the ECO layout, written as the base's are; its earlier stages
# belong to the ECO and are not remade here.
.PHONY: eco-views
eco-views:
	$(MAKE) -o finish views VARIANT=revb

# SIGN-OFF
# Both revisions from the checkout to GDS, the sign-off command on each, and
# the project's own checks of what the command does not measure.
.PHONY: signoff own-checks
# SIGNOFF_FLAGS takes the command's own options, such as --release or -j. A
# release run compares its figures with runs/signoff.csv and records none.
SIGNOFF_FLAGS ?=

# The ECO's instance count comes last, so that a count over the limit still
# leaves every other result of both revisions.
signoff:
	$(MAKE) views
	$(MAKE) eco-finish
	$(MAKE) eco-views
	$(MAKE) eco-equiv
	$(PYTHON) scripts/revb_design.py design.json build/flow/revb/rtl build/flow/revb/design.json
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/base
	signoff run $(SIGNOFF_CONFIG) -D variant=revb $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/revb
	$(MAKE) own-checks
	$(MAKE) eco-count

own-checks:
	$(MAKE) check-floorplan
	$(MAKE) clock-report
	$(MAKE) -o views clock-report VARIANT=revb
	$(MAKE) vt-mix
	$(MAKE) -o finish vt-mix VARIANT=revb
	$(MAKE) crossing-report
	$(MAKE) -o finish crossing-report VARIANT=revb
	$(MAKE) scan-shift
	$(MAKE) scan-shift SCAN_NETLIST=build/flow/revb/6_final.v RESULTS=build/flow/revb
	$(MAKE) x-check
	$(MAKE) bench-sim
	$(MAKE) handoff-check
	$(PYTHON) tests/check_scripts.py
