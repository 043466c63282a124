# ============================================================================
# points.txt: kept nets whose logic the ECO changes
# ============================================================================
# the R stage's candidate and issue, and its operand selects and B-side
# read, per group
pick_thread[*]
issue_valid[*]
raddr_b[*]
ren_b[*]
src1_select[*]
src2_select[*]

# the pick's own candidate and issue, which the commit cycle drives, and
# the completion slots of its issue, one nearer for a committed store
u_pick.g_group[*].pick_cand[*]
u_pick.g_group[*].pick_issue
u_pick.g_group[*].issue_slot[*]

# macro side of the base-address operand, which takes the load-return head
g_group[*].u_ipipe.early_a[*]
