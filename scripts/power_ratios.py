import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DIVIDER_BUFFER = "u_clock_divider.u_axi_clock_buffer"

TARGETS = {"idle": 0.15, "scalar": 0.40}
MACROS = 20
ANNOTATED_SHARE = 0.99
PARASITIC_SHARE = 0.99


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# CLOCK DIVIDER
# Follows the divider's output buffer back through buffers and inverters to
# the register that launches axi_clk, and writes the defparam that takes the
# flop delay off it.
def divider(args):
    text = open(args.netlist).read()
    cells = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    if DIVIDER_BUFFER not in cells:
        fail(f"no {DIVIDER_BUFFER} in {args.netlist}")
    net = cells[DIVIDER_BUFFER][1].get("A")
    for _ in range(64):
        if net not in drivers:
            fail(f"net {net} before the divider buffer has no driver in {args.netlist}")
        name = drivers[net]
        cell, pins = cells[name]
        if re.match(r"(BUF|HB|INV)", cell):
            net = pins.get("A")
            continue
        if not re.match(r"(DFF|SDF)", cell):
            fail(f"axi_clk comes from {cell} {name}, not from a register")
        with open(args.out, "w") as out:
            out.write(f"defparam dut.\\{name} .clock_to_output = 0;\n")
        print(f"power_ratios: divider register {name} ({cell})")
        return
    fail("no register found within 64 cells before the divider buffer")


# KNOWN START
# The bench run on the RTL starts every variable at zero. Here the kit's flop
# primitives start with QN high and the macro rows at zero, so the netlists
# start where the RTL did. Flops without a reset would otherwise carry X into
# the dump, where OpenSTA counts a change to or from X as half a transition.
FLOP_PRIMITIVE = re.compile(r"(^primitive altos_dff(?:_r|_s|_sr_0|_sr_1)? \(q,[^;]*;\n\s*output q;\n\s*reg q;\n"
                            r"\s*input [^;]*;\n)", re.M)
MACRO_MEMORY = re.compile(r"(^\s*reg \[63:0\] memory \[0:63\];\n)", re.M)


def known_start(args):
    text = open(args.cells).read()
    text, flops = FLOP_PRIMITIVE.subn(r"\1\tinitial q = 1'b1;\n", text)
    text, macros = MACRO_MEMORY.subn(r"\1\tinteger row;\n\tinitial for (row = 0; row < 64; row = row + 1) "
                                     r"memory[row] = 64'd0;\n\tinitial rdata_out = 64'd0;\n", text)
    if flops == 0 or macros != 1:
        fail(f"{args.cells}: {flops} flop primitives and {macros} macro models found, expected some and one")
    open(args.cells, "w").write(text)
    print(f"power_ratios: known start in {flops} flop primitives and the macro model")


