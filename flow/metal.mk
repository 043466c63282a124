# ============================================================================
# metal.mk: metal-only revision on the routed ECO revision
# ============================================================================
# The patch of eco/ is applied to a copy of the ECO's patched sources, the
# copy is synthesized, the changed logic is found between the ECO revision's
# final netlist and the new one and mapped onto spare cells, and
# flow/metal.tcl binds it to the ECO revision's free spares and routes the
# changed nets. No cell is added, moved or resized.

METAL_PATCH     := eco/nosing_exu_metal.patch
METAL_POINTS    := eco/metal_points.txt
METAL_DIR       := build/metal
METAL_SRC       := $(METAL_DIR)/src
METAL_DESIGN    := $(METAL_DIR)/design.json
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST   := $(METAL_SYNTH_DIR)/$(TOP).v
METAL_FLOW      := $(METAL_DIR)/flow

METAL_SRC_STAMP := $(shell scripts/stamp.sh $(METAL_DIR)/src.stamp $(METAL_PATCH) $(ECO_PATCH) $(ECO_SOURCES))
METAL_RTL_FILES  = $(addprefix $(METAL_SRC)/,$(call design,d["files"]))

.PHONY: metal-src metal-synth metal-patch metal-layout metal-wiring metal-equivalence metal

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The copy starts from the ECO's patched sources, and its design.json names
# its files from the project's root, as the revision's sign-off reads it.
$(METAL_DESIGN): $(METAL_SRC_STAMP) $(ECO_DESIGN)
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	@cp -r $(ECO_SRC)/. $(METAL_SRC)/
	@patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch < $(METAL_PATCH)
	@python3 -c 'import json, sys; d = json.load(open("$(METAL_SRC)/design.json")); \
	  prefix = "$(METAL_SRC)/"; \
	  d["files"] = [prefix + f for f in d["files"]]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  json.dump(d, open("$@", "w"), indent=2)'
	@echo "metal: $(METAL_PATCH) applied to a copy of $(ECO_SRC) in $(METAL_SRC)"

