# Own checks of the targets that sign-off does not measure

CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_ENV = FLOW_DIR=$(FLOW) THREADS=$(CHECK_THREADS)
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)
CHECK_STA = sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

# databases, netlists and parasitics of both levels
CHECK_PIPE_ODB ?= $(BUILD)/ipr_pipe/final.odb
CHECK_PIPE_NETLIST ?= $(BUILD)/ipr_pipe/final.v
CHECK_PIPE_SPEF ?= $(BUILD)/ipr_pipe/final.spef
CHECK_PIPE_PLACED_ODB ?= $(BUILD)/ipr_pipe/5_place.odb
CHECK_PIPE_ABSTRACT ?= $(BUILD)/ipr_pipe/abstract/ipr_pipe_CORNER.lib
CHECK_TOP_ODB ?= $(BUILD)/ipr_top/final.odb
CHECK_TOP_NETLIST ?= $(BUILD)/ipr_top/final.v
CHECK_TOP_SPEF ?= $(BUILD)/ipr_top/final.spef
CHECK_TOP_PLACED_ODB ?= $(BUILD)/ipr_top/5_place.odb

# Without extracted parasitics, CHECK_ESTIMATE=1 writes each level's
# netlist and placement parasitics from its database. Before the clock
# tree is built, CHECK_CLOCKS=ideal times the clocks ideal. The reports
# print both.
CHECK_ESTIMATE ?= 0
CHECK_CLOCKS ?= propagated
ifeq ($(CHECK_ESTIMATE),1)
CHECK_PARASITICS = estimated from placement
CHECK_FLAT_PIPE_NETLIST = $(CHECKS_DIR)/estimate/ipr_pipe.v
CHECK_FLAT_PIPE_SPEF = $(CHECKS_DIR)/estimate/ipr_pipe.spef
CHECK_FLAT_TOP_NETLIST = $(CHECKS_DIR)/estimate/ipr_top.v
CHECK_FLAT_TOP_SPEF = $(CHECKS_DIR)/estimate/ipr_top.spef
CHECK_TIMING_INPUTS = $(CHECK_ESTIMATE_FILES)
else
CHECK_PARASITICS = extracted
CHECK_FLAT_PIPE_NETLIST = $(CHECK_PIPE_NETLIST)
CHECK_FLAT_PIPE_SPEF = $(CHECK_PIPE_SPEF)
CHECK_FLAT_TOP_NETLIST = $(CHECK_TOP_NETLIST)
CHECK_FLAT_TOP_SPEF = $(CHECK_TOP_SPEF)
CHECK_TIMING_INPUTS =
endif
CHECK_TIMING_FILES = $(CHECK_FLAT_PIPE_NETLIST) $(CHECK_FLAT_PIPE_SPEF) $(CHECK_FLAT_TOP_NETLIST) $(CHECK_FLAT_TOP_SPEF)
CHECK_TIMING_SETTINGS = "=$(CHECK_CLOCKS) $(CHECK_PARASITICS)"

.PHONY: own-checks check-flat-timing check-clock-skew check-slvt check-utilization check-channels
.PHONY: test-check-flat-timing test-check-clock-skew test-check-slvt test-check-utilization test-check-channels
.PHONY: test-own-checks

# placement estimate of each level
CHECK_ESTIMATE_FILES = $(foreach level,ipr_pipe ipr_top,$(CHECKS_DIR)/estimate/$(level).v $(CHECKS_DIR)/estimate/$(level).spef)
$(CHECKS_DIR)/stamps/estimate: FORCE
	@$(STAMP) $@ $(CHECK_PIPE_ODB) $(CHECK_TOP_ODB) $(FLOW)/check_estimate.tcl constraints/ipr_pipe.sdc constraints/ipr_top.sdc \
	  $(FLOW)/ipr_pipe_closing.tcl $(FLOW)/ipr_top_closing.tcl
