# ============================================================================
# fast_settings.tcl: stage settings of the 900 MHz grade
# ============================================================================

# Placement repairs setup with a margin for what this block loses from
# placement to routing (20 to 30 ps), so that the grade is judged, and
# routed, with that margin kept.
set place_setup_margin 30
