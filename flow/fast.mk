# ============================================================================
# fast.mk: the 900 MHz grade, from its sources to GDS
# ============================================================================
# The grade's sources are the metal-only revision's patched copy with the
# grade's own patch. It is synthesized and laid out afresh in build/fast,
# with its own constraints, no ECO points, and the base's signal pins.

FAST_PATCH     := eco/nosing_exu_fast.patch
FAST_DIR       := build/fast
FAST_SRC       := $(FAST_DIR)/src
FAST_DESIGN    := $(FAST_DIR)/design.json
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_NETLIST   := $(FAST_SYNTH_DIR)/$(TOP).v
FAST_FLOW      := $(FAST_DIR)/flow
FAST_SDC_DIR   := constraints/fast
FAST_SDC       := $(FAST_SDC_DIR)/func.sdc
FAST_PERIOD_NS := 1.111

FAST_SRC_STAMP := $(shell scripts/stamp.sh $(FAST_DIR)/src.stamp $(FAST_PATCH) $(METAL_PATCH) $(ECO_PATCH) \
                    $(ECO_SOURCES))
FAST_RTL_FILES  = $(addprefix $(FAST_SRC)/,$(call design,d["files"]))

# the grade's layout runs the flow's stages in its own folder
FAST_FLOW_VARS := FLOW_BUILD=$(FAST_FLOW) FLOW_NETLIST=$(FAST_NETLIST) FLOW_SDC=$(FAST_SDC) \
                  FLOW_POINTS= FLOW_PIN_DEF=$(PLACED_DEF) FLOW_SETTINGS=flow/fast_settings.tcl FLOW_GRADE=fast

.PHONY: fast-src fast-synth fast-place fast fast-views fast-equivalence fast-rtl-equivalence fast-checks \
        fast-rtl-equivalence-fails fast-checks fast-bench fast-early

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# design.json of the copy names its files from the project's root and gives
# the grade's period and constraints.
$(FAST_DESIGN): $(FAST_SRC_STAMP) $(METAL_DESIGN)
	@rm -rf $(FAST_SRC)
	@mkdir -p $(FAST_SRC)
	@cp -r $(METAL_SRC)/. $(FAST_SRC)/
	@patch -d $(FAST_SRC) -p1 --quiet --no-backup-if-mismatch < $(FAST_PATCH)
	@python3 -c 'import json; d = json.load(open("$(FAST_SRC)/design.json")); \
	  prefix = "$(FAST_SRC)/"; \
	  d["files"] = [prefix + f for f in d["files"]]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["clocks"][0].update(period_ns=$(FAST_PERIOD_NS), target_ns=$(FAST_PERIOD_NS)); \
	  d["flow"]["sdc"] = ["$(FAST_SDC)"]; \
	  json.dump(d, open("$@", "w"), indent=2)'
	@echo "fast: $(FAST_PATCH) applied to a copy of $(METAL_SRC) in $(FAST_SRC)"

