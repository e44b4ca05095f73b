# LAYOUT FLOW
# Each stage reads the checkpoint of the one before and writes its own into
# build/flow/$(VARIANT). flow/stage.py keys a stage by the content of its
# inputs and keeps finished stages in $(STAGE_CACHE).
VARIANT ?= base
RESULTS = build/flow/$(VARIANT)
STAGE_CACHE ?= /var/cache/loris-mbr/stages
THREADS ?= 8
PYTHON ?= python3

export FLOW_DIR = flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SDC_FILE = constraints/loris_mbr.sdc
export THREADS

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
FLOW_COMMON = flow/config.tcl $(SDC_FILES)

STAGE = $(PYTHON) flow/stage.py --results $(RESULTS) --cache $(STAGE_CACHE) --salt "$(TOOL_VERSIONS)"

.PHONY: flow synth floorplan place check-floorplan

flow: place

synth:
	$(STAGE) synth --inputs design.json $(RTL_FILES) tools/synth.tcl $(FLOW_COMMON) \
	  --outputs 1_synth.v synth_stages -- \
	  env RTL_FILES="$(RTL_FILES)" STAGES_DIR=$(RESULTS)/synth_stages OUT_NETLIST=$(RESULTS)/1_synth.v \
	  $(SYNTH_RUN)

floorplan: synth
	$(STAGE) floorplan --inputs $(RESULTS)/1_synth.v flow/2_floorplan.tcl flow/scan_swap.tcl doc/loris_mbr_pin_order.csv $(FLOW_COMMON) \
	  --outputs 2_floorplan.odb 2_floorplan.def -- \
	  env IN_NETLIST=$(RESULTS)/1_synth.v OUT_DB=$(RESULTS)/2_floorplan.odb OUT_DEF=$(RESULTS)/2_floorplan.def PIN_ORDER=doc/loris_mbr_pin_order.csv \
	  $(PNR_RUN) flow/2_floorplan.tcl

place: floorplan
	$(STAGE) place --inputs $(RESULTS)/2_floorplan.odb flow/3_place.tcl flow/scan_stitch.tcl flow/picture.tcl $(FLOW_COMMON) \
	  --outputs 3_place.odb 3_place.def -- \
	  sh -c 'IN_DB=$(RESULTS)/2_floorplan.odb OUT_DB=$(RESULTS)/3_place.odb OUT_DEF=$(RESULTS)/3_place.def \
	    $(PNR_RUN) flow/3_place.tcl && \
	    PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_PNG=$(RESULTS)/reports/3_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl'

# Floorplan and scan targets, on the placed design or any later DEF.
FLOORPLAN_DEF ?= $(RESULTS)/3_place.def
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_DEF) --floorplan $(RESULTS)/2_floorplan.def

-include flow/back.mk
