#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import struct
import sys
import textwrap
import tomllib
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_ratios  # noqa: E402

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

LEVELS = ("vfu_lane", "kelso_vfu")
RAILS = ("VDD", "VSS")
RUNS = (("workload", "Full load"), ("idle", "Idle"), ("scalar", "Lane-0 scalar"))
RATIO_LIMITS = {"idle": 15.0, "scalar": 40.0}
LEVEL_LIMITS = {"vfu_lane": 0.6, "kelso_vfu": 1.8}
OVERLOAD = 1.25
OVERLOAD_LIMIT_PCT = 3.0
PERIOD_PS = 1176
PIXELS_PER_UM = {"vfu_lane": 6, "kelso_vfu": 3}
ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"{path} not read ({error})")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# INPUTS
# The power runs and both sign-off reports must be of the build's final
# netlists and GDS, so that every table rests on one pair of databases.
def check_inputs(build):
    listed = {}
    for line in read_text(f"{build}/power_ratios/inputs.md5").splitlines():
        digest, path = line.split(maxsplit=1)
        listed[os.path.basename(os.path.dirname(path)) + "/" + os.path.basename(path)] = digest
    for level in LEVELS:
        netlist = f"{build}/flow/{level}/6_final.v"
        if listed.get(f"{level}/6_final.v") != md5(netlist):
            fail(f"the power runs in {build}/power_ratios were not made on {netlist}")
    for level in LEVELS:
        report = json.loads(read_text(f"{build}/signoff/{level}/report.json"))
        gds = f"{build}/flow/{level}/6_final.gds"
        given = report.get("inputs", {}).get(f"build/flow/{level}/6_final.gds")
        if given != sha256(gds):
            fail(f"{build}/signoff/{level}/report.json was not made on {gds}")


# POWER
def power_tables(build):
    work = f"{build}/power_ratios"
    tables = {}
    for run, _ in RUNS:
        power_ratios.read_run(work, run)
        split = power_ratios.read_levels(work, run)
        window = read_text(f"{work}/{run}/window").split()
        cycles = (int(window[1]) - int(window[0])) // PERIOD_PS
        rows = {}
        for level, groups in split.items():
            logic = [1e3 * (groups["Sequential"][kind] + groups["Combinational"][kind]) for kind in range(3)]
            rows[level] = logic + [1e3 * sum(groups["Clock"]), 1e3 * sum(groups["Macro"])]
        rows["unit"] = [sum(rows[level][column] for level in split) for column in range(5)]
        tables[run] = (cycles, rows)
    return tables


def power_section(tables, label):
    lines = []
    for run, title in RUNS:
        cycles, rows = tables[run]
        lines += [f".. list-table:: {title} ({run} run, {cycles} cycles), runs {label}, mW at SS",
                  "   :header-rows: 1", "",
                  "   * - Level", "     - Internal", "     - Switching", "     - Leakage", "     - Clock",
                  "     - Macros (estimate)", "     - Total (estimate)"]
        for level, name in (("top", "top (own cells)"), ("u_lane0", "lane 0"), ("u_lane1", "lane 1"),
                            ("u_lane2", "lane 2"), ("u_lane3", "lane 3"), ("unit", "unit")):
            figures = rows[level]
            lines.append(f"   * - {name}")
            lines += [f"     - {value:.3f}" for value in figures]
            lines.append(f"     - {sum(figures):.3f}")
        lines.append("")
    return lines


def ratio_section(tables, label):
    cells = {run: sum(tables[run][1]["unit"][:4]) for run, _ in RUNS}
    lines = [f".. list-table:: Standard-cell power against full load, runs {label}", "   :header-rows: 1", "",
             "   * - Run", "     - Standard cells, mW", "     - Share of full load", "     - Limit", "     - Result"]
    for run, title in RUNS[1:]:
        share = 100 * cells[run] / cells["workload"]
        verdict = "met" if share <= RATIO_LIMITS[run] else "missed"
        lines += [f"   * - {title}", f"     - {cells[run]:.3f} of {cells['workload']:.3f}",
                  f"     - {share:.1f}%", f"     - at most {RATIO_LIMITS[run]:.0f}%", f"     - {verdict}"]
    return lines + [""]


