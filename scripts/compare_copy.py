#!/usr/bin/env python3
# ============================================================================
# compare_copy.py: netlist copy for an equivalence comparison
# ============================================================================
# usage: compare_copy.py TOP [--port NAME]... [--cell PATTERN]... [--unused-spares] [--rename MAP]
#                        < in.v > out.v
# Each named output of module TOP leaves the port list and becomes a wire.
# Instances of cells that match a pattern (such as taps, which have no
# function) are removed. A port that is missing is an error. With
# --unused-spares, spare cells (names spare_*) that nothing reads are
# removed with their ties, and each unused spare flop becomes a buffer on
# its scan chain. Each instance named first on a line of MAP takes the
# second name of that line, and a missing one is an error.

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("--port", action="append", default=[])
parser.add_argument("--cell", action="append", default=[])
parser.add_argument("--unused-spares", action="store_true")
parser.add_argument("--rename")
parser.add_argument("--register-stems", action="store_true")
options = parser.parse_args()
text = sys.stdin.read()

# instances renamed
renamed = 0
if options.rename:
    try:
        lines = [line.split("#")[0].split() for line in open(options.rename)]
    except OSError as error:
        sys.exit(f"compare_copy.py: cannot read {options.rename}: {error}")
    for fields in lines:
        if not fields:
            continue
        if len(fields) != 2:
            sys.exit(f"compare_copy.py: {options.rename}: a line holds {' '.join(fields)}, not two names")
        old, new = (name.replace("\\", "") for name in fields)
        pattern = re.compile(r'^([ \t]*\w+[ \t]+)(?:\\' + re.escape(old) + r' |' + re.escape(old) + r'\b)', re.M)
        text, count = pattern.subn(lambda match: match.group(1) + '\\' + new + ' ', text, count=1)
        if count != 1:
            sys.exit(f"compare_copy.py: no instance {old} to rename")
        renamed += 1

# Register names lose the ending that synthesis gave them ($_DFF_P_,
# $_SDFF_PP0_ ..), which two syntheses of one register may choose
# differently, so that a register pairs with its namesake.
stems = 0
if options.register_stems:
    declaration = re.compile(r'^([ \t]*\w+[ \t]+)\\(\S+?)\$_[A-Z0-9_]+_ ', re.M)

    def stem(match):
        global stems
        stems += 1
        return match.group(1) + '\\' + match.group(2) + ' '

    text = declaration.sub(stem, text)

# cells without function
removed = 0
if options.cell:
    instance = re.compile(r'^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\([^;]*?\);[ \t]*\n', re.M)

    def keep(match):
        global removed
        if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in options.cell):
            removed += 1
            return ""
        return match.group(0)

    text = instance.sub(keep, text)

# Unused spares: gates whose outputs drive nothing, flops whose data comes
# from a spare tie, and ties that feed nothing else. Such a flop becomes a
# buffer from its scan input to its output, which keeps the chain whole.
spares_removed = 0
if options.unused_spares:
    statement = re.compile(r'^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\(([^;]*?)\);[ \t]*\n', re.M)
    connection = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', re.S)
    cells = []
    for match in statement.finditer(text):
        pins = dict(connection.findall(match.group(3)))
        cells.append((match.group(1), match.group(2).lstrip("\\").strip(), pins, match))
    readers = {}
    for master, name, pins, _ in cells:
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "H", "L", "CON", "SN") and net:
                readers.setdefault(net, []).append(name)
    spare_ties = {pins.get("H") or pins.get("L") for master, name, pins, _ in cells
                  if name.startswith("spare_") and master.startswith("TIE")}
    remove = set()
    flops = set()
    for master, name, pins, _ in cells:
        if not name.startswith("spare_") or master.startswith("TIE"):
            continue
        if master.startswith("SDFH"):
            if pins.get("D") in spare_ties:
                flops.add(name)
        elif not readers.get(pins.get("Y", ""), []):
            remove.add(name)
    for master, name, pins, _ in cells:
        if name.startswith("spare_") and master.startswith("TIE"):
            net = pins.get("H") or pins.get("L")
            if all(reader in remove or reader in flops for reader in readers.get(net, [])):
                remove.add(name)

    pieces = []
    last = 0
    for master, name, pins, match in cells:
        if name in remove:
            pieces.append(text[last:match.start()])
        elif name in flops:
            pieces.append(text[last:match.start()]
                          + f"  BUFx2_ASAP7_75t_R {name} (.A({pins['SI']} ), .Y({pins['QN']} ));\n")
        else:
            continue
        last = match.end()
        spares_removed += 1
    pieces.append(text[last:])
    text = "".join(pieces)

# outputs made internal
header = re.search(r'\bmodule\s+\\?' + re.escape(options.top) + r'\s*\((.*?)\)\s*;', text, re.S)
if not header:
    sys.exit(f"compare_copy.py: module {options.top} not found")
names = [name.strip() for name in header.group(1).split(',')]
missing = set(options.port) - set(names)
if missing:
    sys.exit(f"compare_copy.py: {options.top} has no port {' '.join(sorted(missing))}")
kept = ',\n    '.join(name for name in names if name not in options.port)
text = text[:header.start(1)] + kept + text[header.end(1):]

body_start = header.start(1) + len(kept)
body_end = text.find('endmodule', body_start)
body = text[body_start:body_end]
for port in options.port:
    declaration = r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;)'
    body, count = re.subn(declaration, r'\1wire\2', body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"compare_copy.py: no output declaration of {port}")

sys.stdout.write(text[:body_start] + body + text[body_end:])
print(f"compare_copy.py: {len(options.port)} ports made internal, {removed} instances removed, "
      f"{stems} register endings removed, {spares_removed} unused spare cells removed, {renamed} renamed", file=sys.stderr)
