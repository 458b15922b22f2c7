# Siberut-IPR implementation flow

THREADS ?= 4
BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# The partition reads only its own hierarchy, so a change in the top alone
# leaves the partition's stages as they are.
PIPE_MODULES = ipr_pipe pipe_ingress pipe_horizon edge_gather pipe_core edge_prepare edge_select \
  pred_control pred_filter recon pipe_egress pipe_line pipe_line_store pipe_line_fetch \
  ipr_sram_line ipr_sram_edge ipr_clock_gate
ipr_pipe_RTL = $(sort $(addprefix rtl/,$(addsuffix .sv,$(PIPE_MODULES))))
ipr_top_RTL = $(RTL_FILES)
FLOW = flow
STAMP = $(FLOW)/stamp.sh
export FLOW_DIR = $(FLOW)
export THREADS
export TMPDIR = /tmp

OPENROAD = openroad -exit -no_init -threads $(THREADS)
YOSYS = yosys -q

COMMON_SCRIPTS = $(FLOW)/asap7.tcl $(FLOW)/stamp.sh

.PHONY: all ipr_pipe-place ipr_top-place ipr_pipe-abstract check-floorplan check-floorplan-ipr_pipe check-floorplan-ipr_top test-check-floorplan FORCE
all: ipr_pipe-place ipr_top-place

# One level's stages. A stage reruns when the hash of its inputs changes.
# $(1) design, $(2) SDC modes run by the flow
define level
$(1)_DIR = $(BUILD)/$(1)
$(1)_ENV = DESIGN=$(1) RESULTS=$$($(1)_DIR) SETTINGS=$(FLOW)/$(1)_settings.tcl \
  SDC_FILE=constraints/$(1).sdc SIGNOFF_MODE=func_on SDC_TEST_FREE=1
$(1)_SETTINGS = $(FLOW)/$(1)_settings.tcl $(COMMON_SCRIPTS)

$$($(1)_DIR)/stamps/synth: $$($(1)_SYNTH_INPUTS) FORCE
	@$(STAMP) $$@ $$($(1)_RTL) $$($(1)_SETTINGS) $(FLOW)/synth.tcl $(FLOW)/scan_swap.tcl $$($(1)_SYNTH_INPUTS) "=$$($(1)_RTL)"
$$($(1)_DIR)/1_synth.odb: $$($(1)_DIR)/stamps/synth
	mkdir -p $$($(1)_DIR)
	$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" $(YOSYS) -l $$($(1)_DIR)/synth.log -c $(FLOW)/synth.tcl
	$$($(1)_ENV) $(OPENROAD) -log $$($(1)_DIR)/scan_swap.log $(FLOW)/scan_swap.tcl
	tail -6 $$($(1)_DIR)/synth_cells.txt

$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/1_synth.odb $$($(1)_FLOORPLAN_INPUTS) FORCE
	@$(STAMP) $$@ $$< $$($(1)_SETTINGS) $(FLOW)/floorplan.tcl $(FLOW)/floorplan_$(1).tcl $(FLOW)/pins_$(1).tcl $$($(1)_FLOORPLAN_INPUTS)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	$$($(1)_ENV) $(OPENROAD) -log $$($(1)_DIR)/floorplan.log $(FLOW)/floorplan.tcl

$$($(1)_DIR)/stamps/pdn: $$($(1)_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_SETTINGS) $(FLOW)/pdn.tcl $(FLOW)/pdn_$(1).tcl
$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/stamps/pdn
	$$($(1)_ENV) $(OPENROAD) -log $$($(1)_DIR)/pdn.log $(FLOW)/pdn.tcl

$$($(1)_DIR)/stamps/global_place: $$($(1)_DIR)/3_pdn.odb $$($(1)_TIMING_INPUTS) FORCE
	@$(STAMP) $$@ $$< $$($(1)_SETTINGS) $(FLOW)/global_place.tcl $(FLOW)/flow_checks.tcl $(FLOW)/pins_$(1).tcl $(FLOW)/report_timing.tcl constraints/$(1).sdc $$($(1)_TIMING_INPUTS)
