#!/usr/bin/env python3
# ============================================================================
# fast_rtl_bad.py: faulted copy of the grade's register block
# ============================================================================
# usage: fast_rtl_bad.py FILE   (rewritten in place)
# CORE_CTRL's read term is inverted, which changes hrdata on a read of
# 0x014 and nothing else.

import sys

path = sys.argv[1]
text = open(path).read()
old = "assign read_core_control = hresetn & transfer & ~hwrite & (word_address == WORD_CORE_CTRL);"
new = "assign read_core_control = hresetn & transfer & ~hwrite & (word_address != WORD_CORE_CTRL);"
if text.count(old) != 1:
    sys.exit(f"fast_rtl_bad.py: the read term of CORE_CTRL is not found once in {path}")
open(path, "w").write(text.replace(old, new))
print(f"fast_rtl_bad.py: CORE_CTRL's read term inverted in {path}")
