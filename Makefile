# Build of sched

THREADS ?= 14
export THREADS
export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM = offscreen

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys

RTL := $(sort $(wildcard rtl/*.v))
TIMING_FILES := flow/scripts/timing_setup.tcl flow/scripts/common.tcl \
	$(sort $(wildcard flow/tech/*.tcl)) flow/cells/dont_use_layout.txt \
	constraints/sched_func.sdc /opt/signoff/sdc.tcl

.PHONY: signoff all cell-lists synth floorplan scan pdn global_place place unit-picture ci-flow check-floorplan \
	check-floorplan-selftest check-tracks-selftest check-slew-parse-selftest check-eco-layout-selftest signoff-early signoff-ci ci bench clean-flow FORCE

all: place

# Content stamps
# A stage's stamp holds the sha256 of each input file, the settings that the
# stage reads, the tool version and the thread count. It is rewritten only
# when that content changes, so make reruns a stage on new content and never
# on new file dates alone.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(2); tclsh flow/scripts/settings_digest.tcl $(1); $(3); \
	   echo "THREADS=$(THREADS) FLOW_CHECKS=$(FLOW_CHECKS) FLOW_OVERRIDE=$(FLOW_OVERRIDE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

# Run one OpenROAD stage with its log and run time
define run_openroad
	@echo "$(1): running flow/scripts/$(1).tcl"
	@start=$$(date +%s); \
	$(OPENROAD) -threads $(THREADS) flow/scripts/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log | { grep --line-buffered "^CHECK" || true; }; \
	status=$${PIPESTATUS[0]}; \
	echo "$$(( $$(date +%s) - start )) s" > $(LOGS)/$(2).time; \
	echo "$(1): exit $$status after $$(cat $(LOGS)/$(2).time), log $(LOGS)/$(2).log"; \
	exit $$status
endef

OPENROAD_VERSION := openroad -version 2>&1 | tail -1

# Cell lists from the installed kit, in the flavours of the flow settings
cell-lists:
	python3 flow/cells/make_cell_lists.py $$(echo 'source flow/settings.tcl; puts $$vt_flavours' | tclsh)

# Synthesis
synth: $(FLOW)/synth/sched.v

$(STAMPS)/synth.sha256: FORCE
	$(call stamp,synth,$(RTL) flow/scripts/synth.tcl flow/cells/dont_use_synthesis.txt,$(YOSYS) -V)

$(FLOW)/synth/sched.v: $(STAMPS)/synth.sha256
	@echo "synth: running flow/scripts/synth.tcl"
	@start=$$(date +%s); \
	$(YOSYS) -c flow/scripts/synth.tcl > $(LOGS)/0_synth.log 2>&1; \
	status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(LOGS)/0_synth.time; \
	echo "synth: exit $$status after $$(cat $(LOGS)/0_synth.time), log $(LOGS)/0_synth.log"; \
	exit $$status

# Floorplan, RAMs, pins and taps
floorplan: $(FLOW)/1_floorplan.odb

$(STAMPS)/floorplan.sha256: $(FLOW)/synth/sched.v FORCE
	$(call stamp,floorplan,$< flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/units.tcl flow/scripts/pins.tcl $(TIMING_FILES),$(OPENROAD_VERSION))

$(FLOW)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_openroad,floorplan,1_floorplan)

# Scan flop swap
scan: $(FLOW)/1_scan.odb

$(STAMPS)/scan.sha256: $(FLOW)/1_floorplan.odb FORCE
	$(call stamp,scan,$< flow/scripts/scan_swap.tcl $(TIMING_FILES),$(OPENROAD_VERSION))

$(FLOW)/1_scan.odb: $(STAMPS)/scan.sha256
	$(call run_openroad,scan_swap,1_scan)

# Power grid
pdn: $(FLOW)/2_pdn.odb

$(STAMPS)/pdn.sha256: $(FLOW)/1_scan.odb FORCE
	$(call stamp,pdn,$< flow/scripts/pdn.tcl $(TIMING_FILES),$(OPENROAD_VERSION))

$(FLOW)/2_pdn.odb: $(STAMPS)/pdn.sha256
	$(call run_openroad,pdn,2_pdn)

# Global placement
global_place: $(FLOW)/3_gpl.odb

$(STAMPS)/global_place.sha256: $(FLOW)/2_pdn.odb FORCE
	$(call stamp,global_place,$< flow/scripts/global_place.tcl flow/scripts/reports.tcl flow/scripts/units.tcl $(TIMING_FILES),$(OPENROAD_VERSION))

$(FLOW)/3_gpl.odb: $(STAMPS)/global_place.sha256
	$(call run_openroad,global_place,3_gpl)

# Port buffers, repair, detailed placement and the placed report
place: $(FLOW)/3_place.odb $(FLOW)/images/3_place.png

$(STAMPS)/place.sha256: $(FLOW)/3_gpl.odb FORCE
	$(call stamp,place,$< flow/scripts/place.tcl flow/scripts/reports.tcl $(TIMING_FILES),$(OPENROAD_VERSION))

$(FLOW)/3_place.odb: $(STAMPS)/place.sha256
	$(call run_openroad,place,3_place)

# Picture of the placed cells by unit
$(STAMPS)/picture.sha256: $(FLOW)/3_place.odb FORCE
	$(call stamp,picture,$< flow/scripts/picture.tcl flow/scripts/units.tcl,$(OPENROAD_VERSION))

$(FLOW)/images/3_place.png: $(STAMPS)/picture.sha256
	$(call run_openroad,picture,3_picture)

# Picture of a placed database by unit, for the README and runs/
UNIT_DB ?= $(FLOW)/3_gpl.odb
UNIT_PNG ?= runs/layout_units.png

unit-picture:
	@UNIT_DB=$(UNIT_DB) UNIT_BOXES=$(FLOW)/images/unit_boxes.txt $(OPENROAD) scripts/unit_boxes.tcl 2>&1 | grep -E "^(unit_boxes|Error|\[ERROR)"
	$${PYTHON_EXE:-python3} scripts/unit_picture.py $(FLOW)/images/unit_boxes.txt $(UNIT_PNG)

# Continuous integration through global placement
# Each stage stops on its own failed checks; the reports are read once more
# here so that a check that printed FAIL can never pass unnoticed.
ci-flow: $(FLOW)/3_gpl.odb
	@if [ "$(FLOW_CHECKS)" = "warn" ]; then echo "ci-flow: FLOW_CHECKS=warn is not allowed here"; exit 1; fi
	@reports="$(FLOW)/reports/1_floorplan.rpt $(FLOW)/reports/1_scan.rpt $(FLOW)/reports/2_pdn.rpt $(FLOW)/reports/3_gpl.rpt"; \
	for report in $$reports; do [ -f $$report ] || { echo "ci-flow: missing $$report"; exit 1; }; done; \
	if grep -H "^  FAIL" $$reports; then echo "ci-flow: FAIL"; exit 1; fi; \
	grep -h "^  PASS" $$reports; \
	echo "ci-flow: $$(grep -h '^  PASS' $$reports | wc -l) passed, 0 failed"

# Floorplan and scan targets on the placed design
# CI holds the globally placed database to them; the full flow holds the
# detailed placement.
CHECK_STAGE ?= $(FLOW)/3_place.odb

check-floorplan: $(CHECK_STAGE)
	@echo "check-floorplan: scripts/check_floorplan.tcl on $<"
	@CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E "^(PASS|FAIL|NOTE|check_floorplan)"

# The check must fail on a known bad input
check-floorplan-selftest: $(CHECK_STAGE)
	@for case in tests/cases/floorplan_*.tcl; do \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); \
	  echo "check-floorplan-selftest: $$case should fail on: $$expect"; \
	  if CHECK_DB=$< FLOW_OVERRIDE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/selftest.log 2>&1; then \
	    echo "check-floorplan-selftest: $$case passed the check"; exit 1; fi; \
	  grep -q "^FAIL $$expect" $(LOGS)/selftest.log || { echo "check-floorplan-selftest: no FAIL $$expect"; exit 1; }; \
	  echo "check-floorplan-selftest: $$case failed as expected"; \
	done

# The track set-up must refuse a layer in the wrong direction
# The slew list of the global route and ECO stages refuses a line it does not
# understand (scripts/slew_violators_selftest.tcl)
check-slew-parse-selftest:
	tclsh scripts/slew_violators_selftest.tcl

# The ECO's check "layout kept" must count a cell of another size, a moved
# cell and a changed net, and let a flavour swap pass
# (scripts/eco_layout_selftest.tcl)
check-eco-layout-selftest: $(CHECK_STAGE)
	@mkdir -p $(LOGS)
	@CHECK_DB=$< $(OPENROAD) -threads 1 scripts/eco_layout_selftest.tcl 2>&1 | tee $(LOGS)/eco_layout_selftest.log | grep -E "^(PASS|FAIL|eco_layout_selftest)"; \
	grep -q "^eco_layout_selftest: PASS$$" $(LOGS)/eco_layout_selftest.log

check-tracks-selftest:
	@mkdir -p $(LOGS)
	@case=tests/cases/tracks_m6_vertical.tcl; \
	expect=$$(sed -n 's/^# Expect: //p' $$case); \
	echo "check-tracks-selftest: $$case should fail on: $$expect"; \
	if $(OPENROAD) -threads 1 $$case > $(LOGS)/tracks_selftest.log 2>&1; then \
	  echo "check-tracks-selftest: $$case passed the check"; exit 1; fi; \
	grep -q "$$expect" $(LOGS)/tracks_selftest.log || { echo "check-tracks-selftest: no $$expect"; exit 1; }; \
	echo "check-tracks-selftest: $$case failed as expected"

# Testbench runs on the RTL
bench:
	scripts/run_bench.sh

# Sign-off on the placed design and on the front end
signoff-early: $(CHECK_STAGE)
	signoff run signoff/sched.toml --early $< --out build/signoff_early

signoff-ci:
	signoff run signoff/sched.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci

# The test command of continuous integration
ci:
	$(MAKE) check-cell-lists check-cell-lists-selftest check-tracks-selftest check-slew-parse-selftest \
	  check-reset-reach check-reset-reach-selftest check-four-state check-four-state-selftest \
	  check-rtl-undriven check-rtl-undriven-selftest
	$(MAKE) signoff-ci
	$(MAKE) ci-flow
	$(MAKE) check-beat-depth check-beat-depth-selftest check-reset-reach-netlist
	$(MAKE) CHECK_STAGE=$(FLOW)/3_gpl.odb signoff-early check-floorplan check-floorplan-selftest check-eco-layout-selftest

include flow/late_stages.mk
include scripts/checks.mk

# Every stage to GDS, the whole sign-off run and the project's own checks
signoff: signoff-full

clean-flow:
	rm -rf $(FLOW)/*.odb $(STAMPS)

FORCE:
