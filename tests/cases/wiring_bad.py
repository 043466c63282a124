#!/usr/bin/env python3
# ============================================================================
# wiring_bad.py: routed DEF with a moved fill cell and a wire on M8
# ============================================================================
# usage: wiring_bad.py GOOD.def BAD.def
# Writes a copy that compare_wiring.py must refuse: the first filler cell
# moved one site to the east, and an M8 segment added to the first routed
# signal net.

import re
import sys

text = open(sys.argv[1]).read()
text, moved = re.subn(r"(- FILLER\S* FILLER\S+ [^;]*?\+ (?:PLACED|FIXED) \( )(\d+)",
                      lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1)
nets = text.index("\nNETS ")
head, tail = text[:nets], text[nets:]
tail, added = re.subn(r"(\+ ROUTED \S+ \( (\d+) (\d+) \)[^\n]*\n)",
                      lambda m: m.group(1) + f"      NEW M8 ( {m.group(2)} {m.group(3)} ) ( {int(m.group(2)) + 1000} * )\n",
                      tail, count=1)
if moved != 1 or added != 1:
    sys.exit(f"wiring_bad: moved {moved} fill cells and added {added} wires, one each expected")
open(sys.argv[2], "w").write(head + tail)