# IR DROP
def ir_results(build):
    results = {}
    for level in LEVELS:
        report = json.loads(read_text(f"{build}/signoff/{level}/report.json"))
        check = report.get("checks", {}).get("ir")
        if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
            fail(f"{build}/signoff/{level}/report.json has no finished ir check")
        items = {item.get("name"): item for item in check.get("items", [])}
        results[level] = {"status": check["status"], "notes": check.get("notes", []), "rails": {}}
        for rail in RAILS:
            item = items.get(f"drop/{rail}")
            match = ITEM.match(item.get("text", "")) if item else None
            if not match:
                fail(f"{level}: sign-off's ir item drop/{rail} not read: {item}")
            percent, limit, millivolts, instance, x, y = match.groups()
            supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", read_text(f"{build}/signoff/{level}/ir/{rail}.log"),
                               re.M)
            if not supply:
                fail(f"{build}/signoff/{level}/ir/{rail}.log gives no supply voltage")
            results[level]["rails"][rail] = {
                "percent": float(percent), "limit": float(limit), "millivolts": float(millivolts),
                "instance": instance.replace("\\", ""), "x": float(x), "y": float(y),
                "supply": float(supply.group(1)), "status": item.get("status")}
    return results


def ir_section(results, label):
    lines = [f".. list-table:: Static drop of each level, runs {label}", "   :header-rows: 1", "",
             "   * - Level", "     - Rail", "     - Full load", "     - 1.25 times", "     - Level's share",
             "     - Worst point (x, y in um)"]
    for level in LEVELS:
        for rail in RAILS:
            figures = results[level]["rails"][rail]
            lines += [f"   * - ``{level}``", f"     - {rail}",
                      f"     - {figures['millivolts']:.2f} mV, {figures['percent']:.3f}%",
                      f"     - {OVERLOAD * figures['millivolts']:.2f} mV, {OVERLOAD * figures['percent']:.3f}%",
                      f"     - at most {LEVEL_LIMITS[level]}% at full load",
                      f"     - ``{figures['instance']}`` ({figures['x']:.1f}, {figures['y']:.1f})"]
    lines += ["", f".. list-table:: Sum of both levels, runs {label}", "   :header-rows: 1", "",
              "   * - Rail", "     - Lane", "     - Top", "     - Sum at full load", "     - Sum at 1.25 times",
              "     - Lane and top shares", "     - Result"]
    for rail in RAILS:
        lane = results["vfu_lane"]["rails"][rail]["percent"]
        top = results["kelso_vfu"]["rails"][rail]["percent"]
        total = lane + top
        verdict = "met" if OVERLOAD * total <= OVERLOAD_LIMIT_PCT else "missed"
        lines += [f"   * - {rail}", f"     - {lane:.3f}%", f"     - {top:.3f}%", f"     - {total:.3f}%",
                  f"     - {OVERLOAD * total:.3f}% (at most {OVERLOAD_LIMIT_PCT:.0f}%)",
                  f"     - {100 * lane / total:.0f}% and {100 * top / total:.0f}%", f"     - {verdict}"]
    return lines + [""]


# FEED POINTS
# The points at which sign-off fed the top, as its own script gives them,
# against the points that the run's power grid stage wrote for its layout.
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


def signoff_sources(build, level, rail):
    script = read_text(f"{build}/signoff/{level}/ir/{rail}.tcl")
    line = re.search(r"^set ::so::sources (.*)$", script, re.M)
    if not line:
        fail(f"{build}/signoff/{level}/ir/{rail}.tcl gives no feed points")
    dbu = def_units(f"{build}/signoff/{level}/layout/final.def")
    points = [(layer, (int(x0) + int(x1)) / (2 * dbu), (int(y0) + int(y1)) / (2 * dbu))
              for layer, x0, y0, x1, y1 in SOURCE.findall(line.group(1))]
    if not points:
        fail(f"{build}/signoff/{level}/ir/{rail}.tcl: no feed point read")
    return points


