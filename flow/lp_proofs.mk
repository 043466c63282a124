# ============================================================================
# lp_proofs.mk: bench, proofs and lockstep of the low-power revision
# ============================================================================

.PHONY: lp-bench lp-bench-full

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
# the landing's checks of the revision: its lock, design and bench on the copy
lp-bench: $(LP_DESIGN)
	signoff run signoff/$(TOP)_lp.toml --only lock,design,bench --out build/signoff/lp-bench
	@if grep -l 'gate closed in a' build/signoff/lp-bench/bench/run.*.log; then \
	  echo "a macro clock gate was closed in a cycle with its port enabled"; exit 1; fi

# bench with coverage and mutants, outside CI
lp-bench-full: $(LP_DESIGN)
	signoff run signoff/$(TOP)_lp.toml --only bench,coverage,mutants --out build/signoff/lp-bench-full

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# The revision changes clocks and no logic. Its synthesis is proved against
# its RTL. A copy of that netlist without the 36 macro clock gates, each
# macro clock pin on the gate's clock input, is then proved against the
# metal-only revision's RTL, and against a copy of the revision's RTL whose
# macro wrapper drops its two gates in the same way. Equal to both, the
# copy shows the revision's RTL with every new gate transparent equal to the
# metal-only revision's RTL.
LP_TRANSPARENT         := $(LP_DIR)/transparent
LP_TRANSPARENT_SRC     := $(LP_TRANSPARENT)/src
LP_TRANSPARENT_NETLIST := $(LP_TRANSPARENT)/$(TOP).v
LP_TRANSPARENT_FILES    = $(addprefix $(LP_TRANSPARENT_SRC)/,$(call design,d["files"]))
LP_MACRO_GATES         := 36

# transparent copy of a netlist: $(1) netlist, $(2) copy
define lp_transparent_netlist
	@mkdir -p $(dir $(2))
	@python3 scripts/transparent_gates.py --expect $(LP_MACRO_GATES) < $(1) > $(2).tmp 2> $(2).log \
	  || { cat $(2).log; exit 1; }
	@mv $(2).tmp $(2)
	@tail -1 $(2).log
endef

.PHONY: lp-transparent lp-rtl-equivalence lp-rtl-equivalence-fails lp-rtl-equivalence-bad
lp-transparent: $(LP_NETLIST) $(LP_DESIGN)
	$(call lp_transparent_netlist,$(LP_NETLIST),$(LP_TRANSPARENT_NETLIST))
	@rm -rf $(LP_TRANSPARENT_SRC)
	@mkdir -p $(LP_TRANSPARENT_SRC)
	@cp -r $(LP_SRC)/rtl $(LP_TRANSPARENT_SRC)/
	@python3 scripts/transparent_gates.py --gate exu_clock_gate,clk,gclk --expect 2 \
	  < $(LP_SRC)/rtl/exu_rf_macro.sv > $(LP_TRANSPARENT_SRC)/rtl/exu_rf_macro.sv 2> $(LP_TRANSPARENT)/rtl.log \
	  || { cat $(LP_TRANSPARENT)/rtl.log; exit 1; }
	@tail -1 $(LP_TRANSPARENT)/rtl.log

lp-rtl-equivalence: lp-transparent $(METAL_DESIGN)
	$(call eq_run,$(LP_DIR)/equivalence_synth,$(LP_NETLIST),$(LP_RTL_FILES),$(LP_SYNTH_DIR)/stages)
	$(call eq_run,$(LP_DIR)/equivalence_transparent,$(LP_TRANSPARENT_NETLIST),$(LP_TRANSPARENT_FILES),$(LP_SYNTH_DIR)/stages)
	$(call eq_run,$(LP_DIR)/equivalence_metal_rtl,$(LP_TRANSPARENT_NETLIST),$(METAL_RTL_SOURCES),$(LP_SYNTH_DIR)/stages)

