# Hand-off views of the unit, from the final databases of both levels, and
# their read-back against the routed design

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_RUN ?= unnamed run
HANDOFF_TOP = $(ipr_top_DIR)
HANDOFF_POWER_SOURCES ?= $(HANDOFF_TOP)/power_sources.toml
HANDOFF_TOP_ENV = DESIGN=ipr_top RESULTS=$(HANDOFF_TOP) SETTINGS=$(FLOW)/ipr_top_settings.tcl SDC_FILE=constraints/ipr_top.sdc
HANDOFF_TOP_INPUTS = $(HANDOFF_TOP)/final.odb $(FLOW)/asap7.tcl $(FLOW)/ipr_top_settings.tcl
HANDOFF_TIMING_INPUTS = $(HANDOFF_TOP_INPUTS) $(HANDOFF_TOP)/final.spef constraints/ipr_top.sdc
HANDOFF_CORNERS = slow:SS typical:TT fast:FF
HANDOFF_MODES = func_on func_off scan_shift
# the two halves of a pair such as slow:SS
pair_first = $(word 1,$(subst :, ,$(1)))
pair_second = $(word 2,$(subst :, ,$(1)))

# Each file records the commit and the run it was written in, for the manifest.
define handoff_origin
	@mkdir -p $(HANDOFF_LOGS)
	@printf '%s %s %s\n' "$$(git rev-parse HEAD)" "$$(if [ -n "$$(git status --porcelain)" ]; then echo changed; else echo clean; fi)" \
	  "$(HANDOFF_RUN)" > $(HANDOFF_LOGS)/$(notdir $@).origin
endef

# $(1) copy, $(2) original
define handoff_copy
$(1): $(2)
	mkdir -p $(HANDOFF_DIR)
	cp $$< $$@.new
	mv $$@.new $$@
	$$(handoff_origin)
endef

HANDOFF_COPIES = ipr_pipe.gds:$(PIPE_DIR)/final.gds ipr_top.v:$(HANDOFF_TOP)/final.v ipr_top.spef:$(HANDOFF_TOP)/final.spef \
  ipr_pipe.v:$(PIPE_DIR)/final.v ipr_pipe.spef:$(PIPE_DIR)/final.spef ipr_top.upf:upf/ipr_top.upf ipr_pipe.upf:upf/ipr_pipe.upf
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(call pair_first,$(copy)),$(call pair_second,$(copy)))))

# UPF for the netlist: the clamps' isolation signals on the release
# registers that synthesis left (QN, the inverse of release_q). The
# netlist power-off run's open-clamp self-test ties the same pins.
$(HANDOFF_DIR)/ipr_top_netlist.upf: upf/ipr_top.upf $(HANDOFF_TOP)/final.v $(FLOW)/handoff_upf.py
	mkdir -p $(HANDOFF_DIR)
	python3 $(FLOW)/handoff_upf.py --upf upf/ipr_top.upf --netlist $(HANDOFF_TOP)/final.v --output $@.new
	mv $@.new $@
	$(handoff_origin)

# The finish stage writes the bump feed points beside the final database.
$(HANDOFF_TOP)/power_sources.toml: $(HANDOFF_TOP)/final.odb
	test -s $@

# unit GDS with the partitions in it
$(HANDOFF_DIR)/ipr_top.gds: $(HANDOFF_TOP)/final.gds $(PIPE_DIR)/final.gds $(FLOW)/handoff_gds.py
	mkdir -p $(HANDOFF_LOGS)
	klayout -b -r $(FLOW)/handoff_gds.py -rd top_gds=$(HANDOFF_TOP)/final.gds -rd pipe_gds=$(PIPE_DIR)/final.gds \
	  -rd out_gds=$(HANDOFF_DIR)/ipr_top.new.gds > $(HANDOFF_LOGS)/gds.log 2>&1 || { cat $(HANDOFF_LOGS)/gds.log; rm -f $(HANDOFF_DIR)/ipr_top.new.gds; exit 1; }
	grep "^handoff gds" $(HANDOFF_LOGS)/gds.log
	mv $(HANDOFF_DIR)/ipr_top.new.gds $@
	$(handoff_origin)