$$($(1)_DIR)/4_gplace.odb: $$($(1)_DIR)/stamps/global_place
	$$($(1)_ENV) $(OPENROAD) -log $$($(1)_DIR)/global_place.log $(FLOW)/global_place.tcl

$$($(1)_DIR)/stamps/detail_place: $$($(1)_DIR)/4_gplace.odb $$($(1)_TIMING_INPUTS) FORCE
	@$(STAMP) $$@ $$< $$($(1)_SETTINGS) $(FLOW)/detail_place.tcl $(FLOW)/flow_checks.tcl $(FLOW)/report_timing.tcl constraints/$(1).sdc $$($(1)_TIMING_INPUTS)
$$($(1)_DIR)/5_place.odb: $$($(1)_DIR)/stamps/detail_place
	$$($(1)_ENV) $(OPENROAD) -log $$($(1)_DIR)/detail_place.log $(FLOW)/detail_place.tcl

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global_place $(1)-place
$(1)-synth: $$($(1)_DIR)/1_synth.odb
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-pdn: $$($(1)_DIR)/3_pdn.odb
$(1)-global_place: $$($(1)_DIR)/4_gplace.odb
$(1)-place: $$($(1)_DIR)/5_place.odb
endef

# The top takes the partition's abstract: LEF, and Liberty per corner.
PIPE_ABSTRACT = $(BUILD)/ipr_pipe/abstract
ipr_top_SYNTH_INPUTS = $(PIPE_ABSTRACT)/ipr_pipe.lef
ipr_top_FLOORPLAN_INPUTS = $(PIPE_ABSTRACT)/ipr_pipe.lef
ipr_top_TIMING_INPUTS = $(PIPE_ABSTRACT)/ipr_pipe_SS.lib $(PIPE_ABSTRACT)/ipr_pipe_FF.lib
ipr_pipe_FLOORPLAN_INPUTS = $(FLOW)/ipr_pipe_pins.tcl
ipr_pipe_TIMING_INPUTS = $(FLOW)/ipr_pipe_pins.tcl

$(eval $(call level,ipr_pipe))
$(eval $(call level,ipr_top))

# partition abstract, one corner per session
# The hand-off views come from the routed partition. CI takes them from the
# placed one (PIPE_ABSTRACT_SOURCE=5_place), so that the top can start
# before the partition is routed.
PIPE_ABSTRACT_SOURCE ?= final
PIPE_ABSTRACT_INPUTS = $(BUILD)/ipr_pipe/$(PIPE_ABSTRACT_SOURCE).odb $(if $(filter final,$(PIPE_ABSTRACT_SOURCE)),$(BUILD)/ipr_pipe/final.spef)
$(BUILD)/ipr_pipe/stamps/abstract: $(PIPE_ABSTRACT_INPUTS) FORCE
	@$(STAMP) $@ $(PIPE_ABSTRACT_INPUTS) $(FLOW)/abstract.tcl constraints/ipr_pipe.sdc $(ipr_pipe_SETTINGS)
$(PIPE_ABSTRACT)/ipr_pipe.lef $(PIPE_ABSTRACT)/ipr_pipe_SS.lib $(PIPE_ABSTRACT)/ipr_pipe_TT.lib $(PIPE_ABSTRACT)/ipr_pipe_FF.lib \
  $(PIPE_ABSTRACT)/ipr_pipe_latency_SS.tcl $(PIPE_ABSTRACT)/ipr_pipe_latency_TT.tcl $(PIPE_ABSTRACT)/ipr_pipe_latency_FF.tcl &: $(BUILD)/ipr_pipe/stamps/abstract
	mkdir -p $(PIPE_ABSTRACT)
	$(ipr_pipe_ENV) ABSTRACT_SOURCE=$(PIPE_ABSTRACT_SOURCE) ABSTRACT_CORNER=slow SDC_NO_DRIVERS=1 $(OPENROAD) -log $(PIPE_ABSTRACT)/slow.log $(FLOW)/abstract.tcl
	$(ipr_pipe_ENV) ABSTRACT_SOURCE=$(PIPE_ABSTRACT_SOURCE) ABSTRACT_CORNER=typical SDC_NO_DRIVERS=1 $(OPENROAD) -log $(PIPE_ABSTRACT)/typical.log $(FLOW)/abstract.tcl
	$(ipr_pipe_ENV) ABSTRACT_SOURCE=$(PIPE_ABSTRACT_SOURCE) ABSTRACT_CORNER=fast SDC_NO_DRIVERS=1 $(OPENROAD) -log $(PIPE_ABSTRACT)/fast.log $(FLOW)/abstract.tcl
