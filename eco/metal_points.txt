# ============================================================================
# metal_points.txt: kept nets whose logic the metal-only revision changes
# ============================================================================
# One pattern a line, * the only wildcard. The revision's change is found by
# simulation and proof alone, so none is declared.