$(CHECK_ESTIMATE_FILES) &: $(CHECKS_DIR)/stamps/estimate
	mkdir -p $(CHECKS_DIR)/estimate
	$(ipr_pipe_ENV) $(CHECK_ENV) ESTIMATE_ODB=$(CHECK_PIPE_ODB) ESTIMATE_OUT=$(CHECKS_DIR)/estimate/ipr_pipe \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/estimate/ipr_pipe.log $(FLOW)/check_estimate.tcl > /dev/null
	$(ipr_top_ENV) $(CHECK_ENV) ESTIMATE_ODB=$(CHECK_TOP_ODB) ESTIMATE_OUT=$(CHECKS_DIR)/estimate/ipr_top \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/estimate/ipr_top.log $(FLOW)/check_estimate.tcl > /dev/null

# Flat timing, one session a mode and corner. A session that stops before
# its last line leaves its log for the verdict and runs again at the next
# make. Its exit status is not read, because sta can fault as it exits. A
# session killed from outside leaves no log, so it runs again too.
# $(1) folder, $(2) SDC, $(3) mode, $(4) corner
define flat_session
$(1)/stamps/$(3)_$(4): $(CHECK_TIMING_INPUTS) FORCE
	@$(STAMP) $$@ $(CHECK_TIMING_FILES) $(2) $(FLOW)/check_flat_timing.tcl $(FLOW)/check_clock_arrival.tcl \
	  $(FLOW)/asap7.tcl $(CHECK_TIMING_SETTINGS)
$(1)/$(3)_$(4).log: $(1)/stamps/$(3)_$(4)
	-$(CHECK_ENV) SIGNOFF_MODE=$(3) FLAT_CORNER=$(4) FLAT_CLOCKS=$(CHECK_CLOCKS) FLAT_SDC=$(2) \
	  FLAT_TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) FLAT_PIPE_NETLIST=$(CHECK_FLAT_PIPE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECK_FLAT_TOP_SPEF) FLAT_PIPE_SPEF=$(CHECK_FLAT_PIPE_SPEF) FLAT_PARASITICS="$(CHECK_PARASITICS)" \
	  $(CHECK_STA) $(FLOW)/check_flat_timing.tcl > $$@.part 2>&1; mv $$@.part $$@; grep -q "^flat done" $$@ || rm -f $$<
endef
FLAT_MODES = func_on func_off scan_shift
FLAT_CORNERS = slow fast
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_session,$(CHECKS_DIR)/flat,constraints/ipr_top.sdc,$(mode),$(corner)))))
FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat/$(mode)_$(corner).log))

check-flat-timing: $(FLAT_LOGS)
	python3 checks/flat_timing.py --logs $(CHECKS_DIR)/flat --result $(CHECKS_DIR)/flat_timing.result

# clock arrival at each level alone, at SS and FF
# $(1) level, $(2) corner, $(3) netlist, $(4) parasitics, $(5) SDC
define clock_session
$(CHECKS_DIR)/clock/stamps/$(1)_$(2): $(CHECK_TIMING_INPUTS) FORCE
	@$(STAMP) $$@ $(3) $(4) $(5) $(FLOW)/check_clock_level.tcl $(FLOW)/check_clock_arrival.tcl $(FLOW)/asap7.tcl \
	  $(if $(filter ipr_top,$(1)),$(subst CORNER,$(if $(filter slow,$(2)),SS,FF),$(CHECK_PIPE_ABSTRACT))) $(CHECK_TIMING_SETTINGS)
$(CHECKS_DIR)/clock/$(1)_$(2).log: $(CHECKS_DIR)/clock/stamps/$(1)_$(2)
	-$(CHECK_ENV) CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_CLOCKS=$(CHECK_CLOCKS) CLOCK_NETLIST=$(3) CLOCK_SPEF=$(4) CLOCK_SDC=$(5) \
	  CLOCK_ABSTRACT_LIB=$(CHECK_PIPE_ABSTRACT) CLOCK_PARASITICS="$(CHECK_PARASITICS)" \
	  $(CHECK_STA) $(FLOW)/check_clock_level.tcl > $$@.part 2>&1; mv $$@.part $$@; grep -q "^level done" $$@ || rm -f $$<
