#!/usr/bin/env python3
# ============================================================================
# check_liberty.py: timing models against abstract, netlist and block timing
# ============================================================================
# usage: check_liberty.py ABSTRACT.lef NETLIST.v MODEL.lib PORTS.txt [MODEL.lib PORTS.txt ...]
# PORTS.txt is the port timing that flow/views_model.tcl writes beside each
# model, from the same session, with OCV and without.

import re
import sys

# An arc may differ from the block's own timing by 3 ps. The model's tables
# are interpolated at the block's pin slews and loads, which fall between
# their index points, and its values are printed to 10 fs. On the base layout
# no compared arc moved by more than 1.04 ps at any corner, and a fault of
# 50 ps or an arc without its 5% OCV stays far outside.
TOLERANCE_PS = 3.0

failures = 0


def report(name, passed, message):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {message}")
    if not passed:
        failures += 1


def give_up(name, message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


def read(name, path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        give_up(name, f"cannot read {path}: {error}")


def listing(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# ============================================================================
# Liberty
# ============================================================================

class LibertyError(Exception):
    pass


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"\\]+|\s+', re.S)


def tokens(text):
    """(token, line) pairs of a Liberty file, without comments and space."""
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.startswith("/*") or token.isspace() or token == "\\\n"):
            yield token, line
        line += token.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    """The groups of a Liberty file. Any statement out of the syntax fails."""
    stream = list(tokens(text))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("", stream[-1][1] if stream else 0)

    def take(expected=None):
        nonlocal position
        token, line = peek()
        if token == "" or (expected is not None and token != expected):
            raise LibertyError(f"line {line}: expected {expected or 'more'}, found {token or 'the end'!r}")
        position += 1
        return token, line

    def word():
        token, line = take()
        if token in "{}();:,":
            raise LibertyError(f"line {line}: expected a name or value, found {token!r}")
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        while peek()[0] not in ("}", ""):
            line = peek()[1]
            name = word()
            token = peek()[0]
            if token == ":":
                take(":")
                group.attributes[name] = word()
                take(";")
            elif token == "(":
                take("(")
                args = []
                while peek()[0] != ")":
                    args.append(word())
                    if peek()[0] == ",":
                        take(",")
                    elif peek()[0] != ")":
                        raise LibertyError(f"line {peek()[1]}: expected ',' or ')' in {name}")
                take(")")
                if peek()[0] == "{":
                    take("{")
                    child = Group(name, args, line)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                raise LibertyError(f"line {line}: {name} is neither an attribute nor a group")

    root = Group("file", [], 0)
    statements(root)
    if position != len(stream):
        raise LibertyError(f"line {peek()[1]}: unexpected {peek()[0]!r}")
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes or root.complex:
        raise LibertyError("the file must hold exactly one library group")
    return libraries[0]


def unit_scale(text, base, units):
    match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*([a-zA-Z]+)", text or "")
    if not match or match.group(2).lower() not in units:
        raise LibertyError(f"unknown unit {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()] / base


class Table:
    """A lookup table in ps and fF, by Liberty variable name."""

    def __init__(self, group, templates, time_scale, cap_scale):
        scales = {"related_pin_transition": time_scale, "constrained_pin_transition": time_scale,
                  "input_net_transition": time_scale, "total_output_net_capacitance": cap_scale}
        template_name = group.name()
        if template_name == "scalar":
            variables, indices = [], []
        elif template_name in templates:
            variables, indices = templates[template_name]
        else:
            raise LibertyError(f"line {group.line}: table {group.kind} names the unknown template {template_name!r}")
        indices = list(indices)
        for number, variable in enumerate(variables):
            own = group.complex.get(f"index_{number + 1}")
            if own:
                indices[number] = numbers(own[0], group.line)
            if variable not in scales:
                raise LibertyError(f"line {group.line}: unknown table variable {variable}")
        if len(indices) != len(variables) or any(not index for index in indices):
            raise LibertyError(f"line {group.line}: table {group.kind} lacks an index")
        self.variables = variables
        self.indices = [[value * scales[variable] for value in index]
                        for variable, index in zip(variables, indices)]
        rows = group.complex.get("values")
        if not rows or len(rows) != 1:
            raise LibertyError(f"line {group.line}: table {group.kind} needs one values list")
        values = [numbers([row], group.line) for row in rows[0]]
        shape = [len(index) for index in self.indices]
        if len(shape) <= 1:
            values = [value for row in values for value in row]
            expected = shape[0] if shape else 1
            if len(values) != expected:
                raise LibertyError(f"line {group.line}: {len(values)} values for {expected} index points")
            self.values = [value * time_scale for value in values]
        elif len(shape) == 2:
            if len(values) != shape[0] or any(len(row) != shape[1] for row in values):
                raise LibertyError(f"line {group.line}: values do not fit the {shape[0]} by {shape[1]} index")
            self.values = [[value * time_scale for value in row] for row in values]
        else:
            raise LibertyError(f"line {group.line}: three-dimensional tables are not read")

    def at(self, **point):
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise LibertyError(f"no value given for {missing[0]}")
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        row = [interpolate(self.indices[1], [self.values[i][j] for j in range(len(self.indices[1]))],
                           point[self.variables[1]]) for i in range(len(self.indices[0]))]
        return interpolate(self.indices[0], row, point[self.variables[0]])


def numbers(args, line):
    try:
        return [float(value) for arg in args for value in arg.split(",") if value.strip() != ""]
    except ValueError:
        raise LibertyError(f"line {line}: a table holds a value that is not a number")


def interpolate(index, values, x):
    """Linear in each segment, and beyond the ends along the end segment."""
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")


def read_model(path):
    """Cell name, pins {name: direction}, buses, supply pins, arcs and comment of a view."""
    library = parse_liberty(read(path, path))
    time_scale = unit_scale(library.attributes.get("time_unit"), 1e-12, {"ps": 1e-12, "ns": 1e-9})
    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or len(load_unit[0]) != 2:
        raise LibertyError("the library has no capacitive_load_unit")
    cap_scale = unit_scale("".join(load_unit[0]), 1e-15, {"ff": 1e-15, "pf": 1e-12})

    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                     if key in template.attributes]
        indices = [numbers(template.complex[f"index_{number + 1}"][0], template.line)
                   if f"index_{number + 1}" in template.complex else [] for number in range(len(variables))]
        templates[template.name()] = (variables, indices)

    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"the library holds {len(cells)} cells, not one")
    cell = cells[0]

    bus_types = {}
    for holder in (library, cell):
        for bus_type in holder.children("type"):
            try:
                bit_from = int(bus_type.attributes["bit_from"])
                bit_to = int(bus_type.attributes["bit_to"])
            except (KeyError, ValueError):
                raise LibertyError(f"line {bus_type.line}: type {bus_type.name()} lacks bit_from or bit_to")
            bus_types[bus_type.name()] = (bit_from, bit_to)

    pins, buses, arcs, supplies = {}, {}, [], set()

    def add_pin(group, bus=None, bus_direction=None):
        name = group.name()
        if bus is not None and not name.startswith(bus + "["):
            name = f"{bus}[{name}]"
        direction = group.attributes.get("direction", bus_direction)
        if direction not in ("input", "output", "inout"):
            raise LibertyError(f"line {group.line}: pin {name} has no direction")
        if name in pins:
            raise LibertyError(f"line {group.line}: pin {name} appears twice")
        pins[name] = direction
        for timing in group.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if related is None and not timing_type.endswith("clock_tree_path"):
                raise LibertyError(f"line {timing.line}: a timing group of {name} has no related_pin")
            tables = {}
            for table in timing.groups:
                if table.kind in TABLES:
                    tables[table.kind] = Table(table, templates, time_scale, cap_scale)
            arcs.append({"pin": name, "related": related, "line": timing.line, "type": timing_type,
                         "early": "sdf_cond" in timing.attributes, "tables": tables})

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group)
        elif group.kind == "bus":
            bus_type = group.attributes.get("bus_type")
            if bus_type not in bus_types:
                raise LibertyError(f"line {group.line}: bus {group.name()} names no known bus_type")
            buses[group.name()] = bus_types[bus_type]
            members = group.children("pin")
            if not members:
                raise LibertyError(f"line {group.line}: bus {group.name()} has no pins")
            for member in members:
                add_pin(member, group.name(), group.attributes.get("direction"))
        elif group.kind == "pg_pin":
            supplies.add(group.name())
    return cell.name(), pins, buses, supplies, arcs, library.attributes.get("comment", "")


