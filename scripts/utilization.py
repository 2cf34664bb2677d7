#!/usr/bin/env python3
import argparse
import re
import sys

ASPECT_TOLERANCE = 0.01


class Unreadable(Exception):
    pass


# SETTINGS

def read_settings(paths):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line.split("#", 1)[0])
                if match:
                    name, operator, value = match.groups()
                    if operator != "?=" or name not in settings:
                        settings[name] = value
    return settings


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        in_pin = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1] if words[0] == "MACRO" else "SITE " + words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "PIN":
                    in_pin = True
                elif name and in_pin and words[0] == "END" and len(words) > 1 and words[1] not in (name,):
                    in_pin = False
                elif name and words[0] == "CLASS" and not in_pin:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and name.split()[-1] == words[1]:
                    name = None
    return masters


# DEF

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and components):
        raise Unreadable("%s: no units, die area or components" % path)
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        rows.append(match.groups())
    if not rows:
        raise Unreadable("%s: no rows" % path)
    instances = []
    for statement in components.group(2).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        instances.append({
            "name": words[1],
            "master": words[2],
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        })
    if len(instances) != int(components.group(1)):
        raise Unreadable("%s: %d components read of %s" % (path, len(instances), components.group(1)))
    return {
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": rows,
        "instances": instances,
        "scale": scale,
    }


# AREAS

def measure(design, masters):
    rows = design["rows"]
    scale = design["scale"]
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        site_width = int(step_x) / scale
        x, y = int(x) / scale, int(y) / scale
        height = row_height(site, masters)
        core = [min(core[0], x), min(core[1], y),
                max(core[2], x + int(count_x) * site_width), max(core[3], y + height)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    areas = {"macros": 0.0, "cells": 0.0, "taps": 0.0, "fill": 0.0}
    outside = []
    unplaced = []
    for instance in design["instances"]:
        master = masters.get(instance["master"])
        if master is None or master["size"] is None:
            raise Unreadable("no LEF size for %s" % instance["master"])
        width, height = master["size"]
        kind = kind_of(instance["master"], master["class"])
        areas[kind] += width * height
        if instance["location"] is None:
            unplaced.append(instance["name"])
            continue
        x, y = instance["location"]
        if instance["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = core if kind != "macros" else design["die"]
        if x < box[0] - 1e-6 or y < box[1] - 1e-6 or x + width > box[2] + 1e-6 or y + height > box[3] + 1e-6:
            outside.append(instance["name"])
    used = areas["cells"] + areas["taps"] + areas["macros"]
    return {
        "core": core,
        "core_area": core_area,
        "areas": areas,
        "utilization": 100.0 * used / core_area,
        "outside": outside,
        "unplaced": unplaced,
    }


def row_height(site, masters):
    entry = masters.get("SITE " + site)
    if entry is None or entry["size"] is None:
        raise Unreadable("no LEF size for site %s" % site)
    return entry["size"][1]


def kind_of(name, lef_class):
    if lef_class.startswith("BLOCK"):
        return "macros"
    if "WELLTAP" in lef_class:
        return "taps"
    if "SPACER" in lef_class or re.search(r"__(fill|decap|fakediode)_", name):
        return "fill"
    return "cells"


# TABLE

def main():
    parser = argparse.ArgumentParser(description="Utilization of each layout against the floorplan and its outline.")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="defs", action="append", default=[], help="STAGE=DEF, placed or routed")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", action="append", default=[], help="flow settings, then the frozen outline")
    parser.add_argument("--growth-max", type=float, required=True, help="points of utilization over the floorplan")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        target = float(settings["FLOORPLAN_UTILIZATION"])
        aspect = float(settings["DIE_ASPECT_RATIO"])
        masters = read_lef(arguments.lef)
        stages = [("floorplan", arguments.floorplan_def)]
        for item in arguments.defs:
            stage, _, path = item.partition("=")
            if not path:
                raise Unreadable("--def wants STAGE=PATH, not %r" % item)
            stages.append((stage, path))
        if len(stages) < 2:
            raise Unreadable("no placed or routed layout given")
        results = []
        for stage, path in stages:
            design = read_def(path)
            results.append((stage, path, design, measure(design, masters)))
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print("UTILIZATION ERROR %s" % error)
        return 2

    floorplan_design = results[0][2]
    frozen_die = None
    if "DIE_AREA" in settings:
        frozen_die = tuple(float(value) for value in settings["DIE_AREA"].split())

    header = ["stage", "die (um)", "core (mm2)", "macros (mm2)", "cells (mm2)", "taps (mm2)", "utilization",
              "over target", "result"]
    body = []
    failed = []
    for stage, path, design, figures in results:
        x0, y0, x1, y1 = design["die"]
        width, height = x1 - x0, y1 - y0
        growth = figures["utilization"] - target
        misses = []
        if abs(width / height - aspect) > aspect * ASPECT_TOLERANCE:
            misses.append("aspect %.3f:1" % (width / height))
        if design["die"] != floorplan_design["die"]:
            misses.append("die differs from the floorplan")
        if frozen_die and any(abs(a - b) > 1e-3 for a, b in zip(design["die"], frozen_die)):
            misses.append("die differs from the frozen outline")
        if stage != "floorplan":
            if figures["outside"]:
                misses.append("%d instances outside the core" % len(figures["outside"]))
            if figures["unplaced"]:
                misses.append("%d unplaced" % len(figures["unplaced"]))
            if growth > arguments.growth_max:
                misses.append("%.1f points over the target" % growth)
        if misses:
            failed.append(stage)
        areas = figures["areas"]
        body.append([stage, "%.1f x %.1f" % (width, height), "%.3f" % (figures["core_area"] / 1e6),
                     "%.3f" % (areas["macros"] / 1e6), "%.3f" % (areas["cells"] / 1e6), "%.3f" % (areas["taps"] / 1e6),
                     "%.1f%%" % figures["utilization"], "%+.1f" % growth,
                     "miss: " + ", ".join(misses) if misses else "met"])

    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in body:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print("Utilization counts cells, taps and macros over the core. The outline was sized for %.0f%% at the "
          "floorplan, and a placed or routed layout may exceed that by %.0f points." % (target, arguments.growth_max))
    if frozen_die:
        print("The die is held to the frozen outline, %s um." % settings["DIE_AREA"])
    else:
        print("The outline is not frozen yet, so the die is held to the floorplan's.")
    for stage, path, _, _ in results:
        print("%s: %s" % (stage, path))
    print("UTILIZATION %s" % ("FAIL (%s)" % ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
