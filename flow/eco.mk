# ============================================================================
# eco.mk: functional ECO on the routed base
# ============================================================================
# The patch of eco/ is applied to a copy of the sources, the copy is
# synthesized, the changed logic is found between the two netlists, and
# flow/eco.tcl puts it into the routed base database. The base's own files
# stay as they are, so the base database still rebuilds from them.

ECO_PATCH     := eco/nosing_exu_eco.patch
ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_FLOW      := $(ECO_DIR)/flow
ECO_SOURCES   := $(shell git ls-files rtl model tb design.json 2>/dev/null)

ECO_SRC_STAMP := $(shell scripts/stamp.sh $(ECO_DIR)/src.stamp $(ECO_PATCH) $(ECO_SOURCES))
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(call design,d["files"]))

.PHONY: eco-src eco-synth eco-patch eco-layout eco-equivalence eco

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# design.json of the copy names its files from the project's root, as the
# ECO's sign-off configuration reads it there.
$(ECO_DESIGN): $(ECO_SRC_STAMP)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	@patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	@python3 -c 'import json, sys; d = json.load(open("$(ECO_SRC)/design.json")); \
	  prefix = "$(ECO_SRC)/"; \
	  d["files"] = [prefix + f for f in d["files"]]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  json.dump(d, open("$@", "w"), indent=2)'
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_SRC)"