fast-src: $(FAST_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis, without ECO points
# ----------------------------------------------------------------------------
FAST_SYNTH_STAMP := $(shell scripts/stamp.sh $(FAST_SYNTH_DIR)/inputs.stamp $(FAST_SRC_STAMP) \
                      $(FAST_SDC_DIR)/*.sdc tools/synth.tcl)

$(FAST_NETLIST): $(FAST_DESIGN) $(FAST_SYNTH_STAMP)
	$(call synth_run,$(FAST_SYNTH_DIR),$(FAST_RTL_FILES),,$(FAST_SDC))

fast-synth: $(FAST_NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
fast-place: $(FAST_NETLIST) $(PLACED_DEF)
	@$(MAKE) --no-print-directory $(FAST_FLOW_VARS) place place-image

fast: $(FAST_NETLIST) $(PLACED_DEF)
	@$(MAKE) --no-print-directory $(FAST_FLOW_VARS) gds abstract route-images place-image

# the hand-off views, from the grade's own constraints
fast-views: fast
	@$(MAKE) --no-print-directory $(FAST_FLOW_VARS) VIEWS_DIR=build/views/fast VIEWS_SDC_DIR=$(FAST_SDC_DIR) \
	  views check-liberty check-liberty-fails

# sign-off's early run on the grade's placement
fast-early: fast-place
	signoff run signoff/$(TOP)_fast.toml --early $(FAST_FLOW)/3_place.def --out build/signoff/$(TOP)_fast_early

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# The grade's synthesis is proved against the grade's RTL and against the
# metal-only revision's RTL. Equal to both, it shows the two RTL sources
# equal, which must hold while the grade's patch changes no logic. The
# final netlist is proved against the grade's RTL.
METAL_RTL_SOURCES = $(addprefix $(METAL_SRC)/,$(call design,d["files"]))

fast-rtl-equivalence: $(FAST_NETLIST) $(METAL_DESIGN)
	$(call eq_run,$(FAST_DIR)/equivalence_synth,$(FAST_NETLIST),$(FAST_RTL_FILES),$(FAST_SYNTH_DIR)/stages)
	$(call eq_run,$(FAST_DIR)/equivalence_metal_rtl,$(FAST_NETLIST),$(METAL_RTL_SOURCES),$(FAST_SYNTH_DIR)/stages)

# The second proof must refuse a copy of the grade's RTL in which CORE_CTRL's
# read term is inverted.
FAST_BAD_SRC := $(FAST_DIR)/bad/src

fast-rtl-equivalence-fails: $(FAST_NETLIST)
	@rm -rf $(FAST_BAD_SRC)
	@mkdir -p $(FAST_BAD_SRC)
	@cp -r $(FAST_SRC)/rtl $(FAST_BAD_SRC)/
	@python3 tests/cases/fast_rtl_bad.py $(FAST_BAD_SRC)/rtl/exu_ahb_regs.sv
	@if $(MAKE) --no-print-directory fast-rtl-equivalence-bad > $(FAST_DIR)/bad/proof.log 2>&1; then \
	  echo "the proof passed the faulted RTL"; exit 1; \
	elif ! grep -q 'Verdict: NOT-EQUIVALENT' $(FAST_DIR)/bad/proof.log; then \
	  tail -5 $(FAST_DIR)/bad/proof.log; echo "the proof did not reach a verdict on the faulted RTL"; exit 1; \
	else \
	  grep -h 'Verdict' $(FAST_DIR)/bad/proof.log; echo "the proof refuses the faulted RTL, as it must"; \
	fi

.PHONY: fast-rtl-equivalence-bad
fast-rtl-equivalence-bad:
	$(call eq_run,$(FAST_DIR)/equivalence_bad,$(FAST_NETLIST),$(addprefix $(FAST_BAD_SRC)/,$(call design,d["files"])),$(FAST_SYNTH_DIR)/stages)

# the final netlist against the grade's RTL
fast-equivalence: $(FAST_NETLIST) $(FAST_FLOW)/6_final.odb
	$(call eq_run,$(FAST_DIR)/equivalence_final,$(FAST_FLOW)/6_final.v,$(FAST_RTL_FILES),$(FAST_SYNTH_DIR)/stages)

# ----------------------------------------------------------------------------
# Drop-in abstract of the 900 MHz grade
# ----------------------------------------------------------------------------
# The grade's abstract has the released block's size, pins, supply pins,
# M7 obstructions and floorplan obstructions on M1, M8 and M9; the check
# must refuse a copy of it with one load-tag pin moved along its edge.
.PHONY: check-dropin check-dropin-fails
check-dropin: fast $(FLOW_BUILD)/$(TOP).lef
	python3 scripts/check_dropin.py $(FLOW_BUILD)/$(TOP).lef $(FAST_FLOW)/$(TOP).lef

check-dropin-fails: fast $(FLOW_BUILD)/$(TOP).lef
	@mkdir -p $(FAST_DIR)/bad
	@python3 tests/cases/dropin_bad.py $(FAST_FLOW)/$(TOP).lef $(FAST_DIR)/bad/dropin_bad.lef
	@output=$$(python3 scripts/check_dropin.py $(FLOW_BUILD)/$(TOP).lef $(FAST_DIR)/bad/dropin_bad.lef); \
	  status=$$?; echo "$$output"; \
	  if [ $$status -ne 1 ] || ! echo "$$output" | grep -q '^FAIL pin_shapes'; then \
	    echo "check_dropin.py missed the moved load-tag pin"; exit 1; fi

# ----------------------------------------------------------------------------
# Own checks of the grade
# ----------------------------------------------------------------------------
# Floorplan and scan targets with the grade's band top, the M7 reservation,
# the abstract, the drop-in against the base, a scan shift through every
# chain and the four-state reset run on the grade's RTL.
fast-checks: fast $(FAST_DESIGN)
	$(MAKE) --no-print-directory $(FAST_FLOW_VARS) check-floorplan
	python3 scripts/check_m7_routes.py $(FAST_FLOW)/6_final.def
	python3 scripts/check_abstract.py $(FAST_FLOW)/$(TOP).lef $(FAST_FLOW)/6_final.def $(TECH_LEF)
	$(MAKE) --no-print-directory check-dropin check-dropin-fails
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FAST_FLOW)/6_final.v
	$(MAKE) --no-print-directory reset-sim RESET_ROOT=$(FAST_SRC)

# the landing's checks of the grade: its lock, design and bench on the copy
fast-bench: $(FAST_DESIGN)
	signoff run signoff/$(TOP)_fast.toml --only lock,design,bench --out build/signoff/fast-bench

# Bench, mutants and coverage of the grade's RTL with the bench at the
# 850 MHz period. Release 1.3 recorded them so, while the landing sweep of
# the metal-only revision's bench failed at 1.111 ns.
FAST_DESIGN_850 := $(FAST_DIR)/design_850.json

$(FAST_DESIGN_850): $(FAST_DESIGN)
	@python3 -c 'import json; d = json.load(open("$<")); \
	  d["clocks"][0].update(period_ns=1.176, target_ns=1.176); \
	  json.dump(d, open("$@", "w"), indent=2)'

.PHONY: fast-bench-850
fast-bench-850: $(FAST_DESIGN_850)
	signoff run signoff/$(TOP)_fast.toml -D variant=bench850 -D design=design_850.json --only bench,coverage,mutants \
	  --out build/signoff/fast-bench-850

# ----------------------------------------------------------------------------
# Lockstep against the metal-only revision
# ----------------------------------------------------------------------------
# The grade's RTL and the metal-only revision's run side by side under the
# testbench, and every output is compared in every cycle of both clocks.
FAST_LOCKSTEP        := $(FAST_DIR)/lockstep
FAST_LOCKSTEP_FAULTS := hrdata_write early_store

.PHONY: fast-lockstep fast-lockstep-fails
fast-lockstep: $(FAST_DESIGN) $(METAL_DESIGN)
	SIMULATOR="$(LOCKSTEP_SIM)" python3 scripts/lockstep_sim.py --period-ns $(FAST_PERIOD_NS) $(FAST_SRC) $(METAL_SRC) $(FAST_LOCKSTEP)

# Each faulted copy of the grade must stop on a mismatch, not on another
# failure.
fast-lockstep-fails: $(FAST_DESIGN) $(METAL_DESIGN)
	@failed=0; for fault in $(FAST_LOCKSTEP_FAULTS); do \
	  bad=$(FAST_LOCKSTEP)/bad/$$fault; \
	  python3 tests/cases/lockstep_fault.py $$fault $(FAST_SRC) $$bad/src || exit 1; \
	  SIMULATOR="$(LOCKSTEP_SIM)" python3 scripts/lockstep_sim.py --period-ns $(FAST_PERIOD_NS) $$bad/src $(METAL_SRC) $$bad > $$bad/result.txt; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'lockstep mismatch' $$bad/result.txt; then \
	    echo "refused $$fault: $$(grep -m1 'lockstep mismatch' $$bad/result.txt | cut -c1-220)"; \
	  else \
	    cat $$bad/result.txt; echo "the lockstep did not refuse the $$fault copy"; failed=1; \
	  fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Paths by group
# ----------------------------------------------------------------------------
# The worst setup path of each group on the grade's placement and routed
# layout, and on the metal-only revision's routed layout at 1.176 ns.
.PHONY: fast-paths
fast-paths: fast
	FLOW_SDC=$(FAST_SDC) PATHS_DB=$(FAST_FLOW)/3_place.odb PATHS_OUT=$(FAST_DIR)/paths_placed.txt \
	  $(PNR) flow/group_paths.tcl > $(FAST_DIR)/paths_placed.log 2>&1 || { tail -20 $(FAST_DIR)/paths_placed.log; exit 1; }
	FLOW_SDC=$(FAST_SDC) PATHS_DB=$(FAST_FLOW)/6_final.odb PATHS_SPEF=$(FAST_FLOW)/6_final.spef \
	  PATHS_OUT=$(FAST_DIR)/paths_routed.txt \
	  $(PNR) flow/group_paths.tcl > $(FAST_DIR)/paths_routed.log 2>&1 || { tail -20 $(FAST_DIR)/paths_routed.log; exit 1; }
	PATHS_DB=$(METAL_FLOW)/6_final.odb PATHS_SPEF=$(METAL_FLOW)/6_final.spef PATHS_OUT=$(FAST_DIR)/paths_metal.txt \
	  $(PNR) flow/group_paths.tcl > $(FAST_DIR)/paths_metal.log 2>&1 || { tail -20 $(FAST_DIR)/paths_metal.log; exit 1; }
	@paste -d'|' $(FAST_DIR)/paths_placed.txt $(FAST_DIR)/paths_routed.txt $(FAST_DIR)/paths_metal.txt | \
	  awk -F'|' '{ printf "%-24s %10s %10s %10s\n", substr($$1,1,24), substr($$1,26,8), substr($$2,26,8), substr($$3,26,8) }'

# ----------------------------------------------------------------------------
# CORE_CTRL landing sweep across core periods
# ----------------------------------------------------------------------------
# The hazards run alone on the grade's RTL at core periods from 1.0 to
# 1.25 ns, with hclk at 2.5 ns. Each run gives, for both groups, how often
# the sweep's writes reached the fire and the commit cycle with EARLY_DIS
# set and cleared.
FAST_LANDING         := $(FAST_DIR)/landing
FAST_LANDING_PERIODS := 1.000 1.060 1.111 1.176 1.250

# design file of the hazards run alone: $(1) output, $(2) period, $(3) sources
define landing_design
	@mkdir -p $(dir $(1))
	@python3 -c 'import json; d = json.load(open("$(FAST_DESIGN)")); \
	  d["files"] = [f.replace("$(FAST_SRC)/", "$(3)/") for f in d["files"]]; \
	  d["bench"]["files"] = [f.replace("$(FAST_SRC)/", "$(3)/") for f in d["bench"]["files"]]; \
	  d["bench"]["plusargs"] = ["+test=hazards"]; \
	  d["clocks"][0].update(period_ns=$(2), target_ns=$(2)); \
	  json.dump(d, open("$(1)", "w"), indent=2)'
endef

# hazards run of one design file: $(1) name under $(FAST_LANDING)
landing_run = signoff run signoff/$(TOP)_fast.toml -D variant=landing -D design=landing/$(1).json --only bench \
                --out build/signoff/fast-landing-$(1) > $(FAST_LANDING)/$(1).log 2>&1

.PHONY: fast-landing fast-landing-fault
fast-landing: $(FAST_DESIGN)
	@failed=0; for period in $(FAST_LANDING_PERIODS); do \
	  name=period_$$(echo $$period | tr -d .); \
	  $(MAKE) --no-print-directory landing-design NAME=$$name PERIOD=$$period SOURCES=$(FAST_SRC); \
	  if $(call landing_run,$$name); then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  echo "$$period ns $$verdict: $$(grep -h 'CORE_CTRL writes reached' build/signoff/fast-landing-$$name/bench/*.log \
	    | sed 's/^.*group \([01]\): CORE_CTRL writes reached the fire cycle \([0-9]*\) and \([0-9]*\) times and the commit cycle \([0-9]*\) and \([0-9]*\) times.*$$/group \1 fire \2 \3 commit \4 \5;/' | tr '\n' ' ')"; \
	done; exit $$failed

.PHONY: landing-design
landing-design:
	$(call landing_design,$(FAST_LANDING)/$(NAME).json,$(PERIOD),$(SOURCES))

# A faulted copy of the grade's RTL whose group 0 drops the base pick in the
# cycle in which EARLY_DIS clears. Under the metal-only revision's schedule
# at 1.111 ns, which lands no clearing write of group 0 in the commit cycle,
# the hazards run fails only the sweep's own check, as it does on the
# unfaulted RTL, and the fault goes unseen. Under the grade's schedule the
# run must fail on the dropped pick.
fast-landing-fault: $(FAST_DESIGN) $(METAL_DESIGN)
	@python3 tests/cases/landing_fault.py $(FAST_SRC) $(FAST_LANDING)/fault_grade
	@python3 tests/cases/landing_fault.py $(FAST_SRC) $(FAST_LANDING)/fault_metal $(METAL_SRC)
	@$(MAKE) --no-print-directory landing-design NAME=fault_grade PERIOD=$(FAST_PERIOD_NS) \
	  SOURCES=$(FAST_LANDING)/fault_grade
	@$(MAKE) --no-print-directory landing-design NAME=fault_metal PERIOD=$(FAST_PERIOD_NS) \
	  SOURCES=$(FAST_LANDING)/fault_metal
	@$(call landing_run,fault_metal); \
	  failures=$$(grep -h '^BENCH FAIL' build/signoff/fast-landing-fault_metal/bench/*.log \
	    | grep -v '^BENCH FAIL [0-9]* mismatches$$'); \
	  if [ -z "$$failures" ] || echo "$$failures" | grep -qv 'CORE_CTRL writes reached the fire cycle'; then \
	    echo "$$failures" | head -3 | cut -c1-240; \
	    echo "under the metal-only revision's sweep the faulted copy did not fail the sweep's own check alone"; exit 1; \
	  fi; \
	  echo "$$failures" | cut -c1-200; \
	  echo "under the metal-only revision's sweep the faulted copy fails only the sweep's own check"
	@if $(call landing_run,fault_grade); then \
	  echo "the grade's sweep passed the faulted copy"; exit 1; \
	elif ! grep -q '^FAIL  bench' $(FAST_LANDING)/fault_grade.log; then \
	  tail -5 $(FAST_LANDING)/fault_grade.log; echo "the hazards run did not reach a verdict on the faulted copy"; exit 1; \
	else \
	  grep -h 'BENCH FAIL' build/signoff/fast-landing-fault_grade/bench/*.log | head -3 | cut -c1-240; \
	  echo "the grade's sweep refuses the faulted copy, as it must"; \
	fi
