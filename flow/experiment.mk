# CLOCK TREE EXPERIMENT
# The planned H-tree with clock gates per tap against the tree stage of the
# flow, both from the placed base database, judged after the tree stage and
# at global routing. It is not part of the flow; run 007 records it.
HTREE = $(BUILD)/htree
HTREE_RUNS = baseline:flow/4_cts.tcl htree:flow/experiments/4_cts_htree.tcl

.PHONY: htree-experiment
htree-experiment: place
	for entry in $(HTREE_RUNS); do \
	  run=$${entry%%:*}; script=$${entry#*:}; out=$(HTREE)/$$run; \
	  mkdir -p $$out/reports $$out/groute/reports $$out/measure && \
	  env THREADS=4 IN_DB=$(RESULTS)/3_place.odb OUT_DB=$$out/4_cts.odb REPORTS=$$out/reports RESULTS=$$out \
	    $(PNR_RUN) $$script > $$out/cts.log 2>&1 || exit 1; \
	  env THREADS=4 IN_DB=$$out/4_cts.odb RESULTS=$$out/measure \
	    $(PNR_RUN) flow/experiments/measure.tcl > $$out/measure/measure.log 2>&1 || exit 1; \
	  $(PYTHON) scripts/clock_report.py --netlist $$out/measure/netlist.v \
	    --slow-spef $$out/measure/estimate_slow.spef --fast-spef $$out/measure/estimate_fast.spef \
	    --report $$out/measure/clock_report.txt || exit 1; \
	  env THREADS=4 IN_DB=$$out/4_cts.odb REPORTS=$$out/groute/reports RESULTS=$$out/groute \
	    $(PNR_RUN) flow/experiments/5_groute.tcl > $$out/groute/groute.log 2>&1 || exit 1; \
	done
	for run in baseline htree; do \
	  out=$(HTREE)/$$run/groute; \
	  $(PYTHON) scripts/clock_report.py --netlist $$out/groute.v \
	    --slow-spef $$out/groute_slow.spef --fast-spef $$out/groute_fast.spef \
	    --report $$out/clock_report.txt || exit 1; \
	done

# REPAIR TRACE
# Cells that placement, the tree stage and routing added to the base, by the
# stage that made them and by what they serve, read from the three saved
# databases of one run. It is not part of the flow; run 012 records it.
TRACE = $(BUILD)/trace

.PHONY: repair-trace
repair-trace: route
	mkdir -p $(TRACE)/place $(TRACE)/cts $(TRACE)/route
	env THREADS=4 IN_DB=$(RESULTS)/3_place.odb TRACE_TREE=0 TRACE_OUT=$(TRACE)/place \
	  $(PNR_RUN) flow/trace_dump.tcl > $(TRACE)/place/trace.log 2>&1
	env THREADS=4 IN_DB=$(RESULTS)/4_cts.odb TRACE_TREE=1 TRACE_OUT=$(TRACE)/cts \
	  $(PNR_RUN) flow/trace_dump.tcl > $(TRACE)/cts/trace.log 2>&1
	env THREADS=4 IN_DB=$(RESULTS)/5_route.odb TRACE_TREE=1 TRACE_SPEF=$(RESULTS)/5_route.spef TRACE_OUT=$(TRACE)/route \
	  $(PNR_RUN) flow/trace_dump.tcl > $(TRACE)/route/trace.log 2>&1
	$(PYTHON) scripts/repair_trace.py --place $(TRACE)/place --cts $(TRACE)/cts --route $(TRACE)/route \
	  --report $(TRACE)/repair_trace.txt --listing $(TRACE)/repair_trace.tsv

# LEAF SLEW PROBE
# The tree stage's command alone on the placed base, with the leaf slew left
# to the tree builder or given. Run 012 records it.
PROBE = $(BUILD)/probe
PROBE_SLEWS = auto 38 40 42 45

.PHONY: tree-probe
tree-probe: place
	mkdir -p $(PROBE)
	for slew in $(PROBE_SLEWS); do \
	  env THREADS=4 IN_DB=$(RESULTS)/3_place.odb PROBE_SLEW=$$slew \
	    $(PNR_RUN) flow/experiments/tree_probe.tcl > $(PROBE)/tree_$$slew.log 2>&1 || exit 1; \
	done