# ============================================================================
# Abstract and netlist
# ============================================================================

def read_abstract(path):
    text = read("abstract", path)
    macro = re.search(r"^MACRO (\S+)\s(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        give_up("abstract", f"no MACRO in {path}")
    pins, supplies = {}, set()
    for name, body in re.findall(r"^\s*PIN (\S+)\s(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M):
        use = re.search(r"^\s*USE (\S+) ;", body, re.M)
        direction = re.search(r"^\s*DIRECTION (\S+) ;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        elif not direction:
            give_up("abstract", f"pin {name} has no DIRECTION")
        else:
            pins[name] = direction.group(1).lower()
    return macro.group(1), pins, supplies


def read_netlist(path):
    """Top module's name, bit ports {name: direction} and bus ranges."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read("netlist", path), flags=re.S)
    modules = list(re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S))
    if not modules:
        give_up("netlist", f"no module in {path}")
    # the top module is the one that no other module instantiates
    names = [module.group(1) for module in modules]
    tops = [module for module in modules
            if not any(re.search(rf"^\s*{re.escape(module.group(1))}\s", other.group(3), re.M)
                       for other in modules if other is not module)]
    if len(tops) != 1:
        give_up("netlist", f"cannot tell the top module among {listing(names)}")
    top = tops[0]
    header = [name.strip() for name in top.group(2).split(",")]
    ports, buses = {}, {}
    declared = set()
    for direction, width, names_text in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*([^;]+);",
                                                   top.group(3), re.M):
        for name in (name.strip() for name in names_text.split(",")):
            declared.add(name)
            if width:
                high, low = (int(value) for value in re.findall(r"-?\d+", width))
                buses[name] = (high, low)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    undeclared = [name for name in header if name not in declared]
    if undeclared:
        give_up("netlist", f"ports without a direction: {listing(undeclared)}")
    return top.group(1), ports, buses


# ============================================================================
# Port timing of the block
# ============================================================================

def read_port_timing(path):
    clocks, checks, outputs, bound, untimed, derates = {}, [], [], set(), set(), {}
    for number, line in enumerate(read("ports", path).splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        try:
            if fields[0] == "derate" and len(fields) == 5 and fields[1] == "late" and fields[3] == "early":
                derates = {"late": float(fields[2]), "early": float(fields[4])}
            elif fields[0] == "clock" and len(fields) == 7:
                clocks[fields[1]] = {"port": fields[2], "max_rise": float(fields[3]), "max_fall": float(fields[4]),
                                     "min_rise": float(fields[5]), "min_fall": float(fields[6])}
            elif fields[0] == "check" and len(fields) == 10 and fields[1] in ("setup", "hold") \
                    and fields[4] in ("rise", "fall") and fields[5] in ("rise", "fall"):
                checks.append({"check": fields[1], "pin": fields[2], "clock": fields[3], "edge": fields[4],
                               "transition": fields[5], "value": float(fields[6]), "nominal": float(fields[7]),
                               "slew": float(fields[8]), "endpoint": fields[9]})
            elif fields[0] == "output" and len(fields) == 10 and fields[1] in ("late", "early") \
                    and fields[4] in ("rise", "fall") and fields[5] in ("rise", "fall"):
                outputs.append({"side": fields[1], "pin": fields[2], "clock": fields[3], "edge": fields[4],
                                "transition": fields[5], "value": float(fields[6]), "nominal": float(fields[7]),
                                "load": float(fields[8])})
            elif fields[0] == "bound" and len(fields) == 3:
                bound.add(fields[2])
            elif fields[0] == "untimed" and len(fields) == 2:
                untimed.add(fields[1])
            else:
                raise ValueError
        except ValueError:
            give_up("ports", f"{path} line {number}: cannot read {line!r}")
    if not clocks or not (checks or outputs):
        give_up("ports", f"{path} holds no clock or no timing")
    if not derates:
        give_up("ports", f"{path} does not give the derates it was timed with")
    for item in checks + outputs:
        if item["clock"] not in clocks:
            give_up("ports", f"{path}: {item['pin']} is timed against the unknown clock {item['clock']}")
    return clocks, checks, outputs, bound, untimed, derates


# ============================================================================
# Checks of one view
# ============================================================================

def family(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def check_pins(label, model, abstract, netlist):
    cell_name, pins, buses, supplies, _, _ = model
    macro_name, lef_pins, lef_supplies = abstract
    module_name, net_pins, net_buses = netlist
    names = {cell_name, macro_name, module_name}
    report(f"cell_name {label}", len(names) == 1,
           f"cell {cell_name}, abstract {macro_name}, netlist {module_name}")

    for other_name, other in (("abstract", lef_pins), ("netlist", net_pins)):
        missing = set(other) - set(pins)
        extra = set(pins) - set(other)
        report(f"pins {label}", not missing and not extra,
               f"{len(pins)} pins against {len(other)} of the {other_name}"
               + (f", missing {listing(missing)}" if missing else "")
               + (f", not in the {other_name} {listing(extra)}" if extra else ""))
        flipped = [name for name in set(pins) & set(other) if pins[name] != other[name]]
        report(f"directions {label}", not flipped,
               f"every shared pin has the {other_name}'s direction" if not flipped else
               f"{len(flipped)} differ from the {other_name}: "
               + listing(f"{name} ({pins[name]}, {other[name]})" for name in flipped))

    wrong = [name for name in set(buses) | set(net_buses)
             if name not in buses or name not in net_buses
             or sorted(buses[name]) != sorted(net_buses[name])]
    report(f"buses {label}", not wrong,
           f"{len(buses)} buses with the netlist's ranges" if not wrong else f"ranges differ: {listing(wrong)}")

    report(f"supplies {label}", supplies == lef_supplies,
           f"{listing(supplies)} against the abstract's {listing(lef_supplies)}")


def model_arc(arcs, pin, related, timing_type, early):
    found = [arc for arc in arcs if arc["pin"] == pin and arc["related"] == related and arc["type"] == timing_type]
    if len(found) > 1:
        found = [arc for arc in found if arc["early"] == early]
    if len(found) != 1:
        return None
    return found[0]


def check_arcs(label, model, timing):
    _, pins, _, _, arcs, _ = model
    clocks, checks, outputs, bound, untimed, _ = timing
    clock_ports = {clock["port"] for clock in clocks.values()}
    used = set()
    compared, misses, missing = [], [], []

    def compare(kind, item, arc, table_name, point):
        if arc is None or table_name not in arc["tables"]:
            missing.append(f"{item['pin']} {kind} {item['transition']}")
            return
        used.add(id(arc))
        value = arc["tables"][table_name].at(**point)
        difference = value - item["value"]
        compared.append((abs(difference), f"{item['pin']} {kind} {item['transition']}", kind, item, value))
        if abs(difference) > TOLERANCE_PS:
            misses.append(f"{item['pin']} {kind} {item['transition']} {value:.1f} against {item['value']:.1f}")

    for item in checks:
        clock = clocks[item["clock"]]
        side = "max" if item["check"] == "setup" else "min"
        timing_type = f"{item['check']}_{'rising' if item['edge'] == 'rise' else 'falling'}"
        arc = model_arc(arcs, item["pin"], clock["port"], timing_type, False)
        compare(item["check"], item, arc, f"{item['transition']}_constraint",
                {"related_pin_transition": clock[f"{side}_{item['edge']}"],
                 "constrained_pin_transition": item["slew"]})

    for item in outputs:
        clock = clocks[item["clock"]]
        side = "max" if item["side"] == "late" else "min"
        timing_type = "rising_edge" if item["edge"] == "rise" else "falling_edge"
        arc = model_arc(arcs, item["pin"], clock["port"], timing_type, item["side"] == "early")
        compare(f"clock_to_output {item['side']}", item, arc, f"cell_{item['transition']}",
                {"input_net_transition": clock[f"{side}_{item['edge']}"],
                 "total_output_net_capacitance": item["load"]})

    # every port arc of the model must stand for some timing of the block
    unused = [f"{arc['pin']} {arc['type']} (line {arc['line']})" for arc in arcs
              if id(arc) not in used and arc["pin"] not in clock_ports and arc["pin"] not in bound]
    not_compared = [f"{arc['pin']} {arc['type']}" for arc in arcs if arc["pin"] in bound]
    timed_untimed = [name for name in untimed if any(arc["pin"] == name for arc in arcs)]
    unknown = {item["pin"] for item in checks + outputs} - set(pins)

    worst = max(compared, key=lambda entry: entry[0], default=(0.0, "no arc"))
    report(f"arcs {label}", not misses and not missing and not unused and not timed_untimed and not unknown
           and compared,
           f"{len(compared)} arcs compared, worst {worst[0]:.2f} ps ({worst[1]}), tolerance {TOLERANCE_PS:g} ps"
           + (f"; off: {listing(misses)}" if misses else "")
           + (f"; missing from the model: {listing(missing)}" if missing else "")
           + (f"; in the model only: {listing(unused)}" if unused else "")
           + (f"; arcs on untimed ports: {listing(timed_untimed)}" if timed_untimed else "")
           + (f"; timed ports the model lacks: {listing(unknown)}" if unknown else ""))
    if not_compared:
        print(f"note {label}: not compared, bounded by a path delay only: {listing(not_compared)}")
    skipped = [arc for arc in arcs if arc["pin"] in clock_ports]
    print(f"note {label}: {len(skipped)} arcs of the clock pins (pulse width, period, clock tree) not compared")
    return compared


def check_ocv(label, model, timing, compared):
    """Arcs nearer the block's timing with OCV than without, and the derates stated."""
    derates = timing[5]
    problems, without, ratios = [], [], {"late": [], "early": []}
    counts = {"clock-to-output": 0, "check": 0, "too close to tell": 0}

    stated = re.search(r"late derate (\d+(?:\.\d*)?) and early derate (\d+(?:\.\d*)?)", model[5])
    if not stated:
        problems.append("the library comment states no OCV")
    elif abs(float(stated.group(1)) - derates["late"]) > 1e-6 or abs(float(stated.group(2)) - derates["early"]) > 1e-6:
        problems.append(f"the library comment states late {stated.group(1)} and early {stated.group(2)}")

    for _, name, kind, item, value in compared:
        if abs(item["value"] - item["nominal"]) <= 2 * TOLERANCE_PS:
            counts["too close to tell"] += 1
            continue
        if abs(value - item["nominal"]) <= abs(value - item["value"]):
            without.append(f"{name} {value:.1f} against {item['value']:.1f} with OCV, {item['nominal']:.1f} without")
            continue
        if kind.startswith("clock_to_output"):
            counts["clock-to-output"] += 1
            ratios[item["side"]].append(value / item["nominal"])
        else:
            counts["check"] += 1

    closest = ", ".join(f"{side} {min(values):.3f} to {max(values):.3f}" for side, values in ratios.items() if values)
    report(f"ocv {label}", not problems and not without and counts["clock-to-output"] > 0,
           f"{counts['clock-to-output']} clock-to-output and {counts['check']} check arcs carry the OCV of the "
           f"block's timing (late {derates['late']:g}, early {derates['early']:g})"
           + (f", {counts['too close to tell']} too close to tell" if counts["too close to tell"] else "")
           + (f"; clock to output over the timing without OCV: {closest}" if closest else "")
           + (f"; {'; '.join(problems)}" if problems else "")
           + (f"; {len(without)} arcs without OCV: {listing(without, 3)}" if without else ""))


def print_figures(label, compared):
    """Worst figure of the model for each port family, in ps."""
    figures = {}
    for _, _, kind, item, value in compared:
        key = (family(item["pin"]), kind)
        early = kind in ("clock_to_output early",)
        if key not in figures or (value < figures[key] if early else value > figures[key]):
            figures[key] = value
    kinds = ("setup", "hold", "clock_to_output late", "clock_to_output early")
    print(f"figures {label}: worst of each port family (setup, hold, latest and earliest clock to output), ps")
    for name in sorted({name for name, _ in figures}):
        columns = [f"{figures[(name, kind)]:8.1f}" if (name, kind) in figures else f"{'':8}" for kind in kinds]
        print(f"  {name:20} {' '.join(columns)}")


# ============================================================================
# Main
# ============================================================================

if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
    give_up("liberty", "usage: check_liberty.py ABSTRACT.lef NETLIST.v MODEL.lib PORTS.txt [MODEL.lib PORTS.txt ...]")
abstract = read_abstract(sys.argv[1])
netlist = read_netlist(sys.argv[2])
for model_path, timing_path in zip(sys.argv[3::2], sys.argv[4::2]):
    label = re.sub(r"\.lib$", "", model_path.split("/")[-1])
    try:
        model = read_model(model_path)
        check_pins(label, model, abstract, netlist)
        timing = read_port_timing(timing_path)
        compared = check_arcs(label, model, timing)
        check_ocv(label, model, timing, compared)
    except LibertyError as error:
        report(f"liberty {label}", False, f"{model_path}: {error}")
        continue
    print_figures(label, compared)

print(f"{'PASS' if failures == 0 else 'FAIL'} liberty: {len(sys.argv[3:]) // 2} views, {failures} failed")
sys.exit(1 if failures else 0)