# abstract with the supply pins at the bumps
$(HANDOFF_DIR)/ipr_top.lef: $(HANDOFF_TOP_INPUTS) $(HANDOFF_POWER_SOURCES) $(FLOW)/handoff_lef.tcl $(FLOW)/handoff_points.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_TOP_ENV) HANDOFF_LEF=$@.new HANDOFF_POWER_SOURCES=$(HANDOFF_POWER_SOURCES) \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/lef.log $(FLOW)/handoff_lef.tcl > /dev/null || { tail -5 $(HANDOFF_LOGS)/lef.log; exit 1; }
	grep "^handoff lef" $(HANDOFF_LOGS)/lef.log
	mv $@.new $@
	$(handoff_origin)

# Liberty, one corner a session, from the flow's constraints without
# driving cells, as the partition's abstract is written
# $(1) corner, $(2) kit corner
define handoff_liberty
$(HANDOFF_DIR)/ipr_top_$(2).lib: $(HANDOFF_TIMING_INPUTS) $(PIPE_ABSTRACT)/ipr_pipe_$(2).lib $(FLOW)/handoff_liberty.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(ipr_top_ENV) SDC_NO_DRIVERS=1 HANDOFF_CORNER=$(1) HANDOFF_LIB=$$@.new \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/liberty_$(1).log $(FLOW)/handoff_liberty.tcl > /dev/null || { tail -5 $(HANDOFF_LOGS)/liberty_$(1).log; exit 1; }
	mv $$@.new $$@
	$$(handoff_origin)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(call pair_first,$(corner)),$(call pair_second,$(corner)))))

# plain SDC of each mode, as sign-off reads it
define handoff_sdc
$(HANDOFF_DIR)/ipr_top_$(1).sdc: $(HANDOFF_TIMING_INPUTS) $(PIPE_ABSTRACT)/ipr_pipe_SS.lib $(PIPE_ABSTRACT)/ipr_pipe_FF.lib $(FLOW)/handoff_sdc.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_TOP_ENV) SIGNOFF_MODE=$(1) HANDOFF_SDC=$$@.new \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/sdc_$(1).log $(FLOW)/handoff_sdc.tcl > /dev/null || { tail -5 $(HANDOFF_LOGS)/sdc_$(1).log; exit 1; }
	mv $$@.new $$@
	$$(handoff_origin)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,ipr_top.gds ipr_top.lef ipr_top_netlist.upf $(foreach copy,$(HANDOFF_COPIES),$(call pair_first,$(copy))) \
  $(foreach corner,$(HANDOFF_CORNERS),ipr_top_$(call pair_second,$(corner)).lib) $(foreach mode,$(HANDOFF_MODES),ipr_top_$(mode).sdc))

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) $(FLOW)/handoff_manifest.py
	python3 $(FLOW)/handoff_manifest.py --origins $(HANDOFF_LOGS) --output $@ $(HANDOFF_FILES)
	cat $@

.PHONY: handoff handoff-readback test-handoff-readback
handoff: $(HANDOFF_DIR)/manifest.txt

# Read-back. The routed design is timed flat from the handed-off netlists
# and parasitics, as the project's flat timing does. The Liberty must give
# every arc of the transform, filter and ring ports within the tolerance,
# a tenth of the clocks' setup uncertainty. Outputs are judged without load
# and recorded at the load that the unit's SDC puts on them.
READBACK_DIR = $(HANDOFF_DIR)/readback
HANDOFF_TOLERANCE = 3
HANDOFF_PORT_LOAD = 10
READBACK_STA = sta -no_init -no_splash -exit -threads $(THREADS)
READBACK_ENV = FLOW_DIR=$(FLOW) THREADS=$(THREADS) ARCS_LOAD=$(HANDOFF_PORT_LOAD)
READBACK_ROUTED = $(addprefix $(HANDOFF_DIR)/,ipr_top.v ipr_pipe.v ipr_top.spef ipr_pipe.spef)

