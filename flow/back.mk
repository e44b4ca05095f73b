# CLOCK TREE, ROUTING, FINISHING AND HAND-OFF VIEWS
VIEWS = $(RESULTS)/views
VIEW_CORNERS = slow typical fast
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: cts route finish views clock-report vt-mix crossing-report

flow: finish

cts: place
	$(STAGE) cts --inputs $(RESULTS)/3_place.odb flow/4_cts.tcl flow/scan_restitch.tcl $(FLOW_COMMON) \
	  --outputs 4_cts.odb -- \
	  env IN_DB=$(RESULTS)/3_place.odb OUT_DB=$(RESULTS)/4_cts.odb \
	  $(PNR_RUN) flow/4_cts.tcl

route: cts
	$(STAGE) route --inputs $(RESULTS)/4_cts.odb flow/5_route.tcl $(FLOW_COMMON) \
	  --outputs 5_route.odb 5_route.def 5_route.v 5_route.spef -- \
	  env IN_DB=$(RESULTS)/4_cts.odb OUT_DB=$(RESULTS)/5_route.odb \
	  $(PNR_RUN) flow/5_route.tcl

finish: route
	$(STAGE) finish --inputs $(RESULTS)/5_route.odb flow/6_finish.tcl scripts/merge_gds.py $(FLOW_COMMON) \
	  --outputs 6_final.odb 6_final.def 6_final.v 6_final_pg.v 6_final.sdc 6_final.spef 6_final.gds 6_final.png -- \
	  env IN_DB=$(RESULTS)/5_route.odb OUT_DB=$(RESULTS)/6_final.odb PYTHON_EXE=$(KLAYOUT_PYTHON) \
	  $(PNR_RUN) flow/6_finish.tcl

# One session a corner, so that each model keeps its own corner's delays,
# then one a mode for the constraints handed on, which read the slow
# corner's parasitics.
VIEW_MODES = func shift

views: finish
	$(STAGE) views --inputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.v $(RESULTS)/6_final.gds \
	  flow/7_views.tcl $(FLOW_COMMON) --setting "$(VIEW_CORNERS)" --setting "$(VIEW_MODES)" \
	  --outputs views -- \
	  sh -c 'mkdir -p $(VIEWS) && for corner in $(VIEW_CORNERS); do \
	    env VIEW_CORNER=$$corner VIEWS=$(VIEWS) IN_DB=$(RESULTS)/6_final.odb $(PNR_RUN) flow/7_views.tcl || exit 1; \
	  done && for mode in $(VIEW_MODES); do \
	    env VIEW_MODE=$$mode VIEWS=$(VIEWS) IN_DB=$(RESULTS)/6_final.odb $(PNR_RUN) flow/7_views.tcl || exit 1; \
	  done'

# CHECKS OF THE FINISHED LAYOUT
clock-report: views
	$(PYTHON) scripts/clock_report.py --netlist $(VIEWS)/loris_mbr.v \
	  --slow-spef $(VIEWS)/loris_mbr_slow.spef --fast-spef $(VIEWS)/loris_mbr_fast.spef \
	  --report $(RESULTS)/reports/clock_report.txt

vt-mix: finish
	$(PYTHON) scripts/vt_mix.py $(RESULTS)/6_final.def

# PATHS BETWEEN THE CLOCKS
# One session for each mode and corner on the routed layout and its
# parasitics, so that the fast corner never takes the slow delays.
CROSSINGS = $(RESULTS)/reports/crossings
CROSSING_DB ?= $(RESULTS)/6_final.odb
CROSSING_SPEF ?= $(RESULTS)/6_final.spef
CROSSING_MODES = func shift
CROSSING_CORNERS = slow fast

crossing-report: finish
	rm -rf $(CROSSINGS) && mkdir -p $(CROSSINGS)
	for mode in $(CROSSING_MODES); do \
	  for corner in $(CROSSING_CORNERS); do \
	    env SIGNOFF_MODE=$$mode CROSSING_CORNER=$$corner IN_DB=$(CROSSING_DB) IN_SPEF=$(CROSSING_SPEF) \
	      CROSSING_OUT=$(CROSSINGS)/$${mode}_$$corner.txt \
	      $(PNR_RUN) flow/crossing_report.tcl > $(CROSSINGS)/$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/crossing_report.py $(CROSSINGS)/*_*.txt \
	  --modes "$(CROSSING_MODES)" --corners "$(CROSSING_CORNERS)" --report $(CROSSINGS)/crossings.txt

# HAND-OFF CHECK
# The top takes either revision in the same place, so both abstracts must
# agree, and each revision's slow and fast models must hold the port budgets
# that sign-off held. Every check runs before the verdict.
HANDOFF_CHECKS = build/checks/handoff
HANDOFF_BUILDS = build/flow
HANDOFF_REVISIONS = base revb
HANDOFF_CORNERS = slow fast

.PHONY: handoff-check
handoff-check:
	mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	$(PYTHON) scripts/compare_lef.py $(HANDOFF_BUILDS)/base/views/loris_mbr.lef $(HANDOFF_BUILDS)/revb/views/loris_mbr.lef \
	  --report $(HANDOFF_CHECKS)/lef_base_revb.txt || status=1; \
	for revision in $(HANDOFF_REVISIONS); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    views=$(HANDOFF_BUILDS)/$$revision/views; \
	    $(PYTHON) scripts/liberty_ports.py $$views/loris_mbr_$$corner.lib --budgets constraints/func.sdc \
	      --arrivals $$views/loris_mbr_$${corner}_clock_arrival.txt \
	      --port-figures $$views/loris_mbr_$${corner}_port_figures.txt \
	      --report $(HANDOFF_CHECKS)/ports_$${revision}_$$corner.txt --rst $(HANDOFF_CHECKS)/ports_$${revision}_$$corner.rst \
	      || status=1; \
	  done; \
	done; \
	exit $$status
