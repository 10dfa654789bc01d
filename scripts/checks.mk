# Own checks and the whole sign-off

FLOW ?= build/flow
OPENROAD ?= openroad -no_init -no_splash -exit
CHECKS ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 3600
SIGNOFF_CONFIG ?= signoff/sched.toml
SIGNOFF_OUT ?= build/signoff/sched
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# Inputs of the checks
# The checks read what the flow has built and never start the flow, so a
# missing database fails its check.
SIGNOFF_STAGE ?= 7_eco
SCAN_DB ?= $(FLOW)/$(SIGNOFF_STAGE).odb
SCAN_CHAINS ?= $(FLOW)/reports/scan_chains.txt
VT_SHARE_DB ?= $(FLOW)/$(SIGNOFF_STAGE).odb
CLOCK_DB ?= $(FLOW)/4_cts.odb
RC_DB ?= $(FLOW)/5_1_grt.odb
RC_ROUTED_DB ?= $(FLOW)/$(SIGNOFF_STAGE).odb
BEAT_DEPTH_NETLIST ?= $(FLOW)/synth/sched.v
RESET_REACH_NETLIST ?= $(FLOW)/synth/sched.v
HANDOFF_VIEWS ?= build/handoff
HANDOFF_DB ?= $(FLOW)/$(SIGNOFF_STAGE).odb
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json

OWN_CHECKS := check-four-state check-rtl-undriven check-reset-reach check-reset-reach-netlist check-scan-shift check-vt-share check-clock-report \
	check-rc-correlation check-stage-margins check-beat-depth check-cell-lists check-handoff-lef check-handoff-timing
OWN_SELFTESTS := $(addsuffix -selftest,$(OWN_CHECKS))

.PHONY: signoff-full check-scripts check-scripts-selftest check-scripts-all layer-rc-table $(OWN_CHECKS) $(OWN_SELFTESTS)

# Run targets one make each, then list them and fail if any failed
# Every target runs, whatever the ones before gave. The list shows each
# target's number of passed results, or its FAIL lines, or the last lines
# of a target that stopped without one.
define run_all
	@mkdir -p $(CHECKS)/steps
	@for target in $(1); do \
	  echo "$(2): $$target"; \
	  { $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target; echo $$? > $(CHECKS)/steps/$$target.status; } 2>&1 | \
	    tee $(CHECKS)/steps/$$target.out; \
	done
	@echo "$(2): summary"; \
	failed=0; \
	for target in $(1); do \
	  out=$(CHECKS)/steps/$$target.out; \
	  if [ "$$(cat $(CHECKS)/steps/$$target.status)" = 0 ] && ! grep -q "^FAIL " $$out; then \
	    echo "PASS $$target $$(grep -c '^PASS ' $$out) results passed"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$target $$(grep -c '^FAIL ' $$out) results failed, output $$out"; \
	    if grep -q "^FAIL " $$out; then grep "^FAIL " $$out | head -n 8; else tail -n 2 $$out; fi | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$(2): $$failed of $(words $(1)) failed"; \
	[ $$failed -eq 0 ]
endef

# Run one check under a time limit, with its log
# The check passes only when it exits with 0, prints a result line and no
# FAIL line. A time-out, a crash or a missing result line fail it.
define run_check
	@mkdir -p $(CHECKS)
	@echo "$(1): $(3)"
	@{ timeout $(CHECKS_TIMEOUT) $(3); echo $$? > $(CHECKS)/$(1).status; } 2>&1 | tee $(CHECKS)/$(1).log | \
	  grep --line-buffered -v -E '^\[(INFO|WARNING) '; \
	status=$$(cat $(CHECKS)/$(1).status); \
	if [ "$$status" = 124 ]; then \
	  echo "FAIL $(2).run timed out after $(CHECKS_TIMEOUT) s" | tee -a $(CHECKS)/$(1).log; \
	elif [ "$$status" != 0 ] && ! grep -q "^FAIL " $(CHECKS)/$(1).log; then \
	  echo "FAIL $(2).run exit $$status with no FAIL line" | tee -a $(CHECKS)/$(1).log; \
	elif ! grep -q -E "^(PASS|FAIL) $(2)\." $(CHECKS)/$(1).log; then \
	  echo "FAIL $(2).run no result line" | tee -a $(CHECKS)/$(1).log; \
	fi; \
	if [ "$$status" = 0 ] && ! grep -q "^FAIL " $(CHECKS)/$(1).log; then \
	  echo "$(1): passed, log $(CHECKS)/$(1).log"; \
	else \
	  echo "$(1): failed, log $(CHECKS)/$(1).log"; exit 1; \
	fi