ipr_pipe-abstract: $(PIPE_ABSTRACT)/ipr_pipe.lef $(PIPE_ABSTRACT)/ipr_pipe_SS.lib $(PIPE_ABSTRACT)/ipr_pipe_TT.lib $(PIPE_ABSTRACT)/ipr_pipe_FF.lib \
  $(PIPE_ABSTRACT)/ipr_pipe_latency_SS.tcl $(PIPE_ABSTRACT)/ipr_pipe_latency_TT.tcl $(PIPE_ABSTRACT)/ipr_pipe_latency_FF.tcl

# global route with its congestion map, and pictures, of a placed level
define report_level
.PHONY: $(1)-global_route $(1)-images
$(1)-global_route: $(1)-place
	$$($(1)_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/$(1)/global_route.log $(FLOW)/global_route.tcl
	grep -A14 "Final congestion report" $(BUILD)/$(1)/global_route.log
$(1)-images: $(1)-place
	$$($(1)_ENV) IMAGE_ODB=$(BUILD)/$(1)/5_place.odb QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW)/save_images.tcl
endef
$(eval $(call report_level,ipr_pipe))
$(eval $(call report_level,ipr_top))

# static IR estimate of the placed top on its bump map
.PHONY: ipr_top-ir
ipr_top-ir: ipr_top-place
	$(ipr_top_ENV) IR_ODB=$(BUILD)/ipr_top/5_place.odb $(OPENROAD) -log $(BUILD)/ipr_top/ir.log $(FLOW)/ir_ipr_top.tcl
	cat $(BUILD)/ipr_top/ir/ir_drop.txt

FORCE:

# floorplan and scan targets on the placed levels
CHECK = $(OPENROAD) $(FLOW)/check_floorplan.tcl
check-floorplan: check-floorplan-ipr_pipe check-floorplan-ipr_top

define check_level
check-floorplan-$(1): $(1)-place
	$$($(1)_ENV) CHECK_ODB=$(BUILD)/$(1)/5_place.odb $(CHECK) > $(BUILD)/$(1)/check_floorplan.txt; \
	  status=$$$$?; grep -E "VIOLATION|^utilization|^SLVT|^flops|^scan|^check_floorplan" $(BUILD)/$(1)/check_floorplan.txt; exit $$$$status
endef
$(eval $(call check_level,ipr_pipe))
$(eval $(call check_level,ipr_top))

# The check must reject a mirrored line SRAM and a cell in its keep-out.
test-check-floorplan: ipr_pipe-place
	! $(ipr_pipe_ENV) CHECK_ODB=$(BUILD)/ipr_pipe/5_place.odb CHECK_CASE=tests/cases/floorplan_bad_sram.tcl \
	  $(CHECK) > $(BUILD)/ipr_pipe/check_floorplan_bad.txt
	grep -q "VIOLATION fakeram_256x128 .* is MX" $(BUILD)/ipr_pipe/check_floorplan_bad.txt
	grep -q "VIOLATION 1 cells inside the .* keep-out" $(BUILD)/ipr_pipe/check_floorplan_bad.txt
	@echo "test-check-floorplan: the bad floorplan was rejected"

# reference model: cases, throughput estimate, line-buffer address map
.PHONY: model
model:
	python3 model/run.py all

# the project's test command, as CI runs it
.PHONY: ci
ci:
	bash tests/ci.sh

# small layout pictures for runs/ and the README, made from the placed levels' images
.PHONY: pictures
pictures: ipr_pipe-images ipr_top-images
	for level in ipr_pipe ipr_top; do \
	  convert $(BUILD)/$$level/images/$${level}_placed.png -resize 640x -colors 32 -strip PNG8:runs/$${level}_placed.png; \
	done