endef
$(foreach corner,slow fast,\
  $(eval $(call clock_session,ipr_pipe,$(corner),$(CHECK_FLAT_PIPE_NETLIST),$(CHECK_FLAT_PIPE_SPEF),constraints/ipr_pipe.sdc))\
  $(eval $(call clock_session,ipr_top,$(corner),$(CHECK_FLAT_TOP_NETLIST),$(CHECK_FLAT_TOP_SPEF),constraints/ipr_top.sdc)))
CLOCK_LOGS = $(foreach level,ipr_pipe ipr_top,$(foreach corner,slow fast,$(CHECKS_DIR)/clock/$(level)_$(corner).log))

check-clock-skew: $(CLOCK_LOGS) $(CHECKS_DIR)/flat/func_on_slow.log $(CHECKS_DIR)/flat/func_on_fast.log
	python3 checks/clock_skew.py --flat-logs $(CHECKS_DIR)/flat --level-logs $(CHECKS_DIR)/clock \
	  --abstract $(CHECK_PIPE_ABSTRACT) --result $(CHECKS_DIR)/clock_skew.result

# SLVT share of each level's cells and of the unit's
# $(1) output name, $(2) database, $(3) case script or empty
define slvt_count
	mkdir -p $(CHECKS_DIR)/slvt
	SLVT_ODB=$(2) CHECK_CASE=$(3) $(CHECK_OPENROAD) $(FLOW)/check_slvt.tcl > $(CHECKS_DIR)/slvt/$(1).log 2>&1 || \
	  (grep "^slvt" $(CHECKS_DIR)/slvt/$(1).log; true)
endef
check-slvt:
	$(call slvt_count,ipr_pipe,$(CHECK_PIPE_ODB),)
	$(call slvt_count,ipr_top,$(CHECK_TOP_ODB),)
	python3 checks/slvt_share.py --pipe $(CHECKS_DIR)/slvt/ipr_pipe.log --top $(CHECKS_DIR)/slvt/ipr_top.log \
	  --result $(CHECKS_DIR)/slvt.result

# Partition utilization on the placed and the routed database. The target
# is a whole percent, so a routed figure within one point of it meets it.
UTILIZATION_TARGET = 54
UTILIZATION_TOLERANCE = 1
# $(1) stage, $(2) database, $(3) case script or empty, $(4) 1 to judge
define utilization_run
	mkdir -p $(CHECKS_DIR)/utilization
	UTILIZATION_ODB=$(2) UTILIZATION_STAGE=$(1) UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_JUDGED=$(4) \
	  UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) CHECK_CASE=$(3) \
	  $(CHECK_OPENROAD) $(FLOW)/check_utilization.tcl > $(CHECKS_DIR)/utilization/$(1).log 2>&1; \
	  echo "utilization exit $$?" >> $(CHECKS_DIR)/utilization/$(1).log
	grep "^utilization" $(CHECKS_DIR)/utilization/$(1).log
