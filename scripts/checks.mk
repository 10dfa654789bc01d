# Own checks of the targets that sign-off does not measure

FLOW ?= build/flow
OPENROAD ?= openroad -no_init -no_splash -exit
CHECKS := build/checks

# Inputs of the checks
SCAN_DB ?= $(FLOW)/6_final.odb
SCAN_CHAINS ?= $(FLOW)/reports/scan_chains.txt
VT_SHARE_DB ?= $(FLOW)/6_final.odb
CLOCK_DB ?= $(FLOW)/4_cts.odb
RC_DB ?= $(FLOW)/6_final.odb
SIGNOFF_REPORT ?= build/signoff/sched/report.json

.PHONY: check-scripts check-scripts-selftest \
	check-four-state check-four-state-selftest check-scan-shift check-scan-shift-selftest \
	check-vt-share check-vt-share-selftest check-clock-report check-clock-report-selftest \
	check-rc-correlation check-rc-correlation-selftest check-stage-margins check-stage-margins-selftest

check-scripts: check-four-state check-scan-shift check-vt-share check-clock-report \
	check-rc-correlation check-stage-margins

check-scripts-selftest: check-four-state-selftest check-scan-shift-selftest check-vt-share-selftest \
	check-clock-report-selftest check-rc-correlation-selftest check-stage-margins-selftest

# Run a check on a bad input, given the case file, the target and the command
# The self-test passes only when the check fails on the item that the case
# names in its Expect line.
define expect_failure
	@mkdir -p $(CHECKS)
	@expect=$$(sed -n 's/^# Expect: //p' $(1)); \
	[ -n "$$expect" ] || { echo "$(2): $(1) names no expected failure"; exit 1; }; \
	echo "$(2): $(1) must fail on $$expect"; \
	if $(3) > $(CHECKS)/$(2).log 2>&1; then \
	  echo "$(2): the check passed a bad input, log $(CHECKS)/$(2).log"; exit 1; fi; \
	grep "^FAIL" $(CHECKS)/$(2).log; \
	grep -q "^FAIL $$expect" $(CHECKS)/$(2).log || { echo "$(2): no FAIL $$expect, log $(CHECKS)/$(2).log"; exit 1; }; \
	echo "$(2): failed as expected"
endef

# Reset simulation of the RTL
check-four-state:
	scripts/four_state_reset.sh rtl $(CHECKS)/four_state

check-four-state-selftest: BAD_RUN = scripts/four_state_reset.sh $(CHECKS)/four_state_lost_reset/rtl $(CHECKS)/four_state_lost_reset
check-four-state-selftest:
	@rm -rf $(CHECKS)/four_state_lost_reset
	@mkdir -p $(CHECKS)/four_state_lost_reset/rtl
	@cp rtl/*.v $(CHECKS)/four_state_lost_reset/rtl/
	tests/cases/four_state_lost_reset.sh $(CHECKS)/four_state_lost_reset/rtl
	$(call expect_failure,tests/cases/four_state_lost_reset.sh,check-four-state-selftest,$(BAD_RUN))

# Scan shift through every chain
check-scan-shift: $(SCAN_DB)
	scripts/scan_shift.sh $(SCAN_DB) $(SCAN_CHAINS) $(CHECKS)/scan

check-scan-shift-selftest: BAD_RUN = scripts/scan_shift.sh $(CHECKS)/scan_moved_si/moved_si.v $(SCAN_CHAINS) $(CHECKS)/scan_moved_si
check-scan-shift-selftest: $(SCAN_DB)
	@rm -rf $(CHECKS)/scan_moved_si
	@mkdir -p $(CHECKS)/scan_moved_si
	echo "read_db $(SCAN_DB); write_verilog $(CHECKS)/scan_moved_si/stitched.v" > $(CHECKS)/scan_moved_si/write.tcl
	$(OPENROAD) $(CHECKS)/scan_moved_si/write.tcl > $(CHECKS)/scan_moved_si/write.log 2>&1
	python3 tests/cases/scan_shift_moved_si.py $(CHECKS)/scan_moved_si/stitched.v $(CHECKS)/scan_moved_si/moved_si.v
	$(call expect_failure,tests/cases/scan_shift_moved_si.py,check-scan-shift-selftest,$(BAD_RUN))

# SLVT share
check-vt-share: $(VT_SHARE_DB)
	VT_SHARE_DB=$(VT_SHARE_DB) $(OPENROAD) scripts/vt_share.tcl

check-vt-share-selftest: BAD_RUN = env VT_SHARE_DB=$(CHECKS)/vt_share/slvt_heavy.odb $(OPENROAD) scripts/vt_share.tcl
check-vt-share-selftest: $(VT_SHARE_DB)
	@mkdir -p $(CHECKS)/vt_share
	VT_SHARE_SOURCE_DB=$(VT_SHARE_DB) VT_SHARE_BAD_DB=$(CHECKS)/vt_share/slvt_heavy.odb \
	  $(OPENROAD) tests/cases/vt_share_swap_slvt.tcl > $(CHECKS)/vt_share/swap.log 2>&1
	$(call expect_failure,tests/cases/vt_share_swap_slvt.tcl,check-vt-share-selftest,$(BAD_RUN))

# Clock insertion, skew and utilization after the tree
check-clock-report: $(CLOCK_DB)
	CLOCK_REPORT_DB=$(CLOCK_DB) $(OPENROAD) scripts/clock_report.tcl

check-clock-report-selftest: BAD_RUN = env CLOCK_REPORT_DB=$(CLOCK_DB) \
	CLOCK_REPORT_LIMITS=tests/cases/clock_report_tight_limits.tcl $(OPENROAD) scripts/clock_report.tcl
check-clock-report-selftest: $(CLOCK_DB)
	$(call expect_failure,tests/cases/clock_report_tight_limits.tcl,check-clock-report-selftest,$(BAD_RUN))

# Wire capacitance of the global route against extraction, and the fitted table
check-rc-correlation: $(RC_DB)
	RC_CORRELATION_DB=$(RC_DB) RC_CORRELATION_OUT=$(CHECKS)/rc_correlation $(OPENROAD) scripts/rc_correlation.tcl

check-rc-correlation-selftest: BAD_RUN = env RC_CORRELATION_DB=$(RC_DB) \
	RC_CORRELATION_TABLE=$(CHECKS)/rc_scaled/layer_rc_table.tcl RC_CORRELATION_OUT=$(CHECKS)/rc_scaled \
	$(OPENROAD) scripts/rc_correlation.tcl
check-rc-correlation-selftest: $(RC_DB)
	@mkdir -p $(CHECKS)/rc_scaled
	tclsh tests/cases/rc_correlation_scaled_table.tcl flow/tech/layer_rc_table.tcl $(CHECKS)/rc_scaled/layer_rc_table.tcl
	$(call expect_failure,tests/cases/rc_correlation_scaled_table.tcl,check-rc-correlation-selftest,$(BAD_RUN))

# Stage slack against sign-off
check-stage-margins:
	scripts/stage_margins.py --flow-dir $(FLOW) --signoff $(SIGNOFF_REPORT)

check-stage-margins-selftest: BAD_RUN = scripts/stage_margins.py --flow-dir $(FLOW) --signoff $(CHECKS)/stage_margins/report.json
check-stage-margins-selftest:
	@mkdir -p $(CHECKS)/stage_margins
	python3 tests/cases/stage_margins_changed_figure.py $(SIGNOFF_REPORT) $(CHECKS)/stage_margins/report.json
	$(call expect_failure,tests/cases/stage_margins_changed_figure.py,check-stage-margins-selftest,$(BAD_RUN))
