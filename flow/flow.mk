# ============================================================================
# flow.mk: layout stages from floorplan to the final GDS
# ============================================================================
# Included by the top Makefile. PNR, the place-and-route command that runs
# a Tcl script and exits, comes from tools/tools.mk. OpenROAD draws the
# pictures and runs the floorplan check, and KLayout merges the GDS.

FLOW_BUILD   ?= build/flow
FLOW_NETLIST ?= build/synth/nosing_exu.v
FLOW_SDC     ?= $(LAYOUT_SDC)
# ECO points whose drivers the floorplan keeps; empty for none
FLOW_POINTS  ?= flow/points/floorplan.txt
# DEF whose signal pins a drop-in grade copies; empty to place them
FLOW_PIN_DEF ?=
# stage settings of a grade; empty for the flow's own
FLOW_SETTINGS ?=
# Layout results repeat exactly only at one thread count, so it is pinned.
FLOW_THREADS := 4
OPENROAD     ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit
KLAYOUT      ?= klayout -zz

export FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_THREADS FLOW_POINTS FLOW_PIN_DEF FLOW_SETTINGS

FLOW_LOGS   := $(FLOW_BUILD)/logs
FLOW_STAMPS := $(FLOW_BUILD)/stamps

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stamp is rewritten only when the content of its inputs changes, so a
# stage redoes on content, not on dates. The stamps are made after the
# netlist, which may be rebuilt in the same call.
FLOW_FLOORPLAN_INPUTS   := $(FLOW_NETLIST) $(FLOW_SDC) flow/setup.tcl $(FLOW_SETTINGS) flow/floorplan.tcl \
                           flow/pins.tcl flow/taps.tcl flow/pdn.tcl $(FLOW_POINTS) \
                           $(if $(FLOW_PIN_DEF),flow/pins_copy.tcl $(FLOW_PIN_DEF))
