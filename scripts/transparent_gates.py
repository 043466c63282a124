#!/usr/bin/env python3
# ============================================================================
# transparent_gates.py: macro clock gates taken out of a copy
# ============================================================================
# usage: transparent_gates.py --expect N [--gate CELL,CLK,GCLK] [--macro NAME,PIN,PIN] < in.v > out.v

import argparse
import re
import sys

parser = argparse.ArgumentParser(prog="transparent_gates.py")
parser.add_argument("--gate", default="ICGx1_ASAP7_75t_R,CLK,GCLK",
                    help="gate cell or module, its clock input and its gated clock output")
parser.add_argument("--macro", default="fakeregfile_64x64,rclk,wclk", help="macro and its clock pins")
parser.add_argument("--expect", type=int, required=True, help="number of gates that drive a macro clock pin")
options = parser.parse_args()

gate_cell, gate_clock, gate_output = options.gate.split(",")
macro_cell, *macro_pins = options.macro.split(",")
text = sys.stdin.read()


def stop(message):
    sys.exit(f"transparent_gates.py: {message}")


def token(net):
    # escaped names end at white space
    if net.startswith("\\"):
        return re.compile(re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w$.\\])" + re.escape(net) + r"(?![\w$])")


def spelled(net):
    return net + " " if net.startswith("\\") else net


# ----------------------------------------------------------------------------
# Instances and their pins
# ----------------------------------------------------------------------------
statement = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\(([^;]*?)\);[ \t]*\n", re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)

gates = {}
macros = []
for match in statement.finditer(text):
    master, name = match.group(1), match.group(2)
    if master not in (gate_cell, macro_cell):
        continue
    pins = dict(connection.findall(match.group(3)))
    if master == gate_cell:
        if not pins.get(gate_clock) or not pins.get(gate_output):
            stop(f"gate {name} has no {gate_clock} or {gate_output} connection")
        gates.setdefault(pins[gate_output], []).append((name, pins[gate_clock], match))
    else:
        macros.append((name, pins, match))
if not macros:
    stop(f"no instance of {macro_cell}")

# Comments and strings are blanked, keeping every offset, so that the loads
# of a net are counted in code alone.
plain = re.sub(r'//[^\n]*|"[^"\n]*"', lambda found: " " * len(found.group(0)), text)

# ----------------------------------------------------------------------------
# Gates in front of macro clock pins
# ----------------------------------------------------------------------------
# A gated clock that reaches anything but its one macro pin would change
# that load's clock too, so such a gate is refused.
edits = []
taken = []
for name, pins, match in macros:
    body = match.group(0)
    for pin in macro_pins:
        net = pins.get(pin)
        if net not in gates:
            continue
        if len(gates[net]) != 1:
            stop(f"{net} is driven by {len(gates[net])} gates")
        gate_name, clock_net, gate_match = gates[net][0]
        rest = plain[:gate_match.start()] + plain[gate_match.end():]
        uses = len(token(net).findall(rest))
        declared = len(re.findall(r"^[ \t]*(?:wire|logic)[ \t]+" + token(net).pattern + r"\s*;", rest, re.M))
        if uses - declared != 1:
            stop(f"gate {gate_name} drives more than {name}.{pin}")
        body, count = re.subn(r"\.(" + pin + r")(\s*)\(\s*" + re.escape(net) + r"\s*\)",
                              lambda found: f".{found.group(1)}{found.group(2)}({spelled(clock_net)})", body)
        if count != 1:
            stop(f"pin {pin} of {name} is not connected once to {net}")
        edits.append((gate_match.start(), gate_match.end(), ""))
        taken.append(f"{gate_name} -> {name}.{pin}")
    edits.append((match.start(), match.end(), body))

if len(taken) != options.expect:
    stop(f"{len(taken)} gates drive a macro clock pin, {options.expect} expected")

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------
pieces = []
last = 0
for start, end, replacement in sorted(edits):
    pieces.append(text[last:start] + replacement)
    last = end
pieces.append(text[last:])
sys.stdout.write("".join(pieces))
for line in taken:
    print(f"transparent_gates.py: {line}", file=sys.stderr)
print(f"transparent_gates.py: {len(taken)} gates removed, each macro clock pin on its gate's clock input",
      file=sys.stderr)
