# REVISION B AS AN ECO ON THE ROUTED BASE
# The base RTL and scripts stay as they are. The patch is applied to a copy of
# the RTL, the copy is synthesized, and the routed base database takes on the
# new netlist. Everything lands in build/flow/revb.
include tools/eco.mk

ECO_VARIANT = revb
ECO_RESULTS = build/flow/$(ECO_VARIANT)
BASE_RESULTS = build/flow/base
ECO_PATCH ?= eco/revb.patch
ECO_SCRIPT ?= eco/revb_eco.tcl
ECO_RTL = $(ECO_RESULTS)/rtl
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FILES))
ECO_START = $(BASE_RESULTS)/5_route.odb
ECO_STAGE = $(PYTHON) flow/stage.py --results $(ECO_RESULTS) --cache $(STAGE_CACHE) --salt "$(TOOL_VERSIONS)"
BASE_STAGE = $(PYTHON) flow/stage.py --results $(BASE_RESULTS) --cache $(STAGE_CACHE) --salt "$(TOOL_VERSIONS)"

.PHONY: eco eco-rtl eco-choices eco-synth eco-netlist eco-layout eco-count eco-finish eco-equiv eco-equiv-synth eco-equiv-layout

# The count comes last, so that a run over the limit still writes every view.
eco: eco-finish eco-count

eco-rtl:
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_RESULTS) && cp -r rtl $(ECO_RTL)
	cd $(ECO_RESULTS) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)

# Operator choices of the base run. The same inputs give the base netlist
# again, which the stage checks before it keeps the choices.
eco-choices: synth
	$(ECO_STAGE) base_choices --inputs design.json $(RTL_FILES) $(BASE_RESULTS)/1_synth.v tools/synth.tcl tools/eco_synth.tcl $(FLOW_COMMON) \
	  --outputs base_choices.txt -- \
	  bash -c 'mkdir -p $$RESULTS/base_reports && env RTL_FILES="$(RTL_FILES)" STAGES_DIR=$$RESULTS/base_stages OUT_NETLIST=$$RESULTS/base_synth.v \
	    REPORTS=$$RESULTS/base_reports CHOICES=$$RESULTS/base_choices.txt LIKE= $(ECO_SYNTH_RUN) && \
	    cmp <(tail -n +2 $$RESULTS/base_synth.v) <(tail -n +2 $(BASE_RESULTS)/1_synth.v) && \
	    rm -rf $$RESULTS/base_synth.v $$RESULTS/base_stages $$RESULTS/base_reports'

# Registers that the base left without a clock gate stay so, and the gated
# groups then come out as in the base.
eco-synth: eco-rtl eco-choices
	$(ECO_STAGE) synth --inputs $(ECO_RTL_FILES) $(ECO_PATCH) $(ECO_RESULTS)/base_choices.txt $(BASE_RESULTS)/1_synth.v \
	  eco/base_ungated.py eco/graft_gates.py tools/synth.tcl tools/eco_synth.tcl $(FLOW_COMMON) \
	  --outputs 1_synth.v synth_stages ungated.txt -- \
	  sh -c '$(PYTHON) eco/base_ungated.py $(BASE_RESULTS)/1_synth.v --out $(ECO_RESULTS)/ungated.txt && \
	    env RTL_FILES="$(ECO_RTL_FILES)" STAGES_DIR=$(ECO_RESULTS)/synth_stages OUT_NETLIST=$(ECO_RESULTS)/1_synth.v \
	      LIKE=$(ECO_RESULTS)/base_choices.txt CHOICES=$(ECO_RESULTS)/reports/eco_choices.txt UNGATED=$(ECO_RESULTS)/ungated.txt \
	      $(ECO_SYNTH_RUN)'

