"""Antenna check of a GDS in which a diode or driver protects a gate only from the layer that joins it.

The kit's antenna deck (IHP SG13G2 KLayout antenna rules, section 7.1 of the layout rules) marks a
net as diode-protected when any diode joins it on any layer, and then holds it to the far looser
ratio for protected gates. A gate whose driver is joined only by Metal4 is unprotected while
Metal1 to Metal3 are etched, so this check runs a copy of the deck, written at run time into the
work folder, in which:
  - no net counts as protected as a whole, so every gate is held to the unprotected ratios;
  - each layer's share of the cumulative ratio is counted as 0 where a diode or driver of over
    0.16 um2 is already joined by the layers up to that one.
Every item in the report fails the check, as does a report that lacks a rule of the deck.

usage: antenna_strict.py GDS TOP WORK_FOLDER [--threads N] [--def DEF --lef LEF ...]
With a DEF and the LEFs of its cells, each gate is reported with the instance that holds it.
"""

import argparse
import bisect
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{m}" for m in LAYERS] +
         [f"Ant.e_{m}" for m in LAYERS] + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])
TIME_LIMIT_S = 3 * 3600


def fail(message):
    print(f"antenna-strict: FAIL ({message})")
    sys.exit(1)


def strict_deck(deck_dir, path):
    """Write the strict copy of the kit's deck, or fail where the deck is not as expected."""
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck {source} is missing")
    with open(source) as handle:
        text = handle.read()
    edits = [
        # no net is protected as a whole
        (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
        # each layer's ratio is evaluated with the diodes joined so far
        (re.escape("{ var =>"), '{ "d" => diode, var =>'),
        # and counts 0 where one of them is large enough
        (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})"),
        # the rule values are read beside the kit's deck
        (r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            fail(f"the kit's antenna deck has {count} places for the edit {pattern!r}, not one")
    with open(path, "w") as handle:
        handle.write(text)


def read_report(path):
    """Items of the report by rule, with the rules that it lists."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"the report {path} cannot be read: {error}")
    rules = {element.findtext("name") for element in root.iter("category")}
    items = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((rule, values))
    return rules, items


def centre(value):
    """Centre of the first polygon or box in a report value, as text."""
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 4:
        return value[:60]
    xs, ys = numbers[0::2], numbers[1::2]
    return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"


def step_ratio(rule, values):
    """The cumulative ratio up to the layer that an Ant.b or Ant.d item names, from its values."""
    ratios = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    names = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
             "TopMetal1": "tm1", "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4",
             "TopVia1": "tv1", "TopVia2": "tv2"}
    layer = rule.split("_")[-1]
    order = LAYERS if layer in LAYERS else VIAS if layer in VIAS else []
    if not order:
        return float("nan")
    return sum(ratios.get(f"{names[step]}_ratio", 0.0) for step in order[:order.index(layer) + 1])


class Placement:
    """Instances of a DEF by their outlines, to name the cell that holds a point."""

    def __init__(self, def_path, lef_paths):
        sizes = {}
        for path in lef_paths:
            macro = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                        sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
        with open(def_path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        section = re.search(r"(?s)\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text)
        if not units or not section:
            fail(f"{def_path} has no units or components")
        scale = float(units.group(1))
        self.boxes = []
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 section.group(1)):
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"no LEF gives the size of {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / scale, int(y) / scale
            self.boxes.append((x0, y0, x0 + width, y0 + height, name.replace("\\", "")))
        self.boxes.sort()
        self.starts = [box[0] for box in self.boxes]
        self.widest = max((box[2] - box[0] for box in self.boxes), default=0.0)

    def holder(self, x, y):
        """Name of the instance whose outline holds the point, the smallest if several do."""
        found = []
        index = bisect.bisect_right(self.starts, x)
        while index > 0:
            index -= 1
            x0, y0, x1, y1, name = self.boxes[index]
            if x0 < x - self.widest:
                break
            if x0 <= x <= x1 and y0 <= y <= y1:
                found.append(((x1 - x0) * (y1 - y0), name))
        return min(found)[1] if found else "no instance"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("work")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    gds, top, work, threads = arguments.gds, arguments.top, arguments.work, arguments.threads
    placement = Placement(arguments.def_path, arguments.lef) if arguments.def_path else None
    if not os.path.isfile(gds):
        fail(f"{gds} is missing")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "strict_antenna.drc")
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "klayout.log")
    strict_deck(deck_dir, deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}",
               "-rd", f"log={os.path.abspath(os.path.join(work, 'deck.log'))}"]
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            fail(f"klayout did not finish in {TIME_LIMIT_S} s, see {log}")
        except OSError as error:
            fail(f"klayout cannot run: {error}")
    elapsed = time.time() - started
    if result.returncode != 0:
        fail(f"klayout stopped with exit code {result.returncode}, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report, see {log}")
    rules, items = read_report(report)
    missing = [rule for rule in RULES if rule not in rules]
    if missing:
        fail(f"the report lacks the rules {', '.join(missing)}")
    unknown = sorted({rule for rule, _ in items if rule not in RULES})
    if unknown:
        fail(f"the report holds items of unknown rules {', '.join(unknown)}")
    counts = {}
    gates = {}
    for rule, values in items:
        counts[rule] = counts.get(rule, 0) + 1
        where = centre(values[0]) if values else "(no shape)"
        ratio = step_ratio(rule, values)
        first, worst = gates.get(where, (rule, ratio))
        gates[where] = (first, max(worst, ratio))
    for where, (first, worst) in sorted(gates.items()):
        holder = ""
        if placement and where.startswith("("):
            x, y = (float(number) for number in where.strip("()").split(","))
            holder = f" in {placement.holder(x, y)}"
        print(f"antenna-strict: gate at {where}{holder}: {first.split('_')[0]} from {first.split('_')[-1]}, "
              f"largest ratio {worst:.1f}")
    summary = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
    print(f"antenna-strict: {gds}: {len(RULES)} rules, {len(items)} items ({summary}), {elapsed:.0f} s")
    if items:
        fail(f"{len(items)} items over the unprotected ratios")
    print("antenna-strict: PASS")


if __name__ == "__main__":
    main()