# A session that stops before its last line leaves its log as .failed. Its
# exit status is not read, because sta can fault as it exits.
# $(1) log, $(2) inputs, $(3) environment, $(4) sessions to wait for
define readback_session
$(1): $(2) $(FLOW)/handoff_arcs.tcl $(FLOW)/asap7.tcl $(if $(4),| $(4))
	mkdir -p $$(dir $$@)
	-$(READBACK_ENV) $(3) $(READBACK_STA) $(FLOW)/handoff_arcs.tcl > $$@.part 2>&1
	@if grep -q "^arcs done" $$@.part; then mv $$@.part $$@; else mv $$@.part $$@.failed; tail -3 $$@.failed; exit 1; fi
endef

# Each flat session holds about 6.5 GB, so the fast one waits for the slow.
$(eval $(call readback_session,$(READBACK_DIR)/routed_slow.log,$(READBACK_ROUTED) constraints/ipr_top.sdc,\
  ARCS_VIEW=routed ARCS_CORNER=slow $(ipr_top_ENV) SDC_NO_DRIVERS=1 ARCS_TOP_NETLIST=$(HANDOFF_DIR)/ipr_top.v \
  ARCS_PIPE_NETLIST=$(HANDOFF_DIR)/ipr_pipe.v ARCS_TOP_SPEF=$(HANDOFF_DIR)/ipr_top.spef ARCS_PIPE_SPEF=$(HANDOFF_DIR)/ipr_pipe.spef))
$(eval $(call readback_session,$(READBACK_DIR)/routed_fast.log,$(READBACK_ROUTED) constraints/ipr_top.sdc,\
  ARCS_VIEW=routed ARCS_CORNER=fast $(ipr_top_ENV) SDC_NO_DRIVERS=1 ARCS_TOP_NETLIST=$(HANDOFF_DIR)/ipr_top.v \
  ARCS_PIPE_NETLIST=$(HANDOFF_DIR)/ipr_pipe.v ARCS_TOP_SPEF=$(HANDOFF_DIR)/ipr_top.spef ARCS_PIPE_SPEF=$(HANDOFF_DIR)/ipr_pipe.spef,\
  $(READBACK_DIR)/routed_slow.log))
# $(1) corner, $(2) Liberty, $(3) log
readback_liberty = $(call readback_session,$(3),$(2) $(HANDOFF_DIR)/ipr_top.v,ARCS_VIEW=liberty ARCS_CORNER=$(1) \
  ARCS_LIB=$(2) ARCS_NETLIST=$(HANDOFF_DIR)/ipr_top.v ARCS_WRAPPER=$(basename $(3))_wrapper.v)
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call readback_liberty,$(call pair_first,$(corner)),$(HANDOFF_DIR)/ipr_top_$(call pair_second,$(corner)).lib,$(READBACK_DIR)/liberty_$(call pair_first,$(corner)).log)))

# $(1) log, $(2) LEF
define readback_lef
	mkdir -p $(dir $(1))
	-FLOW_DIR=$(FLOW) THREADS=$(THREADS) READBACK_LEF=$(2) READBACK_NETLIST=$(HANDOFF_DIR)/ipr_top.v \
	  READBACK_DEF=$(HANDOFF_TOP)/final.def READBACK_POWER_SOURCES=$(HANDOFF_POWER_SOURCES) \
	  $(OPENROAD) $(FLOW)/handoff_readback_lef.tcl > $(1) 2>&1
	grep "^lef " $(1)
endef
READBACK_VERDICT = python3 checks/handoff_readback.py --tolerance $(HANDOFF_TOLERANCE)
READBACK_LOGS = $(READBACK_DIR)/routed_slow.log $(READBACK_DIR)/routed_fast.log \
  $(foreach corner,slow typical fast,$(READBACK_DIR)/liberty_$(corner).log)

handoff-readback: $(READBACK_LOGS) $(HANDOFF_DIR)/ipr_top.lef $(HANDOFF_TOP)/final.def $(HANDOFF_POWER_SOURCES) \
  $(FLOW)/handoff_readback_lef.tcl $(FLOW)/handoff_points.tcl
	$(call readback_lef,$(READBACK_DIR)/lef.log,$(HANDOFF_DIR)/ipr_top.lef)
	$(READBACK_VERDICT) --routed slow=$(READBACK_DIR)/routed_slow.log fast=$(READBACK_DIR)/routed_fast.log \
	  --liberty $(foreach corner,slow typical fast,$(corner)=$(READBACK_DIR)/liberty_$(corner).log) \
	  --lef-log $(READBACK_DIR)/lef.log --csv $(READBACK_DIR)/arcs.csv --result $(READBACK_DIR)/handoff_readback.result