# power-intent checks
# Four-state runs of the pipes' power-off and of reset from unknown state, in Icarus.
POWER_DIR = $(BUILD)/power
POWER_MODELS = rtl/models/fakeram7_128x64.sv rtl/models/fakeram_256x128.sv tests/power/ICGx1_ASAP7_75t_R.sv
IVERILOG = iverilog -g2012

# $(1) folder, $(2) RTL files
define power_runs
	mkdir -p $(1)
	$(IVERILOG) -o $(1)/power_off.vvp -s power_off_tb tb/ipr_tb_pkg.sv $(2) $(POWER_MODELS) tests/power/power_off_tb.sv 2> $(1)/build.log
	$(IVERILOG) -o $(1)/reset_x.vvp -s reset_x_tb tb/ipr_tb_pkg.sv $(2) $(POWER_MODELS) tests/power/reset_x_tb.sv 2>> $(1)/build.log
	-vvp -n $(1)/reset_x.vvp > $(1)/reset_x.log 2>&1
	-vvp -n $(1)/power_off.vvp > $(1)/power_off.log 2>&1
	grep -h "error:\|PASS\|FAIL" $(1)/reset_x.log $(1)/power_off.log | head -40
endef

.PHONY: power-sim power-sim-selftest
power-sim:
	$(call power_runs,$(POWER_DIR),$(RTL_FILES))
	grep -q "^RESET-X PASS" $(POWER_DIR)/reset_x.log
	grep -q "^POWER-OFF PASS" $(POWER_DIR)/power_off.log

# A clamp that ignores its release must fail both runs with unknowns at the ports or on the ring.
power-sim-selftest:
	rm -rf $(POWER_DIR)/bad
	mkdir -p $(POWER_DIR)/bad
	cp -r rtl $(POWER_DIR)/bad/
	patch -d $(POWER_DIR)/bad -p1 < tests/power/clamp_open.patch
	$(call power_runs,$(POWER_DIR)/bad,$(patsubst rtl/%,$(POWER_DIR)/bad/rtl/%,$(RTL_FILES)))
	grep -q "^RESET-X FAIL" $(POWER_DIR)/bad/reset_x.log
	grep -q "error: unknown control output" $(POWER_DIR)/bad/reset_x.log
	grep -q "^POWER-OFF FAIL" $(POWER_DIR)/bad/power_off.log
	grep -q "error: unknown \(output\|ring_out\)" $(POWER_DIR)/bad/power_off.log
	@echo "power-sim-selftest: the open clamp was caught by both runs"

# TU bus margin of one partition behind a sender with three registers each way, in Icarus
PIPE_MARGIN_DIR = $(BUILD)/pipe_margin
PIPE_MARGIN_MODELS = rtl/models/fakeram7_128x64.sv rtl/models/fakeram_256x128.sv tests/power/ICGx1_ASAP7_75t_R.sv

# $(1) folder, $(2) partition RTL files
define pipe_margin_run
	mkdir -p $(1)
	$(IVERILOG) -o $(1)/pipe_margin.vvp -s pipe_margin_tb $(2) $(PIPE_MARGIN_MODELS) tests/pipe/pipe_margin_tb.sv 2> $(1)/build.log
	-vvp -n $(1)/pipe_margin.vvp > $(1)/pipe_margin.log 2>&1
	grep -h "FAIL\|PASS\|fell" $(1)/pipe_margin.log | head -20
endef

.PHONY: pipe-margin-sim pipe-margin-sim-selftest
pipe-margin-sim:
	$(call pipe_margin_run,$(PIPE_MARGIN_DIR),$(ipr_pipe_RTL))
	grep -q "^PIPE-MARGIN PASS" $(PIPE_MARGIN_DIR)/pipe_margin.log