# POWER FIGURES
def read_run(work, run):
    log = open(f"{work}/{run}/sta.log").read()
    errors = [line for line in log.splitlines() if re.match(r"^(Error|Warning 145[0-3])", line)]
    if errors:
        fail(f"{run}: {errors[0]}")
    for module in re.findall(r"module (\S+) not found", log):
        if not re.match(r"(TAPCELL|FILLER|DECAP)", module):
            fail(f"{run}: {module} has no Liberty cell, so its power would be left out")
    origins = re.search(r"^activity origins\n(.*?)^macros ", log, re.M | re.S)
    counts = dict(re.findall(r"^(\w+)\s+(\d+)\s*$", origins.group(1), re.M)) if origins else {}
    if "vcd" not in counts or "unannotated" not in counts:
        fail(f"{run}: no activity annotation counts in {work}/{run}/sta.log")
    pins = sum(int(count) for count in counts.values())
    share = int(counts["vcd"]) / pins if pins else 0.0
    unannotated = re.search(r"^Found (\d+) unannotated drivers", log, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers", log, re.M)
    nets = re.search(r"^nets (\d+)$", log, re.M)
    if not (unannotated and partial and nets) or int(nets.group(1)) == 0:
        fail(f"{run}: no parasitic annotation counts in {work}/{run}/sta.log")
    missing = int(unannotated.group(1)) + int(partial.group(1))
    macros = re.search(r"^macros (\d+)$", log, re.M)
    if not macros:
        fail(f"{run}: no macro count in {work}/{run}/sta.log")
    try:
        groups = json.load(open(f"{work}/{run}/power.json"))
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{run}: power report {work}/{run}/power.json not read ({error})")
    return {"cells": total - macro, "macros": macro, "share": share, "pins": pins,
            "macro_count": int(macros.group(1)), "nets": int(nets.group(1)),
            "parasitics": 1 - missing / int(nets.group(1))}


# POWER OF EACH LEVEL
# The split that power_ratios.tcl writes must add up to report_power's groups.
LEVELS = ("top", "u_lane0", "u_lane1", "u_lane2", "u_lane3")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
KINDS = ("internal", "switching", "leakage")
SPLIT_TOLERANCE = 1e-3


def read_levels(work, run):
    """{level: {group: [internal, switching, leakage]}} in W."""
    path = f"{work}/{run}/levels.tsv"
    try:
        lines = open(path).read().splitlines()
        groups = json.load(open(f"{work}/{run}/power.json"))
    except (OSError, ValueError) as error:
        fail(f"{run}: {path} or its power report not read ({error}); scripts/power_ratios.sh power writes both")
    if not lines or lines[0].split("\t") != ["level", "group", "internal_w", "switching_w", "leakage_w", "cells"]:
        fail(f"{run}: {path} has no header")
    split = {level: {group: [0.0, 0.0, 0.0] for group in GROUPS} for level in LEVELS}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in LEVELS or fields[1] not in GROUPS:
            fail(f"{run}: unread line in {path}: {line}")
        split[fields[0]][fields[1]] = [float(value) for value in fields[2:5]]
    for group in GROUPS:
        for position, kind in enumerate(KINDS):
            total = sum(split[level][group][position] for level in LEVELS)
            reported = groups.get(group, {}).get(kind)
            if reported is None or abs(total - reported) > max(SPLIT_TOLERANCE * abs(reported), 1e-9):
                fail(f"{run}: {group} {kind} power of the levels adds up to {total:.6e} W, "
                     f"report_power gives {reported}")
    return split


def summary(args):
    runs = {run: read_run(args.work, run) for run in ("workload", "idle", "scalar")}
    print(f"{'run':10} {'level':8} {'logic mW':>9} {'internal':>9} {'switching':>10} {'leakage':>8} "
          f"{'clock mW':>9} {'macros mW':>10}")
    for run in runs:
        for level, groups in read_levels(args.work, run).items():
            cells = [1e3 * (groups["Sequential"][position] + groups["Combinational"][position]) for position in range(3)]
            print(f"{run:10} {level:8} {sum(cells):9.3f} {cells[0]:9.3f} {cells[1]:10.3f} {cells[2]:8.3f} "
                  f"{1e3 * sum(groups['Clock']):9.3f} {1e3 * sum(groups['Macro']):10.3f}")
    print(f"{'run':10} {'std cells mW':>13} {'macros mW':>10} {'pins from dump':>15} {'nets with RC':>13}")
    for run, figures in runs.items():
        print(f"{run:10} {1e3 * figures['cells']:13.3f} {1e3 * figures['macros']:10.3f} "
              f"{100 * figures['share']:14.2f}% {100 * figures['parasitics']:12.2f}%")
    print("macros: the kit's Liberty view as read, apart from the standard cells")
    missed = []
    for run, figures in runs.items():
        if figures["macro_count"] != MACROS:
            missed.append(f"{run}: {figures['macro_count']} macros in the design, expected {MACROS}")
        if figures["share"] < ANNOTATED_SHARE:
            missed.append(f"{run}: activity from the dump on {100 * figures['share']:.2f}% of "
                          f"{figures['pins']} pins, below {100 * ANNOTATED_SHARE:.0f}%")
        if figures["parasitics"] < PARASITIC_SHARE:
            missed.append(f"{run}: parasitics on {100 * figures['parasitics']:.2f}% of {figures['nets']} nets, "
                          f"below {100 * PARASITIC_SHARE:.0f}%")
    full_load = runs["workload"]["cells"]
    if full_load <= 0:
        fail("full-load standard-cell power is not positive")
    for run, limit in TARGETS.items():
        ratio = runs[run]["cells"] / full_load
        verdict = "met" if ratio <= limit else "MISSED"
        print(f"{run} / workload: {100 * ratio:.1f}% (target at most {100 * limit:.0f}%) {verdict}")
        if ratio > limit:
            missed.append(f"{run} standard-cell power is {100 * ratio:.1f}% of full load")
    for message in missed:
        print(f"FAIL: {message}")
    if missed:
        sys.exit(1)
    print("power ratios: both targets met")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("divider")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(action=divider)
    command = commands.add_parser("known_start")
    command.add_argument("--cells", required=True)
    command.set_defaults(action=known_start)
    command = commands.add_parser("summary")
    command.add_argument("--work", required=True)
    command.set_defaults(action=summary)
    args = parser.parse_args()
    args.action(args)


if __name__ == "__main__":
    main()
