#!/usr/bin/env python3
# ============================================================================
# check_dropin.py: abstract of a grade against the released abstract
# ============================================================================
# usage: check_dropin.py REFERENCE.lef CANDIDATE.lef
# Coordinates are compared exactly as written, as decimals, with no
# tolerance. Every LEF statement is read, and one that this script does not
# know stops it, so that no part of either abstract goes unchecked.

import bisect
import collections
import decimal
import re
import sys

MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}
SUPPLY_USES = {"POWER", "GROUND"}

# The stock abstract writer puts the merged shapes of the routed layout on
# every layer. M1 holds the follow-pin rails and the macros, M8 and M9 the
# power grid, all set by the floorplan and the power grid, which a drop-in
# keeps, so they must be equal. M2 to M6 and the threshold-voltage implant
# layers follow the grade's own placement and routing, so they are only
# reported, apart from M1 to M6 having to be present.
FROZEN_OBS_LAYERS = {"M1", "M8", "M9"}
ROUTING_OBS_LAYERS = {f"M{index}" for index in range(1, 7)}
RESERVED_LAYER = "M7"

NUMBER = re.compile(r"-?(?:\d+\.?\d*|\.\d+)$")
failures = 0


def report(name, passed, message):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {message}")
    if not passed:
        failures += 1


def give_up(message):
    print(f"FAIL dropin: {message}")
    sys.exit(1)


# ============================================================================
# LEF reader
# ============================================================================