# The check must reject copies of the FF Liberty with the hold of
# itx_valid 20 ps late, without the setup arc of lf_ready, and with the
# setup of itx_valid tied to ring_clk, and a copy of the abstract with
# itx_valid's pin moved off the edge.
READBACK_TEST_DIR = $(READBACK_DIR)/test
READBACK_SPOIL = python3 tests/handoff/spoil.py
$(READBACK_TEST_DIR)/edited_FF.lib: $(HANDOFF_DIR)/ipr_top_FF.lib tests/handoff/spoil.py
	mkdir -p $(dir $@)
	$(READBACK_SPOIL) liberty-edit $< $@ --pin itx_valid --timing hold_rising --table rise_constraint --add 20
$(READBACK_TEST_DIR)/dropped_FF.lib: $(HANDOFF_DIR)/ipr_top_FF.lib tests/handoff/spoil.py
	mkdir -p $(dir $@)
	$(READBACK_SPOIL) liberty-drop $< $@ --pin lf_ready --timing setup_rising
$(READBACK_TEST_DIR)/related_FF.lib: $(HANDOFF_DIR)/ipr_top_FF.lib tests/handoff/spoil.py
	mkdir -p $(dir $@)
	$(READBACK_SPOIL) liberty-relate $< $@ --pin itx_valid --timing setup_rising --related ring_clk
$(foreach case,edited dropped related,\
  $(eval $(call readback_liberty,fast,$(READBACK_TEST_DIR)/$(case)_FF.lib,$(READBACK_TEST_DIR)/$(case)_fast.log)))

test-handoff-readback: $(READBACK_DIR)/routed_fast.log $(READBACK_DIR)/liberty_fast.log \
  $(foreach case,edited dropped related,$(READBACK_TEST_DIR)/$(case)_fast.log) $(HANDOFF_DIR)/ipr_top.lef
	! $(READBACK_VERDICT) --routed fast=$(READBACK_DIR)/routed_fast.log --liberty fast=$(READBACK_TEST_DIR)/edited_fast.log \
	  --result $(READBACK_TEST_DIR)/edited.result
	grep -q "^FAIL handoff_readback: 1 problem, first fast hold rise arc of itx_valid to clk: .* +20.0 ps" $(READBACK_TEST_DIR)/edited.result
	! $(READBACK_VERDICT) --routed fast=$(READBACK_DIR)/routed_fast.log --liberty fast=$(READBACK_TEST_DIR)/dropped_fast.log \
	  --result $(READBACK_TEST_DIR)/dropped.result
	grep -q "fast setup rise arc of lf_ready to clk is missing in the Liberty" $(READBACK_TEST_DIR)/dropped.result
	! $(READBACK_VERDICT) --routed fast=$(READBACK_DIR)/routed_fast.log --liberty fast=$(READBACK_TEST_DIR)/related_fast.log \
	  --result $(READBACK_TEST_DIR)/related.result
	grep -q "^FAIL handoff_readback: .*liberty fast path from itx_valid to u_unit/itx_valid crosses to the other clock" \
	  $(READBACK_TEST_DIR)/related.result
	$(READBACK_SPOIL) lef-move $(HANDOFF_DIR)/ipr_top.lef $(READBACK_TEST_DIR)/moved.lef --pin itx_valid
	$(call readback_lef,$(READBACK_TEST_DIR)/moved_lef.log,$(READBACK_TEST_DIR)/moved.lef)
	! $(READBACK_VERDICT) --routed fast=$(READBACK_DIR)/routed_fast.log --liberty fast=$(READBACK_DIR)/liberty_fast.log \
	  --lef-log $(READBACK_TEST_DIR)/moved_lef.log --result $(READBACK_TEST_DIR)/moved.result
	grep -q "LEF 1 signal pin shapes off the edge or on M8 and M9, for example {itx_valid on M" $(READBACK_TEST_DIR)/moved.result
	@echo "test-handoff-readback: the late hold arc, the missing setup arc, the arc to the other clock and the pin off the edge were rejected"
