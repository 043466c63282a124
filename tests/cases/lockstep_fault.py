#!/usr/bin/env python3
# ============================================================================
# lockstep_fault.py: grade copy with one port timing fault
# ============================================================================
# usage: lockstep_fault.py FAULT GRADE_SRC COPY
# Writes a copy of the grade's sources that lockstep_sim.py must refuse.
# hrdata_write: hrdata shows the addressed register in a write's data
# phase, where it must be 0. early_store: stores of thread 3 in group 1
# lose the early pick from the load-return port and leave one cycle later
# through the base wake-up. Results and their order are unchanged by both.

import os
import shutil
import sys

FAULTS = {
    "hrdata_write": ("rtl/exu_ahb_regs.sv",
                     "assign read_data_next    = (hresetn && transfer && !hwrite) ? read_word : '0;",
                     "assign read_data_next    = (hresetn && transfer) ? read_word : '0;"),
    "early_store": ("rtl/exu_pick.sv",
                    "& (~early_store[t] | ~mau_ending);",
                    "& (~early_store[t] | ~mau_ending) & ~(g == 1 && t == 3 && early_store[t]);"),
}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: lockstep_fault.py {{{','.join(FAULTS)}}} GRADE_SRC COPY")
fault, source, copy = sys.argv[1:]
path, before, after = FAULTS[fault]
with open(os.path.join(source, path)) as handle:
    text = handle.read()
if text.count(before) != 1:
    sys.exit(f"lockstep_fault: '{before}' is not found once in {path}")

if os.path.exists(copy):
    shutil.rmtree(copy)
shutil.copytree(source, copy)
with open(os.path.join(copy, path), "w") as handle:
    handle.write(text.replace(before, after))
