# ============================================================================
# lp_figures.mk: power figures of the metal-only and low-power revisions
# ============================================================================

LP_FIGURES_METAL        := build/signoff/$(TOP)_metal
LP_FIGURES_LP           := build/signoff/$(TOP)_lp
LP_FIGURES_METAL_RANDOM := build/signoff/metal-power-random1
LP_FIGURES_LP_RANDOM    := build/signoff/lp-power-random1
POWER_RANDOM_WORKLOAD   := +test=random +seed=1

.PHONY: lp-figures lp-power-random metal-power-random

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# power by part, macro clock rates and rail currents of the four power runs
lp-figures:
	python3 scripts/power_figures.py \
	  metal=$(LP_FIGURES_METAL) lp=$(LP_FIGURES_LP) \
	  metal-random1=$(LP_FIGURES_METAL_RANDOM) lp-random1=$(LP_FIGURES_LP_RANDOM)

# ----------------------------------------------------------------------------
# Power of the random run
# ----------------------------------------------------------------------------
# A power-only run empties its folder first, so each run has a folder of
# its own, apart from the whole sign-off runs.
lp-power-random: lp $(LP_DESIGN)
	signoff run signoff/$(TOP)_lp.toml -D workload="$(POWER_RANDOM_WORKLOAD)" -D variant=random1 \
	  --only power --out $(LP_FIGURES_LP_RANDOM)

metal-power-random: metal $(METAL_DESIGN)
	signoff run signoff/$(TOP)_metal.toml -D workload="$(POWER_RANDOM_WORKLOAD)" \
	  --only power --out $(LP_FIGURES_METAL_RANDOM)