eco-src: $(ECO_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------
ECO_SYNTH_STAMP := $(shell scripts/stamp.sh $(ECO_SYNTH_DIR)/inputs.stamp $(ECO_SRC_STAMP) \
                     constraints/frozen/*.sdc tools/synth.tcl $(SYNTH_POINTS))

$(ECO_NETLIST): $(ECO_DESIGN) $(ECO_SYNTH_STAMP)
	$(call synth_run,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),$(SYNTH_POINTS))

eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Patch between the netlists
# ----------------------------------------------------------------------------
ECO_LIBS = $(filter-out %fakeregfile_64x64.lib,$(SLOW_LIBS))
ECO_LEFS = $(filter-out %asap7_tech_1x_201209.lef,$(SYNTH_LEFS))

# The proofs take a quarter of an hour, so the patch is made again only when
# the content of its inputs changes: a synthesis of a changed testbench
# rewrites the same netlist.
$(ECO_DIR)/patch_inputs.stamp: flow-force $(FLOW_BUILD)/6_final.odb $(ECO_NETLIST)
	@scripts/stamp.sh $@ $(FLOW_BUILD)/6_final.v $(ECO_NETLIST) scripts/eco_patch.py eco/points.txt > /dev/null

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch_inputs.stamp
	@python3 scripts/eco_patch.py $(FLOW_BUILD)/6_final.v $(ECO_NETLIST) \
	  $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --lef ,$(ECO_LEFS)) \
	  --points eco/points.txt --solver "z3 -dimacs" --threads 8 --tcl $@.part --report $(ECO_DIR)/patch.txt
	@mv $@.part $@

eco-patch: $(ECO_DIR)/patch.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
ECO_LAYOUT_STAMP := $(shell scripts/stamp.sh $(ECO_DIR)/layout.stamp flow/eco.tcl flow/setup.tcl \
                      flow/clock_report.tcl flow/stage_report.tcl $(LAYOUT_SDC) constraints/frozen/common.sdc)

ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO_FLOW)))
$(ECO_FLOW)/5_route.odb: $(FLOW_BUILD)/6_final.odb $(ECO_DIR)/patch.tcl $(ECO_LAYOUT_STAMP)
	@mkdir -p $(ECO_FLOW)/logs
	@echo "layout: eco"
	@start=$$(date +%s); \
	  FLOW_BUILD=$(ECO_FLOW) FLOW_SDC=$(LAYOUT_SDC) ECO_BASE=$(FLOW_BUILD) ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  $(PNR) flow/eco.tcl > $(ECO_FLOW)/logs/5_eco.log 2>&1 || { rm -f $@; tail -40 $(ECO_FLOW)/logs/5_eco.log; exit 1; }; \
	  echo "layout: eco took $$(( $$(date +%s) - start )) s"
	@grep '^eco: ' $(ECO_FLOW)/logs/5_eco.log | tail -12
endif

# the rest of the flow runs on the ECO's folder, from its routed database
eco-layout: $(ECO_FLOW)/5_route.odb
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) FLOW_START=final gds abstract route-images

# ----------------------------------------------------------------------------
# Equivalence of the ECO's final netlist with the patched RTL
# ----------------------------------------------------------------------------
# The ECO's synthesis is proved against the patched RTL, and the ECO's final
# netlist against that synthesis register by register, since most of its
# gates come from the base's synthesis, which the ECO's stages do not name.
eco-equivalence: $(ECO_NETLIST) $(ECO_FLOW)/6_final.odb
	$(call eq_run,$(ECO_DIR)/equivalence_synth,$(ECO_NETLIST),$(ECO_RTL_FILES),$(ECO_SYNTH_DIR)/stages)
	$(call eq_paired_run,$(ECO_DIR)/equivalence_final,$(ECO_FLOW)/6_final.v,$(ECO_NETLIST))

# ----------------------------------------------------------------------------
# Own checks of the ECO revision
# ----------------------------------------------------------------------------
# The M7 reservation, the abstract, the frozen macros and power grid that
# sign-off's frozen check does not name, a scan shift through every chain
# and the four-state reset run on the patched RTL.
.PHONY: eco-checks check-frozen check-frozen-fails eco-bench
check-frozen: $(FLOW_BUILD)/6_final.def $(ECO_FLOW)/6_final.odb
	python3 scripts/check_frozen.py $(FLOW_BUILD)/6_final.def $(ECO_FLOW)/6_final.def

check-frozen-fails: $(ECO_FLOW)/6_final.odb
	@mkdir -p $(ECO_DIR)/bad
	@python3 tests/cases/frozen_bad.py $(ECO_FLOW)/6_final.def $(ECO_DIR)/bad/frozen_bad.def
	@output=$$(python3 scripts/check_frozen.py $(FLOW_BUILD)/6_final.def $(ECO_DIR)/bad/frozen_bad.def); \
	  status=$$?; echo "$$output"; \
	  if [ $$status -eq 0 ] || ! echo "$$output" | grep -q '^FAIL macros' \
	      || ! echo "$$output" | grep -q '^FAIL grid_m1_m7'; then \
	    echo "check_frozen.py missed the moved macro or the missing stripe"; exit 1; fi

eco-checks: $(ECO_FLOW)/6_final.odb $(ECO_DESIGN)
	python3 scripts/check_m7_routes.py $(ECO_FLOW)/6_final.def
	python3 scripts/check_abstract.py $(ECO_FLOW)/$(TOP).lef $(ECO_FLOW)/6_final.def $(TECH_LEF)
	$(MAKE) --no-print-directory check-frozen check-frozen-fails
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_FLOW)/6_final.v
	$(MAKE) --no-print-directory reset-sim RESET_ROOT=$(ECO_SRC)

# the landing's checks of the ECO: its lock, design and bench on the copy
eco-bench: $(ECO_DESIGN)
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench

# the hand-off views of the ECO revision, from its own folder
.PHONY: eco-views
eco-views: $(ECO_FLOW)/5_route.odb
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) FLOW_START=final VIEWS_DIR=build/views/eco \
	  views check-liberty check-liberty-fails

eco: eco-layout

# ----------------------------------------------------------------------------
# Port and pick paths of both revisions
# ----------------------------------------------------------------------------
# The worst setup path at SS from each load-return port and through the
# pick's candidate and issue, on the routed base and on the ECO revision.
.PHONY: eco-paths
eco-paths: $(FLOW_BUILD)/6_final.odb $(ECO_FLOW)/6_final.odb
	PATHS_DB=$(FLOW_BUILD)/6_final.odb PATHS_SPEF=$(FLOW_BUILD)/6_final.spef \
	  PATHS_OUT=$(ECO_DIR)/paths_base.txt $(PNR) flow/eco_paths.tcl > $(ECO_DIR)/paths_base.log 2>&1
	PATHS_DB=$(ECO_FLOW)/6_final.odb PATHS_SPEF=$(ECO_FLOW)/6_final.spef \
	  PATHS_OUT=$(ECO_DIR)/paths_eco.txt $(PNR) flow/eco_paths.tcl > $(ECO_DIR)/paths_eco.log 2>&1
	@echo "base:"; cat $(ECO_DIR)/paths_base.txt; echo "ECO revision:"; cat $(ECO_DIR)/paths_eco.txt
