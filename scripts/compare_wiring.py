#!/usr/bin/env python3
# ============================================================================
# compare_wiring.py: wiring and cells of two routed layouts by layer
# ============================================================================
# usage: compare_wiring.py START.def RESULT.def --lef TECH.lef
#                          [--rerouted NETS.txt] [--held LAYER]... [--report FILE]
#
# Every wire is cut into its segments, vias and patches, each keyed by layer
# and coordinates, and a net changes on a layer when those differ there. A
# via counts on its cut layer and on both metal layers, whose enclosures it
# draws. The layouts must hold the same cells in the same places, fill
# included, and the same special wiring, and no layer named --held may
# change.

import argparse
import re
import sys


def fail(message):
    print(f"compare_wiring: {message}", file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Via layers
# ----------------------------------------------------------------------------
def lef_via_layers(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    layers = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", text, re.S | re.M):
        layers[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    return layers


def def_via_layers(section):
    layers = {}
    for statement in section.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        found = []
        for index, token in enumerate(tokens):
            if token == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword == "LAYERS":
                    found += tokens[index + 2:index + 5]
                elif keyword in ("RECT", "POLYGON"):
                    found.append(tokens[index + 2])
        layers[tokens[1]] = sorted(set(found))
    return layers


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
def sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    if not found["NETS"] or not found["COMPONENTS"]:
        fail(f"{path} has no NETS or COMPONENTS")
    return found


def components(section):
    cells = {}
    for statement in section.split(";"):
        tokens = statement.split()
        if len(tokens) >= 3 and tokens[0] == "-":
            cells[tokens[1]] = " ".join(tokens[2:])
    return cells


def special_nets(section):
    nets = {}
    for statement in section.split(";"):
        tokens = statement.split()
        if len(tokens) >= 2 and tokens[0] == "-":
            nets[tokens[1]] = " ".join(tokens[2:])
    return nets


ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def route_items(tokens, via_layers):
    """(layer, shape) pairs of one net's wiring."""
    items = set()
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ROUTE_KEYWORDS:
            index += 2
            break
        index += 1
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            break
        if token == "NEW":
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if layer is None:
            layer = token
            index += 1
            continue
        if token in ("TAPER", "STYLE", "MASK", "TAPERRULE"):
            index += 1 if token == "TAPER" else 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" and last else values[0]
            y = last[1] if values[1] == "*" and last else values[1]
            point = (x, y, values[2] if len(values) > 2 else "")
            if last is not None:
                items.add((layer, ("wire",) + tuple(sorted([last, point]))))
            else:
                items.add((layer, ("point", point)))
            last = point
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            items.add((layer, ("rect", last, tuple(tokens[index + 2:close]))))
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            last = tuple(tokens[index + 2:close]) + ("",)
            index = close + 1
            continue
        if re.fullmatch(r"-?\d+", token):
            index += 1
            continue
        if token not in via_layers:
            fail(f"via {token} has no definition")
        for via_layer in via_layers[token]:
            items.add((via_layer, ("via", token, last)))
        index += 1
    # a lone point that starts a wire says nothing of its own
    return {item for item in items if item[1][0] != "point"}


def nets(section, via_layers):
    found = {}
    for statement in section.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) >= 2 and tokens[0] == "-":
            found[tokens[1]] = route_items(tokens[2:], via_layers)
    return found


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rerouted")
    parser.add_argument("--held", action="append", default=[])
    parser.add_argument("--report")
    args = parser.parse_args()

    lef_vias = lef_via_layers(args.lef)
    start = sections(args.start)
    result = sections(args.result)
    start_vias = dict(lef_vias, **def_via_layers(start["VIAS"]))
    result_vias = dict(lef_vias, **def_via_layers(result["VIAS"]))

    lines = []
    failed = False

    start_cells = components(start["COMPONENTS"])
    result_cells = components(result["COMPONENTS"])
    differing = sorted(name for name in set(start_cells) | set(result_cells)
                       if start_cells.get(name) != result_cells.get(name))
    lines.append(f"cells           {len(start_cells)} at the start, {len(result_cells)} at the end, "
                 f"{len(differing)} added, removed, moved or changed")
    if differing:
        failed = True
        lines += [f"  FAIL cell {name}" for name in differing[:20]]

    start_special = special_nets(start["SPECIALNETS"])
    result_special = special_nets(result["SPECIALNETS"])
    special_changed = sorted(name for name in set(start_special) | set(result_special)
                             if start_special.get(name) != result_special.get(name))
    lines.append(f"special nets    {len(special_changed)} changed")
    if special_changed:
        failed = True
        lines += [f"  FAIL special net {name}" for name in special_changed]

    start_nets = nets(start["NETS"], start_vias)
    result_nets = nets(result["NETS"], result_vias)
    rerouted = set()
    if args.rerouted:
        try:
            rerouted = {line.strip() for line in open(args.rerouted) if line.strip()}
        except OSError as error:
            fail(f"cannot read {args.rerouted}: {error}")

    by_layer = {}
    changed_nets = []
    for name in sorted(set(start_nets) | set(result_nets)):
        before = start_nets.get(name, set())
        after = result_nets.get(name, set())
        if before == after:
            continue
        changed_nets.append(name)
        for layer, _ in before - after:
            entry = by_layer.setdefault(layer, [set(), 0, 0])
            entry[0].add(name)
            entry[2] += 1
        for layer, _ in after - before:
            entry = by_layer.setdefault(layer, [set(), 0, 0])
            entry[0].add(name)
            entry[1] += 1
    others = [name for name in changed_nets if name not in rerouted and name.replace("\\", "") not in
              {net.replace("\\", "") for net in rerouted}]
    lines.append(f"nets            {len(changed_nets)} with changed wiring: "
                 f"{len(changed_nets) - len(others)} routed again, {len(others)} others")
    lines += [f"  other {name}" for name in others[:40]]
    lines.append("")
    lines.append("layer   nets  others  shapes added  shapes removed")
    def order(layer):
        match = re.fullmatch(r"([A-Za-z]+)(\d+)", layer)
        return (int(match.group(2)), match.group(1)) if match else (99, layer)
    for layer in sorted(by_layer, key=order):
        names, added, removed = by_layer[layer]
        lines.append(f"{layer:<6} {len(names):>5} {len(names & set(others)):>7} {added:>13} {removed:>15}")
    lines.append("")
    lines.append("changed layers: " + (" ".join(sorted(by_layer, key=order)) or "none"))
    held = [layer for layer in args.held if layer in by_layer]
    if held:
        failed = True
        lines.append("FAIL held layers changed: " + " ".join(held))
    lines.append("FAIL" if failed else "PASS")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        open(args.report, "w").write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