# With ready one beat later, the sixth beat after a fall must be lost and the run fail.
pipe-margin-sim-selftest:
	rm -rf $(PIPE_MARGIN_DIR)/bad
	mkdir -p $(PIPE_MARGIN_DIR)/bad
	cp -r rtl $(PIPE_MARGIN_DIR)/bad/
	patch -d $(PIPE_MARGIN_DIR)/bad -p1 < tests/pipe/ingress_margin_short.patch
	$(call pipe_margin_run,$(PIPE_MARGIN_DIR)/bad,$(patsubst rtl/%,$(PIPE_MARGIN_DIR)/bad/rtl/%,$(ipr_pipe_RTL)))
	grep -q "^PIPE-MARGIN FAIL" $(PIPE_MARGIN_DIR)/bad/pipe_margin.log
	grep -q "^FAIL output beat" $(PIPE_MARGIN_DIR)/bad/pipe_margin.log
	@echo "pipe-margin-sim-selftest: the short margin lost a beat"

# The power sequence on the final netlist of ipr_top, in Icarus. The top's
# cells run as models written from the platform's Liberty, and each pipe is
# a stub whose outputs go unknown while VDD_PIPE is off.
POWER_NETLIST_DIR = $(BUILD)/power-netlist
POWER_NETLIST ?= $(BUILD)/ipr_top/final.v
POWER_NETLIST_INPUT = $(if $(filter $(BUILD)/ipr_top/final.v,$(POWER_NETLIST)),ipr_top-final,$(POWER_NETLIST))
POWER_CELLS = $(POWER_NETLIST_DIR)/cells.v

$(POWER_NETLIST_DIR)/stamps/cells: FORCE
	@$(STAMP) $@ tests/scan/cell_models.tcl
$(POWER_CELLS): $(POWER_NETLIST_DIR)/stamps/cells
	SCAN_CELLS=$@ TMPDIR=/tmp yosys -q -c tests/scan/cell_models.tcl

# $(1) folder, $(2) netlist. The stub goes first, since it sets the
# timescale that the netlist and the cell models lack.
define power_netlist_run
	@test -s $(2) || { echo "power-sim-netlist: missing $(2)"; exit 1; }
	mkdir -p $(1)
	@start=$$(date +%s); \
	$(IVERILOG) -o $(1)/power_netlist.vvp -s power_netlist_tb tests/power/ipr_pipe_stub.sv $(2) $(POWER_CELLS) \
	  tb/ipr_tb_pkg.sv tests/power/power_netlist_tb.sv > $(1)/build.log 2>&1 || { cat $(1)/build.log; exit 1; }; \
	compiled=$$(date +%s); \
	vvp -n $(1)/power_netlist.vvp > $(1)/power_netlist.log 2>&1; \
	grep -h "error:\|unknown outputs\|power states read\|PASS\|FAIL" $(1)/power_netlist.log | head -40; \
	echo "power-sim-netlist: compile $$(( compiled - start )) s, run $$(( $$(date +%s) - compiled )) s"
endef

.PHONY: power-sim-netlist power-sim-netlist-selftest
power-sim-netlist: $(POWER_NETLIST_INPUT) $(POWER_CELLS)
	$(call power_netlist_run,$(POWER_NETLIST_DIR),$(POWER_NETLIST))
	grep -q "^POWER-NETLIST PASS" $(POWER_NETLIST_DIR)/power_netlist.log

# A copy of the netlist whose clamp-release registers drive every clamp as
# released must fail with unknowns at the ports while VDD_PIPE is off.
power-sim-netlist-selftest: $(POWER_NETLIST_INPUT) $(POWER_CELLS)
	rm -rf $(POWER_NETLIST_DIR)/bad
	mkdir -p $(POWER_NETLIST_DIR)/bad
	tclsh tests/power/open_clamps.tcl $(POWER_NETLIST) $(POWER_NETLIST_DIR)/bad/ipr_top.v
	$(call power_netlist_run,$(POWER_NETLIST_DIR)/bad,$(POWER_NETLIST_DIR)/bad/ipr_top.v)
	grep -q "^POWER-NETLIST FAIL" $(POWER_NETLIST_DIR)/bad/power_netlist.log
	grep -q "error: unknown \(output\|ring_out\)" $(POWER_NETLIST_DIR)/bad/power_netlist.log
	grep -q "^power_netlist_tb: unknown outputs or ring bits in VDD_PIPE off: [1-9]" $(POWER_NETLIST_DIR)/bad/power_netlist.log
	@echo "power-sim-netlist-selftest: the open clamps were caught with VDD_PIPE off"