# A copy of the revision's RTL whose macro u_irf_b0_b takes ren_in from its
# read gate's enable is synthesized and proved against its own RTL. The
# transparent copy of that netlist must then be refused against the
# metal-only revision's RTL. The gates still cover every read, so no gate
# check can see this change.
LP_BAD         := $(LP_DIR)/bad
LP_BAD_SRC     := $(LP_BAD)/src
LP_BAD_NETLIST := $(LP_BAD)/synth/$(TOP).v
LP_BAD_FILES    = $(addprefix $(LP_BAD_SRC)/,$(call design,d["files"]))

lp-rtl-equivalence-fails: $(LP_DESIGN) $(METAL_DESIGN)
	@mkdir -p $(LP_BAD)
	@python3 tests/cases/lp_gate_fault.py ren_from_gate $(LP_SRC) $(LP_BAD_SRC)
	$(call synth_run,$(LP_BAD)/synth,$(LP_BAD_FILES))
	$(call eq_run,$(LP_BAD)/equivalence_synth,$(LP_BAD_NETLIST),$(LP_BAD_FILES),$(LP_BAD)/synth/stages)
	$(call lp_transparent_netlist,$(LP_BAD_NETLIST),$(LP_BAD)/transparent/$(TOP).v)
	@if $(MAKE) --no-print-directory lp-rtl-equivalence-bad > $(LP_BAD)/proof.log 2>&1; then \
	  echo "the proof passed the faulted RTL"; exit 1; \
	elif ! grep -q 'Verdict: NOT-EQUIVALENT' $(LP_BAD)/proof.log; then \
	  tail -5 $(LP_BAD)/proof.log; echo "the proof did not reach a verdict on the faulted RTL"; exit 1; \
	else \
	  grep -h 'Verdict' $(LP_BAD)/proof.log; echo "the proof refuses the faulted RTL, as it must"; \
	fi

lp-rtl-equivalence-bad:
	$(call eq_run,$(LP_BAD)/equivalence_metal_rtl,$(LP_BAD)/transparent/$(TOP).v,$(METAL_RTL_SOURCES),$(LP_BAD)/synth/stages)

# ----------------------------------------------------------------------------
# Gate faults
# ----------------------------------------------------------------------------
# Each faulted copy runs the whole bench through sign-off. Some run must
# fail, and every failing run must stop on the gate check, which ends the
# run at once, with no failure of the bench's own checks before it.
# unused_read misses only reads whose data nothing uses, so the gate check
# alone can show it.
LP_FAULTS      := $(LP_DIR)/faults
LP_GATE_FAULTS := early_store_read unused_read write_miss

# faulted copy with its design file under build/lp: $(1) fault
define lp_fault_copy
	python3 tests/cases/lp_gate_fault.py $(1) $(LP_SRC) $(LP_FAULTS)/$(1)/src > /dev/null || exit 1; \
	python3 -c 'import json, sys; root = sys.argv[1]; d = json.load(open(root + "/src/design.json")); \
	  d["files"] = [root + "/src/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [root + "/src/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(root + "/design.json", "w"), indent=2)' $(LP_FAULTS)/$(1) || exit 1
endef

.PHONY: lp-gate-faults
lp-gate-faults: $(LP_DESIGN)
	@failed=0; for fault in $(LP_GATE_FAULTS); do \
	  $(call lp_fault_copy,$$fault); \
	  out=build/signoff/lp-fault-$$fault; \
	  signoff run signoff/$(TOP)_lp.toml -D variant=fault-$$fault -D design=faults/$$fault/design.json --only bench \
	    --out $$out > $(LP_FAULTS)/$$fault/signoff.log 2>&1; \
	  status=$$?; shown=""; passed=""; other=""; \
	  for log in $$out/bench/run.*.log; do \
	    run=$$(basename $$log .log | sed 's/^run\.//'); \
	    if grep -q '^BENCH FAIL' $$log; then other="$$other $$run"; \
	    elif grep -q 'gate closed in a' $$log; then shown="$$shown $$run"; \
	    elif grep -q '^BENCH PASS' $$log; then passed="$$passed $$run"; \
	    else other="$$other $$run"; fi; \
	  done; \
	  if [ $$status -ne 1 ] || [ -z "$$shown" ] || [ -n "$$other" ]; then \
	    tail -3 $(LP_FAULTS)/$$fault/signoff.log; \
	    echo "$$fault: not refused on the gate check alone (exit $$status; other failures:$$other)"; failed=1; \
	  else \
	    echo "$$fault: refused by$$shown; passed$${passed:- none}"; \
	    grep -h -m1 -o 'gate closed in a .*' $$out/bench/run.*.log | sort | uniq -c; \
	  fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Lockstep against the metal-only revision