def bump_comparison(build, used):
    path = f"{build}/flow/kelso_vfu/reports/2_3_bump_sources.toml"
    written = tomllib.loads(read_text(path)).get("sources", {})
    matched, total, stage = 0, 0, 0
    for rail in RAILS:
        stage += len(written.get(rail, []))
        for _, x, y in used[rail]:
            total += 1
            matched += any(abs(x - other_x) < 0.01 and abs(y - other_y) < 0.01
                           for _, other_x, other_y in written.get(rail, []))
    if matched == total == stage:
        return "These are the points that the run's power grid stage wrote for its layout."
    share = "None" if matched == 0 else f"Only {matched}"
    return (f"{share} of these {total} points are among the {stage} that the run's power grid stage wrote for its "
            "layout, because sign-off reads them from its configuration (``signoff/kelso_vfu.toml``), which holds "
            "a list written for another layout. The figures below are those of the configuration's points.")


# SIGN-OFF POWER
# The figures of sign-off's power check, and its macro power split into the
# Liberty view's part, from its table of instances, and the part it adds.
def signoff_power_figures(build, level):
    report = json.loads(read_text(f"{build}/signoff/{level}/report.json"))
    figures = report.get("checks", {}).get("power", {}).get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        value = figures.get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            fail(f"{build}/signoff/{level}/report.json: the power check gives no {name}")
        values[name] = value
    view_w, macros = 0.0, 0
    with open(f"{build}/signoff/{level}/power/instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] == "fakeregfile_64x64":
                view_w += float(row["total_w"])
                macros += 1
    if macros == 0:
        fail(f"{build}/signoff/{level}/power/instances.tsv lists no macro")
    return {"power_mw": values["power_mw"], "macro_mw": values["macro_power_mw"], "workload_ns": values["workload_ns"],
            "view_mw": 1e3 * view_w, "added_mw": values["macro_power_mw"] - 1e3 * view_w, "macros": macros}


# DROP MAPS
# Each pixel takes the largest drop of the cell supply pins in it, and an
# empty pixel the largest of its neighbours within a few pixels, so that
# the rows read as areas. VDD is on the left, VSS on the right, north up.
COLOURS = numpy.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)
EMPTY = (225, 225, 225)
FILL_RADIUS = 3