# ipr_pipe past placement: scan stitching, clock tree, global route,
# detailed route, fill and final views, GDS, routed timing. Each stage
# reruns when the hash of its inputs changes.
PIPE_DIR = $(BUILD)/ipr_pipe
CLOSING_SETTINGS = $(FLOW)/ipr_pipe_closing.tcl
PIPE_CLOSING_ENV = $(ipr_pipe_ENV) CLOSING_SETTINGS=$(CLOSING_SETTINGS)
PIPE_CLOSING_INPUTS = $(ipr_pipe_SETTINGS) $(CLOSING_SETTINGS) $(FLOW)/flow_checks.tcl
PIPE_TIMING_INPUTS = $(PIPE_CLOSING_INPUTS) $(FLOW)/report_timing.tcl constraints/ipr_pipe.sdc
ROUTE_THREADS ?= 8

$(PIPE_DIR)/stamps/scan: $(PIPE_DIR)/5_place.odb FORCE
	@$(STAMP) $@ $< $(FLOW)/scan_stitch.tcl $(PIPE_TIMING_INPUTS)
$(PIPE_DIR)/6_scan.odb $(PIPE_DIR)/scan_chains.txt &: $(PIPE_DIR)/stamps/scan
	$(PIPE_CLOSING_ENV) $(OPENROAD) -log $(PIPE_DIR)/scan_stitch.log $(FLOW)/scan_stitch.tcl
	grep "^scan chain" $(PIPE_DIR)/scan_stitch.log
.PHONY: ipr_pipe-scan
ipr_pipe-scan: $(PIPE_DIR)/6_scan.odb

$(PIPE_DIR)/stamps/cts: $(PIPE_DIR)/6_scan.odb FORCE
	@$(STAMP) $@ $< $(FLOW)/cts.tcl $(FLOW)/scan_order.tcl $(PIPE_TIMING_INPUTS)
$(PIPE_DIR)/7_cts.odb: $(PIPE_DIR)/stamps/cts
	$(PIPE_CLOSING_ENV) $(OPENROAD) -log $(PIPE_DIR)/cts.log $(FLOW)/cts.tcl
.PHONY: ipr_pipe-cts
ipr_pipe-cts: $(PIPE_DIR)/7_cts.odb

$(PIPE_DIR)/stamps/groute: $(PIPE_DIR)/7_cts.odb FORCE
	@$(STAMP) $@ $< $(FLOW)/route_global.tcl $(PIPE_TIMING_INPUTS)
$(PIPE_DIR)/8_groute.odb: $(PIPE_DIR)/stamps/groute
	$(PIPE_CLOSING_ENV) $(OPENROAD) -log $(PIPE_DIR)/route_global.log $(FLOW)/route_global.tcl
.PHONY: ipr_pipe-groute
ipr_pipe-groute: $(PIPE_DIR)/8_groute.odb

ROUTE_END_ITERATION ?=
# ECO_SKIP=1 passes the routed database on to the finish stage unrepaired.
ECO_SKIP ?=
$(PIPE_DIR)/stamps/droute: $(PIPE_DIR)/8_groute.odb FORCE
	@$(STAMP) $@ $< $(FLOW)/route_detail.tcl $(PIPE_CLOSING_INPUTS) "=$(ROUTE_END_ITERATION)"
$(PIPE_DIR)/9_route.odb: $(PIPE_DIR)/stamps/droute
	$(PIPE_CLOSING_ENV) THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) openroad -exit -no_init -threads $(ROUTE_THREADS) \
	  -log $(PIPE_DIR)/route_detail.log $(FLOW)/route_detail.tcl
.PHONY: ipr_pipe-route
ipr_pipe-route: $(PIPE_DIR)/9_route.odb

# timing repair on the routed partition: Vt swaps found in one session, made in another
$(PIPE_DIR)/stamps/eco: $(PIPE_DIR)/9_route.odb FORCE
	@$(STAMP) $@ $< $(FLOW)/eco.tcl $(FLOW)/eco_apply.tcl $(FLOW)/eco_checks.tcl $(FLOW)/extract.tcl $(PIPE_TIMING_INPUTS) "=$(ROUTE_END_ITERATION)$(if $(ECO_SKIP), skip)"
