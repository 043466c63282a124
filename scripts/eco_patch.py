#!/usr/bin/env python3
# ============================================================================
# eco_patch.py: functional patch between two synthesized netlists
# ============================================================================
# usage: eco_patch.py ROUTED_BASE.v ECO.v --lib CELLS.lib[.gz] ... --lef CELLS.lef ...
#                     --tcl PATCH.tcl --report REPORT.txt [--spares]
#
# Registers, clock gates, macros, ports and kept nets keep their names from
# one synthesis to the next, but gates and nets are numbered afresh and
# mapped anew, so the two netlists are compared by function. Both are
# simulated on the same random values at those named points, and each net
# gets the signature of its values. Kept nets are cut points, where a change
# of function is patched on the net itself and not through everything
# behind it.
#
# The base is judged as it will be once patched: its kept nets carry the
# ECO's values, and the rest of its logic reads them. An input of a
# register, clock gate, macro or output port, and a kept net, whose
# signature then differs from the ECO's is rebuilt from the ECO netlist,
# gate by gate, back to nets whose signature the base holds. Signatures with few ones or few zeros say little
# about a function, so such nets are never taken from the base. The result
# is proved against the changed RTL after layout; a wrong match fails that
# proof.
#
# With --spares the patch is then mapped onto the free spare cells of the
# base (a metal-only revision): its gates onto the spare gate masters, each
# pin of a spare on a patch net or a constant, and its flops onto the spare
# scan flops. The mapped gates are proved equal to the computed ones.

import argparse
import concurrent.futures
import os
import subprocess
import tempfile
import threading
import gzip
import hashlib
import itertools
import re
import sys

import numpy

WORDS = 1024                # 65,536 random vectors
LEAST_COUNT = 8             # ones and zeros of a signature that tells its net
PROPOSALS = 4               # base nets tried for a signature that does not


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------
def read_lef_pins(paths):
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for macro, body in re.findall(r"^MACRO (\S+)\s(.*?)^END \1\s*$", text, re.S | re.M):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\S+) ;", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
            directions[macro] = pins
    return directions


def sum_of_products(cell, pin, expression, python):
    """Terms of a function written as a sum of products, checked against it."""
    flat = expression.replace("(", " ").replace(")", " ")
    if flat.strip() in ("0", "1"):
        return flat.strip()
    terms = []
    for term in flat.split("+"):
        literals = []
        for literal in term.split("*"):
            literal = literal.strip()
            if not re.fullmatch(r"!?\w+", literal):
                fail(f"{cell}.{pin}: function {expression} is not a sum of products")
            literals.append((literal.lstrip("!"), literal.startswith("!")))
        terms.append(literals)
    names = sorted({name for term in terms for name, _ in term})
    for values in range(1 << len(names)):
        scope = {name: (values >> index) & 1 for index, name in enumerate(names)}
        want = eval(python, {}, {name: -value for name, value in scope.items()}) & 1
        got = any(all(scope[name] != negated for name, negated in term) for term in terms)
        if bool(want) != got:
            fail(f"{cell}.{pin}: function {expression} read wrongly as a sum of products")
    return terms


sums = {}


