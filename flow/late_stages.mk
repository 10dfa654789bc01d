# Stages after placement
# The Makefile includes this file. LATE_FLOW runs these stages on a copy of
# the placed database in another folder, for example
# make LATE_FLOW=build/flow_late cts with 3_place.odb copied there first, and
# the hand-off views then go to that folder too.

LATE_FLOW ?= $(FLOW)
# The late stages run on their own pinned thread count, so that a change of
# THREADS for the stages before does not rerun them, and the reverse.
LATE_THREADS ?= 14
LATE_STAMPS := $(LATE_FLOW)/stamps
LATE_LOGS := $(LATE_FLOW)/logs
HANDOFF := $(if $(filter $(FLOW),$(LATE_FLOW)),build/handoff,$(LATE_FLOW)/handoff)
# The database that sign-off reads and the hand-off views come from: the
# timing ECO's, written after fill and streaming of the routed database
SIGNOFF_STAGE ?= 7_eco
HANDOFF_SOURCE ?= $(SIGNOFF_STAGE)
LATE_FILES := $(TIMING_FILES) flow/scripts/late_common.tcl \
	flow/scripts/settings_late_digest.tcl

.PHONY: scan_stitch cts grt drt route finish handoff handoff-install eco

# Content stamps of the late stages, as for the stages before
define late_stamp
	@mkdir -p $(LATE_STAMPS) $(LATE_LOGS)
	@{ sha256sum $(2); tclsh flow/scripts/settings_late_digest.tcl $(1); $(3); \
	   echo "THREADS=$(LATE_THREADS) FLOW_CHECKS=$(FLOW_CHECKS) FLOW_OVERRIDE=$(FLOW_OVERRIDE) $(4)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

# Run one late stage in LATE_FLOW, with its log, run time and peak memory
define run_late
	@echo "$(1): running flow/scripts/$(1).tcl in $(LATE_FLOW)"
	@start=$$(date +%s); \
	env FLOW_DIR=$(LATE_FLOW) $(3) /usr/bin/time -f "%M kB" -o $(LATE_LOGS)/$(2).memory \
	  $(OPENROAD) -threads $(LATE_THREADS) flow/scripts/$(1).tcl 2>&1 | tee $(LATE_LOGS)/$(2).log | \
	  { grep --line-buffered -E "^(CHECK|TIMING|CLOCK)" || true; }; \
	status=$${PIPESTATUS[0]}; \
	echo "$$(( $$(date +%s) - start )) s" > $(LATE_LOGS)/$(2).time; \
	echo "$(1): exit $$status after $$(cat $(LATE_LOGS)/$(2).time), peak $$(tail -1 $(LATE_LOGS)/$(2).memory), log $(LATE_LOGS)/$(2).log"; \
	exit $$status
endef

# Scan chains stitched by placement
scan_stitch: $(LATE_FLOW)/3_stitch.odb

$(LATE_STAMPS)/scan_stitch.sha256: $(LATE_FLOW)/3_place.odb FORCE
	$(call late_stamp,scan_stitch,$< flow/scripts/scan_stitch.tcl $(LATE_FILES),$(OPENROAD_VERSION))

$(LATE_FLOW)/3_stitch.odb: $(LATE_STAMPS)/scan_stitch.sha256
	$(call run_late,scan_stitch,3_stitch)

# Clock trees and repair in both corners
cts: $(LATE_FLOW)/4_cts.odb

$(LATE_STAMPS)/cts.sha256: $(LATE_FLOW)/3_stitch.odb FORCE
	$(call late_stamp,cts,$< flow/scripts/cts.tcl $(LATE_FILES),$(OPENROAD_VERSION))

$(LATE_FLOW)/4_cts.odb: $(LATE_STAMPS)/cts.sha256
	$(call run_late,cts,4_cts)

# Global routing, stopped on any overflow
grt: $(LATE_FLOW)/5_1_grt.odb

$(LATE_STAMPS)/grt.sha256: $(LATE_FLOW)/4_cts.odb FORCE
	$(call late_stamp,grt,$< flow/scripts/grt.tcl flow/scripts/reports.tcl $(LATE_FILES),$(OPENROAD_VERSION))

$(LATE_FLOW)/5_1_grt.odb: $(LATE_STAMPS)/grt.sha256
	$(call run_late,grt,5_1_grt)

# Detailed routing on its own pinned thread count
# The router's process takes the environment that the settings give in
# drt(environment) (its allocator, jemalloc), and so does the ECO's route
# session; the ECO's other sessions do not.
DRT_ENVIRONMENT := $(shell printf 'source flow/settings.tcl\nsource flow/settings_late.tcl\nputs $$drt(environment)\n' | tclsh)
drt: $(LATE_FLOW)/5_2_route.odb
route: drt

$(LATE_STAMPS)/drt.sha256: $(LATE_FLOW)/5_1_grt.odb FORCE
	$(call late_stamp,drt,$< flow/scripts/drt.tcl $(LATE_FILES),$(OPENROAD_VERSION))

# The router is started only when the memory it needs is free
$(LATE_FLOW)/5_2_route.odb: $(LATE_STAMPS)/drt.sha256
	@tclsh flow/scripts/drt_memory.tcl
	$(call run_late,drt,5_2_route,$(DRT_ENVIRONMENT))

# Fill, final database, DEF and GDS
finish: $(LATE_FLOW)/6_final.gds

$(LATE_STAMPS)/finish.sha256: $(LATE_FLOW)/5_2_route.odb FORCE
	$(call late_stamp,finish,$< flow/scripts/finish.tcl $(LATE_FILES),$(OPENROAD_VERSION),$$(klayout -v))

$(LATE_FLOW)/6_final.odb: $(LATE_STAMPS)/finish.sha256
	$(call run_late,finish,6_final)

$(LATE_FLOW)/6_final.def $(LATE_FLOW)/6_final.gds $(LATE_FLOW)/6_final.spef: $(LATE_FLOW)/6_final.odb ;

# Hand-off views
# One session writes the netlists, the abstract and the SPEF, one session per
# mode writes its SDC, and one session per corner writes its timing model.
# The GDS is the source database's own stream. The large views are listed
# with their sha256 in the manifest, and handoff-install copies the small
# views and the manifest into views/ for committing.
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/scripts/handoff.tcl flow/scripts/handoff_common.tcl \
	flow/scripts/handoff_sdc.tcl flow/scripts/handoff_liberty.tcl
HANDOFF_LARGE := sched.gds sched.v sched_power.v $(HANDOFF_CORNERS:%=sched_%.spef)
HANDOFF_SMALL := sched.lef $(HANDOFF_CORNERS:%=sched_%.lib) $(HANDOFF_MODES:%=sched_%.sdc)

handoff: $(HANDOFF_SMALL:%=$(HANDOFF)/%) $(HANDOFF)/manifest.sha256

$(LATE_STAMPS)/handoff.sha256: $(LATE_FLOW)/$(HANDOFF_SOURCE).odb $(LATE_FLOW)/$(HANDOFF_SOURCE).gds FORCE
	$(call late_stamp,handoff,$(LATE_FLOW)/$(HANDOFF_SOURCE).odb $(HANDOFF_SCRIPTS) constraints/sched_shift.sdc $(LATE_FILES),$(OPENROAD_VERSION),HANDOFF_SOURCE=$(HANDOFF_SOURCE))

$(HANDOFF)/sched_ss.spef: $(LATE_STAMPS)/handoff.sha256
	@mkdir -p $(HANDOFF)
	$(call run_late,handoff,handoff,HANDOFF_SOURCE=$(HANDOFF_SOURCE))

$(HANDOFF)/sched.v $(HANDOFF)/sched_power.v $(HANDOFF)/sched.lef $(HANDOFF)/sched_tt.spef $(HANDOFF)/sched_ff.spef: $(HANDOFF)/sched_ss.spef ;

$(HANDOFF)/sched_model.sdc: $(HANDOFF)/sched_func.sdc ;

$(HANDOFF)/sched_%.sdc: $(HANDOFF)/sched_ss.spef
	$(call run_late,handoff_sdc,handoff_$*_sdc,HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_MODE=$*)

$(HANDOFF)/sched_%.lib: $(HANDOFF)/sched_model.sdc
	$(call run_late,handoff_liberty,handoff_$*_lib,HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_CORNER=$*)

$(HANDOFF)/sched.gds: $(LATE_STAMPS)/handoff.sha256
	@mkdir -p $(HANDOFF)
	cp $(LATE_FLOW)/$(HANDOFF_SOURCE).gds $@

$(HANDOFF)/manifest.sha256: $(HANDOFF_LARGE:%=$(HANDOFF)/%)
	@{ echo "# sha256 of the large hand-off views, written by make handoff (flow/late_stages.mk) from $(HANDOFF_SOURCE).odb"; \
	   cd $(HANDOFF) && sha256sum $(HANDOFF_LARGE); } > $@.new
	@mv $@.new $@
	@echo "handoff: manifest $@"; grep -v "^#" $@

handoff-install: handoff
	@mkdir -p views
	cp $(HANDOFF_SMALL:%=$(HANDOFF)/%) $(HANDOFF)/manifest.sha256 views/
	@echo "handoff-install: $(words $(HANDOFF_SMALL)) views and the manifest copied from $(HANDOFF) to views/"

# Timing ECO on the routed database
eco: $(LATE_FLOW)/7_eco.odb

$(LATE_STAMPS)/eco.sha256: $(LATE_FLOW)/6_final.odb FORCE
	$(call late_stamp,eco,$< $(LATE_FLOW)/6_final.spef flow/scripts/eco.tcl flow/scripts/eco_common.tcl flow/scripts/eco_timing.tcl flow/scripts/eco_reroute.tcl flow/scripts/eco_route.tcl flow/scripts/eco_detail.tcl flow/scripts/eco_close.tcl flow/scripts/eco_route_swaps.tcl flow/scripts/eco_swap_apply.tcl $(LATE_FILES),$(OPENROAD_VERSION),$$(klayout -v))

# The ECO runs in three sessions. The first repairs and prepares the route
# (7_eco_prepared.odb), the second routes every signal net again in detail
# on the router's allocator, with the router's guard, and writes
# 7_eco.odb, and the third times the route, swaps once more and streams.
# The first and the last run on the C library's allocator, with a guard of
# their own (eco(memory_gib)).
$(LATE_FLOW)/7_eco.odb: $(LATE_STAMPS)/eco.sha256
	@tclsh flow/scripts/drt_memory.tcl eco
	$(call run_late,eco,7_eco)
	@tclsh flow/scripts/drt_memory.tcl
	$(call run_late,eco_detail,7_eco_route,$(DRT_ENVIRONMENT))
	@tclsh flow/scripts/drt_memory.tcl eco
	$(call run_late,eco_close,7_eco_close)

$(LATE_FLOW)/7_eco.def $(LATE_FLOW)/7_eco.gds: $(LATE_FLOW)/7_eco.odb ;
