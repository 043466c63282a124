# ============================================================================
# lp.mk: low-power revision, from its sources to GDS
# ============================================================================
# The revision's sources are the metal-only revision's patched copy with
# the low-power patch, which gates each macro clock pin. It is synthesized
# and laid out afresh in build/lp at 850 MHz, with the base's constraints,
# no ECO points, the base's signal pins and the grade's synchronizer pairs.

LP_PATCH     := eco/nosing_exu_lp.patch
LP_DIR       := build/lp
LP_SRC       := $(LP_DIR)/src
LP_DESIGN    := $(LP_DIR)/design.json
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_NETLIST   := $(LP_SYNTH_DIR)/$(TOP).v
LP_FLOW      := $(LP_DIR)/flow

LP_SRC_STAMP := $(shell scripts/stamp.sh $(LP_DIR)/src.stamp $(LP_PATCH) $(METAL_PATCH) $(ECO_PATCH) $(ECO_SOURCES))
LP_RTL_FILES  = $(addprefix $(LP_SRC)/,$(call design,d["files"]))

# the revision's layout runs the flow's stages in its own folder
LP_FLOW_VARS := FLOW_BUILD=$(LP_FLOW) FLOW_NETLIST=$(LP_NETLIST) FLOW_SDC=$(LAYOUT_SDC) \
                FLOW_POINTS= FLOW_PIN_DEF=$(PLACED_DEF) FLOW_SETTINGS=flow/lp_settings.tcl FLOW_GRADE=lp

.PHONY: lp-src lp-synth lp-place lp lp-views lp-early

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# design.json of the copy names its files from the project's root; the
# period and the constraints stay the base's.
$(LP_DESIGN): $(LP_SRC_STAMP) $(METAL_DESIGN)
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r $(METAL_SRC)/. $(LP_SRC)/
	@patch -d $(LP_SRC) -p1 --quiet --no-backup-if-mismatch < $(LP_PATCH)
	@python3 -c 'import json; d = json.load(open("$(LP_SRC)/design.json")); \
	  prefix = "$(LP_SRC)/"; \
	  d["files"] = [prefix + f for f in d["files"]]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  json.dump(d, open("$@", "w"), indent=2)'
	@echo "lp: $(LP_PATCH) applied to a copy of $(METAL_SRC) in $(LP_SRC)"

lp-src: $(LP_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis, without ECO points
# ----------------------------------------------------------------------------
LP_SYNTH_STAMP := $(shell scripts/stamp.sh $(LP_SYNTH_DIR)/inputs.stamp $(LP_SRC_STAMP) \
                    constraints/frozen/*.sdc tools/synth.tcl)

$(LP_NETLIST): $(LP_DESIGN) $(LP_SYNTH_STAMP)
	$(call synth_run,$(LP_SYNTH_DIR),$(LP_RTL_FILES))

lp-synth: $(LP_NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
lp-place: $(LP_NETLIST) $(PLACED_DEF)
	@$(MAKE) --no-print-directory $(LP_FLOW_VARS) place place-image

lp: $(LP_NETLIST) $(PLACED_DEF)
	@$(MAKE) --no-print-directory $(LP_FLOW_VARS) gds abstract route-images place-image

# the hand-off views, from the base's constraints
lp-views: lp
	@$(MAKE) --no-print-directory $(LP_FLOW_VARS) VIEWS_DIR=build/views/lp \
	  views check-liberty check-liberty-fails

# sign-off's early run on the revision's placement
lp-early: lp-place
	signoff run signoff/$(TOP)_lp.toml --early $(LP_FLOW)/3_place.def --out build/signoff/$(TOP)_lp_early

# ----------------------------------------------------------------------------
# Proofs of the final netlist
# ----------------------------------------------------------------------------
.PHONY: lp-equivalence lp-checks lp-dropin lp-dropin-fails lp-paths

# the final netlist against the revision's RTL
lp-equivalence: $(LP_NETLIST) $(LP_FLOW)/6_final.odb
	$(call eq_run,$(LP_DIR)/equivalence_final,$(LP_FLOW)/6_final.v,$(LP_RTL_FILES),$(LP_SYNTH_DIR)/stages)

# ----------------------------------------------------------------------------
# Own checks of the revision
# ----------------------------------------------------------------------------
# The revision's abstract must stand in for the base's; the check must
# refuse a copy of it with one load-tag pin moved along its edge.
lp-dropin: lp $(FLOW_BUILD)/$(TOP).lef
	python3 scripts/check_dropin.py $(FLOW_BUILD)/$(TOP).lef $(LP_FLOW)/$(TOP).lef

lp-dropin-fails: lp $(FLOW_BUILD)/$(TOP).lef
	@mkdir -p $(LP_DIR)/bad
	@python3 tests/cases/dropin_bad.py $(LP_FLOW)/$(TOP).lef $(LP_DIR)/bad/dropin_bad.lef
	@output=$$(python3 scripts/check_dropin.py $(FLOW_BUILD)/$(TOP).lef $(LP_DIR)/bad/dropin_bad.lef); \
	  status=$$?; echo "$$output"; \
	  if [ $$status -ne 1 ] || ! echo "$$output" | grep -q '^FAIL pin_shapes'; then \
	    echo "check_dropin.py missed the moved load-tag pin"; exit 1; fi

# Floorplan and scan targets with the revision's band top, the M7
# reservation, the abstract, the drop-in against the base, a scan shift
# through every chain, the four-state reset run on the revision's RTL and
# the synchronizer table of its routed layout.
lp-checks: lp $(LP_DESIGN)
	$(MAKE) --no-print-directory $(LP_FLOW_VARS) check-floorplan
	python3 scripts/check_m7_routes.py $(LP_FLOW)/6_final.def
	python3 scripts/check_abstract.py $(LP_FLOW)/$(TOP).lef $(LP_FLOW)/6_final.def $(TECH_LEF)
	$(MAKE) --no-print-directory lp-dropin lp-dropin-fails
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LP_FLOW)/6_final.v SCAN_SIM_DIR=$(LP_DIR)/scan_sim
	$(MAKE) --no-print-directory reset-sim RESET_ROOT=$(LP_SRC)
	@mkdir -p $(SYNC_DIR)
	@$(call sync_run,lp,$(LP_FLOW)/6_final,$(FUNC_SDC))

# ----------------------------------------------------------------------------
# Paths by group
# ----------------------------------------------------------------------------
# The worst setup path of each group, the macro clock enables among them, on
# the placed and the routed layout.
lp-paths: lp
	PATHS_DB=$(LP_FLOW)/3_place.odb PATHS_OUT=$(LP_DIR)/paths_placed.txt \
	  $(PNR) flow/group_paths.tcl > $(LP_DIR)/paths_placed.log 2>&1 || { tail -20 $(LP_DIR)/paths_placed.log; exit 1; }
	PATHS_DB=$(LP_FLOW)/6_final.odb PATHS_SPEF=$(LP_FLOW)/6_final.spef PATHS_OUT=$(LP_DIR)/paths_routed.txt \
	  $(PNR) flow/group_paths.tcl > $(LP_DIR)/paths_routed.log 2>&1 || { tail -20 $(LP_DIR)/paths_routed.log; exit 1; }
	@paste -d'|' $(LP_DIR)/paths_placed.txt $(LP_DIR)/paths_routed.txt | \
	  awk -F'|' '{ printf "%-24s %10s %10s\n", substr($$1,1,24), substr($$1,26,8), substr($$2,26,8) }'
