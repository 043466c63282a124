# ============================================================================
# metal_points.txt: kept nets whose logic the metal-only revision changes
# ============================================================================
# One pattern a line, * the only wildcard. The revision's change is found by
# simulation and proof alone, so no kept net is declared changed.
#
# A line NET = CELL/PIN takes the register output CELL/PIN of the ECO
# revision for the kept net NET of the new netlist. The disable closes each
# group's eligibility at early_allow_q's output (early_closed), so the patch
# moves that register's readers to the new gate and leaves the logic behind
# it, with its late leg from the base pick, as it is.
u_pick.g_group[0].early_closed = u_pick.g_group[0].early_allow_q$_DFF_P_/QN
u_pick.g_group[1].early_closed = u_pick.g_group[1].early_allow_q$_DFF_P_/QN
