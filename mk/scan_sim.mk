# Scan shift flush of every chain through each level's routed netlist, in
# Verilator with cell models made from the platform's Liberty.

SCAN_DIR = $(BUILD)/scansim
SCAN_SIM_THREADS = 2
SCAN_SRAM_MODELS = rtl/models/fakeram7_128x64.sv rtl/models/fakeram_256x128.sv
SCAN_TB = tests/scan/scan_tb.sv
SCAN_CELLS = $(SCAN_DIR)/cells.v
SCAN_LEVEL_DIR ?= $(SCAN_DIR)

# The netlists give no timescale, and a flat gate netlist trips many lint
# rules that say nothing about the shift. The model is built for a short
# build, not a fast shift: with its dataflow optimization the top took 26
# minutes to convert against 5 without, and the C++ is left unoptimized.
SCAN_VERILATOR = verilator --binary --timing -j $(SCAN_SIM_THREADS) --threads 1 --top-module scan_tb \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING \
  -fno-dfg -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0

.PHONY: scan-sim-ipr_pipe scan-sim-ipr_top test-scan-sim

# cell models
$(SCAN_DIR)/stamps/cells: FORCE
	@$(STAMP) $@ tests/scan/cell_models.tcl
$(SCAN_CELLS): $(SCAN_DIR)/stamps/cells
	SCAN_CELLS=$@ TMPDIR=/tmp yosys -q -c tests/scan/cell_models.tcl

# One run: $(1) folder, $(2) top module, $(3) chain list, $(4) partition
# chain list or empty, $(5) netlists, $(6) Verilator defines. The model is
# rebuilt only when the hash of its inputs changes.
define scan_run
	@for file in $(3) $(4) $(5); do \
	  test -s $$file || { echo "scan-sim: missing $$file"; exit 1; }; \
	done
	mkdir -p $(1)
	tclsh tests/scan/chain_table.tcl $(3) $(1)/chains.svh $(4)
	@$(STAMP) $(1)/stamps/model $(SCAN_TB) $(1)/chains.svh $(SCAN_CELLS) $(SCAN_SRAM_MODELS) $(5) "=$(2) $(6) $(SCAN_VERILATOR)"
	@if [ ! -x $(1)/obj/scan_sim ] || [ $(1)/stamps/model -nt $(1)/obj/scan_sim ]; then \
	  start=$$(date +%s); \
	  echo "scan-sim: building the $(2) model"; \
	  $(SCAN_VERILATOR) -DSCAN_TOP=$(2) $(6) +incdir+$(1) -Mdir $(1)/obj -o scan_sim \
	    $(SCAN_TB) $(5) $(SCAN_CELLS) $(SCAN_SRAM_MODELS) > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }; \
	  echo "scan-sim: model built in $$(( $$(date +%s) - start )) s"; \
	fi
	@start=$$(date +%s); \
	$(1)/obj/scan_sim > $(1)/scan_sim.log 2>&1; \
	status=$$?; \
	grep -v "^- " $(1)/scan_sim.log | head -40; \
	echo "scan-sim: shift run took $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q "^SCAN-SIM PASS" $(1)/scan_sim.log
endef

# Netlist of a scanned database ahead of its final.v, named after the
# database's folder and stage
.PHONY: scan-sim-netlist
scan-sim-netlist:
	@test -s "$(ODB)" || { echo "scan-sim: missing database ODB=$(ODB)"; exit 1; }
	mkdir -p $(SCAN_DIR)/netlists
	SCAN_ODB=$(ODB) SCAN_NETLIST=$(SCAN_DIR)/netlists/$(notdir $(patsubst %/,%,$(dir $(ODB))))_$(notdir $(ODB:.odb=.v)) \
	  openroad -exit -no_init -threads $(SCAN_SIM_THREADS) -log $(SCAN_DIR)/netlists/write.log tests/scan/write_netlist.tcl

# partition
scan-sim-ipr_pipe: NETLIST ?= $(BUILD)/ipr_pipe/final.v
scan-sim-ipr_pipe: CHAINS ?= $(BUILD)/ipr_pipe/scan_chains.txt
scan-sim-ipr_pipe: $(SCAN_CELLS)
	$(call scan_run,$(SCAN_LEVEL_DIR)/ipr_pipe,ipr_pipe,$(CHAINS),,$(NETLIST),)

# The top takes the partition's netlist for its six pipes, and the
# partition's chain list for the segments through them.
scan-sim-ipr_top: NETLIST ?= $(BUILD)/ipr_top/final.v
scan-sim-ipr_top: CHAINS ?= $(BUILD)/ipr_top/scan_chains.txt
scan-sim-ipr_top: PIPE_NETLIST ?= $(BUILD)/ipr_pipe/final.v
scan-sim-ipr_top: PIPE_CHAINS ?= $(BUILD)/ipr_pipe/scan_chains.txt
scan-sim-ipr_top: $(SCAN_CELLS)
	$(call scan_run,$(SCAN_LEVEL_DIR)/ipr_top,ipr_top,$(CHAINS),$(PIPE_CHAINS),$(NETLIST) $(PIPE_NETLIST),-DSCAN_RING_CLOCK)

# A partition netlist with one flop left out of chain 1 must fail: the
# marker then arrives one cycle early and uninverted.
BROKEN_CHAIN = 1
BROKEN_POSITION = 2565
test-scan-sim: NETLIST ?= $(BUILD)/ipr_pipe/final.v
test-scan-sim: CHAINS ?= $(BUILD)/ipr_pipe/scan_chains.txt
test-scan-sim: $(SCAN_CELLS)
	@test -s $(NETLIST) || { echo "scan-sim: missing $(NETLIST)"; exit 1; }
	mkdir -p $(SCAN_DIR)/broken
	tclsh tests/scan/break_link.tcl $(NETLIST) $(CHAINS) $(BROKEN_CHAIN) $(BROKEN_POSITION) $(SCAN_DIR)/broken/ipr_pipe.v
	! $(MAKE) --no-print-directory scan-sim-ipr_pipe SCAN_LEVEL_DIR=$(SCAN_DIR)/broken \
	  NETLIST=$(SCAN_DIR)/broken/ipr_pipe.v CHAINS=$(CHAINS)
	grep -q "^SCAN-SIM FAIL: 1 of" $(SCAN_DIR)/broken/ipr_pipe/scan_sim.log
	awk '$$1 == $(BROKEN_CHAIN) && $$3 == $$2 - 1 && $$5 == "no" && $$6 > 0 { found = 1 } END { exit !found }' \
	  $(SCAN_DIR)/broken/ipr_pipe/scan_sim.log
	@echo "test-scan-sim: the netlist with a flop left out of chain $(BROKEN_CHAIN) was rejected"