def colour(values, top):
    position = numpy.clip(values / top, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.minimum(position.astype(int), len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight).astype(numpy.uint8)


def def_units(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    fail(f"{path} gives no UNITS DISTANCE MICRONS")


def die_area(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / def_units(path) for value in match.groups())
                return x1 - x0, y1 - y0
    fail(f"{path} gives no DIEAREA")


def lane_places(path):
    places = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*- (u_lane\d) vfu_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places.append((int(match.group(2)) / def_units(path), int(match.group(3)) / def_units(path)))
    return places


def rail_map(path, rail, supply, width, height, scale):
    columns, rows = int(width * scale) + 1, int(height * scale) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    xs, ys, drops = [], [], []
    with open(path) as stream:
        for row in csv.DictReader(stream, skipinitialspace=True):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(1e3 * (supply - voltage if rail == "VDD" else voltage))
    if not drops:
        fail(f"{path} holds no pin voltages")
    column = numpy.clip((numpy.array(xs) * scale).astype(int), 0, columns - 1)
    line = numpy.clip(((height - numpy.array(ys)) * scale).astype(int), 0, rows - 1)
    filled = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(filled, (line, column), numpy.array(drops))
    grid[filled > -numpy.inf] = filled[filled > -numpy.inf]
    spread = numpy.full((rows, columns), -numpy.inf)
    padded = numpy.pad(filled, FILL_RADIUS, constant_values=-numpy.inf)
    for down in range(2 * FILL_RADIUS + 1):
        for across in range(2 * FILL_RADIUS + 1):
            spread = numpy.maximum(spread, padded[down:down + rows, across:across + columns])
    empty = numpy.isnan(grid) & (spread > -numpy.inf)
    grid[empty] = spread[empty]
    return grid, max(drops)


def draw_box(picture, left, top, right, bottom, shade):
    picture[top, left:right + 1] = shade
    picture[bottom, left:right + 1] = shade
    picture[top:bottom + 1, left] = shade
    picture[top:bottom + 1, right] = shade


def draw_mark(picture, line, column, size, shade):
    rows, columns = picture.shape[:2]
    for step in range(-size, size + 1):
        for thick in (-1, 0, 1):
            for y, x in ((line + step, column + thick), (line + thick, column + step)):
                if 0 <= y < rows and 0 <= x < columns:
                    picture[y, x] = shade


def drop_picture(build, level, results, sources, path):
    scale = PIXELS_PER_UM[level]
    layout = f"{build}/signoff/{level}/layout/final.def"
    width, height = die_area(layout)
    lanes = lane_places(layout) if level == "kelso_vfu" else []
    lane_size = die_area(f"{build}/signoff/vfu_lane/layout/final.def") if lanes else None
    maps = {}
    for rail in RAILS:
        figures = results[level]["rails"][rail]
        maps[rail], worst = rail_map(f"{build}/signoff/{level}/ir/{rail}.voltage.csv", rail, figures["supply"],
                                     width, height, scale)
        if abs(worst - figures["millivolts"]) > 0.01:
            fail(f"{level} {rail}: the pin voltages give {worst:.3f} mV, sign-off's item {figures['millivolts']} mV")
    top = max(numpy.nanmax(grid) for grid in maps.values())
    rows, columns = maps["VDD"].shape
    margin, gap, bar = 10, 20, 24
    picture = numpy.full((rows + 2 * margin, 2 * columns + 2 * gap + bar + 2 * margin, 3), 255, dtype=numpy.uint8)
    for position, rail in enumerate(RAILS):
        grid = maps[rail]
        left = margin + position * (columns + gap)
        panel = numpy.empty((rows, columns, 3), dtype=numpy.uint8)
        panel[:] = EMPTY
        known = ~numpy.isnan(grid)
        panel[known] = colour(grid[known], top)
        for x, y in lanes:
            draw_box(panel, int(x * scale), int((height - y - lane_size[1]) * scale),
                     min(int((x + lane_size[0]) * scale), columns - 1), min(int((height - y) * scale), rows - 1),
                     (90, 90, 90))
        for _, x, y in sources.get(rail, []):
            draw_mark(panel, int((height - y) * scale), int(x * scale), 1, (0, 0, 0))
        figures = results[level]["rails"][rail]
        line, column = int((height - figures["y"]) * scale), int(figures["x"] * scale)
        draw_mark(panel, line, column, 12, (0, 0, 0))
        draw_mark(panel, line, column, 10, (255, 255, 255))
        draw_box(panel, 0, 0, columns - 1, rows - 1, (0, 0, 0))
        picture[margin:margin + rows, left:left + columns] = panel
    left = margin + 2 * columns + 2 * gap
    scale_bar = numpy.linspace(top, 0.0, rows)[:, None].repeat(bar, axis=1)
    picture[margin:margin + rows, left:left + bar] = colour(scale_bar, top)
    draw_box(picture, left, margin, left + bar - 1, margin + rows - 1, (0, 0, 0))
    write_png(path, picture)
    return top


def write_png(path, picture):
    rows, columns = picture.shape[:2]
    raw = b"".join(b"\x00" + picture[line].tobytes() for line in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# DOCUMENT
def document(args):
    build = args.build
    label = f"{args.lane_run} and {args.top_run} ({args.commit})"
    check_inputs(build)
    tables = power_tables(build)
    results = ir_results(build)
    sources = {"kelso_vfu": {rail: signoff_sources(build, "kelso_vfu", rail) for rail in RAILS}, "vfu_lane": {}}
    bump_sentence = bump_comparison(build, sources["kelso_vfu"])
    os.makedirs(args.pictures, exist_ok=True)
    scales = {}
    for level in LEVELS:
        scales[level] = drop_picture(build, level, results, sources[level], f"{args.pictures}/{level}_ir_drop.png")
    pictures = os.path.relpath(args.pictures, os.path.dirname(args.out))
    signoff_power = {level: signoff_power_figures(build, level) for level in LEVELS}
    macro_leakage = {run: sum(power_ratios.read_levels(f"{build}/power_ratios", run)[level]["Macro"][2]
                              for level in power_ratios.LEVELS) * 1e3 for run, _ in RUNS}
    full = tables["workload"][1]["unit"]
    lane = tables["workload"][1]["u_lane0"]
    top = tables["workload"][1]["top"]

    text = [
        "===========================",
        "Kelso-VFU power and IR drop",
        "===========================",
        "",
        "Kelso-VFU's lane and top are hardened separately, so power and IR drop are given",
        "for each level and for the unit of four lanes and the top. The figures are at",
        "SS (0.63 V, 100 C), the specification's corner for both. They come from runs",
        f"{args.lane_run} (``vfu_lane``) and {args.top_run} (``kelso_vfu``), measured at commit {args.commit}. "
        "The tables and",
        "pictures are generated by ``scripts/power_doc.py`` from the build folder of",
        "those runs, and every table names the runs it comes from.",
        "",
        "Power",
        "=====",
        "",
        "The testbench runs ``workload`` (full load, dense multiply-add with loads on all",
        "lanes), ``idle`` and ``scalar`` (lane 0 alone) on the RTL and records the",
        "unit's ports. ``scripts/power_ratios.sh`` replays each trace on the final",
        "netlists of both levels, checks every output against the trace, and dumps the",
        "activity over the run's measured window. OpenSTA then computes power at SS",
        "with the extracted parasitics of both levels, and splits it by level and by",
        "group in the same session.",
        "",
        "The columns add up to the total. Internal, switching and leakage are those of",
        "the logic cells (registers and combinational cells). Clock is the whole power",
        "of the clock network (buffers, inverters and gates whose outputs are all clock",
        "nets). Macros are the ``fakeregfile_64x64`` instances, four in each lane and",
        "four in the top, as the kit's Liberty view gives them under the replayed",
        "activity.",
        "",
    ]
    text += power_section(tables, label)
    idle_macros = tables["idle"][1]["unit"][4]
    if idle_macros - macro_leakage["idle"] < 1e-3:
        idle_sentence = "In ``idle`` no macro clock toggles, and the macros take only their leakage."
    else:
        idle_sentence = (f"In ``idle`` the macros take {idle_macros:.3f} mW, of which {macro_leakage['idle']:.3f} mW "
                         "is leakage.")
    text += [
        f"At full load in runs {label} a lane takes {sum(lane):.1f} mW and the top's own cells {sum(top):.1f} mW, so the",
        f"unit takes {sum(full):.1f} mW, {full[4]:.1f} mW of it in the macros. {idle_sentence}",
        "",
        "The specification limits idle and scalar standard-cell power, clock network",
        "included and macros left out, against full load.",
        "",
    ]
    text += ratio_section(tables, label)
    lane_signoff, top_signoff = signoff_power["vfu_lane"], signoff_power["kelso_vfu"]
    text += [
        f"Sign-off's own power check on runs {label} runs the full-load bench over the whole run",
        f"({lane_signoff['workload_ns']:.0f} ns) rather than the measured window, and gives "
        f"{lane_signoff['power_mw']:.2f} mW for a lane and",
        f"{top_signoff['power_mw']:.2f} mW for the top, which counts each lane at the lane's figure. Its "
        "macro power",
        f"for the lane is {lane_signoff['macro_mw']:.2f} mW, {lane_signoff['view_mw']:.2f} mW from the kit's "
        f"view and {lane_signoff['added_mw']:.2f} mW",
        f"added for the {lane_signoff['macros']} macros at the specification's 1.0 mW each.",
        "",
        "IR drop",
        "=======",
        "",
        "Sign-off analyses static drop at the power of its full-load run. The lane is",
        "fed over its M6 power pins, and the top at points on the M9 straps under",
        f"each bump ({len(sources['kelso_vfu']['VDD'])} points for VDD, {len(sources['kelso_vfu']['VSS'])} for VSS), "
        "with each lane at the",
        f"lane's own power. {bump_sentence}",
        "",
        "Static drop is linear in current, so the drop at 1.25 times",
        "full load is the full-load drop times 1.25. The levels' drops add, since the",
        "lane's supply pins sit at the far end of the top's grid.",
        "",
    ]
    text += ir_section(results, label)
    text += [
        "The limit is the specification's 3% at 1.25 times full load. Each level is",
        f"also held to its own share at full load, {LEVEL_LIMITS['vfu_lane']}% for the lane and "
        f"{LEVEL_LIMITS['kelso_vfu']}% for the top, and",
        f"sign-off's ir check gives ``{results['vfu_lane']['status']}`` for the lane in run {args.lane_run} and "
        f"``{results['kelso_vfu']['status']}`` for the top in run {args.top_run}.",
        "",
        "Drop maps",
        "---------",
        "",
        "Each picture shows the drop at the supply pins of the level's cells and macros",
        "at full load, VDD on the left and VSS on the right, north up. The colour runs",
        "from 0 mV (dark blue) to the level's largest drop (yellow) on the bar at the",
        "right, grey areas hold no pin, and the cross marks the worst point. At 1.25",
        "times full load every drop is 1.25 times larger.",
        "",
        f".. figure:: {pictures}/vfu_lane_ir_drop.png",
        "",
        f"   ``vfu_lane``, run {args.lane_run} ({args.commit}), 0 to {scales['vfu_lane']:.2f} mV, "
        f"{PIXELS_PER_UM['vfu_lane']} pixels to the um.",
        "",
        f".. figure:: {pictures}/kelso_vfu_ir_drop.png",
        "",
        f"   ``kelso_vfu``, run {args.top_run} ({args.commit}), 0 to {scales['kelso_vfu']:.2f} mV, "
        f"{PIXELS_PER_UM['kelso_vfu']} pixels to the um. The",
        "   boxes are the four lanes, whose own drop is in the picture above, and the",
        "   dots are the feed points under the bumps.",
        "",
        "Estimates",
        "=========",
        "",
        "These figures are estimates:",
        "",
        "* The macro column and every total. The kit's ``fakeregfile_64x64`` has a",
        "  typical view only, which the SS analysis reads as it is, and its internal",
        "  energy is a fixed charge on each port clock edge.",
        "* The IR drop of both levels and sign-off's power. Sign-off counts each macro",
        "  at the typical view plus the specification's 1.0 mW figure (both ports",
        "  active every cycle at 850 MHz). The specification means the 1.0 mW to",
        "  stand in place of the view's internal energy, so the macro current is",
        "  counted twice there and the drop is overstated rather than understated.",
        "",
        "Both the replay and sign-off's run simulate without cell delays, so glitch",
        "power is not counted.",
        "",
        "Not analysed",
        "============",
        "",
        "* Dynamic drop. Only static drop at average power is analysed, so the drop",
        "  during a burst of switching within a cycle is not known.",
        "* Electromigration. Sign-off writes the current of every grid segment, but no",
        "  check compares current density with the kit's limits.",
        "* Power and drop at TT and FF, and with ``test_mode`` or scan shift active.",
        "",
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(reflow(text)) + "\n")
    print(f"power_doc: {args.out} and {len(LEVELS)} pictures in {args.pictures} from {build}, runs {label}")


# Paragraphs and bullets are filled to 80 columns; headings, tables and
# figures stay as written.
def reflow(lines):
    out, words, bullet = [], [], False

    def flush():
        if words:
            prefix = "* " if bullet else ""
            out.extend(textwrap.wrap(" ".join(words), 80, initial_indent=prefix,
                                     subsequent_indent=" " * len(prefix), break_on_hyphens=False))
            words.clear()

    for line in lines:
        plain = line and not line.startswith((".. ", "   ", "=", "-")) and not re.fullmatch(r"[=-]+", line)
        if line.startswith("* "):
            flush()
            bullet = True
            words.extend(line[2:].split())
        elif bullet and line.startswith("  ") and not line.startswith("   "):
            words.extend(line.split())
        elif plain and not (out and re.fullmatch(r"[=-]+", line or "x")):
            if bullet:
                flush()
                bullet = False
            words.extend(line.split())
        else:
            flush()
            bullet = False
            out.append(line)
    flush()
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--lane-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", default="doc/power.rst")
    parser.add_argument("--pictures", default="runs/pictures")
    document(parser.parse_args())


if __name__ == "__main__":
    main()
