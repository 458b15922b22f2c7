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
	@$(STAMP) $@ $< $(FLOW)/top_cts.tcl $(TOP_TIMING_INPUTS)
$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/stamps/cts
	$(TOP_CLOSING_ENV) $(OPENROAD) -log $(TOP_DIR)/cts.log $(FLOW)/top_cts.tcl
	grep "^cts:" $(TOP_DIR)/cts.log
.PHONY: ipr_top-cts
ipr_top-cts: $(TOP_DIR)/7_cts.odb