class Abstract:
    def __init__(self, path):
        self.path = path
        self.units = {}
        self.macro = None
        self.header = {}
        self.pins = {}
        self.obs = collections.defaultdict(set)
        self.ended = False
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            give_up(f"cannot read {path}: {error}")
        self.tokens = []
        for number, line in enumerate(text.splitlines(), 1):
            line = re.sub(r'#(?=(?:[^"]*"[^"]*")*[^"]*$).*', "", line)
            self.tokens += [(token, number) for token in re.findall(r'"[^"]*"|;|[^\s;]+', line)]
        self.position = 0
        self.read_library()

    def stop(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        give_up(f"{self.path} line {line}: {message}")

    def next(self, where):
        if self.position >= len(self.tokens):
            self.stop(f"file ends inside {where}")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def statement(self, where):
        words = []
        while True:
            token = self.next(where)
            if token == ";":
                return words
            words.append(token)

    def number(self, token):
        if not NUMBER.match(token):
            self.stop(f"'{token}' is not a number")
        return decimal.Decimal(token)

    # library level
    def read_library(self):
        while self.position < len(self.tokens):
            keyword = self.next("the library")
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement(keyword)
            elif keyword == "UNITS":
                self.read_units()
            elif keyword == "MACRO":
                if self.macro is not None:
                    self.stop("a second MACRO")
                self.macro = self.next("MACRO")
                self.read_macro()
            elif keyword == "END" and self.peek() == "LIBRARY":
                self.position += 1
                self.ended = True
                if self.position < len(self.tokens):
                    self.stop("text after END LIBRARY")
            else:
                self.position -= 1
                self.stop(f"unparsed statement {keyword}")
        if self.macro is None:
            give_up(f"{self.path} has no MACRO")
        if not self.ended:
            give_up(f"{self.path} has no END LIBRARY, so it may be cut short")
        if "SIZE" not in self.header:
            give_up(f"{self.path}: MACRO {self.macro} has no SIZE")
        if not self.pins:
            give_up(f"{self.path}: MACRO {self.macro} has no PIN")
        if not self.obs:
            give_up(f"{self.path}: MACRO {self.macro} has no OBS")

    def read_units(self):
        while self.peek() != "END":
            words = self.statement("UNITS")
            if len(words) < 2:
                self.stop("a units statement without its value")
            self.units[" ".join(words[:-1])] = self.number(words[-1])
        self.position += 1
        if self.next("UNITS") != "UNITS":
            self.stop("UNITS not closed by END UNITS")

    # macro level
    def read_macro(self):
        while True:
            keyword = self.next(f"MACRO {self.macro}")
            if keyword in MACRO_STATEMENTS:
                words = self.statement(keyword)
                self.header[keyword] = tuple(self.number(word) if NUMBER.match(word) else word for word in words)
                if keyword == "SIZE" and (len(words) != 3 or words[1] != "BY" or not NUMBER.match(words[0])
                                          or not NUMBER.match(words[2])):
                    self.stop("SIZE is not 'width BY height'")
            elif keyword == "PIN":
                name = self.next("PIN")
                if name in self.pins:
                    self.stop(f"PIN {name} given twice")
                self.read_pin(name)
            elif keyword == "OBS":
                self.read_geometry("OBS", self.obs)
            elif keyword == "END":
                if self.next(f"MACRO {self.macro}") != self.macro:
                    self.stop(f"MACRO {self.macro} closed by another name")
                return
            else:
                self.position -= 1
                self.stop(f"unparsed statement {keyword} in MACRO {self.macro}")

    def read_pin(self, name):
        attributes = {}
        ports = []
        while True:
            keyword = self.next(f"PIN {name}")
            if keyword in PIN_STATEMENTS:
                attributes[keyword] = " ".join(self.statement(keyword))
            elif keyword == "PORT":
                shapes = collections.defaultdict(set)
                self.read_geometry(f"PORT of {name}", shapes)
                ports.append({(layer, shape) for layer, layer_shapes in shapes.items() for shape in layer_shapes})
            elif keyword == "END":
                if self.next(f"PIN {name}") != name:
                    self.stop(f"PIN {name} closed by another name")
                break
            else:
                self.position -= 1
                self.stop(f"unparsed statement {keyword} in PIN {name}")
        if not ports:
            self.stop(f"PIN {name} has no PORT")
        self.pins[name] = {"attributes": attributes, "ports": ports}

    # A layer is keyed by its whole statement, so that a SPACING or
    # DESIGNRULEWIDTH on it is compared as well.
    def read_geometry(self, where, shapes):
        layer = None
        while True:
            keyword = self.next(where)
            if keyword == "LAYER":
                words = self.statement(f"LAYER of {where}")
                if not words:
                    self.stop(f"LAYER without a name in {where}")
                layer = " ".join(words)
            elif keyword == "RECT":
                words = self.statement(f"RECT of {where}")
                mask = ""
                if words[:1] == ["MASK"]:
                    mask, words = f"MASK {words[1]} ", words[2:]
                if layer is None or len(words) != 4:
                    self.stop(f"RECT without a layer or without four numbers in {where}")
                x0, y0, x1, y1 = (self.number(word) for word in words)
                shapes[layer].add((mask, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword == "END":
                return
            else:
                self.position -= 1
                self.stop(f"unparsed statement {keyword} in {where}")

    # derived views
    def box(self):
        width, height = self.header["SIZE"][0], self.header["SIZE"][2]
        origin = self.header.get("ORIGIN", (0, 0))
        return (-origin[0], -origin[1], width - origin[0], height - origin[1])

    def is_supply(self, name):
        return self.pins[name]["attributes"].get("USE") in SUPPLY_USES

    def shapes(self, name):
        return set().union(*self.pins[name]["ports"])

    def layer_shapes(self, layer_name):
        return {(layer, shape) for layer, shapes in self.obs.items() if layer.split()[0] == layer_name
                for shape in shapes}


def shape_text(shape):
    layer, (mask, x0, y0, x1, y1) = shape
    return f"{layer} {mask}({x0} {y0} {x1} {y1})"


def difference(reference, candidate, count=3):
    missing = sorted(reference - candidate, key=str)
    extra = sorted(candidate - reference, key=str)
    parts = []
    if missing:
        parts.append(f"{len(missing)} only in the reference: "
                     + ", ".join(shape_text(shape) for shape in missing[:count]))
    if extra:
        parts.append(f"{len(extra)} only in the candidate: "
                     + ", ".join(shape_text(shape) for shape in extra[:count]))
    return "; ".join(parts)


def header_text(abstract, keys):
    return ", ".join(f"{key} {' '.join(str(word) for word in abstract.header.get(key, ('-',)))}" for key in keys)


def compare_shapes(item, names, kind, reference, candidate):
    moved = []
    for name in names:
        before, after = reference.pins[name], candidate.pins[name]
        if len(before["ports"]) != len(after["ports"]) or reference.shapes(name) != candidate.shapes(name):
            ports = (f" {len(before['ports'])} -> {len(after['ports'])} ports;"
                     if len(before["ports"]) != len(after["ports"]) else "")
            moved.append(f"{name}:{ports} " + difference(reference.shapes(name), candidate.shapes(name), 2))
    shape_count = sum(len(reference.shapes(name)) for name in names)
    report(item, bool(names) and not moved,
           f"{len(names)} {kind} pins, {shape_count} shapes equal" if names and not moved
           else f"no {kind} pin to compare" if not names
           else f"{len(moved)} of {len(names)} {kind} pins differ, first: " + " | ".join(moved[:4]))


# ============================================================================
# Open M7 tracks
# ============================================================================
# The grid is taken from the obstructions over the whole height: their most
# common width is the wire, the least step between their centres the pitch.
# A grid position whose centre line no such obstruction covers is open.

def open_tracks(abstract):
    x_min, y_min, x_max, y_max = abstract.box()
    spans = sorted((x0, x1) for _, (_, x0, y0, x1, y1) in abstract.layer_shapes(RESERVED_LAYER)
                   if y0 <= y_min and y1 >= y_max)
    if len(spans) < 2:
        return None
    wire = collections.Counter(x1 - x0 for x0, x1 in spans).most_common(1)[0][0]
    centres = sorted({(x0 + x1) / 2 for x0, x1 in spans if x1 - x0 == wire})
    steps = [right - left for left, right in zip(centres, centres[1:])]
    if not steps:
        return None
    pitch = min(steps)
    first = centres[0] - ((centres[0] - x_min) // pitch) * pitch
    starts = [x0 for x0, _ in spans]
    reach = []
    for _, x1 in spans:
        reach.append(max(reach[-1], x1) if reach else x1)
    found = []
    position = first
    while position <= x_max:
        index = bisect.bisect_right(starts, position) - 1
        if index < 0 or reach[index] < position:
            found.append(position)
        position += pitch
    return pitch, len(spans), found


# ============================================================================
# Comparison
# ============================================================================

if len(sys.argv) != 3:
    give_up("usage: check_dropin.py REFERENCE.lef CANDIDATE.lef")
reference = Abstract(sys.argv[1])
candidate = Abstract(sys.argv[2])
if not any(reference.is_supply(name) for name in reference.pins):
    give_up(f"{reference.path} has no POWER or GROUND pin")
if not reference.layer_shapes(RESERVED_LAYER):
    give_up(f"{reference.path} has no {RESERVED_LAYER} obstruction")

# size, class and units
keys = sorted(set(reference.header) | set(candidate.header))
unequal = [key for key in keys if reference.header.get(key) != candidate.header.get(key)]
if reference.units != candidate.units:
    unequal.append("UNITS")
if reference.macro != candidate.macro:
    unequal.append("name")
report("size", not unequal,
       f"MACRO {candidate.macro} {header_text(candidate, keys)}"
       + (f"; differs in {' '.join(unequal)}, reference MACRO {reference.macro} {header_text(reference, keys)}"
          if unequal else ""))

# pin names
missing = sorted(set(reference.pins) - set(candidate.pins))
extra = sorted(set(candidate.pins) - set(reference.pins))
common = sorted(set(reference.pins) & set(candidate.pins))
report("pin_names", not missing and not extra,
       f"{len(candidate.pins)} pins in the candidate, {len(reference.pins)} in the reference"
       + (f"; missing: {' '.join(missing[:10])}" if missing else "")
       + (f"; extra: {' '.join(extra[:10])}" if extra else ""))

# direction, use and shape per pin
unequal = []
for name in common:
    for key in sorted(PIN_STATEMENTS):
        before = reference.pins[name]["attributes"].get(key, "-")
        after = candidate.pins[name]["attributes"].get(key, "-")
        if before != after:
            unequal.append(f"{name} {key} {before} -> {after}")
report("pin_attributes", not unequal,
       f"DIRECTION, USE and SHAPE equal on {len(common)} common pins" if not unequal
       else f"{len(unequal)} differ, first: " + "; ".join(unequal[:5]))

# port shapes, signal pins here and supply pins in their own item
signal_names = [name for name in common if not reference.is_supply(name)]
supply_names = [name for name in sorted(reference.pins) if reference.is_supply(name)]
supply_missing = [name for name in supply_names if name not in candidate.pins]
compare_shapes("pin_shapes", signal_names, "signal", reference, candidate)
if supply_missing:
    report("supply_pins", False, f"missing in the candidate: {' '.join(supply_missing)}")
else:
    compare_shapes("supply_pins", supply_names, "supply", reference, candidate)

# M7 obstructions and the open tracks between them
before = reference.layer_shapes(RESERVED_LAYER)
after = candidate.layer_shapes(RESERVED_LAYER)
before_open = open_tracks(reference)
after_open = open_tracks(candidate)
if before_open is None:
    give_up(f"{reference.path}: no track grid in its {RESERVED_LAYER} obstructions")
pitch, _, reference_tracks = before_open
summary = f"{len(after)} {RESERVED_LAYER} obstructions"
if after_open is None:
    summary += (f", none over the whole height with a track grid; the reference leaves"
                f" {len(reference_tracks)} tracks open")
else:
    candidate_tracks = after_open[2]
    summary += (f", {len(candidate_tracks)} tracks open at {after_open[0]} um pitch"
                f" (reference {len(reference_tracks)} at {pitch} um)")
    shut = sorted(set(reference_tracks) - set(candidate_tracks))
    opened = sorted(set(candidate_tracks) - set(reference_tracks))
    if shut:
        summary += f"; {len(shut)} closed, first at x " + ", ".join(str(x) for x in shut[:4])
    if opened:
        summary += f"; {len(opened)} newly open, first at x " + ", ".join(str(x) for x in opened[:4])
if before != after:
    summary += "; " + difference(before, after)
report("m7_open", before == after and after_open is not None and after_open[2] == reference_tracks, summary)

# other obstructions
layers = sorted({layer.split()[0] for layer in set(reference.obs) | set(candidate.obs)} - {RESERVED_LAYER})
x_min, y_min, x_max, y_max = candidate.box()
problems = []
notes = []
for layer in layers:
    before, after = reference.layer_shapes(layer), candidate.layer_shapes(layer)
    if layer in FROZEN_OBS_LAYERS and before != after:
        problems.append(f"{layer} " + difference(before, after, 2))
    elif layer in ROUTING_OBS_LAYERS and (not before) != (not after):
        problems.append(f"{layer} present in only one abstract")
    elif before != after:
        notes.append(f"{layer} {len(before)} -> {len(after)}")
outside = [(layer, shape) for layer, shapes in candidate.obs.items() for shape in shapes
           if shape[1] < x_min or shape[2] < y_min or shape[3] > x_max or shape[4] > y_max]
if outside:
    problems.append(f"{len(outside)} candidate obstructions beyond the SIZE box, first: "
                    + ", ".join(shape_text(shape) for shape in outside[:3]))
report("obstructions", not problems,
       f"{' '.join(sorted(FROZEN_OBS_LAYERS))} equal"
       + (f"; reported only, rectangles per layer: {', '.join(notes)}" if notes else "; other layers equal")
       if not problems else "; ".join(problems))

print(f"{'PASS' if failures == 0 else 'FAIL'} dropin: {candidate.path} against {reference.path}, {failures} failed")
sys.exit(1 if failures else 0)