def read_functions(paths):
    """Output functions of combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
                continue
            outputs = {}
            for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if function and re.search(r"direction\s*:\s*output", pin_body):
                    expression = function.group(1)
                    if not re.fullmatch(r"[\w\s!*+()^&|']+", expression):
                        fail(f"{cell}.{pin}: function {expression} not understood")
                    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    outputs[pin] = compile(python, f"{cell}.{pin}", "eval")
                    sums[(cell, pin)] = sum_of_products(cell, pin, expression, python)
            if outputs:
                functions[cell] = outputs
    return functions


def cell_class(master):
    match = re.match(r"^(.*?)x(?:p\d+|\d+(?:p\d+)?f?)_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACROS = {"fakeregfile_64x64"}
BUFFERS = re.compile(r"^(BUF|HB\d)")
GENERATED = re.compile(r"(^|\.)_(port)?\d+_$")
SPARES = re.compile(r"^spare_")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, pins, functions, drop=None):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"{path}: no module")
        self.top = module.group(1)
        body = module.group(3)
        self.ports = {}
        self.widths = {}
        for direction, rng, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                self.ports[name] = direction
                if rng:
                    high, low = (int(value) for value in rng[1:-1].split(":"))
                    self.widths[name] = (high, low)
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"{path}: assign statements are not read")
        self.cells = {}
        statement = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
        for master, name, connections in statement.findall(body):
            if master in ("input", "output", "inout", "wire", "module"):
                continue
            if master not in pins:
                fail(f"{path}: cell {name} of unknown master {master}")
            conns = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections, re.S):
                if net.startswith("{"):
                    bits = [self.bit(part) for part in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        conns[f"{pin}[{index}]"] = bit
                elif net:
                    conns[pin] = self.bit(net)
            self.cells[self.plain(name)] = (master, conns)
        # Unused spare cells are neither registers nor logic of the design,
        # and no patch reuses their nets: gates whose outputs drive nothing,
        # flops whose data comes from a spare tie, and ties that feed only
        # those. A spare that an earlier fix wired in stays. What a dropped
        # spare flop drove (its scan chain link, through hold buffers at most)
        # runs free, as scan pins are not compared.
        self.free = set()
        self.dropped = {}
        if drop:
            read = {}
            for name, (master, conns) in self.cells.items():
                for pin, net in conns.items():
                    if pins[master].get(pin) != "OUTPUT":
                        read.setdefault(net, []).append(name)
            spare_ties = {net for name, (master, conns) in self.cells.items()
                          if drop.match(name) and master.startswith("TIE") for net in conns.values()}
            unused = set()
            for name, (master, conns) in self.cells.items():
                if not drop.match(name) or master.startswith("TIE"):
                    continue
                outputs = [net for pin, net in conns.items() if pins[master].get(pin) == "OUTPUT"]
                if SEQUENTIAL.match(master):
                    if conns.get("D") in spare_ties:
                        unused.add(name)
                elif not any(read.get(net) for net in outputs):
                    unused.add(name)
            for name, (master, conns) in self.cells.items():
                if drop.match(name) and master.startswith("TIE") \
                        and all(reader in unused for net in conns.values() for reader in read.get(net, [])):
                    unused.add(name)
            self.dropped = {name: cell for name, cell in self.cells.items() if name in unused}
            self.cells = {name: cell for name, cell in self.cells.items() if name not in unused}
            driven = {net for master, conns in self.cells.values() for pin, net in conns.items()
                      if pins[master].get(pin) == "OUTPUT"}
            for master, conns in self.cells.values():
                for pin, net in conns.items():
                    if pins[master].get(pin) != "OUTPUT" and net not in driven \
                            and not net.startswith("const") \
                            and self.ports.get(re.sub(r"\[\d+\]$", "", net)) != "input":
                        self.free.add(net)
        self.pins = pins
        self.driver = {}
        self.sinks = {}
        for name, (master, conns) in self.cells.items():
            for pin, net in conns.items():
                if pins[master].get(pin) == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        self.leaf_cells = {name for name, (master, _) in self.cells.items()
                           if master not in functions or SEQUENTIAL.match(master)}

    @staticmethod
    def plain(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    def bit(self, net):
        net = net.strip()
        if re.fullmatch(r"\d+'b[01]", net):
            return "const" + net[-1]
        return net[1:].strip() if net.startswith("\\") else net

    def rename_cells(self, renames):
        for old, new in renames.items():
            if new in self.cells:
                fail(f"cell {old} cannot take the name {new}, which another cell has")
            self.cells[new] = self.cells.pop(old)
            if old in self.leaf_cells:
                self.leaf_cells.discard(old)
                self.leaf_cells.add(new)
        for table in (self.driver,):
            for net, (cell, pin) in list(table.items()):
                if cell in renames:
                    table[net] = (renames[cell], pin)
        for net, readers in self.sinks.items():
            self.sinks[net] = [(renames.get(cell, cell), pin) for cell, pin in readers]

    def rename_net(self, old, new):
        if new in self.driver or new in self.sinks:
            fail(f"net {old} cannot take the name {new}, which another net has")
        for name, (master, conns) in self.cells.items():
            for pin, net in list(conns.items()):
                if net == old:
                    conns[pin] = new
        if old in self.driver:
            self.driver[new] = self.driver.pop(old)
        if old in self.sinks:
            self.sinks[new] = self.sinks.pop(old)

    def named_nets(self):
        """Nets that synthesis kept under their source names."""
        names = set()
        for net, (cell, _) in self.driver.items():
            if cell not in self.leaf_cells and not GENERATED.search(net) and "[" not in net.split(".")[-1][:1]:
                base = re.sub(r"\[\d+\]$", "", net)
                if base not in self.ports:
                    names.add(net)
        return names


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Deep control logic changes only where many inputs line up, so the vectors
# come in blocks, and in each block every input is one with its own
# probability, from 1/16 to 15/16.
BLOCKS = 16
BIASES = (1 / 16, 1 / 4, 1 / 2, 3 / 4, 15 / 16)


def random_words(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    size = WORDS // BLOCKS
    blocks = []
    for block in range(BLOCKS):
        bias = BIASES[generator.integers(len(BIASES))] if block else 0.5
        bits = generator.random((size, 64)) < bias
        blocks.append(numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).ravel())
    return numpy.concatenate(blocks)


ONES = numpy.full(WORDS, numpy.uint64(2**64 - 1), dtype=numpy.uint64)
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)


def simulate(netlist, functions, cuts, cut_values=None):
    """Values of every net, and of each cut net's own cone. A cut net takes
    its value from cut_values, or runs free when none is given."""
    values = {"const0": ZEROS, "const1": ONES}
    cones = {}
    order = []
    state = {}
    for net in list(netlist.driver) + [n for n in netlist.sinks if n not in netlist.driver]:
        if net in state:
            continue
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if state.get(current) == 2:
                continue
            if expanded:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current) == 1:
                fail(f"combinational loop through {current}")
            state[current] = 1
            stack.append((current, True))
            driver = netlist.driver.get(current)
            if driver and driver[0] not in netlist.leaf_cells:
                master, conns = netlist.cells[driver[0]]
                for pin, input_net in conns.items():
                    if netlist.pins[master].get(pin) != "OUTPUT" and state.get(input_net) != 2:
                        stack.append((input_net, False))
    for net in order:
        if net in values:
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            base = re.sub(r"\[\d+\]$", "", net)
            if netlist.ports.get(base) != "input" and net not in netlist.free:
                fail(f"net {net} has no driver")
            values[net] = random_words("port:" + net)
            continue
        cell, pin = driver
        master, conns = netlist.cells[cell]
        if cell in netlist.leaf_cells:
            values[net] = random_words(f"leaf:{cell}.{pin}")
            if net in cuts:
                cones[net] = values[net]
                values[net] = random_words("cut:" + net) if cut_values is None else cut_values[net]
            continue
        scope = {p: values[n] for p, n in conns.items() if netlist.pins[master].get(p) != "OUTPUT"}
        try:
            result = eval(functions[master][pin], {}, scope)
        except NameError as error:
            fail(f"{cell} ({master}) pin {pin}: {error}")
        if isinstance(result, int):
            result = ONES if result else ZEROS
        if net in cuts:
            cones[net] = result
            values[net] = random_words("cut:" + net) if cut_values is None else cut_values[net]
        else:
            values[net] = result
    return values, cones


def signature(words):
    return hashlib.sha1(words.tobytes()).hexdigest()


def telling(words):
    ones = int(numpy.unpackbits(words.view(numpy.uint8)).sum())
    return LEAST_COUNT <= ones <= WORDS * 64 - LEAST_COUNT


# ----------------------------------------------------------------------------
# Structure of a cone
# ----------------------------------------------------------------------------
# Equal structure, buffers aside, means equal function; only the inputs whose
# cones differ in structure need a proof.
class Shape:
    def __init__(self, netlist, cuts):
        self.netlist = netlist
        self.cuts = cuts
        self.memo = {}

    def of(self, root):
        netlist = self.netlist
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if net.startswith("const"):
                self.memo[net] = net
            elif driver is None:
                self.memo[net] = "port:" + net
            elif driver[0] in netlist.leaf_cells:
                self.memo[net] = f"leaf:{driver[0]}.{driver[1]}"
            elif net in self.cuts:
                self.memo[net] = "cut:" + net
            else:
                master, conns = netlist.cells[driver[0]]
                inputs = {pin: input_net for pin, input_net in conns.items()
                          if netlist.pins[master].get(pin) != "OUTPUT"}
                pending = [input_net for input_net in inputs.values() if input_net not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                function = cell_class(master)
                if BUFFERS.match(function):
                    self.memo[net] = self.memo[conns["A"]]
                else:
                    key = function + "|" + driver[1] + "|" + "|".join(
                        sorted(f"{pin}={self.memo[input_net]}" for pin, input_net in inputs.items()))
                    self.memo[net] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.memo[root]

    def cone(self, root):
        """The cone of a kept net itself, not the net as an input."""
        driver = self.netlist.driver.get(root)
        if driver is None or driver[0] in self.netlist.leaf_cells:
            return self.of(root)
        master, conns = self.netlist.cells[driver[0]]
        inputs = {pin: input_net for pin, input_net in conns.items()
                  if self.netlist.pins[master].get(pin) != "OUTPUT"}
        function = cell_class(master)
        if BUFFERS.match(function):
            return self.of(conns["A"])
        return function + "|" + driver[1] + "|" + "|".join(
            sorted(f"{pin}={self.of(input_net)}" for pin, input_net in inputs.items()))


# ----------------------------------------------------------------------------
# Exact comparison of two cones
# ----------------------------------------------------------------------------
# A net of the base is taken for a net of the ECO only when a solver proves
# both equal for every value of the registers, ports, macros and kept nets
# that their cones start from; the signatures only propose the pair.
class Miter:
    """The base side reads each kept net as the ECO's cone of that net, and
    the ECO side runs through its kept nets, so both sides start from the
    registers, ports and macros alone."""

    def __init__(self, solver, cuts, eco):
        self.solver = solver
        self.cuts = cuts
        self.eco = eco
        self.checks = 0
        self.proved = 0
        self.lock = threading.Lock()

    def encode(self, netlist, root, variables, clauses, shared, prefix, root_cut=True, done=None):
        def variable(key):
            if key not in variables:
                variables[key] = len(variables) + 1
            return variables[key]

        def leaf_key(net):
            if net.startswith("const"):
                return net
            driver = netlist.driver.get(net)
            if driver is None:
                return "port:" + net
            if driver[0] in netlist.leaf_cells:
                return f"leaf:{driver[0]}.{driver[1]}"
            return None

        def composed(net):
            return prefix != "eco" and net in self.cuts and (net != root or not root_cut)

        if done is None:
            done = {}
        stack = [root]
        while stack:
            net = stack.pop()
            if (prefix, net) in done:
                continue
            done[(prefix, net)] = True
            if composed(net):
                continue
            key = leaf_key(net)
            if key is not None:
                shared[(prefix, net)] = variable(key)
                if key == "const0":
                    clauses.append([-variable(key)])
                elif key == "const1":
                    clauses.append([variable(key)])
                continue
            output = variable((prefix, net))
            shared[(prefix, net)] = output
            cell, pin = netlist.driver[net]
            master, conns = netlist.cells[cell]
            terms = sums.get((master, pin))
            if terms is None:
                fail(f"{master}.{pin} has no sum of products")
            if terms in ("0", "1"):
                clauses.append([output] if terms == "1" else [-output])
                continue
            term_variables = []
            for term in terms:
                literals = []
                for name, negated in term:
                    input_net = conns[name]
                    if composed(input_net):
                        literal = self.encode(self.eco, input_net, variables, clauses, shared, "eco",
                                              root_cut=False, done=done)
                    else:
                        stack.append(input_net)
                        literal = variable((prefix, input_net)) if leaf_key(input_net) is None \
                            else variable(leaf_key(input_net))
                    literals.append(-literal if negated else literal)
                if len(literals) == 1:
                    term_variables.append(literals[0])
                    continue
                term_variable = variable((prefix, cell, pin, len(term_variables)))
                for literal in literals:
                    clauses.append([-term_variable, literal])
                clauses.append([term_variable] + [-literal for literal in literals])
                term_variables.append(term_variable)
            clauses.append([-output] + term_variables)
            for term_variable in term_variables:
                clauses.append([output, -term_variable])
            if leaf_key(net) is None:
                pass
        if composed(root):
            return self.encode(self.eco, root, variables, clauses, shared, "eco", root_cut=False, done=done)
        return variable(leaf_key(root) or (prefix, root))

    def equal(self, base, base_net, eco, eco_net, root_cut=True):
        """root_cut: a kept net at the root is compared by its own cone."""
        with self.lock:
            self.checks += 1
        variables = {}
        clauses = []
        shared = {}
        done = {}
        first = self.encode(base, base_net, variables, clauses, shared, "base", root_cut, done)
        second = self.encode(eco, eco_net, variables, clauses, shared, "eco", root_cut, done)
        clauses.append([first, second])
        clauses.append([-first, -second])
        text = f"p cnf {len(variables)} {len(clauses)}\n" + \
            "".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses)
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(text)
            path = handle.name
        try:
            result = subprocess.run(self.solver + [path], capture_output=True, text=True, timeout=600)
        finally:
            os.unlink(path)
        answer = result.stdout.split("\n", 1)[0].strip()
        if answer == "s UNSATISFIABLE" or answer == "unsat":
            with self.lock:
                self.proved += 1
            return True
        if answer == "s SATISFIABLE" or answer == "sat":
            return False
        fail(f"the solver gave no answer on {base_net} and {eco_net}: {result.stdout[:200]} {result.stderr[:200]}")


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def sink_points(netlist):
    points = {}
    for cell in netlist.leaf_cells:
        master, conns = netlist.cells[cell]
        for pin, net in conns.items():
            if netlist.pins[master].get(pin) != "OUTPUT":
                points[(cell, pin)] = net
    for name, direction in netlist.ports.items():
        if direction != "output":
            continue
        if name in netlist.widths:
            high, low = netlist.widths[name]
            bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        for bit in bits:
            points[("port", bit)] = bit
    return points


def check_loops(base, new_cells, targets):
    """The patched netlist must hold no loop of gates: base gates read a
    changed kept net from its new driver, new gates read base and new nets."""
    successors = {}

    def node(reference):
        return reference if reference.startswith(("base:", "new:", "const")) else "base:" + reference

    for cell, (master, conns) in base.cells.items():
        if cell in base.leaf_cells:
            continue
        outputs = ["base:" + net for pin, net in conns.items() if base.pins[master].get(pin) == "OUTPUT"]
        for pin, net in conns.items():
            if base.pins[master].get(pin) == "OUTPUT":
                continue
            source = node(targets[net]) if net in targets else "base:" + net
            successors.setdefault(source, []).extend(outputs)
    for cell, (master, conns) in new_cells.items():
        outputs = [net for pin, net in conns.items() if base.pins[master].get(pin) == "OUTPUT"]
        for pin, net in conns.items():
            if base.pins[master].get(pin) != "OUTPUT":
                successors.setdefault(node(net), []).extend(outputs)
    state = {}
    for start in list(successors):
        if state.get(start):
            continue
        stack = [(start, iter(successors.get(start, [])))]
        path = [start]
        state[start] = 1
        while stack:
            current, children = stack[-1]
            child = next(children, None)
            if child is None:
                state[current] = 2
                stack.pop()
                path.pop()
                continue
            if state.get(child) == 1:
                loop = path[path.index(child):] + [child]
                fail("the patch closes a loop: " + " -> ".join(loop[:12]))
            if not state.get(child):
                state[child] = 1
                stack.append((child, iter(successors.get(child, []))))
                path.append(child)


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare gate of the base is free while its output is open, a spare flop
# while its D input is on a spare tie.
SPARE_SHARE = 0.5           # most of a master's free spares that one patch may take
CUT_SIZE = 4
CUTS_KEPT = 24


def free_spares(base):
    ties = {net for master, conns in base.dropped.values() if master.startswith("TIE")
            for pin, net in conns.items() if base.pins[master].get(pin) == "OUTPUT"}
    free = {}
    for cell in sorted(base.dropped):
        master, conns = base.dropped[cell]
        if master.startswith("TIE"):
            continue
        if SEQUENTIAL.match(master):
            taken = conns.get("D") not in ties
        else:
            taken = any(base.pins[master].get(pin) == "OUTPUT" for pin in conns)
        if not taken:
            free[master] = free.get(master, 0) + 1
    return free


class Graph:
    """And-inverter graph of a patch; a literal is twice the node plus its
    complement bit, node 0 is constant 0, and inputs are named by reference."""

    def __init__(self):
        self.fanins = [None]
        self.names = {0: "const0"}
        self.inputs = {}
        self.table = {}

    def input(self, reference):
        if reference not in self.inputs:
            self.inputs[reference] = len(self.fanins)
            self.names[len(self.fanins)] = reference
            self.fanins.append(None)
        return 2 * self.inputs[reference]

    def conjunction(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0 or first == second ^ 1:
            return 0
        if first == 1 or first == second:
            return second
        key = (first, second)
        if key not in self.table:
            self.table[key] = len(self.fanins)
            self.fanins.append(key)
        return 2 * self.table[key]

    def sum_of(self, terms, literal_of):
        if terms in ("0", "1"):
            return int(terms)
        result = 0
        for term in terms:
            product = 1
            for name, negated in term:
                product = self.conjunction(product, literal_of(name) ^ int(negated))
            result = self.conjunction(result ^ 1, product ^ 1) ^ 1
        return result


two_level_forms = {}


def two_level(master, pin):
    """The smaller of a cell function's minimal sum of products and that of
    its complement: Liberty writes the OA cells expanded into every product,
    eighteen of them for OA332."""
    key = (master, pin)
    if key in two_level_forms:
        return two_level_forms[key]
    terms = sums[key]
    if terms in ("0", "1"):
        two_level_forms[key] = (False, terms)
        return two_level_forms[key]
    names = sorted({name for term in terms for name, _ in term})
    size = len(names)
    ones = set()
    for row in range(1 << size):
        if any(all(((row >> names.index(name)) & 1) != negated for name, negated in term) for term in terms):
            ones.add(row)
    forms = []
    for complement, rows in ((False, ones), (True, set(range(1 << size)) - ones)):
        # prime implicants as (value, free bits), merged level by level
        level = {(row, 0) for row in rows}
        primes = set()
        while level:
            merged = set()
            used = set()
            by_free = {}
            for value, free in level:
                by_free.setdefault(free, []).append(value)
            for free, values in by_free.items():
                present = set(values)
                for value in values:
                    for bit in range(size):
                        flag = 1 << bit
                        if free & flag or value & flag:
                            continue
                        if value | flag in present:
                            merged.add((value, free | flag))
                            used.add((value, free))
                            used.add((value | flag, free))
            primes |= level - used
            level = merged
        # essential primes first, then the prime that covers the most rows left
        cover = []
        left = set(rows)
        covers = {prime: {row for row in rows if row & ~prime[1] == prime[0]} for prime in primes}
        while left:
            prime = max(sorted(covers), key=lambda item: (len(covers[item] & left), bin(item[1]).count("1")))
            cover.append(prime)
            left -= covers[prime]
        form = [[(names[bit], not (value >> bit) & 1) for bit in range(size) if not (free >> bit) & 1]
                for value, free in cover]
        forms.append((sum(len(term) for term in form), complement, form))
    _, complement, form = min(forms, key=lambda item: (item[0], item[1]))
    two_level_forms[key] = (complement, form)
    return two_level_forms[key]


def cell_literals(graph, cells, pins):
    """Literal of every new net that a gate of cells drives."""
    driver = {}
    for cell, (master, conns) in cells.items():
        for pin, reference in conns.items():
            if pins[master].get(pin) == "OUTPUT":
                driver[reference] = (cell, pin)
    literal = {"const0": 0, "const1": 1}

    def of(reference):
        stack = [reference]
        while stack:
            current = stack[-1]
            if current in literal:
                stack.pop()
                continue
            if current not in driver:
                literal[current] = graph.input(current)
                stack.pop()
                continue
            cell, pin = driver[current]
            master, conns = cells[cell]
            complement, form = two_level(master, pin)
            pending = [conns[name] for term in ([] if form in ("0", "1") else form)
                       for name, _ in term if conns[name] not in literal]
            if pending:
                stack.extend(pending)
                continue
            literal[current] = graph.sum_of(form, lambda name: literal[conns[name]]) ^ int(complement)
            stack.pop()
        return literal[reference]

    return of


def gate_table(master, output, sources, size):
    """Truth table over size inputs of a gate whose pins take an input's
    index or a constant."""
    mask = (1 << (1 << size)) - 1
    values = {}
    for pin, source in sources.items():
        if isinstance(source, int):
            values[pin] = sum(1 << row for row in range(1 << size) if (row >> source) & 1)
        else:
            values[pin] = mask if source == "const1" else 0
    table = 0
    for term in sums[(master, output)]:
        product = mask
        for name, negated in term:
            product &= (values[name] ^ mask) if negated else values[name]
        table |= product
    return table


def spare_matches(free, pins):
    """For each input count up to CUT_SIZE and truth table, the cheapest spare
    gate with each pin on an input or a constant (cost, master, pin sources,
    output pin), and every master that can stand in for it."""
    total = sum(count for master, count in free.items() if not SEQUENTIAL.match(master))
    kinds = len([master for master in free if not SEQUENTIAL.match(master)])
    gates = []
    for master, count in sorted(free.items()):
        if SEQUENTIAL.match(master) or BUFFERS.match(cell_class(master)):
            continue
        outputs = [pin for pin, direction in pins[master].items() if direction == "OUTPUT"]
        inputs = sorted(pin for pin, direction in pins[master].items() if direction == "INPUT")
        if len(outputs) != 1 or sums.get((master, outputs[0])) in (None, "0", "1") or len(inputs) > CUT_SIZE:
            continue
        # scarce masters cost more, and of two equal covers the one with
        # fewer pins is taken
        cost = 1.0 + total / kinds / count + 0.05 * len(inputs)
        gates.append((cost, master, outputs[0], inputs))
    matches = {}
    options = {}
    for size in range(1, CUT_SIZE + 1):
        choices = list(range(size)) + ["const0", "const1"]
        for cost, master, output, inputs in gates:
            for assignment in itertools.product(choices, repeat=len(inputs)):
                sources = dict(zip(inputs, assignment))
                key = (size, gate_table(master, output, sources, size))
                if key not in matches or cost < matches[key][0]:
                    matches[key] = (cost, master, sources, output)
                options.setdefault(key, {}).setdefault(master, (cost, master, sources, output))
    if (1, 1) not in matches:
        fail("the spares hold no gate that inverts")
    return matches, matches[(1, 1)], options


def rebalance(mapped, options, free, pins):
    """Gates of a master beyond its share move to another master that does
    the same with some pins tied, such as a NAND2 to an AOI22 with one pair
    low, while that one has room."""
    usage = {}
    for master, _ in mapped.values():
        usage[master] = usage.get(master, 0) + 1
    for name in sorted(mapped):
        master, connections = mapped[name]
        if usage[master] <= SPARE_SHARE * free[master]:
            continue
        output = next(pin for pin in connections if pins[master].get(pin) == "OUTPUT")
        leaves = sorted({net for pin, net in connections.items() if pin != output and not net.startswith("const")})
        sources = {pin: (leaves.index(net) if net in leaves else net)
                   for pin, net in connections.items() if pin != output}
        key = (len(leaves), gate_table(master, output, sources, len(leaves)))
        room = [(usage.get(other, 0) / free[other], other) for other in options.get(key, {})
                if other != master and usage.get(other, 0) + 1 <= SPARE_SHARE * free[other]]
        if not room:
            continue
        _, other = min(room)
        _, _, other_sources, other_output = options[key][other]
        mapped[name] = (other, dict({pin: (leaves[source] if isinstance(source, int) else source)
                                     for pin, source in other_sources.items()},
                                    **{other_output: connections[output]}))
        usage[master] -= 1
        usage[other] = usage.get(other, 0) + 1
    return mapped


def map_patch(graph, outputs, matches, inverter, references=None):
    """Cut-based cover of the graph's outputs by spare gates, each node in
    either phase. Costs are shared among a node's readers: the graph's own
    fan-out, or the readers of an earlier cover."""
    fanout = [0] * len(graph.fanins)
    for node, fanins in enumerate(graph.fanins):
        if fanins:
            for literal in fanins:
                fanout[literal >> 1] += 1
    for literal in outputs.values():
        fanout[literal >> 1] += 1
    if references is not None:
        fanout = [max(1, references.get(node, 0)) for node in range(len(graph.fanins))]

    cuts = {}
    best = {}
    inverter_cost = inverter[0]
    for node, fanins in enumerate(graph.fanins):
        if fanins is None:
            cuts[node] = [(node,)]
            best[(node, 0)] = (0.0, None)
            best[(node, 1)] = (0.0 if node == 0 else inverter_cost, ("invert",))
            continue
        found = {(node,)}
        for first in cuts[fanins[0] >> 1]:
            for second in cuts[fanins[1] >> 1]:
                merged = tuple(sorted(set(first) | set(second)))
                if len(merged) <= CUT_SIZE:
                    found.add(merged)
        cuts[node] = sorted(found, key=lambda cut: (len(cut), cut))[:CUTS_KEPT]

        direct = {0: (float("inf"), None), 1: (float("inf"), None)}
        for cut in cuts[node]:
            if cut == (node,):
                continue
            size = len(cut)
            mask = (1 << (1 << size)) - 1
            table = truth_table(graph, node, cut)
            for flips in range(1 << size):
                flipped = 0
                for row in range(1 << size):
                    if (table >> (row ^ flips)) & 1:
                        flipped |= 1 << row
                for phase in (0, 1):
                    match = matches.get((size, flipped ^ (mask if phase else 0)))
                    if match is None:
                        continue
                    cost = match[0]
                    for source in set(match[2].values()):
                        if isinstance(source, int):
                            leaf, leaf_phase = cut[source], (flips >> source) & 1
                            cost += best[(leaf, leaf_phase)][0] / max(1, fanout[leaf])
                    if cost < direct[phase][0]:
                        direct[phase] = (cost, ("gate", match, cut, flips))
        for phase in (0, 1):
            through = direct[1 - phase][0] + inverter_cost
            best[(node, phase)] = direct[phase] if direct[phase][0] <= through else (through, ("invert",))

    cells = {}
    net_of = {}
    claims = {}
    for reference, literal in sorted(outputs.items()):
        claims.setdefault((literal >> 1, literal & 1), reference)
    used = {}

    def build(node, phase):
        stack = [(node, phase)]
        while stack:
            key = stack[-1]
            if key in net_of:
                stack.pop()
                continue
            current, current_phase = key
            if current == 0:
                net_of[key] = "const1" if current_phase else "const0"
                stack.pop()
                continue
            if graph.fanins[current] is None and current_phase == 0:
                net_of[key] = graph.names[current]
                stack.pop()
                continue
            choice = best[key][1]
            if choice[0] == "invert":
                needed = [(current, 1 - current_phase)]
            else:
                _, match, cut, flips = choice
                needed = [(cut[source], (flips >> source) & 1) for source in set(match[2].values())
                          if isinstance(source, int)]
            pending = [item for item in needed if item not in net_of]
            if pending:
                stack.extend(pending)
                continue
            name = f"mapped_{len(cells)}"
            output = claims.get(key, f"new:{name}")
            if choice[0] == "invert":
                match, sources = inverter, [(current, 1 - current_phase)]
            else:
                _, match, cut, flips = choice
                sources = [(cut[index], (flips >> index) & 1) for index in range(len(cut))]
            connections = {pin: (net_of[sources[source]] if isinstance(source, int) else source)
                           for pin, source in match[2].items()}
            for item in needed:
                used[item[0]] = used.get(item[0], 0) + 1
            cells[name] = (match[1], dict(connections, **{match[3]: output}))
            net_of[key] = output
            stack.pop()

    aliases = {}
    for reference, literal in sorted(outputs.items()):
        build(literal >> 1, literal & 1)
        used[literal >> 1] = used.get(literal >> 1, 0) + 1
        aliases[reference] = net_of[(literal >> 1, literal & 1)]
    return cells, aliases, used


def map_onto_spares(cells, outputs, free, pins):
    """Cover of the patch's gates by free spare gates, the smaller of two
    passes, with gates beyond a master's share moved to others."""
    graph = Graph()
    literal_of = cell_literals(graph, cells, pins)
    output_literals = {reference: literal_of(reference) for reference in sorted(outputs)
                       if reference.startswith("new:")}
    matches, inverter, options = spare_matches(free, pins)
    covers = []
    references = None
    for _ in range(2):
        mapped, aliases, references = map_patch(graph, output_literals, matches, inverter, references)
        covers.append((len(mapped), len(covers), mapped, aliases))
    _, _, mapped, aliases = min(covers)
    return rebalance(mapped, options, free, pins), aliases


