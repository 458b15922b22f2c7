# ipr_top past placement: scan stitching, clock tree, global route, detailed
# route, fill and final views, GDS, routed timing per mode and corner. Each
# stage reruns when the hash of its inputs changes.

TOP_DIR = $(ipr_top_DIR)
TOP_CLOSING_SETTINGS = $(FLOW)/ipr_top_closing.tcl
TOP_CLOSING_ENV = $(ipr_top_ENV) CLOSING_SETTINGS=$(TOP_CLOSING_SETTINGS)
TOP_CLOSING_INPUTS = $(ipr_top_SETTINGS) $(TOP_CLOSING_SETTINGS) $(FLOW)/flow_checks.tcl
TOP_TIMING_INPUTS = $(TOP_CLOSING_INPUTS) $(FLOW)/report_timing.tcl constraints/ipr_top.sdc $(ipr_top_TIMING_INPUTS)

$(TOP_DIR)/stamps/scan: $(TOP_DIR)/5_place.odb FORCE
	@$(STAMP) $@ $< $(FLOW)/top_scan_stitch.tcl $(TOP_TIMING_INPUTS)
$(TOP_DIR)/6_scan.odb $(TOP_DIR)/scan_chains.txt &: $(TOP_DIR)/stamps/scan
	$(TOP_CLOSING_ENV) $(OPENROAD) -log $(TOP_DIR)/scan_stitch.log $(FLOW)/top_scan_stitch.tcl
	grep "^scan chain\|^scan stitch" $(TOP_DIR)/scan_stitch.log
.PHONY: ipr_top-scan
ipr_top-scan: $(TOP_DIR)/6_scan.odb

$(TOP_DIR)/stamps/cts: $(TOP_DIR)/6_scan.odb FORCE
	@$(STAMP) $@ $< $(FLOW)/top_cts.tcl $(FLOW)/hold_branch.tcl $(FLOW)/port_registers.tcl $(TOP_TIMING_INPUTS) \
	  $(PIPE_ABSTRACT)/ipr_pipe_latency_SS.tcl $(PIPE_ABSTRACT)/ipr_pipe_latency_FF.tcl
$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/stamps/cts
	$(TOP_CLOSING_ENV) $(OPENROAD) -log $(TOP_DIR)/cts.log $(FLOW)/top_cts.tcl
	grep "^cts:" $(TOP_DIR)/cts.log
.PHONY: ipr_top-cts
ipr_top-cts: $(TOP_DIR)/7_cts.odb

$(TOP_DIR)/stamps/groute: $(TOP_DIR)/7_cts.odb FORCE
	@$(STAMP) $@ $< $(FLOW)/top_route_global.tcl $(FLOW)/hold_branch.tcl $(FLOW)/hold_unbuffer.tcl $(FLOW)/pipe_clock.tcl $(TOP_TIMING_INPUTS) \
	  $(PIPE_ABSTRACT)/ipr_pipe_latency_SS.tcl $(PIPE_ABSTRACT)/ipr_pipe_latency_FF.tcl
$(TOP_DIR)/8_groute.odb: $(TOP_DIR)/stamps/groute
	$(TOP_CLOSING_ENV) GROUTE_PHASE=balance $(OPENROAD) -log $(TOP_DIR)/route_global_balance.log $(FLOW)/top_route_global.tcl
	grep "^pipe clock: global route" $(TOP_DIR)/route_global_balance.log | tail -7
	$(TOP_CLOSING_ENV) GROUTE_PHASE=repair $(OPENROAD) -log $(TOP_DIR)/route_global_repair.log $(FLOW)/top_route_global.tcl
	grep "^groute_branch: round\|^groute_hold: round" $(TOP_DIR)/route_global_repair.log
	$(TOP_CLOSING_ENV) GROUTE_PHASE=unbuffer $(OPENROAD) -log $(TOP_DIR)/route_global_unbuffer.log $(FLOW)/top_route_global.tcl
	grep "^groute_unbuffer: round [0-9]*, [0-9]* setup\|^global route: [0-9]* hold buffers" $(TOP_DIR)/route_global_unbuffer.log
	$(TOP_CLOSING_ENV) GROUTE_PHASE=hold QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(TOP_DIR)/route_global.log $(FLOW)/top_route_global.tcl
	grep "^groute_hold: round" $(TOP_DIR)/route_global.log
	grep -A12 "Final congestion report" $(TOP_DIR)/route_global.log | tail -13