FLOW_SCAN_INPUTS        := flow/setup.tcl flow/scan_swap.tcl
FLOW_PLACE_INPUTS       := $(FLOW_SDC) flow/setup.tcl $(FLOW_SETTINGS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/sync_pairs.tcl \
                           flow/macro_gates.tcl flow/reports.tcl
FLOW_IMAGE_INPUTS       := flow/image.tcl
FLOW_LATE_INPUTS        := $(FLOW_SDC) $(dir $(FLOW_SDC))common.sdc flow/setup.tcl $(FLOW_SETTINGS) flow/clock_report.tcl \
                           flow/stage_report.tcl
FLOW_CTS_INPUTS         := $(FLOW_LATE_INPUTS) flow/cts.tcl flow/repair.tcl
FLOW_ROUTE_INPUTS       := $(FLOW_LATE_INPUTS) flow/route.tcl flow/repair.tcl
FLOW_FINAL_INPUTS       := $(FLOW_LATE_INPUTS) flow/finish.tcl
FLOW_STREAM_INPUTS      := flow/stream.py
FLOW_ROUTE_IMAGE_INPUTS := flow/route_image.tcl
FLOW_ABSTRACT_INPUTS    := flow/abstract.tcl

.PHONY: flow-force
flow-force:

$(FLOW_STAMPS)/%: flow-force | $(FLOW_NETLIST)
	@scripts/stamp.sh $@ $(FLOW_$(shell echo $* | tr a-z- A-Z_)_INPUTS) > /dev/null

define flow_run
	@mkdir -p $(FLOW_LOGS)
	@echo "layout: $(2)"
	@start=$$(date +%s); \
	  $(PNR) $(1) > $(FLOW_LOGS)/$(2).log 2>&1 || { rm -f $@; tail -40 $(FLOW_LOGS)/$(2).log; exit 1; }; \
	  echo "layout: $(2) took $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(call flow_run,flow/floorplan.tcl,1_floorplan)

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/1_floorplan.odb $(FLOW_STAMPS)/scan
	$(call flow_run,flow/scan_swap.tcl,2_scan)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_scan.odb $(FLOW_STAMPS)/place
	$(call flow_run,flow/place.tcl,3_place)

$(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/3_place.v $(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.odb $(FLOW_STAMPS)/image
	@echo "layout: picture"
	@$(OPENROAD) flow/image.tcl > $(FLOW_LOGS)/3_place_image.log 2>&1 || { rm -f $@; tail -20 $(FLOW_LOGS)/3_place_image.log; exit 1; }

# Clock tree, routing and the final views. Each stage starts from the
# database of the one before, so a change redoes only the stages from the
# one whose inputs changed.
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_STAMPS)/cts
	$(call flow_run,flow/cts.tcl,4_cts)

# With FLOW_START=final the routed database comes from elsewhere (the ECO,
# flow/eco.mk) and the folder's flow starts at the final stage.
ifneq ($(FLOW_START),final)
$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_STAMPS)/route
	$(call flow_run,flow/route.tcl,5_route)
endif

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_route.odb $(FLOW_STAMPS)/final
	$(call flow_run,flow/finish.tcl,6_final)

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb

# Files written beside a stage's database have no recipe of their own, and
# make does not look at their dates again once the stage has run, so the
# steps that read them depend on the database.

# The macros have no layout of their own and stay black boxes in the GDS.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_STAMPS)/stream
	@echo "layout: GDS"
	@$(KLAYOUT) -r flow/stream.py -rd def_file=$(FLOW_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd empty_cells='fakeregfile_64x64' \
	  > $(FLOW_LOGS)/6_final_stream.log 2>&1 || { rm -f $@; tail -20 $(FLOW_LOGS)/6_final_stream.log; exit 1; }

$(FLOW_BUILD)/6_final.png $(FLOW_BUILD)/6_final_congestion.png &: $(FLOW_BUILD)/6_final.odb $(FLOW_STAMPS)/route-image
	@echo "layout: routed pictures"
	@$(OPENROAD) flow/route_image.tcl > $(FLOW_LOGS)/6_final_image.log 2>&1 || \
	  { rm -f $(FLOW_BUILD)/6_final.png $(FLOW_BUILD)/6_final_congestion.png; tail -20 $(FLOW_LOGS)/6_final_image.log; exit 1; }

# Abstract for the top level, with the reserved M7 tracks left open
$(FLOW_BUILD)/nosing_exu.lef: $(FLOW_BUILD)/6_final.odb $(FLOW_STAMPS)/abstract
	$(call flow_run,flow/abstract.tcl,7_abstract)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: floorplan scan place place-image cts route final gds route-images abstract \
        check-floorplan check-floorplan-fails

floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
place: $(FLOW_BUILD)/3_place.odb
place-image: $(FLOW_BUILD)/3_place.png
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
route-images: $(FLOW_BUILD)/6_final.png $(FLOW_BUILD)/6_final_congestion.png
abstract: $(FLOW_BUILD)/nosing_exu.lef

# floorplan and scan targets held on the placed design
check-floorplan: $(FLOW_BUILD)/3_place.def
	$(OPENROAD) scripts/check_floorplan.tcl

# the same check must refuse a copy with a macro turned, a pin moved east and
# a spare island off its grid, and a chain list that ends a chain on a
# synchronizer's first stage
check-floorplan-fails: $(FLOW_BUILD)/3_place.def
	@mkdir -p $(FLOW_BUILD)/bad
	@$(OPENROAD) tests/cases/floorplan_bad.tcl > $(FLOW_BUILD)/bad/make_bad.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/bad/make_bad.log; exit 1; }
	@if FLOW_CHECK_DEF=$(FLOW_BUILD)/bad/3_place_bad.def FLOW_CHECK_CHAINS=$(FLOW_BUILD)/bad/scan_chains_bad.txt \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/bad/check.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	elif ! grep -q '^FAIL pin_inside' $(FLOW_BUILD)/bad/check.log; then \
	  echo "check_floorplan missed the pin beyond the die"; exit 1; \
	elif ! grep -q 'ends on a synchronizer first stage' $(FLOW_BUILD)/bad/check.log; then \
	  echo "check_floorplan missed the chain that ends on a synchronizer's first stage"; exit 1; \
	elif ! grep -q 'off its grid point' $(FLOW_BUILD)/bad/check.log; then \
	  echo "check_floorplan missed the spare island off its grid"; exit 1; \
	else \
	  grep '^FAIL' $(FLOW_BUILD)/bad/check.log; echo "check_floorplan refuses the bad floorplan"; \
	fi
