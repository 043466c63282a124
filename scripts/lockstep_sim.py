#!/usr/bin/env python3
# ============================================================================
# lockstep_sim.py: two revisions' RTL compared port by port
# ============================================================================
# usage: lockstep_sim.py --period-ns NS [--run PLUSARGS ...] GRADE REFERENCE OUT
# GRADE and REFERENCE are patched source copies with their own design.json.
# SIMULATOR holds the simulator's command line up to its file list, which
# follows as -f FILE, then the bench's plusargs.

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

RUNS = ["+test=random +seed=1", "+test=random +seed=2", "+test=hazards", "+test=mau", "+test=reset_core",
        "+test=reset_ahb"]
MODELS = ["rtl/macros/fakeregfile_64x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
REFERENCE_SUFFIX = "_reference"
GRADE_SUFFIX = "_grade"

# Outputs are also compared this long after each rising edge, ahead of the
# bench's input changes (a tenth of the core period, 0.2 ns on hclk), so
# that a register's new value meets the inputs of the cycle before.
SETTLE_NS = 0.02

DECLARATION = re.compile(r"\b(module|package|interface|program|checker|primitive)\s+(?:(?:automatic|static)\s+)?"
                         r"([A-Za-z_]\w*)")
PORT = re.compile(r"^(input|output|inout)?\s*(.*?)\s*\b([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)$", re.S)


def stop(message):
    print(f"lockstep: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def load_design(root):
    design = json.loads(read(os.path.join(root, "design.json")))
    for path in design["files"] + MODELS + design["bench"]["files"]:
        read(os.path.join(root, path))
    return design


# ----------------------------------------------------------------------------
# Top-level header
# ----------------------------------------------------------------------------
def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    stop("unbalanced parentheses in the top's header")


def split_top_level(text):
    items = []
    depth = 0
    current = ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        items.append(current.strip())
    return items


# Returns the header text up to the port list's closing ');', the
# parameter names and the ports as (direction, type, name, unpacked).
def parse_header(path, top):
    text = strip_comments(read(path))
    match = re.search(rf"\bmodule\s+{top}\b", text)
    if not match:
        stop(f"no module {top} in {path}")
    position = match.end()
    imports = re.compile(r"\s*import\s+[\w:*,\s]+;")
    while imports.match(text, position):
        position = imports.match(text, position).end()

    parameters = []
    hash_match = re.compile(r"\s*#\s*\(").match(text, position)
    if hash_match:
        close = balanced(text, hash_match.end() - 1)
        for item in split_top_level(text[hash_match.end():close]):
            name = re.search(r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*=", item)
            if not name:
                stop(f"unparsed parameter of {top}: {item}")
            parameters.append(name.group(1))
        position = close + 1

    open_match = re.compile(r"\s*\(").match(text, position)
    if not open_match:
        stop(f"no ANSI port list after module {top} in {path}")
    close = balanced(text, open_match.end() - 1)
    if not re.compile(r"\s*;").match(text, close + 1):
        stop(f"no ';' after the port list of {top} in {path}")

    ports = []
    direction, kind = None, None
    for item in split_top_level(text[open_match.end():close]):
        port = PORT.match(item)
        if not port:
            stop(f"unparsed port of {top}: {item}")
        if port.group(1):
            direction, kind = port.group(1), port.group(2)
        elif port.group(2):
            kind = port.group(2)
        if direction is None:
            stop(f"port {port.group(3)} of {top} has no direction")
        if direction == "inout":
            stop(f"inout port {port.group(3)} of {top} cannot be compared")
        ports.append((direction, kind, port.group(3), port.group(4).strip()))
    header = re.sub(r"[ \t]+\n", "\n", text[match.start():close + 1])
    return header, parameters, ports


# ----------------------------------------------------------------------------
# Renamed copies
# ----------------------------------------------------------------------------
def declared_names(paths):
    names = []
    for path in paths:
        names += [match.group(2) for match in DECLARATION.finditer(strip_comments(read(path)))]
    return names


# Every module and package of the reference takes the suffix, in its
# declaration and wherever the reference's own files name it.
def reference_copy(root, design, out):
    sources = [os.path.join(root, path) for path in design["files"] + MODELS]
    names = sorted(set(declared_names(sources)), key=len, reverse=True)
    if not names:
        stop(f"no module in the files of {root}")
    pattern = re.compile(r"(?<![\w$])(" + "|".join(map(re.escape, names)) + r")(?![\w$])")
    copies = []
    for relative, source in zip(design["files"] + MODELS, sources):
        copy = os.path.join(out, "reference", relative)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(pattern.sub(lambda match: match.group(1) + REFERENCE_SUFFIX, read(source)))
        copies.append(copy)
    return copies, names


# The grade keeps its names but for the top, which the wrapper takes.
def grade_copy(root, design, out):
    top = design["top"]
    files = []
    renamed = 0
    for relative in design["files"]:
        source = os.path.join(root, relative)
        text = read(source)
        if re.search(rf"\bmodule\s+{top}\b", text):
            copy = os.path.join(out, "grade", relative)
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            text, count = re.subn(rf"\bmodule(\s+){top}\b", rf"module\g<1>{top}{GRADE_SUFFIX}", text)
            renamed += count
            with open(copy, "w") as handle:
                handle.write(text)
            files.append(copy)
        else:
            if re.search(rf"(?<![\w$.]){top}\s*(#\s*\(|[A-Za-z_]\w*\s*\()", strip_comments(text)):
                stop(f"{source} instantiates {top}")
            files.append(source)
    if renamed != 1:
        stop(f"module {top} is declared {renamed} times in the files of {root}")
    return files + [os.path.join(root, path) for path in MODELS]


# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
def wrapper(top, header, parameters, ports, clocks):
    outputs = [port for port in ports if port[0] == "output"]
    lines = ["// " + "=" * 76,
             f"// {top}.sv: grade and reference designs in lockstep",
             "// " + "=" * 76,
             "",
             "`timescale 1ns/1ps",
             "",
             header + ";",
             "",
             "  // reference outputs"]
    for _, kind, name, unpacked in outputs:
        kind = re.sub(r"^(wire|var|reg)\b\s*", "", kind)
        if not kind or kind.startswith("[") or kind.startswith("signed"):
            kind = f"logic {kind}".strip()
        lines.append(f"  {kind} reference_{name}{(' ' + unpacked) if unpacked else ''};")
    lines.append("")

    width = max(len(name) for _, _, name, _ in ports)
    override = ""
    if parameters:
        override = " #(\n" + ",\n".join(f"    .{name} ({name})" for name in parameters) + "\n  )"
    for instance, module, prefix in (("u_grade", top + GRADE_SUFFIX, ""),
                                     ("u_reference", top + REFERENCE_SUFFIX, "reference_")):
        connections = []
        for direction, _, name, _ in ports:
            signal = (prefix if direction == "output" else "") + name
            connections.append(f"    .{name.ljust(width)} ({signal})")
        lines += [f"  {module}{override} {instance} (", ",\n".join(connections), "  );", ""]

    lines += ["  // compare counts",
              "  longint unsigned samples;",
              "  longint unsigned mismatches;"]
    lines += [f"  longint unsigned {clock}_cycles;" for clock in clocks]
    lines += ["",
              "  function automatic void differ(string point, string port, string grade, string reference);",
              "    mismatches++;",
              "    $display(\"LOCKSTEP MISMATCH at %0.3f ns, %s, port %s: grade %s, reference %s\",",
              "             $realtime, point, port, grade, reference);",
              "  endfunction",
              ""]

    # Each clocking block samples in the step before its event, where
    # every output has settled, so a change of the bench's inputs in the
    # same step cannot race the compare.
    sampled = ", ".join(f"{name}, reference_{name}" for _, _, name, _ in outputs)
    for clock in clocks:
        lines += [f"  // {clock} sample points",
                  f"  event {clock}_late;",
                  "",
                  f"  always @(posedge {clock}) begin",
                  f"    #{SETTLE_NS};",
                  f"    -> {clock}_late;",
                  "  end",
                  ""]
        for point, event, label in (("fall", f"negedge {clock}", f"{clock} falling edge"),
                                    ("rise", f"posedge {clock}", f"{clock} rising edge"),
                                    ("settled", f"{clock}_late", f"{clock} rising edge + {SETTLE_NS} ns")):
            block = f"{clock}_{point}"
            lines += [f"  clocking {block} @({event});",
                      f"    input #1step {sampled};",
                      "  endclocking",
                      "",
                      f"  always @({block}) begin",
                      "    samples++;"]
            if point == "fall":
                lines.append(f"    {clock}_cycles++;")
            for _, _, name, _ in outputs:
                lines += [f"    if ({block}.{name} !== {block}.reference_{name}) begin",
                          f"      differ(\"{label}\", \"{name}\", $sformatf(\"%h\", {block}.{name}),",
                          f"             $sformatf(\"%h\", {block}.reference_{name}));",
                          "    end"]
            lines += ["    if (mismatches != 0) begin",
                      f"      $fatal(1, \"LOCKSTEP stopped at the first mismatching sample, {label}\");",
                      "    end",
                      "  end",
                      ""]

    counts = ", ".join(f"%0d {clock}" for clock in clocks)
    arguments = ", ".join(f"{clock}_cycles" for clock in clocks)
    lines += ["  final begin",
              f"    $display(\"LOCKSTEP compared {counts} cycles, %0d samples of {len(outputs)} outputs, "
              f"%0d mismatches\",",
              f"             {arguments}, samples, mismatches);",
              "  end",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
SUMMARY = re.compile(r"^LOCKSTEP compared (.*) cycles, (\d+) samples of \d+ outputs, (\d+) mismatches$")


def judge(status, text):
    lines = text.rstrip("\n").splitlines()
    mismatch = next((line for line in lines if line.startswith("LOCKSTEP MISMATCH")), None)
    if mismatch:
        return False, "lockstep mismatch " + mismatch[len("LOCKSTEP MISMATCH "):]
    error = next((line.strip() for line in lines if re.search(r"\b(error|fatal)\b", line, re.I)), None)
    error = f": {error}" if error else ""
    summary = SUMMARY.match(lines[-1]) if lines else None
    if not summary:
        return False, f"exit {status}, no lockstep summary as the last line{error}"
    compared = f"lockstep {summary.group(1)} cycles, {summary.group(3)} mismatches"
    counts = [int(count) for count in re.findall(r"(\d+) \w+", summary.group(1))]
    if int(summary.group(3)) != 0 or not counts or min(counts) == 0 or int(summary.group(2)) == 0:
        return False, f"summary without compares or with mismatches: {lines[-1]}"

    if status != 0:
        return False, f"exit {status}, {compared}{error}"
    if len(lines) < 2 or lines[-2] != "BENCH PASS":
        failure = next((line for line in lines if line.startswith("BENCH FAIL")), "no BENCH PASS")
        return False, f"the bench failed ({failure}), {compared}"
    return True, summary.group(1) + " cycles"


def main():
    parser = argparse.ArgumentParser(prog="lockstep_sim.py")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--run", action="append", help="bench plusargs of one run (default: the six lockstep runs)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
    parser.add_argument("grade")
    parser.add_argument("reference")
    parser.add_argument("out")
    arguments = parser.parse_args()
    if not os.environ.get("SIMULATOR"):
        stop("SIMULATOR is not set")

    grade = load_design(arguments.grade)
    reference = load_design(arguments.reference)
    top = grade["top"]
    if reference["top"] != top:
        stop(f"the reference's top is {reference['top']}, the grade's {top}")
    runs = arguments.run or RUNS
    for run in runs:
        if run not in grade["bench"]["plusargs"]:
            stop(f"'{run}' is no run of the bench")
    clocks = [clock["port"] for clock in grade["clocks"]]
    os.makedirs(arguments.out, exist_ok=True)

    # renamed copies and their ports
    reference_files, reference_names = reference_copy(arguments.reference, reference, arguments.out)
    grade_files = grade_copy(arguments.grade, grade, arguments.out)
    clashes = set(name + REFERENCE_SUFFIX for name in reference_names) & set(
        declared_names(grade_files + [os.path.join(arguments.grade, path) for path in grade["bench"]["files"]]))
    if clashes:
        stop(f"the grade already declares {sorted(clashes)[0]}")
    top_file = next(path for path in grade_files if path.startswith(os.path.join(arguments.out, "grade")))
    header, parameters, ports = parse_header(top_file, top + GRADE_SUFFIX)
    header = re.sub(rf"\bmodule\s+{top}{GRADE_SUFFIX}\b", f"module {top}", header)
    reference_top = next((path for path in reference_files if re.search(
        rf"\bmodule\s+{top}{REFERENCE_SUFFIX}\b", read(path))), None)
    if not reference_top:
        stop(f"no module {top} in the files of {arguments.reference}")
    _, reference_parameters, reference_ports = parse_header(reference_top, top + REFERENCE_SUFFIX)
    if len(ports) != len(reference_ports):
        stop(f"the grade's top has {len(ports)} ports, the reference's {len(reference_ports)}")
    for grade_port, reference_port in zip(ports, reference_ports):
        spelled = [re.sub(r"\s+", "", " ".join(port)).replace(REFERENCE_SUFFIX, "")
                   for port in (grade_port, reference_port)]
        if spelled[0] != spelled[1]:
            stop(f"port {grade_port[2]} of the grade differs from port {reference_port[2]} of the reference")
    if parameters != reference_parameters:
        stop("the grade's and the reference's tops differ in their parameters")
    for clock in clocks:
        if ("input", clock) not in [(port[0], port[2]) for port in ports]:
            stop(f"clock {clock} is no input of {top}")
    outputs = [port[2] for port in ports if port[0] == "output"]
    if not outputs:
        stop(f"{top} has no outputs")

    wrapper_file = os.path.join(arguments.out, f"{top}.sv")
    with open(wrapper_file, "w") as handle:
        handle.write(wrapper(top, header, parameters, ports, clocks))
    bench_files = [os.path.join(arguments.grade, path) for path in grade["bench"]["files"]]
    listing = os.path.join(arguments.out, "files.f")
    with open(listing, "w") as handle:
        for path in reference_files + grade_files + [wrapper_file] + bench_files:
            handle.write(os.path.abspath(path) + "\n")
    print(f"lockstep: {arguments.grade} against {arguments.reference}, {len(outputs)} outputs, "
          f"{len(reference_names)} reference modules renamed, period {arguments.period_ns} ns")

    # one simulation a run
    failed = 0
    for run in runs:
        log = os.path.join(arguments.out, re.sub(r"[^A-Za-z0-9=,_]", "_", run.lstrip("+").replace(" +", ",")) + ".log")
        command = shlex.split(os.environ["SIMULATOR"]) + ["-f", listing] + run.split() + [
            f"+period_ns={arguments.period_ns}"]
        start = time.monotonic()
        # the simulator gets its own process group, so a time-out ends
        # whatever it started as well
        with open(log, "w") as handle:
            try:
                process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            except OSError as error:
                stop(f"the simulator did not start: {error}")
            try:
                status = process.wait(timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = None
        seconds = time.monotonic() - start
        if status is None:
            passed, reason = False, f"time-out after {arguments.timeout} s"
        else:
            passed, reason = judge(status, read(log))
        if passed:
            print(f"pass {run} ({reason}, {seconds:.1f} s)")
        else:
            failed += 1
            print(f"FAIL {run} ({log}): {reason}, {seconds:.1f} s")

    if failed:
        stop(f"FAIL, {failed} of {len(runs)} runs")
    print("lockstep: PASS")


if __name__ == "__main__":
    main()