endef

# Run a check on a bad input
# The self-test passes only when the check fails on the item that the case
# names in its Expect line. The check's own FAIL lines are shown indented.
define expect_failure
	@mkdir -p $(CHECKS)
	@expect=$$(sed -n 's/^# Expect: //p' $(1)); \
	if [ -z "$$expect" ]; then echo "FAIL $(2).selftest $(1) names no expected failure"; exit 1; fi; \
	echo "$(3): $(1) must fail on $$expect"; \
	timeout $(CHECKS_TIMEOUT) $(4) > $(CHECKS)/$(3).log 2>&1; \
	status=$$?; \
	grep "^FAIL " $(CHECKS)/$(3).log | sed 's/^/  seen: /'; \
	if [ $$status = 124 ]; then \
	  echo "FAIL $(2).selftest timed out after $(CHECKS_TIMEOUT) s, log $(CHECKS)/$(3).log"; exit 1; \
	elif [ $$status = 0 ]; then \
	  echo "FAIL $(2).selftest the check passed $(1), log $(CHECKS)/$(3).log"; exit 1; \
	elif ! grep -q "^FAIL $$expect" $(CHECKS)/$(3).log; then \
	  echo "FAIL $(2).selftest no FAIL $$expect, log $(CHECKS)/$(3).log"; exit 1; \
	fi; \
	echo "PASS $(2).selftest failed on $$expect with $(1)"
endef

