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
