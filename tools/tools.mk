# ============================================================================
# tools.mk: command lines of synthesis, layout, simulation and equivalence
# ============================================================================
# Synthesis is gatesyn, place and route laypnr, simulation poppy and
# equivalence eqcheck. Every call of these four stands in this file.

THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
ASAP7     ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB  = $(ASAP7)/lib/NLDM

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
# RVT comes first, so its time unit (ps) holds, and only its sequential cells
# are read, so every flop is RVT. LVT and SLVT add logic cells. The macro's
# view counts in ns and comes last.
LOGIC_LIBS = $(foreach vt,$(1),\
               $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
SLOW_LIBS  = $(call LOGIC_LIBS,RVT) \
             $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             $(call LOGIC_LIBS,LVT SLVT) \
             $(ASAP7_LIB)/fakeregfile_64x64.lib
SYNTH_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
             $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(ASAP7)/lef/fakeregfile_64x64.lef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH = gatesyn

.PHONY: equivalence equivalence-fails sim

# synth_run,FOLDER,SOURCES[,POINTS,SDC]: one synthesis into FOLDER, used by
# the base and by the patched copies (flow/eco.mk, flow/metal.mk,
# flow/fast.mk). POINTS is the file of kept ECO points, none if empty; SDC
# defaults to the constraints the 850 MHz layouts are built with.
define synth_run
	@echo "synthesis: $(TOP) in $(1)"
	@mkdir -p $(1)
	@rm -rf $(1)/stages
	@SYNTH_LIBS="$(strip $(SLOW_LIBS))" SYNTH_LEFS="$(strip $(SYNTH_LEFS))" SYNTH_THREADS=$(THREADS) \
	  SYNTH_POINTS="$(3)" \
	  $(SYNTH) tools/synth.tcl $(TOP) $(1) $(or $(4),$(LAYOUT_SDC)) $(2) \
	  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(1)/synth.log
	@cat $(1)/mix.txt
endef

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	$(call synth_run,$(SYNTH_DIR),$(RTL_FILES),$(SYNTH_POINTS))

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# flow.mk runs each stage script as $(PNR) SCRIPT.
PNR = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit

# ----------------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real folder with its inputs in in/. The RTL ties the scan
# outputs low and the layout drives them from the chains, so both designs
# lose them. Taps have no function and leave the netlist's copy, so that
# the job can refuse anything else that it would drop. The last netlist of
# the flow is the placed one, which make brings up to date first;
# EQ_NETLIST=$(SYNTH_NETLIST) checks synthesis alone.
EQ_DIR        = build/equivalence
EQ_NETLIST   ?= $(PLACED_NETLIST)
EQ_DROP_CELLS = TAPCELL_ASAP7_75t_*

# eq_run,FOLDER,NETLIST,SOURCES,STAGES: one proof of NETLIST against the
# RTL of SOURCES, guided by the synthesis stages of STAGES; used by the base
# and by the ECO revision (flow/eco.mk)
define eq_run
	@echo "equivalence: $(2) against the RTL"
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@python3 scripts/compare_copy.py $(TOP) --port scan_out $(addprefix --cell ,$(EQ_DROP_CELLS)) \
	  --unused-spares < $(2) > $(1)/in/net.v
	@cp -r $(4) $(1)/in/stages
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SLOW_LIBS))))|" \
	    tools/eqcheck.yaml > $(1)/job.yaml
	@cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log || tail -5 run.log; exit $$status
endef

