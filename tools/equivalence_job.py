#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence_job.py : netlist copies and job files for eqcheck
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Findings of the reference writer for values that the RTL leaves open, which
# the job must let the netlist fill (golden_x: dont_care).
OPEN_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case"}

# Findings that no job can cover in this design.
REFUSED_KINDS = {"stop", "z"}


def fail(message):
    sys.exit(f"equivalence_job.py: {message}")


# ----------------------------------------------------------------------------
# Netlist copy without ports
# ----------------------------------------------------------------------------
def strip_ports(arguments):
    with open(arguments.netlist) as source:
        text = source.read()

    modules = re.finditer(r"^module\s+(\w+)\s*\((.*?)\)\s*;", text, re.S | re.M)
    header = next((module for module in modules if module.group(1) == arguments.top), None)
    if not header:
        fail(f"module {arguments.top} not found in {arguments.netlist}")

    ports = [port.strip() for port in header.group(2).split(",")]
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    for name in arguments.port:
        if name not in ports:
            fail(f"{arguments.top} has no port {name}")
        ports.remove(name)

        # The port's net stays as a wire, so that its drivers and any assign
        # onto it still read.
        pattern = re.compile(rf"^(\s*)output(?:\s+wire)?(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        body, count = pattern.subn(rf"\1wire\2{name};", body, count=1)
        if count != 1:
            fail(f"no output declaration of {name} in {arguments.top}")

    module = f"module {arguments.top} ({', '.join(ports)});"
    with open(arguments.output, "w") as target:
        target.write(text[:header.start()] + module + body + text[end:])


# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def below(folder, path):
    """Path of an input as the job names it, from the working folder."""
    real = os.path.realpath(path)
    if os.path.abspath(path) != real:
        fail(f"{path} lies behind a symbolic link; give its real path")
    relative = os.path.relpath(real, folder)
    if relative.startswith("..") or os.sep not in relative:
        fail(f"{path} must lie in a folder below {folder}")
    return relative


def open_value_setting(findings):
    kinds = set()
    with open(findings) as lines:
        for line in lines:
            if line.strip() and not line.startswith("#"):
                kinds.add(line.split()[0])
    refused = kinds & REFUSED_KINDS
    if refused:
        fail(f"the reference findings name {', '.join(sorted(refused))}; see {findings}")
    return "dont_care" if kinds & OPEN_VALUE_KINDS else "free"


def write_job(arguments):
    folder = os.path.realpath(os.path.dirname(os.path.abspath(arguments.output)))
    if os.path.dirname(os.path.abspath(arguments.output)) != folder:
        fail(f"{arguments.output} lies behind a symbolic link; give its real path")

    reference = below(folder, arguments.reference)
    boxes = below(folder, arguments.reference + ".boxes")
    netlist = below(folder, arguments.netlist)
    libraries = [os.path.realpath(library) for library in arguments.lib]
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (constant.split("=") for constant in arguments.constant))

    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([netlist, boxes])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {open_value_setting(arguments.findings)}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]

    # The pulse guards take a single clock, so with two they are off and
    # glitches and crossings go unchecked here.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if arguments.stages:
        lines.append(f"hints: {quoted([below(folder, arguments.stages)])}")

    name = os.path.splitext(os.path.basename(arguments.output))[0]
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        f"report_json: {name}.json",
        f"log_file: {name}.log",
    ]
    with open(arguments.output, "w") as job:
        job.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip", help="copy a netlist without some top ports")
    strip.add_argument("--top", required=True)
    strip.add_argument("--port", action="append", required=True)
    strip.add_argument("--output", required=True)
    strip.add_argument("netlist")
    strip.set_defaults(run=strip_ports)

    job = commands.add_parser("job", help="write a job file")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--findings", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--stages")
    job.add_argument("--lib", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, required=True)
    job.add_argument("--output", required=True)
    job.set_defaults(run=write_job)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
