# ============================================================================
# fast_settings.tcl: stage settings of the 900 MHz grade
# ============================================================================

# Placement repairs setup with a margin for what this block loses from
# placement to routing (20 to 30 ps), so that the grade is judged, and
# routed, with that margin kept.
set place_setup_margin 30

# Synchronizer stages are placed side by side and fixed (sync_pairs.tcl),
# so that the first stage's output has the whole resolution time.
set sync_pairs_side_by_side 1
