#!/usr/bin/env python3
# ============================================================================
# landing_fault.py: grade copy that drops a pick as EARLY_DIS clears
# ============================================================================
# usage: landing_fault.py GRADE_SRC COPY [BENCH_SRC]
# In the copy, group 0 loses the base pick's candidate in the cycle in
# which the synchronized EARLY_DIS falls. Only a write that clears EARLY_DIS
# in the commit cycle of a sweep case of group 0, where the dependent is
# picked by the base wake-up, meets it. With BENCH_SRC, the copy takes that tree's testbench,
# so that the fault can run under an earlier schedule of the sweep.

import os
import shutil
import sys

EDITS = [
    ("  assign early_closed = ~early_allow_q | early_disable;\n",
     "  assign early_closed = ~early_allow_q | early_disable;\n"
     "    logic early_disable_q;\n"
     "    always_ff @(posedge clk) early_disable_q <= early_disable;\n"),
    ("assign pick_cand      = commit_thread | (base_cand & {4{~early_commit_q}});",
     "assign pick_cand      = commit_thread | (base_cand & {4{~early_commit_q & ~((g == 0) & early_disable_q & ~early_disable)}});"),
]

if len(sys.argv) not in (3, 4):
    sys.exit("usage: landing_fault.py GRADE_SRC COPY [BENCH_SRC]")
source, copy = sys.argv[1:3]
path = "rtl/exu_pick.sv"
with open(os.path.join(source, path)) as handle:
    text = handle.read()
for before, after in EDITS:
    if text.count(before) != 1:
        sys.exit(f"landing_fault: '{before.strip()}' is not found once in {path}")
    text = text.replace(before, after)

if os.path.exists(copy):
    shutil.rmtree(copy)
shutil.copytree(source, copy)
with open(os.path.join(copy, path), "w") as handle:
    handle.write(text)
if len(sys.argv) == 4:
    shutil.rmtree(os.path.join(copy, "tb"))
    shutil.copytree(os.path.join(sys.argv[3], "tb"), os.path.join(copy, "tb"))