.PHONY: ipr_top-groute
ipr_top-groute: $(TOP_DIR)/8_groute.odb

ROUTE_END_ITERATION ?=
$(TOP_DIR)/stamps/droute: $(TOP_DIR)/8_groute.odb FORCE
	@$(STAMP) $@ $< $(FLOW)/top_route_detail.tcl $(TOP_CLOSING_INPUTS) "=$(ROUTE_END_ITERATION)"
# make signoff routes in a step of its own at its pinned thread count, and
# sets TOP_ROUTE_BUILT for the steps after it: a routed database that is
# missing or out of date there stops the step instead of routing again at
# another count (seen after an out-of-memory kill in run rc-2).
$(TOP_DIR)/9_route.odb: $(TOP_DIR)/stamps/droute
	$(if $(TOP_ROUTE_BUILT),@echo "ipr_top: $@ is missing or out of date after the route step"; exit 1)
	$(TOP_CLOSING_ENV) THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) openroad -exit -no_init -threads $(ROUTE_THREADS) \
	  -log $(TOP_DIR)/route_detail.log $(FLOW)/top_route_detail.tcl
.PHONY: ipr_top-route
ipr_top-route: $(TOP_DIR)/9_route.odb

# timing repair on the routed top: Vt swaps found in one session, made in another,
# then the capture side of the setup endpoints left under the margin
$(TOP_DIR)/stamps/eco: $(TOP_DIR)/9_route.odb FORCE
	@$(STAMP) $@ $< $(FLOW)/eco.tcl $(FLOW)/eco_apply.tcl $(FLOW)/eco_checks.tcl $(FLOW)/extract.tcl \
	  $(FLOW)/top_eco_clock.tcl $(FLOW)/top_eco_skew.tcl $(FLOW)/pipe_clock.tcl $(PIPE_ABSTRACT)/ipr_pipe_latency_SS.tcl $(PIPE_ABSTRACT)/ipr_pipe_latency_FF.tcl \
	  $(TOP_TIMING_INPUTS) "=$(ROUTE_END_ITERATION)$(if $(ECO_SKIP), skip)"
$(TOP_DIR)/9_eco.odb: $(TOP_DIR)/stamps/eco
	$(if $(ECO_SKIP),,EXTRACT_ODB=$(TOP_DIR)/9_route.odb EXTRACT_SPEF=$(TOP_DIR)/9_route.spef $(OPENROAD) -log $(TOP_DIR)/extract.log $(FLOW)/extract.tcl)
	$(TOP_CLOSING_ENV) ECO_SPEF=$(TOP_DIR)/9_route.spef ECO_CLOCK_OUTPUT=$(TOP_DIR)/9_clock.odb ECO_SKIP=$(ECO_SKIP) $(OPENROAD) \
	  -log $(TOP_DIR)/eco_clock.log $(FLOW)/top_eco_clock.tcl
	grep "^pipe clock: eco clock after\|^eco clock:" $(TOP_DIR)/eco_clock.log
	$(TOP_CLOSING_ENV) ECO_INPUT=$(TOP_DIR)/9_clock.odb ECO_SPEF=$(TOP_DIR)/9_route.spef THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) ECO_SKIP=$(ECO_SKIP) openroad -exit -no_init -threads $(ROUTE_THREADS) \
	  -log $(TOP_DIR)/eco.log $(FLOW)/eco.tcl
	$(TOP_CLOSING_ENV) ECO_INPUT=$(TOP_DIR)/9_clock.odb ECO_OUTPUT=$(TOP_DIR)/9_apply.odb ECO_SPEF=$(TOP_DIR)/9_route.spef ECO_SKIP=$(ECO_SKIP) $(OPENROAD) \
	  -log $(TOP_DIR)/eco_apply.log $(FLOW)/eco_apply.tcl
	$(TOP_CLOSING_ENV) ECO_SKEW_INPUT=$(TOP_DIR)/9_apply.odb ECO_SKEW_OUTPUT=$(TOP_DIR)/9_eco.odb ECO_SPEF=$(TOP_DIR)/9_route.spef ECO_SKIP=$(ECO_SKIP) $(OPENROAD) \
	  -log $(TOP_DIR)/eco_skew.log $(FLOW)/top_eco_skew.tcl
	grep "^eco skew:" $(TOP_DIR)/eco_skew.log