$(PIPE_DIR)/9_eco.odb: $(PIPE_DIR)/stamps/eco
	$(if $(ECO_SKIP),,EXTRACT_ODB=$(PIPE_DIR)/9_route.odb EXTRACT_SPEF=$(PIPE_DIR)/9_route.spef $(OPENROAD) -log $(PIPE_DIR)/extract.log $(FLOW)/extract.tcl)
	$(PIPE_CLOSING_ENV) ECO_SPEF=$(PIPE_DIR)/9_route.spef THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) ECO_SKIP=$(ECO_SKIP) openroad -exit -no_init -threads $(ROUTE_THREADS) \
	  -log $(PIPE_DIR)/eco.log $(FLOW)/eco.tcl
	$(PIPE_CLOSING_ENV) ECO_SPEF=$(PIPE_DIR)/9_route.spef ECO_SKIP=$(ECO_SKIP) $(OPENROAD) -log $(PIPE_DIR)/eco_apply.log $(FLOW)/eco_apply.tcl
.PHONY: ipr_pipe-eco
ipr_pipe-eco: $(PIPE_DIR)/9_eco.odb

$(PIPE_DIR)/stamps/finish: $(PIPE_DIR)/9_eco.odb FORCE
	@$(STAMP) $@ $< $(FLOW)/finish.tcl $(PIPE_CLOSING_INPUTS)
$(PIPE_DIR)/final.odb $(PIPE_DIR)/final.def $(PIPE_DIR)/final.v $(PIPE_DIR)/final.spef &: $(PIPE_DIR)/stamps/finish
	$(PIPE_CLOSING_ENV) $(OPENROAD) -log $(PIPE_DIR)/finish.log $(FLOW)/finish.tcl

