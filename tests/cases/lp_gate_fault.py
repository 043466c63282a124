#!/usr/bin/env python3
# ============================================================================
# lp_gate_fault.py: low-power copy with one macro clock fault
# ============================================================================
# usage: lp_gate_fault.py FAULT LP_SRC COPY
# Writes a copy of the low-power revision's sources with one fault.
# early_store_read: the port-b read gates of a group close in its early fire
# cycle, so the early store reads no data.
# unused_read: the port-a read gates of a group close while its candidate
# loses the cross-group arbitration, a read whose data nothing uses.
# write_miss: the write gate of copy b of integer bank 0 closes on writes
# to odd registers.
# ren_from_gate: ren_in of copy b of integer bank 0 takes its read gate's
# enable, a superset of its reads. The gates cover every read, so the gate
# check cannot see it.

import os
import shutil
import sys

FILE = "rtl/nosing_exu.sv"
ENABLE_A = "& head_dec[g][t][DEC_SRC1]);"
ENABLE_B = "& head_dec[g][t][DEC_SRC2]);"
MACRO_B0 = "exu_rf_macro u_irf_b0_b ("

# fault: (text after which the change is made, text before, text after)
FAULTS = {
    "early_store_read": ("always_comb begin", ENABLE_B, "& head_dec[g][t][DEC_SRC2] & ~early_fire[g]);"),
    "unused_read": ("always_comb begin", ENABLE_A,
                    "& head_dec[g][t][DEC_SRC1] & ~((|ren_a[g]) & ~issue_valid[g] & ~early_commit[g]));"),
    "write_miss": (MACRO_B0, ".wclk_enable (bank_wen[0][0]),", ".wclk_enable (bank_wen[0][0] & ~bank_waddr[0][0]),"),
    "ren_from_gate": (MACRO_B0, ".ren         (ren_b[0][0]),", ".ren         (rclk_enable_b[0][0]),"),
}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: lp_gate_fault.py {{{','.join(FAULTS)}}} LP_SRC COPY")
fault, source, copy = sys.argv[1:]
anchor, before, after = FAULTS[fault]
with open(os.path.join(source, FILE)) as handle:
    text = handle.read()

# the change is made once, at the first match behind the macro enables'
# block or the named macro
start = text.find("Macro clock enables") if anchor == "always_comb begin" else 0
start = text.find(anchor, start)
if start < 0:
    sys.exit(f"lp_gate_fault.py: '{anchor}' is not found in {FILE}")
position = text.find(before, start)
if position < 0 or (anchor == MACRO_B0 and position > text.find(");", start)):
    sys.exit(f"lp_gate_fault.py: '{before}' is not found behind '{anchor}' in {FILE}")
if text.count(after) != 0:
    sys.exit(f"lp_gate_fault.py: {FILE} already holds '{after}'")

if os.path.exists(copy):
    shutil.rmtree(copy)
shutil.copytree(source, copy)
with open(os.path.join(copy, FILE), "w") as handle:
    handle.write(text[:position] + after + text[position + len(before):])
print(f"lp_gate_fault.py: {fault} written to {copy}")
