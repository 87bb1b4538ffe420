#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import textwrap
import tomllib

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

DOCUMENT = "doc/integration.rst"
CORNERS = (("slow", "SS", "clock_insertion"), ("fast", "FF", "clock_insertion_fast"))
INTERFACES = (
    ("issue_in", "``iss_*``, ``core_rst_n``, ``axi_phase_i`` in", "470 ps"),
    ("issue_out", "``iss_ready_o``, ``cpl_*``, ``exc_*`` out", "530 ps"),
    ("cache_in", "``ld_*``, ``st_ready_i`` in", "640 ps"),
    ("cache_out", "``ld_ready_o``, ``st_*`` out", "590 ps"),
    ("axi_in", "``s_axi_*`` in", "940 ps"),
    ("axi_out", "``s_axi_*`` out", "940 ps"),
)
PAD_UM = 16.0
BUMP_GRID_UM = 25.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"{path} not read ({error})")


def paragraph(text):
    return textwrap.wrap(text, 80, break_on_hyphens=False) + [""]


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


# CLOCK INSERTION
# The flat clock report of each corner: each clock over all its registers,
# and core_clk for the top's registers and each lane's.
CLOCK = re.compile(r"^clock (\w+) (\d+) registers, ([\d.]+) to ([\d.]+) ps, mean ([\d.]+) ps$")
GROUP = re.compile(r"^group (\w+) (\w+) (\d+) registers, ([\d.]+) to ([\d.]+) ps, mean ([\d.]+) ps$")


def clock_block(build, label):
    rows, groups = [], []
    for corner, name, folder in CORNERS:
        summary = read_text(f"{build}/{folder}/summary.txt").splitlines()
        stated = [line.split()[1] for line in summary if line.startswith("corner ")]
        if stated and stated != [corner]:
            fail(f"{build}/{folder}/summary.txt is of corner {stated}, not {corner}")
        clocks, skews = {}, {}
        for line in summary:
            match = re.match(r"^(?:PASS|FAIL) (\w+)_skew ([\d.]+) ps", line)
            if match:
                skews[match.group(1)] = match.group(2)
            match = CLOCK.match(line)
            if match:
                clocks[match.group(1)] = match.groups()[1:]
            match = GROUP.match(line)
            if match and match.group(1) == "core_clk":
                groups.append((name,) + match.groups()[1:])
        for clock in ("core_clk", "axi_clk"):
            if clock not in clocks or clock not in skews:
                fail(f"{build}/{folder}/summary.txt gives no insertion or skew line for {clock}")
            count, earliest, latest, mean = clocks[clock]
            rows.append([f"``{clock}``", name, f"{int(count):,}", earliest, mean, latest, skews[clock]])
    lines = table(f"Clock insertion at the registers, flat, runs {label}",
                  ["Clock", "Corner", "Registers", "Min, ps", "Mean, ps", "Max, ps", "Skew, ps"], rows)
    lines += table(f"``core_clk`` insertion by level, runs {label}",
                   ["Corner", "Registers of", "Registers", "Min, ps", "Mean, ps", "Max, ps"],
                   [[name, "top" if group == "top" else f"lane {group[-1]}", f"{int(count):,}", earliest, mean, latest]
                    for name, group, count, earliest, latest, mean in groups])
    return lines


# PORT TIMING
PORT = re.compile(r"^(slow|fast) (\w+) (setup|hold) (\d+) ports worst (-?[\d.]+) ps at (\S+) from (\S+)$")


def port_block(build, label):
    found = {}
    for line in read_text(f"{build}/port_timing/summary.txt").splitlines():
        match = PORT.match(line)
        if not match:
            fail(f"unread line in {build}/port_timing/summary.txt: {line}")
        corner, name, check, count, slack, endpoint, startpoint = match.groups()
        found[(corner, name)] = (int(count), float(slack), endpoint, startpoint)
    rows = []
    for name, text, budget in INTERFACES:
        for corner in ("slow", "fast"):
            if (corner, name) not in found:
                fail(f"{build}/port_timing/summary.txt gives no {corner} figure for {name}")
        count, setup, _, _ = found[("slow", name)]
        _, hold, _, _ = found[("fast", name)]
        rows.append([text, str(count), budget, f"{setup:+.1f} ps", f"{hold:+.1f} ps"])
    return table(f"Port timing as built, flat, runs {label}",
                 ["Interface", "Ports", "Budget", "Setup slack at SS", "Hold slack at FF"], rows)


