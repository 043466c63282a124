# ============================================================================
# Makefile: synthesis, layout, checks and sign-off of the execution cluster
# ============================================================================

TOP       := nosing_exu
CONFIG    := signoff/$(TOP).toml
FUNC_SDC  := constraints/func.sdc
# The released 850 MHz layouts are frozen, so synthesis and layout keep the
# constraints they were built with (constraints/frozen, whose crossing bound
# is the period); sign-off, the views and the reports read constraints/.
LAYOUT_SDC := constraints/frozen/func.sdc

design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

RTL_FILES   := $(call design,d["files"])
BENCH_TOP   := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
PERIOD_NS   := $(call design,[str(d["clocks"][0]["period_ns"])])

# own simulations add the macro and clock-gate models that sign-off brings itself
SIM_FILES := $(RTL_FILES) rtl/macros/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.sv $(BENCH_FILES)

# ----------------------------------------------------------------------------
# Build folders and hand-over files between stages
# ----------------------------------------------------------------------------
SYNTH_DIR      := build/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
# ECO points kept by synthesis and the floorplan of the 850 MHz revisions
SYNTH_POINTS   := flow/points/synthesis.txt
SYNTH_STAMP    := $(shell scripts/stamp.sh $(SYNTH_DIR)/inputs.stamp $(RTL_FILES) constraints/frozen/*.sdc tools/synth.tcl \
                    $(SYNTH_POINTS))
PLACED_NETLIST ?= build/flow/3_place.v
PLACED_DEF     ?= build/flow/3_place.def
FINAL_DEF      ?= build/flow/6_final.def
FINAL_GDS      ?= build/flow/6_final.gds

.PHONY: all synth early bench test signoff
all: synth

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/metal.mk
include flow/fast.mk
include flow/lp.mk
include flow/lp_proofs.mk
include flow/lp_figures.mk
include flow/views.mk
include flow/sync.mk

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

# RELEASE=1 applies the release bars to every sign-off run, under which an
# open item fails.
SIGNOFF_RELEASE := $(if $(RELEASE),--release)

# Each revision from its sources: its files and proofs, its sign-off run,
# its own checks (floorplan and scan targets of the placed layout, the
# routed layout's M7 reservation, the abstract, a scan shift through every
# chain of the final netlist, the four-state reset run) and its hand-off
# views with their check. The ECO starts from the routed base, and the
# metal-only revision from the routed ECO revision. Every step runs, and
# any failure fails the target.
.PHONY: signoff-base signoff-eco signoff-metal signoff-fast signoff-lp layouts-late signoff-eco-and-layouts
signoff-base: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(CONFIG) $(SIGNOFF_RELEASE); status=$$?; \
	$(MAKE) check-floorplan check-m7 check-abstract || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_BUILD)/6_final.v || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) views check-liberty check-liberty-fails || status=1; \
	exit $$status

signoff-eco: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	$(MAKE) eco-layout eco-equivalence; status=$$?; \
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_RELEASE) --out build/signoff/$(TOP)_eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-views || status=1; \
	exit $$status

# The metal-only revision, the grade and the low-power revision are built
# while the ECO revision is signed off; all three start once the ECO layout
# stands.
layouts-late:
	$(MAKE) metal fast lp

signoff-eco-and-layouts: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	$(MAKE) eco-layout; status=$$?; \
	$(MAKE) -k -j2 signoff-eco layouts-late || status=1; \
	exit $$status

signoff-metal:
	$(MAKE) metal metal-equivalence; status=$$?; \
	signoff run signoff/$(TOP)_metal.toml $(SIGNOFF_RELEASE) --out build/signoff/$(TOP)_metal || status=1; \
	$(MAKE) metal-checks || status=1; \
	$(MAKE) metal-views || status=1; \
	exit $$status

# The grade adds its RTL proofs, the lockstep against the metal-only RTL,
# the drop-in check among its own checks, and the landing sweep across core
# periods with its faulted copy.
signoff-fast:
	$(MAKE) fast fast-rtl-equivalence fast-rtl-equivalence-fails fast-equivalence; status=$$?; \
	signoff run signoff/$(TOP)_fast.toml $(SIGNOFF_RELEASE) --out build/signoff/$(TOP)_fast || status=1; \
	$(MAKE) fast-checks || status=1; \
	$(MAKE) fast-lockstep fast-lockstep-fails || status=1; \
	$(MAKE) fast-landing fast-landing-fault || status=1; \
	$(MAKE) fast-views || status=1; \
	exit $$status

# The low-power revision adds its RTL proofs with the new gates taken as
# transparent, the gate enable faults, the lockstep against the metal-only
# RTL, and the synchronizer table among its own checks.
signoff-lp:
	$(MAKE) lp lp-rtl-equivalence lp-rtl-equivalence-fails lp-equivalence; status=$$?; \
	signoff run signoff/$(TOP)_lp.toml $(SIGNOFF_RELEASE) --out build/signoff/$(TOP)_lp || status=1; \
	$(MAKE) lp-checks || status=1; \
	$(MAKE) lp-gate-faults lp-lockstep lp-lockstep-fails || status=1; \
	$(MAKE) lp-views || status=1; \
	exit $$status

# The crossing report times every crossing path of the five routed
# layouts against their bound once all are built.
# Two sign-off runs at a time at most, since three have run the machine out
# of memory, and two only for the base and the ECO revision, while the later
# layouts build. The grade and the low-power revision side by side ran it out
# of memory too (make-signoff-6: the routing check's tile run was killed), so
# the metal-only revision, the grade and the low-power revision follow one at
# a time.
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	$(MAKE) -k -j2 signoff-base signoff-eco-and-layouts || status=1; \
	$(MAKE) signoff-metal || status=1; \
	$(MAKE) signoff-fast || status=1; \
	$(MAKE) signoff-lp || status=1; \
	$(MAKE) crossing-report crossing-report-fails || status=1; \
	exit $$status

test:
	scripts/check_landing.sh

# no signal wiring of the routed block on the top level's M7 tracks; the
# check must refuse a small layout with a wire on one
.PHONY: check-m7 check-m7-fails
check-m7: $(FINAL_DEF)
	python3 scripts/check_m7_routes.py $(FINAL_DEF)

check-m7-fails:
	@if python3 scripts/check_m7_routes.py tests/cases/m7_routes_bad.def; then \
	  echo "check_m7_routes.py passed a wire on a reserved track"; exit 1; fi

# the abstract leaves the reserved M7 tracks open, obstructs every other M7
# track, keeps its signal pins on the north, south and west edges and has the
# die's size; the check must refuse a small abstract with an obstruction on a
# reserved track, owned tracks left open and a pin on the east edge
TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef

.PHONY: check-abstract check-abstract-fails
check-abstract: $(FLOW_BUILD)/$(TOP).lef $(FLOW_BUILD)/6_final.def
	python3 scripts/check_abstract.py $(FLOW_BUILD)/$(TOP).lef $(FLOW_BUILD)/6_final.def $(TECH_LEF)

check-abstract-fails:
	@output=$$(python3 scripts/check_abstract.py tests/cases/abstract_bad.lef tests/cases/abstract_bad.def \
	  $(TECH_LEF)); status=$$?; echo "$$output"; \
	  if [ $$status -eq 0 ] || ! echo "$$output" | grep -q '^FAIL pin_edges' \
	      || ! echo "$$output" | grep -q '^FAIL m7_reserved' \
	      || ! echo "$$output" | grep -q '^FAIL m7_owned' \
	      || ! echo "$$output" | grep -q '^FAIL pin_inside'; then \
	    echo "check_abstract.py missed the east pin, the pin beyond the edge, the blocked track or the open owned tracks"; exit 1; fi

# value of a variable, for scripts
print-%:
	@echo $($*)