.PHONY: ipr_top-eco
ipr_top-eco: $(TOP_DIR)/9_eco.odb

$(TOP_DIR)/stamps/finish: $(TOP_DIR)/9_eco.odb FORCE
	@$(STAMP) $@ $< $(FLOW)/top_finish.tcl $(TOP_CLOSING_INPUTS)
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/stamps/finish
	$(TOP_CLOSING_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(TOP_DIR)/finish.log $(FLOW)/top_finish.tcl

# The pipes' layout is merged from the partition's GDS. Until that exists
# the stream leaves ipr_pipe an empty cell, which only it may be.
PIPE_GDS ?= $(BUILD)/ipr_pipe/final.gds
TOP_STREAM_LEFS = $(STREAM_LEFS) $(PIPE_ABSTRACT)/ipr_pipe.lef
TOP_STREAM_GDS = $(STREAM_GDS) $(wildcard $(PIPE_GDS))
TOP_ALLOW_EMPTY = $(if $(wildcard $(PIPE_GDS)),fakeram.*,fakeram.*|ipr_pipe)
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(wildcard $(PIPE_GDS))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_STREAM_LEFS) --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='$(TOP_ALLOW_EMPTY)' klayout -zz -rd design_name=ipr_top -rd in_def=$$(realpath $(TOP_DIR)/final.def) \
	  -rd in_files="$(TOP_STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/stream.log 2>&1 || (cat $(TOP_DIR)/stream.log; rm -f $@; exit 1)
	grep -E "ERROR|WARNING|INFO\] All|No orphan|GDS_ALLOW_EMPTY" $(TOP_DIR)/stream.log
.PHONY: ipr_top-final
ipr_top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds

# routed timing, one session per mode and corner
TOP_REPORT_ENV = DESIGN=ipr_top RESULTS=$(TOP_DIR) SETTINGS=$(FLOW)/ipr_top_settings.tcl SDC_FILE=constraints/ipr_top.sdc
$(TOP_DIR)/stamps/final_report: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef FORCE
	@$(STAMP) $@ $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(FLOW)/top_final_report.tcl $(FLOW)/port_registers.tcl $(TOP_TIMING_INPUTS)
$(TOP_DIR)/final_report.txt: $(TOP_DIR)/stamps/final_report
	rm -f $@.new
	for mode in func_on func_off scan_shift; do for corner in slow fast; do \
	  $(TOP_REPORT_ENV) SIGNOFF_MODE=$$mode REPORT_CORNER=$$corner $(OPENROAD) \
	    -log $(TOP_DIR)/final_$${mode}_$$corner.log $(FLOW)/top_final_report.tcl || exit 1; \
	  grep -E "^final |^worst slack|^tns|^wns" $(TOP_DIR)/final_$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /" >> $@.new; \
	done; done
	grep -h "violations" $(TOP_DIR)/route_detail.log | tail -1 >> $@.new
	mv $@.new $@
	cat $@
.PHONY: ipr_top-final_report
ipr_top-final_report: $(TOP_DIR)/final_report.txt

# small picture of the routed top for runs/
.PHONY: ipr_top-routed-picture
ipr_top-routed-picture: $(TOP_DIR)/final.odb
	convert $(TOP_DIR)/images/ipr_top_routed.png -resize 640x -colors 32 -strip PNG8:runs/ipr_top_routed.png

# The bump feed points that the finish stage writes replace the [power]
# table at the end of the top's sign-off configuration.
.PHONY: ipr_top-power-sources
ipr_top-power-sources: $(TOP_DIR)/final.odb
	test -s $(TOP_DIR)/power_sources.toml
	sed '/^\[power\]$$/q' signoff/ipr_top.toml > $(TOP_DIR)/ipr_top.toml.new
	grep -q '^\[power\]$$' $(TOP_DIR)/ipr_top.toml.new
	cat $(TOP_DIR)/power_sources.toml >> $(TOP_DIR)/ipr_top.toml.new
	signoff validate $(TOP_DIR)/ipr_top.toml.new
	mv $(TOP_DIR)/ipr_top.toml.new signoff/ipr_top.toml