# PINS
# Each signal pin's side is the die edge that its shape touches.
def lef_pins(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"{path} gives no SIZE")
    width, height = map(float, size.groups())
    pins = []
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\w+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if found:
                shapes.append((layer,) + tuple(map(float, found.groups())))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins.append((name, use.group(1) if use else "SIGNAL", shapes))
    if not pins:
        fail(f"{path} lists no pin")
    return width, height, pins


def side(shape, width, height):
    _, x0, y0, x1, y1 = shape
    sides = [edge for edge, touches in (("west", x0 <= 0.001), ("east", x1 >= width - 0.001),
                                        ("south", y0 <= 0.001), ("north", y1 >= height - 0.001)) if touches]
    return "/".join(sides) or "inside"


def top_group(name):
    base = re.sub(r"\[(\d+)\]$", "", name)
    bit = re.search(r"\[(\d+)\]$", name)
    if base in ("scan_in", "scan_out"):
        index = int(bit.group(1))
        if index < 64:
            return f"``scan_in``, ``scan_out`` {16 * (index // 16)} to {16 * (index // 16) + 15} (lane {index // 16})"
        return "``scan_in``, ``scan_out`` 64 to 73 (top)"
    if base.startswith(("iss_", "cpl_", "exc_")) or base in ("core_rst_n", "axi_phase_i"):
        return "``iss_*``, ``cpl_*``, ``exc_*``, ``core_rst_n``, ``axi_phase_i``"
    if base.startswith(("ld_", "st_")):
        return "``ld_*``, ``st_*``"
    if base.startswith("s_axi_"):
        return "``s_axi_*``"
    if base in ("scan_en", "test_mode"):
        return "``scan_en``, ``test_mode``"
    return f"``{base}``"


def pin_block(build, label):
    lines = []
    for level in ("kelso_vfu", "vfu_lane"):
        width, height, pins = lef_pins(f"{build}/flow/{level}/views/{level}.lef")
        groups = collections.OrderedDict()
        for name, use, shapes in pins:
            if use != "SIGNAL":
                continue
            group = top_group(name) if level == "kelso_vfu" else "every signal pin"
            entry = groups.setdefault(group, {"count": 0, "sides": set(), "layers": set(), "along": []})
            entry["count"] += 1
            for shape in shapes:
                entry["sides"].add(side(shape, width, height))
                entry["layers"].add(shape[0])
                horizontal = side(shape, width, height) in ("north", "south")
                entry["along"] += [shape[1], shape[3]] if horizontal else [shape[2], shape[4]]
        rows = []
        order = {"north": 0, "west": 1, "south": 2, "east": 3}
        for group, entry in sorted(groups.items(), key=lambda item: (min(order.get(edge, 4) for edge in item[1]["sides"]),
                                                                   min(item[1]["along"]))):
            edge = "/".join(sorted(entry["sides"]))
            axis = "x" if edge in ("north", "south") else "y"
            rows.append([group, str(entry["count"]), edge, ", ".join(sorted(entry["layers"])),
                         f"{axis} {min(entry['along']):.1f}" + (f" to {max(entry['along']):.1f}"
                                                                if max(entry["along"]) - min(entry["along"]) > 0.5
                                                                else "")])
        lines += table(f"Signal pins of ``{level}`` ({width:.2f} x {height:.2f} um), "
                       f"run {label[level]}", ["Pins", "Count", "Side", "Layer", "Along the edge, um"], rows)
        rows = []
        for name, use, shapes in pins:
            if use == "SIGNAL":
                continue
            top_layer = max((shape[0] for shape in shapes), key=lambda layer: int(layer[1:]))
            on_layer = [shape for shape in shapes if shape[0] == top_layer]
            longest = max(on_layer, key=lambda shape: max(shape[3] - shape[1], shape[4] - shape[2]))
            vertical = longest[4] - longest[2] > longest[3] - longest[1]
            span = height if vertical else width
            straps = sorted(shape for shape in on_layer
                            if ((shape[4] - shape[2]) if vertical else (shape[3] - shape[1])) >= span / 2)
            widths = {round((shape[3] - shape[1]) if vertical else (shape[4] - shape[2]), 3) for shape in straps}
            centres = sorted(((shape[1] + shape[3]) / 2 if vertical else (shape[2] + shape[4]) / 2) for shape in straps)
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append([name, top_layer, f"{len(straps)} {'vertical' if vertical else 'horizontal'}",
                         ", ".join(f"{value:g}" for value in sorted(widths)),
                         ", ".join(f"{value:g}" for value in steps[:2]) + (" ..." if len(steps) > 2 else "")])
        lines += table(f"Supply pins of ``{level}`` on its top supply layer, run {label[level]}",
                       ["Net", "Layer", "Straps", "Width, um", "Pitch, um"], rows)
    return lines


