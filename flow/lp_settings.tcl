# ============================================================================
# lp_settings.tcl: stage settings of the low-power revision
# ============================================================================

# Placement keeps a setup margin for what this block loses from placement
# to routing (20 to 30 ps), as the 900 MHz grade does.
set place_setup_margin 30

# Synchronizer stages side by side and fixed (sync_pairs.tcl), as in the
# grade.
set sync_pairs_side_by_side 1

# Each macro clock gate is placed beside its macro's clock pin and fixed
# (macro_gates.tcl), so that the gate's output wire stays short.
set macro_gates_beside_pins 1