metal-src: $(METAL_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------
METAL_SYNTH_STAMP := $(shell scripts/stamp.sh $(METAL_SYNTH_DIR)/inputs.stamp $(METAL_SRC_STAMP) \
                       constraints/frozen/*.sdc tools/synth.tcl $(SYNTH_POINTS))

$(METAL_NETLIST): $(METAL_DESIGN) $(METAL_SYNTH_STAMP)
	$(call synth_run,$(METAL_SYNTH_DIR),$(METAL_RTL_FILES),$(SYNTH_POINTS))

metal-synth: $(METAL_NETLIST)

# ----------------------------------------------------------------------------
# Patch between the netlists, on spare cells
# ----------------------------------------------------------------------------
$(METAL_DIR)/patch_inputs.stamp: flow-force $(ECO_FLOW)/6_final.odb $(METAL_NETLIST)
	@scripts/stamp.sh $@ $(ECO_FLOW)/6_final.v $(METAL_NETLIST) scripts/eco_patch.py $(METAL_POINTS) > /dev/null

$(METAL_DIR)/patch.tcl: $(METAL_DIR)/patch_inputs.stamp
	@python3 scripts/eco_patch.py $(ECO_FLOW)/6_final.v $(METAL_NETLIST) \
	  $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --lef ,$(ECO_LEFS)) \
	  --points $(METAL_POINTS) --solver "z3 -dimacs" --threads $(THREADS) --spares \
	  --tcl $@.part --report $(METAL_DIR)/patch.txt
	@mv $@.part $@

metal-patch: $(METAL_DIR)/patch.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
METAL_LAYOUT_STAMP := $(shell scripts/stamp.sh $(METAL_DIR)/layout.stamp flow/metal.tcl flow/setup.tcl \
                        flow/clock_report.tcl flow/stage_report.tcl $(LAYOUT_SDC) constraints/frozen/common.sdc)

$(METAL_FLOW)/5_route.odb: $(ECO_FLOW)/6_final.odb $(METAL_DIR)/patch.tcl $(METAL_LAYOUT_STAMP)
	@mkdir -p $(METAL_FLOW)/logs
	@echo "layout: metal"
	@start=$$(date +%s); \
	  FLOW_BUILD=$(METAL_FLOW) FLOW_SDC=$(LAYOUT_SDC) METAL_BASE=$(ECO_FLOW) METAL_PATCH=$(METAL_DIR)/patch.tcl \
	  $(PNR) flow/metal.tcl > $(METAL_FLOW)/logs/5_metal.log 2>&1 || { rm -f $@; tail -40 $(METAL_FLOW)/logs/5_metal.log; exit 1; }; \
	  echo "layout: metal took $$(( $$(date +%s) - start )) s"
	@grep '^metal: ' $(METAL_FLOW)/logs/5_metal.log | grep -v ' free$$' | tail -24

# The changed shapes of each layer, against the ECO revision's final layout:
# the masks that the revision costs. The same cells in the same places and
# the held layers are required.
METAL_HELD := M8 V8 M9

$(METAL_FLOW)/reports/metal_layers.txt: $(ECO_FLOW)/6_final.odb $(METAL_FLOW)/6_final.odb scripts/compare_wiring.py
	python3 scripts/compare_wiring.py $(ECO_FLOW)/6_final.def $(METAL_FLOW)/6_final.def --lef $(TECH_LEF) \
	  --rerouted $(METAL_FLOW)/reports/metal_rerouted.txt $(addprefix --held ,$(METAL_HELD)) --report $@.part
	@mv $@.part $@

metal-wiring: $(METAL_FLOW)/reports/metal_layers.txt

# the rest of the flow runs on the revision's folder, from its routed database
metal-layout: $(METAL_FLOW)/5_route.odb
	@$(MAKE) --no-print-directory FLOW_BUILD=$(METAL_FLOW) FLOW_START=final gds abstract route-images

metal: metal-layout
	@$(MAKE) --no-print-directory metal-wiring

# ----------------------------------------------------------------------------
# Equivalence of the revision's final netlist with the patched RTL
# ----------------------------------------------------------------------------
# The revision's synthesis is proved against the patched RTL, and its final
# netlist against that synthesis register by register. A spare flop that the
# patch took carries the name of its synthesized register in the copy, from
# the binding's list; unused spare flops are left unpaired.
METAL_SPARE_MAP := $(METAL_FLOW)/spare_map.txt

metal-equivalence: $(METAL_NETLIST) $(METAL_FLOW)/6_final.odb
	$(call eq_run,$(METAL_DIR)/equivalence_synth,$(METAL_NETLIST),$(METAL_RTL_FILES),$(METAL_SYNTH_DIR)/stages)
	$(call eq_paired_run,$(METAL_DIR)/equivalence_final,$(METAL_FLOW)/6_final.v,$(METAL_NETLIST),$(METAL_SPARE_MAP))

# ----------------------------------------------------------------------------
# Own checks of the revision
# ----------------------------------------------------------------------------
# The M7 reservation, the abstract, the macros and power grid against the
# ECO revision, the wiring by layer against it, a scan shift through every
# chain and the four-state reset run on the patched RTL. The wiring check
# must refuse a copy with a moved fill cell and a wire on M8.
.PHONY: metal-checks check-wiring-fails
check-wiring-fails: $(METAL_FLOW)/6_final.odb
	@mkdir -p $(METAL_DIR)/bad
	@python3 tests/cases/wiring_bad.py $(METAL_FLOW)/6_final.def $(METAL_DIR)/bad/wiring_bad.def
	@output=$$(python3 scripts/compare_wiring.py $(METAL_FLOW)/6_final.def $(METAL_DIR)/bad/wiring_bad.def \
	    --lef $(TECH_LEF) $(addprefix --held ,$(METAL_HELD))); \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! echo "$$output" | grep -q 'FAIL cell' \
	      || ! echo "$$output" | grep -q '^FAIL held layers changed: M8'; then \
	    echo "$$output"; echo "compare_wiring.py missed the moved fill cell or the wire on M8"; exit 1; fi; \
	  echo "compare_wiring.py refuses the moved fill cell and the wire on M8, as it must"

metal-checks: $(METAL_FLOW)/6_final.odb $(METAL_DESIGN)
	python3 scripts/check_m7_routes.py $(METAL_FLOW)/6_final.def
	python3 scripts/check_abstract.py $(METAL_FLOW)/$(TOP).lef $(METAL_FLOW)/6_final.def $(TECH_LEF)
	python3 scripts/check_frozen.py $(ECO_FLOW)/6_final.def $(METAL_FLOW)/6_final.def
	$(MAKE) --no-print-directory metal-wiring check-wiring-fails
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(METAL_FLOW)/6_final.v
	$(MAKE) --no-print-directory reset-sim RESET_ROOT=$(METAL_SRC)

# the hand-off views of the metal-only revision, from its own folder
.PHONY: metal-views
metal-views: $(METAL_FLOW)/5_route.odb
	@$(MAKE) --no-print-directory FLOW_BUILD=$(METAL_FLOW) FLOW_START=final VIEWS_DIR=build/views/metal \
	  views check-liberty check-liberty-fails

# the landing's checks of the metal-only revision: its lock, design and
# bench on the copy
.PHONY: metal-bench
metal-bench: $(METAL_DESIGN)
	signoff run signoff/$(TOP)_metal.toml --only lock,design,bench --out build/signoff/metal-bench

# ----------------------------------------------------------------------------
# Port and pick paths against the ECO revision
# ----------------------------------------------------------------------------
# The worst setup path at SS from each load-return port and through the
# pick, on the ECO revision and on the metal-only revision.
.PHONY: metal-paths
metal-paths: $(ECO_FLOW)/6_final.odb $(METAL_FLOW)/6_final.odb
	PATHS_DB=$(ECO_FLOW)/6_final.odb PATHS_SPEF=$(ECO_FLOW)/6_final.spef \
	  PATHS_OUT=$(METAL_DIR)/paths_eco.txt $(PNR) flow/eco_paths.tcl > $(METAL_DIR)/paths_eco.log 2>&1
	PATHS_DB=$(METAL_FLOW)/6_final.odb PATHS_SPEF=$(METAL_FLOW)/6_final.spef \
	  PATHS_OUT=$(METAL_DIR)/paths_metal.txt $(PNR) flow/eco_paths.tcl > $(METAL_DIR)/paths_metal.log 2>&1
	@echo "ECO revision:"; cat $(METAL_DIR)/paths_eco.txt; echo "metal-only revision:"; cat $(METAL_DIR)/paths_metal.txt