# ----------------------------------------------------------------------------
# The revision's RTL and the metal-only revision's run side by side under
# the testbench at 1.176 ns, and every output is compared in every cycle of
# both clocks.
LP_LOCKSTEP := $(LP_DIR)/lockstep

.PHONY: lp-lockstep lp-lockstep-fails
lp-lockstep: $(LP_DESIGN) $(METAL_DESIGN)
	SIMULATOR="$(LOCKSTEP_SIM)" python3 scripts/lockstep_sim.py --period-ns $(PERIOD_NS) $(LP_SRC) $(METAL_SRC) $(LP_LOCKSTEP)

# The early_store_read and write_miss copies must stop on a mismatch, not
# on another failure. unused_read misses only reads whose data no output
# uses, so the lockstep is expected to pass it and the gate check to refuse
# it. The simulator goes on past the gate check's errors, so each run still
# compares every cycle.
LP_LOCKSTEP_FAULTS := early_store_read write_miss
LP_LOCKSTEP_UNSEEN := unused_read

lp-lockstep-fails: $(LP_DESIGN) $(METAL_DESIGN)
	@failed=0; for fault in $(LP_LOCKSTEP_FAULTS) $(LP_LOCKSTEP_UNSEEN); do \
	  bad=$(LP_LOCKSTEP)/bad/$$fault; \
	  python3 tests/cases/lp_gate_fault.py $$fault $(LP_SRC) $$bad/src > /dev/null || exit 1; \
	  rm -f $$bad/*.log; \
	  SIMULATOR="$(LOCKSTEP_SIM)" python3 scripts/lockstep_sim.py --period-ns $(PERIOD_NS) $$bad/src $(METAL_SRC) $$bad \
	    > $$bad/result.txt; \
	  expected=$$(grep -c -E '^(pass|FAIL) \+' $$bad/result.txt); runs=0; mismatched=0; gated=0; other=""; \
	  for log in $$bad/*.log; do \
	    runs=$$((runs + 1)); \
	    if grep -q '^LOCKSTEP MISMATCH' $$log; then mismatched=$$((mismatched + 1)); continue; fi; \
	    if ! tail -1 $$log | grep -q '^LOCKSTEP compared .* 0 mismatches$$' || ! grep -q '^BENCH PASS' $$log \
	       || grep -i -E '\b(error|fatal)\b' $$log | grep -q -v 'gate closed in a'; then \
	      other="$$other $$(basename $$log .log)"; \
	    elif grep -q 'gate closed in a' $$log; then gated=$$((gated + 1)); fi; \
	  done; \
	  if [ $$expected -eq 0 ] || [ $$runs -ne $$expected ] || [ -n "$$other" ]; then \
	    cat $$bad/result.txt; echo "the lockstep reached no verdict on the $$fault copy:$$other"; failed=1; \
	  elif [ $$mismatched -gt 0 ]; then \
	    echo "refused $$fault in $$mismatched of $$runs runs: $$(grep -m1 'lockstep mismatch' $$bad/result.txt | cut -c1-220)"; \
	    case " $(LP_LOCKSTEP_UNSEEN) " in *" $$fault "*) \
	      echo "$$fault was expected to pass the lockstep, since no output should use the missed reads";; esac; \
	  else \
	    case " $(LP_LOCKSTEP_FAULTS) " in *" $$fault "*) \
	      cat $$bad/result.txt; echo "the lockstep did not refuse the $$fault copy"; failed=1;; \
	    *) echo "not seen $$fault, as expected: 0 mismatches in $$runs runs, gate check fired in $$gated;" \
	         "no output uses the data of the missed reads";; esac; \
	  fi; \
	done; exit $$failed
