# ============================================================================
# sync.mk: synchronizer report of the routed layouts
# ============================================================================
# Each routed layout as it stands in its build folder, at SS with its own
# constraints; no layout is rebuilt for the report.

SYNC_DIR  := build/sync
SYNC_BASE := $(basename $(FINAL_DEF))

# sync_run,NAME,LAYOUT,SDC[,MAP]: the table of LAYOUT (.odb and .spef) in
# $(SYNC_DIR)/NAME.txt, printed; MAP lists the spare flops that stand for
# registers
define sync_run
{ rm -f $(SYNC_DIR)/$(1).txt; start=$$(date +%s); \
  FLOW_SDC=$(3) SYNC_DB=$(2).odb SYNC_SPEF=$(2).spef SYNC_MAP=$(4) SYNC_OUT=$(SYNC_DIR)/$(1).txt \
    $(PNR) flow/sync_report.tcl > $(SYNC_DIR)/$(1).log 2>&1 \
  && echo "sync-report: $(1) took $$(( $$(date +%s) - start )) s" && cat $(SYNC_DIR)/$(1).txt && echo; } \
|| { tail -5 $(SYNC_DIR)/$(1).log; echo "sync-report: $(1) failed, see $(SYNC_DIR)/$(1).log"; false; }
endef

.PHONY: sync-report sync-report-fails

# every layout is reported, and any failure fails the target
sync-report:
	@mkdir -p $(SYNC_DIR)
	@status=0; \
	$(call sync_run,base,$(SYNC_BASE),$(FUNC_SDC)) || status=1; \
	$(call sync_run,eco,$(ECO_FLOW)/6_final,$(FUNC_SDC)) || status=1; \
	$(call sync_run,metal,$(METAL_FLOW)/6_final,$(FUNC_SDC),$(METAL_SPARE_MAP)) || status=1; \
	$(call sync_run,fast,$(FAST_FLOW)/6_final,$(FAST_SDC)) || status=1; \
	exit $$status

# The report must stop on a first stage without a second one (the second
# stages taken as first stages), on a layout without synchronizers, on a
# layout without parasitics and on parasitics of another layout (the placed
# base with the routed base's).
SYNC_BAD   := $(SYNC_DIR)/bad
SYNC_CASES := "no second stage|*_sync*stage2*|$(SYNC_BASE).odb|$(SYNC_BASE).spef" \
              "no synchronizer|*_no_such_sync*stage1*|$(SYNC_BASE).odb|$(SYNC_BASE).spef" \
              "SYNC_SPEF is not set|*_sync*stage1*|$(SYNC_BASE).odb|" \
              "parasitics do not match|*_sync*stage1*|$(PLACED_DEF:.def=.odb)|$(SYNC_BASE).spef"

sync-report-fails:
	@mkdir -p $(SYNC_BAD)
	@failed=0; \
	for case in $(SYNC_CASES); do \
	  message=$${case%%|*}; rest=$${case#*|}; pattern=$${rest%%|*}; rest=$${rest#*|}; \
	  database=$${rest%%|*}; spef=$${rest#*|}; \
	  FLOW_SDC=$(FUNC_SDC) SYNC_DB=$$database SYNC_SPEF=$$spef SYNC_PATTERN="$$pattern" \
	    SYNC_OUT=$(SYNC_BAD)/table.txt $(PNR) flow/sync_report.tcl > $(SYNC_BAD)/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "sync_report: $$message" $(SYNC_BAD)/run.log; then \
	    echo "refused ($$status): $$(grep -m1 'sync_report: ' $(SYNC_BAD)/run.log | cut -c1-160)"; \
	  else \
	    tail -5 $(SYNC_BAD)/run.log; echo "sync_report.tcl did not stop on: $$message"; failed=1; \
	  fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Crossing paths of the routed layouts
# ----------------------------------------------------------------------------
# Every crossing and core_rst_n path of each routed layout at SS, with the
# worst path to each endpoint, against the bound (sync_bound) of its
# constraints, 1,105 ps for the four 850 MHz layouts and 1,040 ps for the
# grade. Any path over the bound fails the target.

CROSS_DIR := build/crossing

# cross_run,NAME,LAYOUT,SDC[,MAP]: the table of LAYOUT in $(CROSS_DIR)/NAME.txt;
# MAP lists the spare flops that stand for registers
define cross_run
{ rm -f $(CROSS_DIR)/$(1).txt; \
  FLOW_SDC=$(3) CROSS_DB=$(2).odb CROSS_SPEF=$(2).spef CROSS_MAP=$(4) CROSS_OUT=$(CROSS_DIR)/$(1).txt \
    $(PNR) flow/crossing_report.tcl > $(CROSS_DIR)/$(1).log 2>&1 \
  && tail -3 $(CROSS_DIR)/$(1).txt | sed 's/^/$(1): /'; } \
|| { tail -3 $(CROSS_DIR)/$(1).log; echo "crossing-report: $(1) failed, see $(CROSS_DIR)/$(1).log"; false; }
endef

.PHONY: crossing-report crossing-report-fails

crossing-report:
	@mkdir -p $(CROSS_DIR)
	@status=0; \
	$(call cross_run,base,$(SYNC_BASE),$(FUNC_SDC)) || status=1; \
	$(call cross_run,eco,$(ECO_FLOW)/6_final,$(FUNC_SDC)) || status=1; \
	$(call cross_run,metal,$(METAL_FLOW)/6_final,$(FUNC_SDC),$(METAL_SPARE_MAP)) || status=1; \
	$(call cross_run,lp,$(LP_FLOW)/6_final,$(FUNC_SDC)) || status=1; \
	$(call cross_run,fast,$(FAST_FLOW)/6_final,$(FAST_SDC)) || status=1; \
	exit $$status

# The report must stop on the base's constraints with a bound below the
# base's longest crossing path, and with sync_bound set twice.
CROSS_BAD := $(CROSS_DIR)/bad

crossing-report-fails:
	@mkdir -p $(CROSS_BAD)/short $(CROSS_BAD)/twice
	@cp constraints/*.sdc $(CROSS_BAD)/short/
	@sed -i 's/^set sync_bound .*/set sync_bound 150/' $(CROSS_BAD)/short/common.sdc
	@cp constraints/*.sdc $(CROSS_BAD)/twice/
	@sed -i 's/^set sync_bound .*/&\n&/' $(CROSS_BAD)/twice/common.sdc
	@failed=0; \
	for case in "short|exceeds the bound of 150 ps" "twice|sets sync_bound 2 times"; do \
	  name=$${case%%|*}; message=$${case#*|}; \
	  FLOW_SDC=$(CROSS_BAD)/$$name/func.sdc CROSS_DB=$(SYNC_BASE).odb CROSS_SPEF=$(SYNC_BASE).spef \
	    CROSS_OUT=$(CROSS_BAD)/$$name.txt $(PNR) flow/crossing_report.tcl > $(CROSS_BAD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "crossing_report: .*$$message" $(CROSS_BAD)/$$name.log; then \
	    echo "refused ($$status): $$(grep -m1 'crossing_report: ' $(CROSS_BAD)/$$name.log | cut -c1-160)"; \
	  else \
	    tail -5 $(CROSS_BAD)/$$name.log; echo "crossing_report.tcl did not stop on: $$message"; failed=1; \
	  fi; \
	done; exit $$failed
