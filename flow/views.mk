# ============================================================================
# views.mk: hand-off views of one routed revision
# ============================================================================
# Included by the top Makefile after flow.mk. FLOW_BUILD names the revision's
# layout folder and VIEWS_DIR the folder of its views, for example
# FLOW_BUILD=build/eco/flow VIEWS_DIR=build/views/eco.

VIEWS_DIR     ?= build/views/base
VIEWS_SDC_DIR ?= constraints
VIEWS_CORNERS := ss tt ff
VIEWS_MODES   := func shift

export VIEWS_DIR VIEWS_SDC_DIR FLOW_HOME

VIEWS_LOGS   := $(VIEWS_DIR)/logs
VIEWS_SPEF   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_LIB    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SDC    := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_PORTS  := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/reports/ports_$(corner).txt)
VIEWS_FILES  := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
                $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB)

# $(1) script, $(2) log name, $(3) variables of the run
define views_run
	@mkdir -p $(VIEWS_LOGS)
	@start=$$(date +%s); \
	  $(3) $(PNR) $(1) > $(VIEWS_LOGS)/$(2).log 2>&1 || { rm -f $@; tail -40 $(VIEWS_LOGS)/$(2).log; exit 1; }; \
	  echo "views: $(2) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: views check-liberty check-liberty-fails
views: $(VIEWS_FILES)

# ----------------------------------------------------------------------------
# Layout, abstract and netlist, as the flow wrote them
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/$(TOP).gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef: $(FLOW_BUILD)/$(TOP).lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/6_final.v $@

# ----------------------------------------------------------------------------
# Parasitics, constraints and timing models
# ----------------------------------------------------------------------------
$(VIEWS_SPEF) &: $(FLOW_BUILD)/6_final.odb flow/views_setup.tcl flow/views_extract.tcl
	$(call views_run,flow/views_extract.tcl,extract)

# The hand-off file is read back and written out by the tool, and must then
# equal the project constraints as the tool wrote them, but for the driving
# cell of the clock ports, which the hand-off file leaves out.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_SPEF) $(VIEWS_SDC_DIR)/%.sdc $(VIEWS_SDC_DIR)/common.sdc \
                           $(VIEWS_SDC_DIR)/handoff/%.sdc.in flow/views_setup.tcl flow/views_sdc.tcl \
                           flow/views_sdc_check.tcl flow/clock_report.tcl
	$(call views_run,flow/views_sdc.tcl,sdc_$*,VIEWS_MODE=$*)
	$(call views_run,flow/views_sdc_check.tcl,sdc_check_$*,VIEWS_MODE=$*)
	@grep -v -E '^set_driving_cell .*\[get_ports \{(core_clk|hclk)\}\]$$' $(VIEWS_DIR)/sdc/$*_project.sdc \
	  | diff - $(VIEWS_DIR)/sdc/$*_handoff.sdc > $(VIEWS_DIR)/sdc/$*.diff || \
	  { rm -f $@; head -20 $(VIEWS_DIR)/sdc/$*.diff; \
	    echo "views: the $* hand-off constraints differ from $(VIEWS_SDC_DIR)/$*.sdc"; exit 1; }

# one session a corner, with only that corner loaded
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/reports/ports_%.txt: $(VIEWS_DIR)/$(TOP)_%.spef \
                                                            $(VIEWS_DIR)/$(TOP)_func.sdc \
                                                            flow/views_setup.tcl flow/views_model.tcl
	$(call views_run,flow/views_model.tcl,model_$*,VIEWS_CORNER=$*)
	@grep -h 'model took' $(VIEWS_LOGS)/model_$*.log

# ----------------------------------------------------------------------------
# Check of the timing models
# ----------------------------------------------------------------------------
# Pins and directions against the abstract and the netlist, and port arcs
# against the block's own timing at the same corner, with OCV
VIEWS_CHECK = python3 scripts/check_liberty.py $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v

check-liberty: $(VIEWS_FILES) $(VIEWS_PORTS)
	$(VIEWS_CHECK) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib \
	  $(VIEWS_DIR)/reports/ports_$(corner).txt) > $(VIEWS_DIR)/check_liberty.txt; \
	  status=$$?; grep -v '^  ' $(VIEWS_DIR)/check_liberty.txt; exit $$status

# The check must refuse copies of the SS model with a pin removed, a
# direction flipped, an arc moved by 50 ps, the clock-to-output arcs without
# OCV and a line out of the syntax.
VIEWS_BAD := $(VIEWS_DIR)/bad

check-liberty-fails: $(VIEWS_FILES) $(VIEWS_PORTS)
	@rm -rf $(VIEWS_BAD)
	@python3 tests/cases/liberty_bad.py $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_BAD)
	@failed=0; for fault in pin_removed:pins direction_flipped:directions arc_moved:arcs ocv_removed:ocv \
	    unreadable:liberty; do \
	  case=$${fault%%:*}; expected=$${fault#*:}; \
	  $(VIEWS_CHECK) $(VIEWS_BAD)/$$case.lib $(VIEWS_DIR)/reports/ports_ss.txt > $(VIEWS_BAD)/$$case.txt; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$expected " $(VIEWS_BAD)/$$case.txt; then \
	    echo "refused $$case: $$(grep -m1 "^FAIL $$expected " $(VIEWS_BAD)/$$case.txt | cut -c1-160)"; \
	  else \
	    echo "check_liberty.py passed $$case or missed its fault ($(VIEWS_BAD)/$$case.txt)"; failed=1; \
	  fi; \
	done; exit $$failed