# Whole sign-off of the final layout and its hand-off views
# Only SIGNOFF PASS counts as a pass of the command. SIGNOFF OPEN, with
# every miss on the pending list, still fails here, since the block is then
# not signed off. The views are built first, since sign-off compares the
# committed ones with them. The run records its figures in runs/signoff.csv
# (SIGNOFF_RECORD=--record, the default; give it empty to leave the file).
SIGNOFF_RECORD ?= --record
signoff-full: $(FLOW)/$(SIGNOFF_STAGE).gds handoff
	@mkdir -p $(CHECKS)/steps
	@rm -f $(CHECKS)/steps/*
	@echo "signoff-full: signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD)"
	@{ signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD); echo $$? > $(CHECKS)/steps/signoff.status; } 2>&1 | \
	  tee $(CHECKS)/steps/signoff.out
	-@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-scripts-all 2>&1 | tee $(CHECKS)/steps/checks.out
	@verdict=$$(grep "^SIGNOFF " $(CHECKS)/steps/signoff.out | tail -n 1); \
	status=$$(cat $(CHECKS)/steps/signoff.status); \
	echo "signoff-full: summary"; \
	if [ "$$verdict" = "SIGNOFF PASS" ] && [ "$$status" = 0 ]; then \
	  echo "PASS signoff $$verdict"; failed=0; \
	else \
	  echo "FAIL signoff $${verdict:-with no verdict}, exit $$status, output $(CHECKS)/steps/signoff.out"; failed=1; \
	fi; \
	sed -n '/^check-scripts-all: summary$$/,$$p' $(CHECKS)/steps/checks.out | grep -E "^(PASS|FAIL|  )"; \
	grep -q "^check-scripts-all: summary$$" $(CHECKS)/steps/checks.out || failed=$$((failed + 1)); \
	failed=$$((failed + $$(sed -n '/^check-scripts-all: summary$$/,$$p' $(CHECKS)/steps/checks.out | grep -c "^FAIL check-"))); \
	echo "signoff-full: $$failed of $(words signoff $(OWN_CHECKS) $(OWN_SELFTESTS)) failed"; \
	[ $$failed -eq 0 ]

check-scripts:
	$(call run_all,$(OWN_CHECKS),check-scripts)

check-scripts-selftest:
	$(call run_all,$(OWN_SELFTESTS),check-scripts-selftest)

check-scripts-all:
	$(call run_all,$(OWN_CHECKS) $(OWN_SELFTESTS),check-scripts-all)

# Cell lists against their generator
check-cell-lists: CHECK_RUN = python3 scripts/cell_lists.py --lists flow/cells
check-cell-lists:
	$(call run_check,check-cell-lists,cell_lists,$(CHECK_RUN))

check-cell-lists-selftest: BAD_RUN = python3 scripts/cell_lists.py --lists $(CHECKS)/cell_lists_hand_edit
check-cell-lists-selftest:
	@rm -rf $(CHECKS)/cell_lists_hand_edit
	@mkdir -p $(CHECKS)/cell_lists_hand_edit
	cp flow/cells/dont_use_layout.txt flow/cells/dont_use_synthesis.txt $(CHECKS)/cell_lists_hand_edit/
	tests/cases/cell_lists_hand_edit.sh $(CHECKS)/cell_lists_hand_edit
	$(call expect_failure,tests/cases/cell_lists_hand_edit.sh,cell_lists,check-cell-lists-selftest,$(BAD_RUN))

# Crossbar beat depth in the synthesized netlist
check-beat-depth: CHECK_RUN = env BEAT_DEPTH_NETLIST=$(BEAT_DEPTH_NETLIST) \
	$(OPENROAD) -threads $(CHECKS_THREADS) scripts/beat_depth.tcl
check-beat-depth:
	$(call run_check,check-beat-depth,beat_depth,$(CHECK_RUN))

check-beat-depth-selftest: BAD_RUN = env BEAT_DEPTH_NETLIST=$(BEAT_DEPTH_NETLIST) \
	BEAT_DEPTH_OVERRIDE=tests/cases/beat_depth_buffer_chain.tcl \
	$(OPENROAD) -threads $(CHECKS_THREADS) scripts/beat_depth.tcl
check-beat-depth-selftest:
	$(call expect_failure,tests/cases/beat_depth_buffer_chain.tcl,beat_depth,check-beat-depth-selftest,$(BAD_RUN))

# Reset simulation of the RTL
check-four-state: CHECK_RUN = scripts/four_state_reset.sh rtl $(CHECKS)/four_state
check-four-state:
	$(call run_check,check-four-state,four_state_reset,$(CHECK_RUN))

check-four-state-selftest: BAD_RUN = scripts/four_state_reset.sh $(CHECKS)/four_state_lost_reset/rtl \
	$(CHECKS)/four_state_lost_reset
check-four-state-selftest:
	@rm -rf $(CHECKS)/four_state_lost_reset
	@mkdir -p $(CHECKS)/four_state_lost_reset/rtl
	cp rtl/*.v $(CHECKS)/four_state_lost_reset/rtl/
	tests/cases/four_state_lost_reset.sh $(CHECKS)/four_state_lost_reset/rtl
	$(call expect_failure,tests/cases/four_state_lost_reset.sh,four_state_reset,check-four-state-selftest,$(BAD_RUN))

# Undriven bits in the RTL
check-rtl-undriven: CHECK_RUN = scripts/rtl_undriven.sh rtl $(CHECKS)/rtl_undriven
check-rtl-undriven:
	$(call run_check,check-rtl-undriven,rtl_undriven,$(CHECK_RUN))

check-rtl-undriven-selftest: BAD_RUN = scripts/rtl_undriven.sh $(CHECKS)/rtl_undriven_bit/rtl \
	$(CHECKS)/rtl_undriven_bit
check-rtl-undriven-selftest:
	@rm -rf $(CHECKS)/rtl_undriven_bit
	@mkdir -p $(CHECKS)/rtl_undriven_bit/rtl
	cp rtl/*.v $(CHECKS)/rtl_undriven_bit/rtl/
	tests/cases/rtl_undriven_bit.sh $(CHECKS)/rtl_undriven_bit/rtl
	$(call expect_failure,tests/cases/rtl_undriven_bit.sh,rtl_undriven,check-rtl-undriven-selftest,$(BAD_RUN))

# Asynchronous reset assertions that reach logic in the RTL
check-reset-reach: CHECK_RUN = python3 scripts/reset_reach.py rtl $(CHECKS)/reset_reach
check-reset-reach:
	$(call run_check,check-reset-reach,reset_reach,$(CHECK_RUN))

check-reset-reach-selftest: BAD_RUN = python3 scripts/reset_reach.py $(CHECKS)/reset_reach_async_reset/rtl \
	$(CHECKS)/reset_reach_async_reset
check-reset-reach-selftest:
	@rm -rf $(CHECKS)/reset_reach_async_reset
	@mkdir -p $(CHECKS)/reset_reach_async_reset/rtl
	cp rtl/*.v $(CHECKS)/reset_reach_async_reset/rtl/
	patch -s -p1 -d $(CHECKS)/reset_reach_async_reset < tests/faults/reset_reach_async_reset.patch
	$(call expect_failure,tests/faults/reset_reach_async_reset.patch,reset_reach,check-reset-reach-selftest,$(BAD_RUN))

# Asynchronous reset assertions that reach logic in the synthesized netlist
check-reset-reach-netlist: CHECK_RUN = python3 scripts/reset_reach.py --netlist $(RESET_REACH_NETLIST) \
	$(CHECKS)/reset_reach_netlist
check-reset-reach-netlist:
	$(call run_check,check-reset-reach-netlist,reset_reach_netlist,$(CHECK_RUN))

# The RTL check's fault, synthesized by the flow's own script in a copy
# The synthesis script reads the RTL and writes the netlist beside the flow
# folder that holds it, so the copy gets its own flow, RTL and build folders.
# The case names the netlist check's prefix in its Expect line.
check-reset-reach-netlist-selftest: COPY = $(CHECKS)/reset_reach_netlist_async_reset
check-reset-reach-netlist-selftest: BAD_RUN = python3 scripts/reset_reach.py \
	--netlist $(COPY)/build/flow/synth/sched.v $(COPY)/check
check-reset-reach-netlist-selftest:
	@rm -rf $(COPY)
	@mkdir -p $(COPY)/rtl $(COPY)/flow/scripts $(COPY)/flow/cells
	cp rtl/*.v $(COPY)/rtl/
	cp flow/settings.tcl $(COPY)/flow/
	cp flow/scripts/synth.tcl $(COPY)/flow/scripts/
	cp flow/cells/dont_use_synthesis.txt $(COPY)/flow/cells/
	patch -s -p1 -d $(COPY) < tests/faults/reset_reach_async_reset.patch
	sed 's/^# Expect: reset_reach\./# Expect: reset_reach_netlist./' tests/faults/reset_reach_async_reset.patch > $(COPY)/case.patch
	@echo "check-reset-reach-netlist-selftest: synthesizing $(COPY)/rtl, log $(COPY)/synth.log"
	@timeout $(CHECKS_TIMEOUT) env THREADS=$(CHECKS_THREADS) yosys -c $(COPY)/flow/scripts/synth.tcl > $(COPY)/synth.log 2>&1 || \
	  { echo "FAIL reset_reach_netlist.selftest synthesis of the fault failed, log $(COPY)/synth.log"; exit 1; }
	$(call expect_failure,$(COPY)/case.patch,reset_reach_netlist,check-reset-reach-netlist-selftest,$(BAD_RUN))

# Scan shift through every chain
check-scan-shift: CHECK_RUN = scripts/scan_shift.sh $(SCAN_DB) $(SCAN_CHAINS) $(CHECKS)/scan
check-scan-shift:
	$(call run_check,check-scan-shift,scan_shift,$(CHECK_RUN))

check-scan-shift-selftest: BAD_RUN = scripts/scan_shift.sh $(CHECKS)/scan_moved_si/moved_si.v $(SCAN_CHAINS) \
	$(CHECKS)/scan_moved_si
check-scan-shift-selftest:
	@rm -rf $(CHECKS)/scan_moved_si
	@mkdir -p $(CHECKS)/scan_moved_si
	@test -f $(SCAN_DB) || { echo "FAIL scan_shift.selftest missing $(SCAN_DB)"; exit 1; }
	echo "read_db $(SCAN_DB); write_verilog $(CHECKS)/scan_moved_si/stitched.v" > $(CHECKS)/scan_moved_si/write.tcl
	$(OPENROAD) $(CHECKS)/scan_moved_si/write.tcl > $(CHECKS)/scan_moved_si/write.log 2>&1
	python3 tests/cases/scan_shift_moved_si.py $(CHECKS)/scan_moved_si/stitched.v $(CHECKS)/scan_moved_si/moved_si.v
	$(call expect_failure,tests/cases/scan_shift_moved_si.py,scan_shift,check-scan-shift-selftest,$(BAD_RUN))

# SLVT share
check-vt-share: CHECK_RUN = env VT_SHARE_DB=$(VT_SHARE_DB) $(OPENROAD) -threads $(CHECKS_THREADS) scripts/vt_share.tcl
check-vt-share:
	$(call run_check,check-vt-share,vt_share,$(CHECK_RUN))

check-vt-share-selftest: BAD_RUN = env VT_SHARE_DB=$(CHECKS)/vt_share/slvt_heavy.odb \
	$(OPENROAD) -threads $(CHECKS_THREADS) scripts/vt_share.tcl
check-vt-share-selftest:
	@mkdir -p $(CHECKS)/vt_share
	@test -f $(VT_SHARE_DB) || { echo "FAIL vt_share.selftest missing $(VT_SHARE_DB)"; exit 1; }
	env VT_SHARE_SOURCE_DB=$(VT_SHARE_DB) VT_SHARE_BAD_DB=$(CHECKS)/vt_share/slvt_heavy.odb \
	  $(OPENROAD) tests/cases/vt_share_swap_slvt.tcl > $(CHECKS)/vt_share/swap.log 2>&1
	$(call expect_failure,tests/cases/vt_share_swap_slvt.tcl,vt_share,check-vt-share-selftest,$(BAD_RUN))

# Clock insertion, skew and utilization after the tree
check-clock-report: CHECK_RUN = env CLOCK_REPORT_DB=$(CLOCK_DB) \
	$(OPENROAD) -threads $(CHECKS_THREADS) scripts/clock_report.tcl
check-clock-report:
	$(call run_check,check-clock-report,clock_report,$(CHECK_RUN))

check-clock-report-selftest: BAD_RUN = env CLOCK_REPORT_DB=$(CLOCK_DB) \
	CLOCK_REPORT_LIMITS=tests/cases/clock_report_tight_limits.tcl \
	$(OPENROAD) -threads $(CHECKS_THREADS) scripts/clock_report.tcl
check-clock-report-selftest:
	$(call expect_failure,tests/cases/clock_report_tight_limits.tcl,clock_report,check-clock-report-selftest,$(BAD_RUN))

# Wire capacitance of the global route against extraction, and the fitted table
check-rc-correlation: CHECK_RUN = env RC_CORRELATION_DB=$(RC_DB) RC_CORRELATION_ROUTED_DB=$(RC_ROUTED_DB) \
	RC_CORRELATION_OUT=$(CHECKS)/rc_correlation RC_CORRELATION_THREADS=$(CHECKS_THREADS) \
	$(OPENROAD) -threads $(CHECKS_THREADS) scripts/rc_correlation.tcl
check-rc-correlation:
	$(call run_check,check-rc-correlation,rc_correlation,$(CHECK_RUN))

check-rc-correlation-selftest: BAD_RUN = env RC_CORRELATION_DB=$(RC_DB) RC_CORRELATION_ROUTED_DB=$(RC_ROUTED_DB) \
	RC_CORRELATION_TABLE=$(CHECKS)/rc_scaled/layer_rc_table.tcl RC_CORRELATION_OUT=$(CHECKS)/rc_scaled \
	RC_CORRELATION_THREADS=$(CHECKS_THREADS) $(OPENROAD) -threads $(CHECKS_THREADS) scripts/rc_correlation.tcl
check-rc-correlation-selftest:
	@mkdir -p $(CHECKS)/rc_scaled
	tclsh tests/cases/rc_correlation_scaled_table.tcl flow/tech/layer_rc_table.tcl $(CHECKS)/rc_scaled/layer_rc_table.tcl
	$(call expect_failure,tests/cases/rc_correlation_scaled_table.tcl,rc_correlation,check-rc-correlation-selftest,$(BAD_RUN))

# Install the fitted layer RC table of the last correlation run
# Every stage reads this table, so installing it reruns the flow from the
# floorplan on.
layer-rc-table:
	@test -f $(CHECKS)/rc_correlation/layer_rc_table.tcl || \
	  { echo "layer-rc-table: no fitted table, run check-rc-correlation first"; exit 1; }
	cp $(CHECKS)/rc_correlation/layer_rc_table.tcl flow/tech/layer_rc_table.tcl

# Stage slack against sign-off
STAGE_MARGINS_ROUTE := $(if $(filter 7_eco,$(SIGNOFF_STAGE)),--eco,)
check-stage-margins: CHECK_RUN = scripts/stage_margins.py --flow-dir $(FLOW) --signoff $(SIGNOFF_REPORT) $(STAGE_MARGINS_ROUTE)
check-stage-margins:
	$(call run_check,check-stage-margins,stage_margins,$(CHECK_RUN))

check-stage-margins-selftest: BAD_RUN = scripts/stage_margins.py --flow-dir $(FLOW) \
	--signoff $(CHECKS)/stage_margins/report.json $(STAGE_MARGINS_ROUTE)
check-stage-margins-selftest:
	@mkdir -p $(CHECKS)/stage_margins
	python3 tests/cases/stage_margins_changed_figure.py $(SIGNOFF_REPORT) $(CHECKS)/stage_margins/report.json
	$(call expect_failure,tests/cases/stage_margins_changed_figure.py,stage_margins,check-stage-margins-selftest,$(BAD_RUN))

# Hand-off abstract against the routed database
check-handoff-lef: CHECK_RUN = env HANDOFF_LEF=$(HANDOFF_VIEWS)/sched.lef HANDOFF_LEF_DB=$(HANDOFF_DB) \
	$(OPENROAD) -threads $(CHECKS_THREADS) scripts/handoff_lef.tcl
check-handoff-lef:
	$(call run_check,check-handoff-lef,handoff_lef,$(CHECK_RUN))

check-handoff-lef-selftest: BAD_RUN = env HANDOFF_LEF=$(CHECKS)/handoff_lef/swapped.lef HANDOFF_LEF_DB=$(HANDOFF_DB) \
	$(OPENROAD) -threads $(CHECKS_THREADS) scripts/handoff_lef.tcl
check-handoff-lef-selftest:
	@mkdir -p $(CHECKS)/handoff_lef
	tclsh tests/cases/handoff_lef_swapped_pins.tcl $(HANDOFF_VIEWS)/sched.lef $(CHECKS)/handoff_lef/swapped.lef
	$(call expect_failure,tests/cases/handoff_lef_swapped_pins.tcl,handoff_lef,check-handoff-lef-selftest,$(BAD_RUN))

# Hand-off timing models against flat timing of the routed block
# Each port's setup and hold slack through the model must lie within the
# limit, in ps, of the same slack in the routed block with its SPEF.
HANDOFF_TIMING_LIMIT ?= 5
check-handoff-timing: CHECK_RUN = env THREADS=$(CHECKS_THREADS) scripts/handoff_timing.sh \
	$(HANDOFF_VIEWS) $(HANDOFF_DB) $(CHECKS)/handoff_timing $(HANDOFF_TIMING_LIMIT)
check-handoff-timing:
	$(call run_check,check-handoff-timing,handoff_timing,$(CHECK_RUN))

# The self-test times the slow corner alone, on a copy of the views whose
# slow model has lost the arcs of one output
check-handoff-timing-selftest: BAD_RUN = env THREADS=$(CHECKS_THREADS) scripts/handoff_timing.sh \
	$(CHECKS)/handoff_dropped_arcs/views $(HANDOFF_DB) $(CHECKS)/handoff_dropped_arcs $(HANDOFF_TIMING_LIMIT) ss
check-handoff-timing-selftest:
	@rm -rf $(CHECKS)/handoff_dropped_arcs
	@mkdir -p $(CHECKS)/handoff_dropped_arcs/views
	ln -s $(abspath $(HANDOFF_VIEWS)/sched.v $(HANDOFF_VIEWS)/sched.lef $(HANDOFF_VIEWS)/sched_model.sdc $(HANDOFF_VIEWS)/sched_ss.spef) \
	  $(CHECKS)/handoff_dropped_arcs/views/
	tclsh tests/cases/handoff_timing_dropped_arcs.tcl $(HANDOFF_VIEWS)/sched_ss.lib $(CHECKS)/handoff_dropped_arcs/views/sched_ss.lib
	$(call expect_failure,tests/cases/handoff_timing_dropped_arcs.tcl,handoff_timing,check-handoff-timing-selftest,$(BAD_RUN))
