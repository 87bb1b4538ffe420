#!/usr/bin/env python3
import json
import os
import re
import sys

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# The drops of the two levels add. The limit of 3% at 1.25 times full load
# is 2.4% at full load, the workload that sign-off runs.
OVERLOAD = 1.25
OVERLOAD_LIMIT_PCT = 3.0
LIMIT_PCT = OVERLOAD_LIMIT_PCT / OVERLOAD

LEVELS = [
    ("vfu_lane", os.environ.get("IR_LANE_REPORT", "build/signoff/vfu_lane/report.json")),
    ("kelso_vfu", os.environ.get("IR_TOP_REPORT", "build/signoff/kelso_vfu/report.json")),
]
PERCENT = re.compile(r"(?<![\w.])(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)\s*%")
RAIL = re.compile(r"^drop/(\S+)$")
BOUND = re.compile(r"limit|max|min|bound|most|least", re.IGNORECASE)


class Unread(Exception):
    pass


def named(entries, name):
    """The entry of a list or mapping that carries this name."""
    if isinstance(entries, dict):
        if name in entries:
            return entries[name]
        entries = [dict(value, name=key) if isinstance(value, dict) else value for key, value in entries.items()]
    for entry in entries or []:
        if isinstance(entry, dict) and name in (entry.get("name"), entry.get("check"), entry.get("id")):
            return entry
    return None


def item_list(check):
    items = check.get("items") if isinstance(check, dict) else None
    if isinstance(items, dict):
        return list(items.items())
    found = []
    for item in items or []:
        if isinstance(item, str):
            name, _, text = item.partition(":")
            found.append((name.strip(), text))
        elif isinstance(item, dict):
            found.append((item.get("name") or item.get("item") or item.get("id") or "", item))
    return found


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for key, inner in value.items():
            if not BOUND.search(key):
                yield from strings(inner)
    elif isinstance(value, list):
        for inner in value:
            yield from strings(inner)


def percent_of(name, value):
    """The drop in percent: the first figure that a text of the item gives in %."""
    if isinstance(value, dict):
        for key, inner in value.items():
            if isinstance(inner, (int, float)) and not isinstance(inner, bool) and re.search(r"pct|percent", key) \
                    and not BOUND.search(key):
                return float(inner)
    for text in strings(value):
        match = PERCENT.search(text)
        if match:
            return float(match.group(1))
    raise Unread(f"item {name} gives no drop in %: {json.dumps(value)[:200]}")


def drops(level, path):
    """{rail: percent} from the ir check's items, and the level's figure ir_drop_pct or None."""
    if not os.path.isfile(path):
        raise Unread(f"{path} missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unread(f"{path} unreadable: {error}")
    if not isinstance(report, dict):
        raise Unread(f"{path} holds no report")
    check = named(report.get("checks"), "ir")
    if not isinstance(check, dict):
        raise Unread(f"{path} has no ir check")
    status = " ".join(str(check.get(key, "")) for key in ("status", "result", "verdict"))
    if re.search(r"error|crash|time.?out|skip|n/?a\b", status, re.IGNORECASE):
        raise Unread(f"{path}: the ir check did not run to the end ({status.strip()})")
    rails = {}
    for name, value in item_list(check):
        match = RAIL.match(str(name))
        if match:
            rails[match.group(1)] = percent_of(f"{level} {name}", value)
    worst = None
    for figures in (check.get("figures"), report.get("figures")):
        if worst is None and isinstance(figures, dict):
            worst = figures.get("ir_drop_pct")
    # A check's own figures carry the value beside its recording state.
    if isinstance(worst, dict) and "value" in worst:
        worst = worst["value"]
    if isinstance(worst, bool) or not isinstance(worst, (int, float, type(None))):
        raise Unread(f"{path}: figure ir_drop_pct reads {worst!r}")
    if not rails and worst is None:
        raise Unread(f"{path}: the ir check gives no drop/RAIL item and no figure ir_drop_pct")
    for rail, value in list(rails.items()) + [("worst rail", worst)]:
        if value is not None and not 0.0 <= value < 100.0:
            raise Unread(f"{level} drop on {rail} reads {value}%")
    return rails, worst


# READ BOTH LEVELS
found = {}
missing = []
for level, path in LEVELS:
    try:
        found[level] = drops(level, path)
    except Unread as error:
        missing.append(f"{level}: {error}")
for line in missing:
    print(f"FAIL: {line}")
if missing:
    sys.exit(1)

for level, path in LEVELS:
    rails, worst = found[level]
    figures = [f"{rail} {value:.4f}%" for rail, value in sorted(rails.items())]
    if worst is not None:
        figures.append(f"worst rail {worst:.4f}%")
    print(f"{level}: {', '.join(figures)} ({path})")

# SUM PER RAIL
# A rail that a level gives no item for counts with that level's worst rail,
# which bounds it from above.
names = sorted(set().union(*(rails for rails, _ in found.values())))
failed = False
for rail in names or ["*"]:
    parts = []
    for level, _ in LEVELS:
        rails, worst = found[level]
        value = rails.get(rail, worst)
        if value is None:
            print(f"FAIL {rail}: no figure from {level}")
            failed = True
            break
        parts.append(value)
    else:
        total = sum(parts)
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        label = "worst rail" if rail == "*" else rail
        print(f"{verdict} {label}: {' + '.join(f'{part:.4f}' for part in parts)} = {total:.4f}% at full load "
              f"(at most {LIMIT_PCT:.1f}%), {total * OVERLOAD:.4f}% at {OVERLOAD} times (at most {OVERLOAD_LIMIT_PCT:.1f}%)")

sys.exit(1 if failed else 0)
