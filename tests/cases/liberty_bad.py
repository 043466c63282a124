#!/usr/bin/env python3
# ============================================================================
# liberty_bad.py: faulty copies of a timing model
# ============================================================================
# usage: liberty_bad.py MODEL.lib FOLDER
# Writes pin_removed.lib, direction_flipped.lib, arc_moved.lib,
# ocv_removed.lib and unreadable.lib into FOLDER, each with one fault, and
# stops if the model lacks a pin, arc or statement that a fault needs.

import os
import re
import sys

REMOVED_PIN = "lsu0_load_tag[3]"
FLIPPED_PIN = "lsu0_req_valid"
MOVED_PIN = "lsu0_load_data[7]"
MOVE_PS = 50.0


def stop(message):
    print(f"liberty_bad.py: {message}")
    sys.exit(1)


def group_span(text, start):
    """End of the group whose opening brace follows start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    stop("unbalanced braces in the model")


def pin_span(text, name):
    match = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text, re.M)
    if not match:
        stop(f"no pin {name} in the model")
    return match.start(), group_span(text, match.start())


def scaled(values_text, factor):
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                  lambda number: f"{float(number.group(0)) * factor:.2f}", values_text)


def moved(values_text):
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                  lambda number: f"{float(number.group(0)) + MOVE_PS:g}", values_text)


if len(sys.argv) != 3:
    stop("usage: liberty_bad.py MODEL.lib FOLDER")
with open(sys.argv[1]) as handle:
    model = handle.read()
folder = sys.argv[2]
os.makedirs(folder, exist_ok=True)
cases = {}

# an input pin of a bus taken out
start, end = pin_span(model, REMOVED_PIN)
cases["pin_removed"] = model[:start] + model[end:]

# an output turned into an input
start, end = pin_span(model, FLIPPED_PIN)
pin, count = re.subn(r"direction\s*:\s*output\s*;", "direction : input;", model[start:end], count=1)
if not count:
    stop(f"{FLIPPED_PIN} is not an output")
cases["direction_flipped"] = model[:start] + pin + model[end:]

# every setup value of a load-data input 50 ps later
start, end = pin_span(model, MOVED_PIN)
pin = model[start:end]
setup = re.search(r"timing\s*\(\s*\)\s*\{[^{}]*timing_type\s*:\s*setup_rising\s*;", pin)
if not setup:
    stop(f"{MOVED_PIN} has no setup arc")
setup_end = group_span(pin, setup.start())
arc, count = re.subn(r"values\s*\((.*?)\)\s*;", lambda values: "values(" + moved(values.group(1)) + ");",
                     pin[setup.start():setup_end], flags=re.S)
if not count:
    stop(f"the setup arc of {MOVED_PIN} has no values")
cases["arc_moved"] = model[:start] + pin[:setup.start()] + arc + pin[setup_end:] + model[end:]

# every clock-to-output table taken back to the timing without OCV, the
# library comment left as it is
stated = re.search(r"late derate (\d+(?:\.\d*)?) and early derate (\d+(?:\.\d*)?)", model)
if not stated:
    stop("the model states no derates")
late, early = float(stated.group(1)), float(stated.group(2))
pieces, position, undone = [], 0, 0
for timing in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", model, re.M):
    if timing.start() < position:
        continue
    end = group_span(model, timing.start())
    group = model[timing.start():end]
    if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", group):
        factor = 1.0 / (early if "sdf_cond" in group else late)
        group, count = re.subn(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)",
                               lambda table: table.group(1) + scaled(table.group(2), factor) + table.group(3),
                               group, flags=re.S)
        undone += count
    pieces.append(model[position:timing.start()] + group)
    position = end
if not undone:
    stop("the model has no clock-to-output tables")
cases["ocv_removed"] = "".join(pieces) + model[position:]

# an attribute without its colon
library = re.search(r"^library\s*\([^)]*\)\s*\{\n", model, re.M)
if not library:
    stop("no library group in the model")
cases["unreadable"] = model[:library.end()] + "  slew_derate_from_library 1.0 ;\n" + model[library.end():]

for name, text in cases.items():
    with open(os.path.join(folder, name + ".lib"), "w") as handle:
        handle.write(text)
print(f"liberty_bad.py: {len(cases)} faulty copies in {folder}")