def truth_table(graph, node, cut):
    size = len(cut)
    mask = (1 << (1 << size)) - 1
    values = {leaf: sum(1 << row for row in range(1 << size) if (row >> index) & 1)
              for index, leaf in enumerate(cut)}
    stack = [node]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current == 0:
            values[0] = 0
            stack.pop()
            continue
        fanins = graph.fanins[current]
        if fanins is None:
            fail(f"cut {cut} of node {node} misses input {graph.names[current]}")
        pending = [literal >> 1 for literal in fanins if literal >> 1 not in values]
        if pending:
            stack.extend(pending)
            continue
        first, second = ((values[literal >> 1] ^ (mask if literal & 1 else 0)) for literal in fanins)
        values[current] = first & second
        stack.pop()
    return values[node]


def prove_mapping(solver, pins, original, mapped, aliases):
    """The mapped gates give every output of the patch the function of the
    computed gates, for every value of the nets they read."""
    graph = Graph()
    original_of = cell_literals(graph, original, pins)
    mapped_of = cell_literals(graph, mapped, pins)
    pairs = [(original_of(reference), mapped_of(alias)) for reference, alias in sorted(aliases.items())]
    variables = {}
    clauses = []

    def variable(node):
        if node not in variables:
            variables[node] = len(variables) + 1
        return variables[node]

    def literal(value):
        return -variable(value >> 1) if value & 1 else variable(value >> 1)

    clauses.append([-variable(0)])
    for node, fanins in enumerate(graph.fanins):
        if fanins:
            output = variable(node)
            clauses.append([-output, literal(fanins[0])])
            clauses.append([-output, literal(fanins[1])])
            clauses.append([output, -literal(fanins[0]), -literal(fanins[1])])
    differences = []
    for first, second in pairs:
        if first == second:
            continue
        difference = len(variables) + 1
        variables[("difference", difference)] = difference
        a, b = literal(first), literal(second)
        clauses += [[-difference, a, b], [-difference, -a, -b], [difference, -a, b], [difference, a, -b]]
        differences.append(difference)
    if not differences:
        return len(pairs)
    clauses.append(differences)
    text = f"p cnf {len(variables)} {len(clauses)}\n" + "".join(" ".join(map(str, clause)) + " 0\n"
                                                               for clause in clauses)
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
        handle.write(text)
        path = handle.name
    try:
        result = subprocess.run(solver + [path], capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(path)
    answer = result.stdout.split("\n", 1)[0].strip()
    if answer not in ("s UNSATISFIABLE", "unsat"):
        fail(f"the gates mapped onto spares differ from the patch: {answer}")
    return len(pairs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--solver", required=True, help="a SAT solver on a DIMACS file, as one string")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares", action="store_true",
                        help="map the patch onto the free spare cells of the base")
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    functions = read_functions(args.lib)
    base = Netlist(args.base, pins, functions, drop=SPARES)
    eco = Netlist(args.eco, pins, functions)
    if base.top != eco.top or base.ports != eco.ports:
        fail("the netlists differ in their top module or ports, which the ECO keeps")

    # A register's cell name ends in the form that synthesis chose for it
    # ($_DFF_P_, $_SDFF_PP0_ ..), which can differ between two syntheses.
    # The ECO's registers take the names of the base's where only the
    # ending differs.
    def stem(name):
        return re.sub(r"\$_[A-Z0-9_]+$", "", name)

    base_stems = {}
    for cell in base.leaf_cells:
        base_stems.setdefault(stem(cell), []).append(cell)
    renames = {}
    for cell in eco.leaf_cells:
        if cell not in base.cells and len(base_stems.get(stem(cell), [])) == 1:
            renames[cell] = base_stems[stem(cell)][0]
    eco.rename_cells(renames)

    # leaves: every base leaf stays, the ECO may add flops
    # the routed base adds taps, clock buffers and scan flops' pins; only
    # registers, clock gates and macros must stay
    removed = sorted(cell for cell in base.leaf_cells - eco.leaf_cells
                     if SEQUENTIAL.match(base.cells[cell][0]) or base.cells[cell][0] in MACROS)
    if removed:
        fail(f"{len(removed)} registers, clock gates or macros of the base are gone, first {removed[0]}")
    new_flops = sorted(eco.leaf_cells - base.leaf_cells)
    for cell in new_flops:
        if cell_class(eco.cells[cell][0]) != "DFFHQN":
            fail(f"new leaf {cell} is a {eco.cells[cell][0]}; only new flops can be added")
    for cell in base.leaf_cells:
        if cell not in eco.cells:
            continue
        classes = {cell_class(base.cells[cell][0]), cell_class(eco.cells[cell][0])}
        if len(classes) > 1 and classes != {"SDFH", "DFFHQN"}:
            fail(f"{cell} changed from {base.cells[cell][0]} to {eco.cells[cell][0]}")

    # cut points: kept nets of both netlists; the base with the ECO's values
    # on them
    # A line NET = CELL/PIN of the points file names a register output of
    # the base after the kept net of the new netlist that takes its place,
    # so that a fix can gate a register's output for its readers alone.
    try:
        point_lines = [line.split("#")[0].strip() for line in open(args.points)]
    except OSError as error:
        fail(f"cannot read {args.points}: {error}")
    net_aliases = {}
    for line in point_lines:
        if "=" not in line:
            continue
        name, _, source = (part.strip() for part in line.partition("="))
        cell, _, pin = source.rpartition("/")
        if cell not in base.cells or pin not in base.cells[cell][1]:
            fail(f"alias {name} of {args.points}: the base has no pin {source}")
        net = base.cells[cell][1][pin]
        if base.driver.get(net) != (cell, pin):
            fail(f"alias {name} of {args.points}: {source} drives no net of its own")
        if name not in eco.named_nets():
            fail(f"alias {name} of {args.points} names no kept net of the new netlist")
        base.rename_net(net, name)
        net_aliases[name] = net
    cuts = (base.named_nets() & eco.named_nets()) | set(net_aliases)
    eco_values, _ = simulate(eco, functions, set())
    eco_cones = eco_values
    base_values, base_cones = simulate(base, functions, cuts, eco_values)

    # changed inputs of leaves and ports, and kept nets whose cone changed
    base_points = sink_points(base)
    eco_points = sink_points(eco)
    changed_cuts = {net for net in cuts if not numpy.array_equal(eco_cones[net], base_cones[net])}

    changed = []
    for point, net in sorted(eco_points.items()):
        if point[1] == "CLK":
            continue
        if point[0] in new_flops:
            changed.append((point, net))
            continue
        if point not in base_points:
            fail(f"sink {point} has no counterpart in the base")
        # scan pins and the scan outputs belong to the routed base alone
        if point[0] == "port" and point[1].startswith("scan_out"):
            continue
        if point[0] != "port" and cell_class(base.cells[point[0]][0]) == "SDFH" and point[1] not in ("D",):
            continue
        if not numpy.array_equal(eco_values[net], base_values[base_points[point]]):
            changed.append((point, net))

    # What the simulation found equal is proved equal, where the structure
    # differs; a change that no vector showed is found here.
    miter = Miter(args.solver.split(), cuts, eco)
    base_shape = Shape(base, cuts)
    eco_shape = Shape(eco, cuts)
    changed_points = {point for point, _ in changed}
    to_prove = []
    for point, net in sorted(eco_points.items()):
        if point in changed_points or point[1] == "CLK" or point[0] in new_flops:
            continue
        if point[0] == "port" and point[1].startswith("scan_out"):
            continue
        if point not in base_points:
            continue
        if point[0] != "port" and cell_class(base.cells[point[0]][0]) == "SDFH" and point[1] != "D":
            continue
        if base_shape.of(base_points[point]) != eco_shape.of(net):
            to_prove.append((point, base_points[point], net))
    cut_to_prove = [net for net in sorted(cuts - changed_cuts)
                    if base_shape.cone(net) != eco_shape.cone(net)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        verdicts = list(pool.map(lambda item: miter.equal(base, item[1], eco, item[2], root_cut=False),
                                 to_prove))
        cut_verdicts = list(pool.map(lambda net: miter.equal(base, net, eco, net, root_cut=True), cut_to_prove))
    proved_sinks = len(to_prove)
    for (point, _, net), equal in zip(to_prove, verdicts):
        if not equal:
            changed.append((point, net))
    changed.sort()
    found_by_proof = sum(not equal for equal in verdicts) + sum(not equal for equal in cut_verdicts)
    for net, equal in zip(cut_to_prove, cut_verdicts):
        if not equal:
            changed_cuts.add(net)

    # Kept nets that the ECO declares changed. The change can hang on so
    # many inputs at once that no random vector shows it, so the simulation
    # alone would miss it; every pattern must name a kept net.
    try:
        patterns = [line.split("#")[0].strip() for line in open(args.points)]
    except OSError as error:
        fail(f"cannot read {args.points}: {error}")
    patterns = [pattern for pattern in patterns if pattern and "=" not in pattern]
    declared = set()
    for pattern in patterns:
        # only * is a wildcard, brackets are part of the names
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = {net for net in cuts if expression.match(net)}
        if not matched:
            fail(f"point {pattern} of {args.points} names no kept net")
        declared |= matched
    found_by_simulation = len(changed_cuts - declared)
    changed_cuts |= declared

    # base nets by signature: gates before buffers, kept nets by their cone.
    # A net behind a changed kept net carries its value with the patch in
    # place, and the finished patch is checked for loops.
    # Pick logic is seldom one under random values, so a signature with few
    # ones or zeros still proposes a few base nets, the kept nets' cones
    # first, and the solver decides.
    # nets that only a spare flop's chain link feeds are no candidates
    spare_fed = set(base.free)
    frontier = list(base.free)
    while frontier:
        net = frontier.pop()
        for cell, _ in base.sinks.get(net, []):
            if cell in base.leaf_cells:
                continue
            master, conns = base.cells[cell]
            for pin, out in conns.items():
                if base.pins[master].get(pin) == "OUTPUT" and out not in spare_fed:
                    spare_fed.add(out)
                    frontier.append(out)
    available = {}
    for net, words in base_cones.items():
        available.setdefault(signature(words), []).append((0, net))
    for net, words in base_values.items():
        if net.startswith("const") or net in cuts or net in spare_fed:
            continue
        driver = base.driver.get(net)
        buffered = driver is not None and driver[0] not in base.leaf_cells \
            and BUFFERS.match(cell_class(base.cells[driver[0]][0]))
        available.setdefault(signature(words), []).append((2 if buffered else 1, net))
    for key in available:
        available[key] = [net for _, net in sorted(available[key])]

    # rebuild from the ECO netlist back to what the base holds
    new_cells = {}
    patch_of = {}

    def copy_gate(cell):
        master, conns = eco.cells[cell]
        new_cells[cell] = (master, {p: (patch_of[n] if eco.pins[master].get(p) != "OUTPUT" else "new:" + n)
                                    for p, n in conns.items()})

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in patch_of:
                stack.pop()
                continue
            if current.startswith("const"):
                patch_of[current] = current
                stack.pop()
                continue
            # a kept net, or a buffer of one, is the kept net of the ECO
            kept = current if current in cuts else None
            source = current
            while kept is None and eco.driver.get(source) and eco.driver[source][0] not in eco.leaf_cells \
                    and BUFFERS.match(cell_class(eco.cells[eco.driver[source][0]][0])):
                source = eco.cells[eco.driver[source][0]][1]["A"]
                kept = source if source in cuts else None
            if kept is not None and kept not in changed_cuts:
                patch_of[current] = "base:" + kept
                stack.pop()
                continue
            if kept is not None and kept != current:
                if kept in patch_of:
                    patch_of[current] = patch_of[kept]
                    stack.pop()
                else:
                    stack.append(kept)
                continue
            words = eco_cones[current] if kept is not None else eco_values[current]
            key = signature(words)
            proposals = available.get(key, [])[:1 if telling(words) else PROPOSALS] if kept is None else []
            if kept is None and hint[0] is not None and hint[0] not in proposals \
                    and numpy.array_equal(hint[1], words):
                proposals = [hint[0]] + proposals
            match = next((candidate for candidate in proposals if miter.equal(base, candidate, eco, current)), None)
            if match is not None:
                patch_of[current] = "base:" + match
                stack.pop()
                continue
            driver = eco.driver.get(current)
            if driver is None:
                if re.sub(r"\[\d+\]$", "", current) in base.ports:
                    patch_of[current] = "base:" + current
                    stack.pop()
                    continue
                fail(f"ECO net {current} is an input that the base lacks")
            cell, pin = driver
            master, conns = eco.cells[cell]
            if cell in eco.leaf_cells:
                if cell in base.cells and pin in base.cells[cell][1]:
                    patch_of[current] = "base:" + base.cells[cell][1][pin]
                    stack.pop()
                    continue
                if cell not in new_flops:
                    fail(f"ECO net {current} from {cell} has no counterpart in the base")
                patch_of[current] = "new:" + current
                stack.pop()
                continue
            pending = [n for p, n in conns.items() if eco.pins[master].get(p) != "OUTPUT" and n not in patch_of]
            if pending:
                stack.extend(pending)
                continue
            if BUFFERS.match(cell_class(master)):
                patch_of[current] = patch_of[conns["A"]]
            else:
                copy_gate(cell)
                patch_of[current] = "new:" + current
            stack.pop()
        return patch_of[net]

    # The logic behind a changed input or kept net most often holds the
    # base's own logic of that input or net whole, which is tried first.
    hint = [None, None]

    def resolve_for(net, base_net):
        hint[0], hint[1] = (base_net, base_cones.get(base_net, base_values.get(base_net))) \
            if base_net is not None else (None, None)
        return resolve(net)

    miter.checks = 0
    miter.proved = 0
    reconnect = [(cell, pin, resolve_for(net, base_points.get((cell, pin))))
                 for (cell, pin), net in changed if cell not in new_flops]
    flop_pins = []
    for cell in new_flops:
        master, conns = eco.cells[cell]
        for pin, net in sorted(conns.items()):
            if eco.pins[master].get(pin) == "OUTPUT":
                flop_pins.append((cell, pin, "new:" + net, "out"))
            elif pin != "CLK":
                flop_pins.append((cell, pin, resolve_for(net, None), "in"))
    moved_cuts = [(net, resolve_for(net, net)) for net in sorted(changed_cuts)]
    check_loops(base, new_cells, dict(moved_cuts))
    reused, proposed = miter.proved, miter.checks
    changed_cuts = sorted(changed_cuts)

    # Onto spares: the computed gates become one graph, which is covered by
    # the free spare gates; each new flop takes a spare scan flop, whose scan
    # pins stay on its chain. The mapped gates are then proved equal to the
    # computed ones.
    flop_master = {cell: eco.cells[cell][0] for cell in new_flops}
    spare_lines = []
    if args.spares:
        free = free_spares(base)
        if not free:
            fail("the base holds no free spare cells")
        flop_masters = sorted(master for master in free if SEQUENTIAL.match(master))
        if new_flops and not flop_masters:
            fail("the base holds no free spare flop")
        for cell in new_flops:
            flop_master[cell] = flop_masters[0]
        outputs = {target for _, _, target in reconnect} | {target for _, target in moved_cuts} \
            | {target for _, _, target, direction in flop_pins if direction == "in"}
        mapped, aliases = map_onto_spares(new_cells, outputs, free, base.pins)
        proved_outputs = prove_mapping(args.solver.split(), base.pins, new_cells, mapped, aliases)

        def alias(reference):
            return aliases.get(reference, reference)

        reconnect = [(cell, pin, alias(target)) for cell, pin, target in reconnect]
        moved_cuts = [(net, alias(target)) for net, target in moved_cuts]
        flop_pins = [(cell, pin, alias(target) if direction == "in" else target, direction)
                     for cell, pin, target, direction in flop_pins]
        computed = len(new_cells)
        new_cells = mapped
        check_loops(base, new_cells, dict(moved_cuts))

        wanted = {}
        for master, _ in new_cells.values():
            wanted[master] = wanted.get(master, 0) + 1
        for cell in new_flops:
            wanted[flop_master[cell]] = wanted.get(flop_master[cell], 0) + 1
        spare_lines = [f"spares           {computed} computed gates mapped onto {len(new_cells)} spare gates, "
                       f"{proved_outputs} outputs proved equal", "spares used of those free:"]
        for master in sorted(free):
            spare_lines.append(f"  {master:<22} {wanted.get(master, 0):>4} of {free[master]:>4}")
        over = [master for master, count in wanted.items() if count > SPARE_SHARE * free.get(master, 0)]
        if over:
            print("\n".join(spare_lines), file=sys.stderr)
            fail(f"the patch takes more than {SPARE_SHARE:.0%} of the free spares of " + ", ".join(sorted(over)))

    # output nets of new cells that nothing of the patch reads keep no net
    used = {value for _, (_, conns) in new_cells.items() for value in conns.values()}
    used |= {target for _, _, target in reconnect} | {target for _, target in moved_cuts}
    used |= {target for _, _, target, _ in flop_pins}

    def brace(text):
        return "{" + text + "}"

    # aliased nets go back to their names in the base
    def in_base(reference):
        if reference.startswith("base:") and reference[5:] in net_aliases:
            return "base:" + net_aliases[reference[5:]]
        return net_aliases.get(reference, reference)

    new_cells = {cell: (master, {pin: in_base(net) for pin, net in conns.items()})
                 for cell, (master, conns) in new_cells.items()}
    flop_pins = [(cell, pin, in_base(net), direction) for cell, pin, net, direction in flop_pins]
    reconnect = [(cell, pin, in_base(net)) for cell, pin, net in reconnect]
    moved_cuts = [(in_base(net), target) for net, target in moved_cuts]

    lines = ["# generated by scripts/eco_patch.py from the base and ECO netlists; do not edit", ""]
    lines.append("set eco_new_cells {")
    for cell in sorted(new_cells):
        master, conns = new_cells[cell]
        connections = " ".join(f"{{{pin} {brace(net)}}}" for pin, net in sorted(conns.items())
                               if eco.pins[master].get(pin) != "OUTPUT" or net in used)
        lines.append(f"  {{{brace('eco.' + cell)} {master} {{{connections}}}}}")
    lines.append("}")
    # each new flop's clock: the port or the clock gate that drives its pin
    lines.append("set eco_new_flops {")
    for cell in new_flops:
        net = eco.cells[cell][1].get("CLK")
        source = None
        while net is not None and source is None:
            driver = eco.driver.get(net)
            if driver is None:
                source = "port:" + net
            elif cell_class(eco.cells[driver[0]][0]).startswith("ICG"):
                source = "gate:" + driver[0]
            elif BUFFERS.match(cell_class(eco.cells[driver[0]][0])):
                net = eco.cells[driver[0]][1]["A"]
            else:
                fail(f"clock of new flop {cell} comes from {driver[0]}, neither port nor clock gate")
        if source is None:
            fail(f"new flop {cell} has no clock")
        if args.spares and not source.startswith("port:"):
            fail(f"new flop {cell} is clocked by {source}, and spare flops sit on ungated leaves")
        lines.append(f"  {{{brace(cell)} {flop_master[cell]} {brace(source)}}}")
    lines.append("}")
    lines.append("set eco_flop_pins {")
    for cell, pin, net, direction in flop_pins:
        lines.append(f"  {{{brace(cell)} {pin} {brace(net)} {direction}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for cell, pin, net in reconnect:
        lines.append(f"  {{{brace(cell)} {pin} {brace(net)}}}")
    lines.append("}")
    lines.append("set eco_moved_cuts {")
    for net, target in moved_cuts:
        lines.append(f"  {{{brace(net)} {brace(target)}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    by_class = {}
    for cell, (master, _) in new_cells.items():
        by_class[cell_class(master)] = by_class.get(cell_class(master), 0) + 1
    report = [
        f"base netlist     {args.base}: {len(base.cells)} cells",
        f"ECO netlist      {args.eco}: {len(eco.cells)} cells",
        f"kept nets        {len(cuts)} in both, {len(changed_cuts)} changed: {len(declared)} declared, "
        f"{found_by_simulation} more found by simulation",
        f"proofs           {proved_sinks} inputs and {len(cut_to_prove)} kept nets of another structure, "
        f"{found_by_proof} of them changed",
        f"new flops        {len(new_flops)}",
        f"changed inputs   {len(reconnect)} of registers, clock gates, macros and ports",
        f"new gates        {len(new_cells)}",
        f"base nets reused {reused} proved equal of {proposed} proposed by simulation",
        "new gates by function: " + ", ".join(f"{k} {v}" for k, v in sorted(by_class.items())),
    ] + spare_lines + [
        "",
        "new flops:",
    ] + [f"  {cell}" for cell in new_flops] + ["kept nets with a new cone:"] \
      + [f"  {net}" for net in changed_cuts] + ["changed inputs:"] \
      + [f"  {cell} {pin}" for cell, pin, _ in reconnect]
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:7] + spare_lines))


if __name__ == "__main__":
    main()