endef
check-utilization:
	$(call utilization_run,placed,$(CHECK_PIPE_PLACED_ODB),,0)
	$(call utilization_run,routed,$(CHECK_PIPE_ODB),,1)
	@placed=$$(sed -n 's/^utilization ipr_pipe placed: \([0-9.]*\)%.*/\1/p' $(CHECKS_DIR)/utilization/placed.log); \
	routed=$$(sed -n 's/^utilization ipr_pipe routed: \([0-9.]*\)%.*/\1/p' $(CHECKS_DIR)/utilization/routed.log); \
	if grep -q "^utilization exit 0" $(CHECKS_DIR)/utilization/routed.log && [ -n "$$routed" ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict utilization: routed $${routed:-not measured}% in $(CHECK_PIPE_ODB), placed $${placed:-not measured}% (target $(UTILIZATION_TARGET)% within $(UTILIZATION_TOLERANCE) point)" \
	  | tee $(CHECKS_DIR)/utilization.result; \
	[ $$verdict = PASS ]

# plain top channels
CHANNEL_LIMIT = 12
# $(1) output name, $(2) database, $(3) case script or empty
define channels_run
	mkdir -p $(CHECKS_DIR)/channels
	CHANNELS_ODB=$(2) CHANNEL_LIMIT=$(CHANNEL_LIMIT) CHECK_CASE=$(3) \
	  $(CHECK_OPENROAD) $(FLOW)/check_channels.tcl > $(CHECKS_DIR)/channels/$(1).log 2>&1; \
	  echo "channels exit $$?" >> $(CHECKS_DIR)/channels/$(1).log
	grep "^channels" $(CHECKS_DIR)/channels/$(1).log
endef
check-channels:
	$(call channels_run,top,$(CHECK_TOP_ODB),)
	@widest=$$(sed -n 's/^channels widest plain channel \([0-9.]*\) um.*/\1/p' $(CHECKS_DIR)/channels/top.log); \
	if grep -q "^channels exit 0" $(CHECKS_DIR)/channels/top.log && [ -n "$$widest" ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict channels: widest plain channel $${widest:-not measured} um (at most $(CHANNEL_LIMIT) um) in $(CHECK_TOP_ODB)" \
	  | tee $(CHECKS_DIR)/channels.result; \
	[ $$verdict = PASS ]

# All five, each to the end. One line a check, and a failure if any fails
# or gave no verdict.
OWN_CHECKS = flat_timing clock_skew slvt utilization channels
own-checks:
	rm -f $(foreach check,$(OWN_CHECKS),$(CHECKS_DIR)/$(check).result)
	-$(MAKE) --no-print-directory check-flat-timing
	-$(MAKE) --no-print-directory check-clock-skew
	-$(MAKE) --no-print-directory check-slvt
	-$(MAKE) --no-print-directory check-utilization
	-$(MAKE) --no-print-directory check-channels
	@echo "own checks ($(CHECK_PARASITICS) parasitics, $(CHECK_CLOCKS) clocks):"
	@status=0; for check in $(OWN_CHECKS); do \
	  if [ -s $(CHECKS_DIR)/$$check.result ]; then cat $(CHECKS_DIR)/$$check.result; \
	  else echo "FAIL $$check: no verdict"; status=1; fi; \
	  grep -q "^PASS" $(CHECKS_DIR)/$$check.result 2>/dev/null || status=1; \
	done; exit $$status

# Each check must reject its bad input from tests/cases/checks.
TEST_CHECKS_DIR = $(CHECKS_DIR)/test
$(eval $(call flat_session,$(TEST_CHECKS_DIR)/flat_hold,tests/cases/checks/flat_hold_uncertainty.sdc,func_on,fast))
$(eval $(call flat_session,$(TEST_CHECKS_DIR)/late_pipe,tests/cases/checks/flat_late_pipe_clock.sdc,func_on,fast))

test-check-flat-timing: $(TEST_CHECKS_DIR)/flat_hold/func_on_fast.log
	! python3 checks/flat_timing.py --logs $(TEST_CHECKS_DIR)/flat_hold --modes func_on --corners fast \
	  --result $(TEST_CHECKS_DIR)/flat_hold.result
	grep -q "^FAIL flat_timing: .*hold -[0-9.]* ps in func_on fast" $(TEST_CHECKS_DIR)/flat_hold.result
	grep -q "^flat func_on fast hold crossing 1: -" $(TEST_CHECKS_DIR)/flat_hold/func_on_fast.log
	@echo "test-check-flat-timing: 300 ps of hold uncertainty was rejected, across the partition ports too"

test-check-clock-skew: $(TEST_CHECKS_DIR)/late_pipe/func_on_fast.log $(CHECKS_DIR)/clock/ipr_pipe_fast.log $(CHECKS_DIR)/clock/ipr_top_fast.log
	! python3 checks/clock_skew.py --flat-logs $(TEST_CHECKS_DIR)/late_pipe --level-logs $(CHECKS_DIR)/clock \
	  --abstract $(CHECK_PIPE_ABSTRACT) --corners fast --result $(TEST_CHECKS_DIR)/late_pipe.result
	grep -q "^FAIL clock_skew: .*u_pipe0 flops +" $(TEST_CHECKS_DIR)/late_pipe.result
	@echo "test-check-clock-skew: the late clock of u_pipe0 was rejected"

test-check-slvt:
	$(call slvt_count,ipr_pipe_swapped,$(CHECK_PIPE_PLACED_ODB),tests/cases/checks/slvt_swap.tcl)
	$(call slvt_count,ipr_top_placed,$(CHECK_TOP_PLACED_ODB),)
	mkdir -p $(TEST_CHECKS_DIR)
	! python3 checks/slvt_share.py --pipe $(CHECKS_DIR)/slvt/ipr_pipe_swapped.log --top $(CHECKS_DIR)/slvt/ipr_top_placed.log \
	  --result $(TEST_CHECKS_DIR)/slvt.result
	grep -q "^FAIL slvt: .* at worst (ipr_pipe)" $(TEST_CHECKS_DIR)/slvt.result
	@echo "test-check-slvt: the partition swapped to SLVT was rejected"

test-check-utilization:
	$(call utilization_run,placed_with_case,$(CHECK_PIPE_PLACED_ODB),tests/cases/checks/utilization_add_cells.tcl,1)
	grep -q "^utilization exit 1" $(CHECKS_DIR)/utilization/placed_with_case.log
	grep -q "^utilization miss: .* is above 54%" $(CHECKS_DIR)/utilization/placed_with_case.log
	grep -q "^utilization excluded: [0-9]*500 fill cells" $(CHECKS_DIR)/utilization/placed_with_case.log
	@echo "test-check-utilization: the added flops were counted and rejected, the fillers left out"

test-check-channels:
	$(call channels_run,top_with_case,$(CHECK_TOP_PLACED_ODB),tests/cases/checks/channels_move_pipe.tcl)
	grep -q "^channels exit 1" $(CHECKS_DIR)/channels/top_with_case.log
	grep -q "^channels u_pipe0 to the north edge: 1[4-5].[0-9]* um, wider than 12 um" $(CHECKS_DIR)/channels/top_with_case.log
	@echo "test-check-channels: the 15 um channel north of u_pipe0 was rejected"

test-own-checks: test-check-flat-timing test-check-clock-skew test-check-slvt test-check-utilization test-check-channels

# Dispatcher register merge, proved on the RTL: current_pipe_q[0] and
# above_last_q[1] are equal in every reachable state. Synthesis once kept
# one flop for both, which sign-off's rtl check could not pair; it now
# keeps both, and the rtl check passes on its own.
REGISTER_MERGE_DIR = $(CHECKS_DIR)/register_merge
REGISTER_MERGE_RTL = $(filter %/ipr_dispatch.sv %/dispatch_matrix.sv %/dispatch_overlap.sv,$(RTL_FILES))
# $(1) output name, $(2) RTL files, $(3) result file
register_merge_run = python3 checks/register_merge.py --rtl $(2) --log $(REGISTER_MERGE_DIR)/$(1).log --result $(3)

.PHONY: check-register-merge test-check-register-merge
check-register-merge:
	mkdir -p $(REGISTER_MERGE_DIR)
	$(call register_merge_run,rtl,$(REGISTER_MERGE_RTL),$(CHECKS_DIR)/register_merge.result)

# In the bad copy above_last_q keeps the last pipe itself, so the pair
# parts five cycles after reset.
test-check-register-merge:
	rm -rf $(REGISTER_MERGE_DIR)/mask
	mkdir -p $(REGISTER_MERGE_DIR)/mask
	cp -r rtl $(REGISTER_MERGE_DIR)/mask/
	patch -d $(REGISTER_MERGE_DIR)/mask -p1 < tests/cases/checks/register_merge_mask.patch
	! $(call register_merge_run,mask,$(patsubst rtl/%,$(REGISTER_MERGE_DIR)/mask/rtl/%,$(REGISTER_MERGE_RTL)),$(REGISTER_MERGE_DIR)/mask.result)
	grep -q "^FAIL register_merge: current_pipe_q\[0\] and above_last_q\[1\] differ in cycle [0-9]*," $(REGISTER_MERGE_DIR)/mask.result
	@echo "test-check-register-merge: the dispatcher whose mask keeps the last pipe was rejected"

test-own-checks: test-check-register-merge