# BUMPS
# The flow places VDD and VSS bumps on a 25 um grid centred on the die, VSS
# where both indices are even and VDD where both are odd. The pattern is
# drawn from the die, and every feed point that the power grid stage wrote
# must lie under a pad of its own net.
def bump_block(build, label):
    width, height, _ = lef_pins(f"{build}/flow/kelso_vfu/views/kelso_vfu.lef")
    columns = int((width - PAD_UM) / BUMP_GRID_UM) + 1
    rows = int((height - PAD_UM) / BUMP_GRID_UM) + 1
    first_x = (width - (columns - 1) * BUMP_GRID_UM) / 2
    first_y = (height - (rows - 1) * BUMP_GRID_UM) / 2
    points = tomllib.loads(read_text(f"{build}/flow/kelso_vfu/reports/2_3_bump_sources.toml")).get("sources", {})
    lines = []
    table_rows = []
    for net, parity in (("VDD", 1), ("VSS", 0)):
        xs = [first_x + BUMP_GRID_UM * column for column in range(parity, columns, 2)]
        ys = [first_y + BUMP_GRID_UM * row for row in range(parity, rows, 2)]
        bumps = [(x, y) for x in xs for y in ys]
        fed = set()
        for _, x, y in points.get(net, []):
            under = [bump for bump in bumps if abs(x - bump[0]) <= PAD_UM / 2 and abs(y - bump[1]) <= PAD_UM / 2]
            if not under:
                fail(f"feed point {net} ({x}, {y}) lies under no {net} pad of the pattern")
            fed.add(under[0])
        if len(fed) != len(bumps):
            fail(f"{len(bumps) - len(fed)} {net} pads of the pattern have no feed point")
        table_rows.append([net, f"{len(xs)} x {len(ys)}", ", ".join(f"{x:.2f}" for x in xs),
                           ", ".join(f"{y:.2f}" for y in ys), str(len(points.get(net, [])))])
    lines += table(f"Bump pads of ``kelso_vfu`` ({width:.2f} x {height:.2f} um), run {label}",
                   ["Net", "Columns x rows", "Pad centres x, um", "Pad centres y, um", "Feed points"], table_rows)
    return lines


# SCAN CHAINS
def scan_block(build, label):
    chains = {}
    for level in ("vfu_lane", "kelso_vfu"):
        for line in read_text(f"{build}/flow/{level}/scan_chains.txt").splitlines():
            fields = line.split()
            if fields and fields[0] == "chain":
                chains.setdefault(level, []).append((int(fields[1]), fields[4], int(fields[5])))
    if len(chains.get("vfu_lane", [])) != 16 or len(chains.get("kelso_vfu", [])) != 10:
        fail("the flow's chain lists do not hold 16 lane chains and 10 top chains")
    lane = chains["vfu_lane"]
    def spread(lengths):
        return f"{min(lengths)}" if min(lengths) == max(lengths) else f"{min(lengths)} to {max(lengths)}"

    rows = [["16 in each lane ``j``", "``16j`` to ``16j+15``", "``core_clk``",
             spread([length for _, _, length in lane]), f"{4 * sum(length for _, _, length in lane):,}"]]
    for clock in ("core_clk", "axi_clk"):
        own = [chain for chain in chains["kelso_vfu"] if chain[1] == clock]
        rows.append([f"{len(own)} in the top", f"{min(chain[0] for chain in own)} to {max(chain[0] for chain in own)}",
                     f"``{clock}``", spread([chain[2] for chain in own]), f"{sum(chain[2] for chain in own):,}"])
    return table(f"Scan chains as stitched, runs {label}",
                 ["Chains", "``scan_in``, ``scan_out`` bits", "Clock", "Flops in a chain", "Flops in all"], rows)