# The GDS is streamed from the DEF with the platform's layer map, cells kept
# as instances. The technology file's LEF paths count from the DEF's real
# folder. Where they miss, the GDS loses its vias with only a warning.
# The SRAMs have no layout and stay empty.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram7_128x64.lef
STREAM_GDS = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(PIPE_DIR)/final.gds: $(PIPE_DIR)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(PIPE_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(PIPE_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ipr_pipe -rd in_def=$$(realpath $(PIPE_DIR)/final.def) \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PIPE_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(PIPE_DIR)/stream.log 2>&1 || (cat $(PIPE_DIR)/stream.log; rm -f $@; exit 1)
	grep -E "ERROR|WARNING|INFO\] All|No orphan" $(PIPE_DIR)/stream.log
.PHONY: ipr_pipe-final
ipr_pipe-final: $(PIPE_DIR)/final.odb $(PIPE_DIR)/final.gds

# routed timing, one session per mode and corner
REPORT_ENV = DESIGN=ipr_pipe RESULTS=$(PIPE_DIR) SETTINGS=$(FLOW)/ipr_pipe_settings.tcl SDC_FILE=constraints/ipr_pipe.sdc
$(PIPE_DIR)/stamps/final_report: $(PIPE_DIR)/final.odb $(PIPE_DIR)/final.spef FORCE
	@$(STAMP) $@ $(PIPE_DIR)/final.odb $(PIPE_DIR)/final.spef $(FLOW)/final_report.tcl $(PIPE_TIMING_INPUTS)
$(PIPE_DIR)/final_report.txt: $(PIPE_DIR)/stamps/final_report
	rm -f $@.new
	for mode in func_on scan_shift; do for corner in slow fast; do \
	  $(REPORT_ENV) SIGNOFF_MODE=$$mode REPORT_CORNER=$$corner $(OPENROAD) \
	    -log $(PIPE_DIR)/final_$${mode}_$$corner.log $(FLOW)/final_report.tcl || exit 1; \
	  grep -E "^final |^worst slack|^tns|^wns" $(PIPE_DIR)/final_$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /" >> $@.new; \
	done; done
	grep -h "violations" $(PIPE_DIR)/route_detail.log | tail -1 >> $@.new
	mv $@.new $@
	cat $@
.PHONY: ipr_pipe-final_report
ipr_pipe-final_report: $(PIPE_DIR)/final_report.txt

# further flow and check targets, one file per area
-include $(sort $(wildcard mk/*.mk))

# Full sign-off from a clean checkout: both levels to GDS, `signoff run` on
# each level, and the project's own scripts (the hand-off views are built by
# handoff-readback). Every step runs even when an earlier one fails; the
# summary lists each. The placers and routers give the same layout only at
# the same thread count, so each stage's count is pinned here: these are the
# counts of the signed-off layouts (partition pipe-be-9, top top-be-18).
# The partition's sign-off run and scan flush go on beside the top's build,
# and the top's sign-off run beside the remaining own scripts.
SIGNOFF_JOBS ?= 8
SIGNOFF_PIPE_JOBS ?= 4
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_PIPE_STEPS = "THREADS=8 ROUTE_THREADS=12 ipr_pipe-final ipr_pipe-final_report" "THREADS=4 ipr_pipe-abstract"
SIGNOFF_TOP_STEPS = "THREADS=4 ipr_top-pdn" "THREADS=8 ipr_top-groute" "THREADS=4 ROUTE_THREADS=11 ipr_top-route" \
  "THREADS=6 ROUTE_THREADS=6 TOP_ROUTE_BUILT=1 ipr_top-final ipr_top-final_report"
SIGNOFF_PIPE_SCRIPTS = scan-sim-ipr_pipe power-sim
SIGNOFF_TOP_SCRIPTS = own-checks scan-sim-ipr_top power-sim-netlist handoff-readback
SIGNOFF_LINES = $(SIGNOFF_OUT)/lines
# $(1) line file, $(2) make arguments: one summary line for one make step
signoff_step = if $(MAKE) $(2); then echo "pass $(2)" >> $(1); else echo "FAIL $(2)" >> $(1); fi
# $(1) line file, $(2) level: one `signoff run` and its verdict line
signoff_level = signoff run signoff/$(2).toml -j $(3) --out $(SIGNOFF_OUT)/$(2) > $(SIGNOFF_OUT)/$(2).txt 2>&1; \
  echo "$$(tail -1 $(SIGNOFF_OUT)/$(2).txt) signoff $(2)" >> $(1)
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -rf $(SIGNOFF_OUT)/summary.txt $(SIGNOFF_LINES) && mkdir -p $(SIGNOFF_LINES)
	@date -u "+start %F %T UTC" > $(SIGNOFF_OUT)/times.txt
	@for step in $(SIGNOFF_PIPE_STEPS); do $(call signoff_step,$(SIGNOFF_LINES)/1_pipe_build,$$step); done
	@( $(call signoff_level,$(SIGNOFF_LINES)/3_pipe_signoff,ipr_pipe,$(SIGNOFF_PIPE_JOBS)); \
	   for step in $(SIGNOFF_PIPE_SCRIPTS); do $(call signoff_step,$(SIGNOFF_LINES)/5_pipe_scripts,$$step); done ) & \
	for step in $(SIGNOFF_TOP_STEPS); do $(call signoff_step,$(SIGNOFF_LINES)/2_top_build,$$step); done; \
	wait
	@date -u "+levels built and partition signed %F %T UTC" >> $(SIGNOFF_OUT)/times.txt
	@( $(call signoff_level,$(SIGNOFF_LINES)/4_top_signoff,ipr_top,$(SIGNOFF_JOBS)) ) & \
	for step in $(SIGNOFF_TOP_SCRIPTS); do $(call signoff_step,$(SIGNOFF_LINES)/6_top_scripts,$$step); done; \
	wait
	@date -u "+end %F %T UTC" >> $(SIGNOFF_OUT)/times.txt
	@cat $(SIGNOFF_LINES)/* > $(SIGNOFF_OUT)/summary.txt
	@cat $(SIGNOFF_OUT)/summary.txt $(SIGNOFF_OUT)/times.txt
	@test $$(grep -c . $(SIGNOFF_OUT)/summary.txt) -eq 14
	@! grep -qv "^pass\|^SIGNOFF PASS" $(SIGNOFF_OUT)/summary.txt
