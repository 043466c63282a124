#!/usr/bin/env python3
# ============================================================================
# dropin_bad.py: abstract with one signal pin moved
# ============================================================================
# usage: dropin_bad.py ABSTRACT.lef BAD.lef
# Writes a copy that check_dropin.py must refuse: every shape of the first
# load-tag pin moved 0.192 um along the die edge that it touches, or back
# by as much where the move would leave the die.

import decimal
import re
import sys

MOVED_PIN = r"lsu0_load_tag\[\d+\]"
SHIFT = decimal.Decimal("0.192")


def stop(message):
    print(f"dropin_bad.py: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    stop("usage: dropin_bad.py ABSTRACT.lef BAD.lef")
try:
    with open(sys.argv[1]) as handle:
        text = handle.read()
except OSError as error:
    stop(f"cannot read {sys.argv[1]}: {error}")

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
pin = re.search(r"^\s*PIN (" + MOVED_PIN + r")\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M)
if not size or not pin:
    stop("no SIZE or no load-tag pin in the abstract")
width, height = (decimal.Decimal(value) for value in size.groups())


# a shape on the south or north edge moves in x, one on the west edge in y
def moved(rect):
    values = [decimal.Decimal(value) for value in rect.group(2, 3, 4, 5)]
    _, y0, _, y1 = values
    axis = 0 if y0 <= 0 or y1 >= height else 1
    limit = width if axis == 0 else height
    shift = SHIFT if values[axis + 2] + SHIFT <= limit else -SHIFT
    values[axis] += shift
    values[axis + 2] += shift
    return rect.group(1) + " ".join(str(value) for value in values) + rect.group(6)


body, count = re.subn(r"(RECT\s+(?:MASK\s+\d+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)", moved, pin.group(2))
if not count:
    stop(f"pin {pin.group(1)} has no RECT")
with open(sys.argv[2], "w") as handle:
    handle.write(text[:pin.start(2)] + body + text[pin.end(2):])
print(f"dropin_bad.py: {pin.group(1)} moved {SHIFT} um along its edge in {sys.argv[2]}")