# LIBERTY ARCS
# Signal pins of the top's SS view without any timing arc, by port.
def arcs_block(build, label):
    text = read_text(f"{build}/flow/kelso_vfu/views/kelso_vfu_slow.lib")
    bare = collections.OrderedDict()
    groups = collections.Counter()
    total = 0
    for block in re.split(r"\n    (?=pin\()", text):
        match = re.match(r'pin\("([^"]+)"\)', block)
        if not match or match.group(1) in ("VDD", "VSS"):
            continue
        total += 1
        groups[top_group(match.group(1))] += 1
        if "timing_type" in block:
            continue
        name = match.group(1)
        bare.setdefault(top_group(name), []).append(name)
    if total == 0:
        fail(f"{build}/flow/kelso_vfu/views/kelso_vfu_slow.lib lists no pin")
    rows = [[group, str(len(names)), ", ".join(f"``{name}``" for name in sorted(names)) if len(names) <= 4
             else "every pin" if len(names) == groups[group] else f"``{names[0]}`` to ``{names[-1]}``"]
            for group, names in bare.items()]
    return table(f"Pins without a timing arc in the SS view of run {label}, "
                 f"{sum(len(names) for names in bare.values())} of {total}", ["Port", "Pins", "Bits"], rows)


# RESET AND BIST RUNS
def reset_block(build, label):
    log = read_text(f"{build}/dft/reset_x_final/reset_x.log").splitlines()
    if "RESET X PASS" not in log:
        fail(f"{build}/dft/reset_x_final/reset_x.log does not give RESET X PASS")
    first = re.match(r"core_rst_n low for (\d+) core edges, s_axi_aresetn low for (\d+) axi_clk edges", log[0])
    if not first:
        fail(f"unread first line in {build}/dft/reset_x_final/reset_x.log: {log[0]}")
    core, axi = (int(value) for value in first.groups())
    return paragraph(f"The four-state reset check on the final netlists of runs {label} starts every flop "
                     f"unknown, holds ``core_rst_n`` low for {core} core edge{'s' * (core != 1)} and "
                     f"``s_axi_aresetn`` for {axi} ``axi_clk`` edge{'s' * (axi != 1)} with ``axi_phase_i`` "
                     "toggling, and finds every control output known and every result right (``RESET X PASS``).")


def bist_block(build, label):
    folder = f"{build}/signoff/kelso_vfu/gatesim/final"
    try:
        names = sorted(name for name in os.listdir(folder) if re.match(r"run\.test=bist\..*\.log$", name))
    except OSError as error:
        fail(f"{folder} not read ({error})")
    if not names:
        fail(f"no bist run in {folder}")
    passed = sum(1 for name in names if "BENCH PASS" in read_text(f"{folder}/{name}").splitlines())
    bench = read_text(f"{build}/signoff/kelso_vfu/bench/run.test=bist.log")
    result = re.search(r"^RESULT test=bist cycles=(\d+) checks=(\d+) errors=(\d+)", bench, re.M)
    if not result or "BENCH PASS" not in bench.splitlines():
        fail(f"{build}/signoff/kelso_vfu/bench/run.test=bist.log gives no passing result")
    cycles, checks, errors = result.groups()
    return paragraph(f"In the sign-off runs of {label} the ``bist`` run passed on the RTL ({int(checks):,} "
                     f"checks, {errors} errors, {int(cycles):,} cycles), and {passed} of its {len(names)} runs on "
                     "the final netlist passed in the gate-level check.")


def replace(text, name, lines):
    begin = f".. generated by scripts/integration_figures.py: {name}"
    end = f".. end of {name}"
    pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
    if not pattern.search(text):
        fail(f"{DOCUMENT} has no block {name}")
    return pattern.sub(lambda _: "\n".join([begin, ""] + lines + [end]), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--lane-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()
    label = f"{args.lane_run} and {args.top_run} ({args.commit})"
    levels = {"vfu_lane": f"{args.lane_run} ({args.commit})", "kelso_vfu": f"{args.top_run} ({args.commit})"}
    text = read_text(DOCUMENT)
    text = replace(text, "clocks", clock_block(args.build, label))
    text = replace(text, "ports", port_block(args.build, label))
    text = replace(text, "pins", pin_block(args.build, levels))
    text = replace(text, "bumps", bump_block(args.build, levels["kelso_vfu"]))
    text = replace(text, "scan", scan_block(args.build, label))
    text = replace(text, "arcs", arcs_block(args.build, levels["kelso_vfu"]))
    text = replace(text, "reset", reset_block(args.build, label))
    text = replace(text, "bist", bist_block(args.build, label))
    with open(DOCUMENT, "w") as stream:
        stream.write(text)
    print(f"integration_figures: {DOCUMENT} from {args.build}, runs {label}")


if __name__ == "__main__":
    main()