# eq_paired_run,FOLDER,NETLIST,SYNTHESIZED[,MAP]: NETLIST against the
# synthesized netlist it was patched to match, register by register (the
# ECO and the metal-only revision); MAP gives the spare flops that a fix
# took the names of their registers. Register names lose the ending that
# synthesis chose, which two syntheses of one register may choose apart.
define eq_paired_run
	@echo "equivalence: $(2) against $(3), register by register"
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@python3 scripts/compare_copy.py $(TOP) --port scan_out $(addprefix --cell ,$(EQ_DROP_CELLS)) \
	  --register-stems < $(3) > $(1)/in/ref.v
	@python3 scripts/compare_copy.py $(TOP) --port scan_out $(addprefix --cell ,$(EQ_DROP_CELLS)) \
	  --unused-spares $(addprefix --rename ,$(4)) --register-stems < $(2) > $(1)/in/net.v
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SLOW_LIBS))))|" \
	    tools/eqcheck_paired.yaml > $(1)/job.yaml
	@cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log || tail -5 run.log; exit $$status
endef

equivalence: $(SYNTH_NETLIST) $(EQ_NETLIST)
	$(call eq_run,$(EQ_DIR),$(EQ_NETLIST),$(RTL_FILES),$(SYNTH_DIR)/stages)

# The job must refuse a netlist with one gate changed: the first NAND2x1 of
# the copy becomes a NOR2x1.
equivalence-fails:
	@test -f $(EQ_DIR)/in/net.v
	@rm -rf $(EQ_DIR)/bad
	@mkdir -p $(EQ_DIR)/bad/in
	@cp -r $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/ref.v.boxes $(EQ_DIR)/in/stages $(EQ_DIR)/bad/in/
	@cp $(EQ_DIR)/job.yaml $(EQ_DIR)/bad/
	@sed '0,/NAND2x1_ASAP7_75t_R/s//NOR2x1_ASAP7_75t_R/' $(EQ_DIR)/in/net.v > $(EQ_DIR)/bad/in/net.v
	@cd $$(realpath $(EQ_DIR)/bad) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log || tail -5 run.log; \
	  if [ $$status -eq 1 ]; then echo "eqcheck refuses the changed netlist, as it must"; else exit 1; fi

# ----------------------------------------------------------------------------
# Simulation, own runs of the testbench
# ----------------------------------------------------------------------------
# Each plusargs entry of design.json is one four-state run, which passes when
# it exits with 0 and its last line is BENCH PASS.
SIM_DIR = build/sim

sim: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	@python3 -c 'import json; [print(args) for args in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	{ failed=0; while read -r args; do \
	    log=$(SIM_DIR)/$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_]/_/g').log; \
	    poppy sim $(SIM_FILES) --top $(BENCH_TOP) --threads $(THREADS) --seed 1 $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $$log); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "pass $$args"; else echo "FAIL $$args ($$log)"; failed=1; fi; \
	  done; exit $$failed; }

# ----------------------------------------------------------------------------
# Scan shift and reset runs, four-state
# ----------------------------------------------------------------------------
# Both scripts take the simulator's command line up to its file list.
FOUR_STATE       = poppy sim --seed 1 --threads $(THREADS) --timescale 1ns/1ps
SCAN_NETLIST    ?= $(PLACED_NETLIST)
SCAN_CHAIN_FILE ?= $(dir $(SCAN_NETLIST))scan_chains.txt
# a revision checked beside another one gives its own folder
SCAN_SIM_DIR    ?= build/scan_sim

.PHONY: scan-sim reset-sim
scan-sim:
	FLOW_HOME=$(FLOW_HOME) SIMULATOR="$(FOUR_STATE) --top scan_shift_tb -nospecify" \
	  python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(SCAN_SIM_DIR)

# lockstep_sim.py takes the simulator's command line up to its file list
LOCKSTEP_SIM = poppy sim --seed 1 --threads $(THREADS) --top $(BENCH_TOP)

# RESET_ROOT=build/eco/src runs it on the ECO's patched copy
RESET_ROOT ?= .
reset-sim:
	cd $(RESET_ROOT) && SIMULATOR="$(FOUR_STATE) --top reset_outputs_tb" \
	  python3 $(CURDIR)/scripts/reset_outputs_sim.py $(CURDIR)/build/reset_sim$(subst /,_,$(filter-out .,$(RESET_ROOT)))