# The revised netlist with the base's clock gates, register names, scan flops
# and chains, so that only the changed logic differs from the base layout.
# The chains are read as the clock tree stage restitched them, which the
# routed base keeps, so this stage waits for the base route.
eco-netlist: eco-synth route
	$(ECO_STAGE) netlist --inputs $(ECO_RESULTS)/1_synth.v $(BASE_RESULTS)/1_synth.v $(BASE_RESULTS)/reports/scan_chains.txt \
	  eco/graft_gates.py eco/revb_netlist.tcl eco/counter_cells.py eco/polarity.py flow/scan_swap.tcl $(FLOW_COMMON) \
	  --outputs 2_eco.v 2_eco_scan.v -- \
	  sh -c '$(PYTHON) eco/graft_gates.py --base $(BASE_RESULTS)/1_synth.v --new $(ECO_RESULTS)/1_synth.v \
	      --out $(ECO_RESULTS)/1_synth_gates.v && \
	    env IN_NETLIST=$(ECO_RESULTS)/1_synth_gates.v BASE_CHAINS=$(BASE_RESULTS)/reports/scan_chains.txt \
	      OUT_CHAINS=$(ECO_RESULTS)/reports/scan_chains.txt OUT_NETLIST=$(ECO_RESULTS)/2_eco_scan.v \
	      $(PNR_RUN) eco/revb_netlist.tcl && \
	    $(PYTHON) eco/counter_cells.py $(ECO_RESULTS)/2_eco_scan.v --out $(ECO_RESULTS)/2_eco.v'

eco-layout: eco-netlist route
	$(ECO_STAGE) route --inputs $(ECO_START) $(ECO_RESULTS)/2_eco.v $(ECO_SCRIPT) eco/polarity.py eco/graft_gates.py eco/slew_sizes.py $(ECO_HOOK) $(FLOW_COMMON) \
	  --outputs 5_route.odb 5_route.def 5_route.v 5_route.spef -- \
	  env IN_DB=$(ECO_START) ECO_NETLIST=$(ECO_RESULTS)/2_eco.v ECO_HOOK=$(ECO_HOOK) OUT_DB=$(ECO_RESULTS)/5_route.odb \
	  $(PNR_RUN) $(ECO_SCRIPT)

# Instances added, removed, resized and moved against the routed base. The
# list is the except list of the revision's frozen check.
eco-count: eco-layout
	$(PYTHON) eco/count_changes.py $(BASE_RESULTS)/5_route.def $(ECO_RESULTS)/5_route.def \
	  --list $(ECO_RESULTS)/reports/eco_changes.txt --summary $(ECO_RESULTS)/reports/eco_count.txt

eco-finish: eco-layout
	$(ECO_STAGE) finish --inputs $(ECO_RESULTS)/5_route.odb flow/6_finish.tcl scripts/merge_gds.py $(FLOW_COMMON) \
	  --outputs 6_final.odb 6_final.def 6_final.v 6_final_pg.v 6_final.sdc 6_final.spef 6_final.gds 6_final.png -- \
	  env IN_DB=$(ECO_RESULTS)/5_route.odb OUT_DB=$(ECO_RESULTS)/6_final.odb PYTHON_EXE=$(KLAYOUT_PYTHON) \
	  $(PNR_RUN) flow/6_finish.tcl

# Equivalence in two proofs. The revised synthesis is proved equal to the
# patched RTL with its own stages as hints, as the base job does. The ECO
# netlist, whose registers and clock gates carry the base's names, is then
# proved equal to that synthesis, with the stages of both runs as hints. In
# one proof against the RTL the checker found no partner for 1,751 registers
# and clock gates and had no verdict after 20 minutes.
eco-equiv: eco-equiv-synth eco-equiv-layout

eco-equiv-synth: eco-synth
	$(MAKE) equiv VARIANT=$(ECO_VARIANT)-synth RESULTS=$(ECO_RESULTS) EQUIV_NETLIST=$(ECO_RESULTS)/1_synth.v RTL_FILES="$(ECO_RTL_FILES)"

eco-equiv-layout: eco-layout
	$(MAKE) equiv VARIANT=$(ECO_VARIANT)-layout RESULTS=$(ECO_RESULTS) EQUIV_GOLDEN=$(ECO_RESULTS)/1_synth.v \
	  EQUIV_NETLIST=$(ECO_RESULTS)/5_route.v EQUIV_HINTS="$(BASE_RESULTS)/synth_stages $(ECO_RESULTS)/synth_stages" \
	  EQUIV_BUDGET=3600 RTL_FILES="$(ECO_RTL_FILES)"
