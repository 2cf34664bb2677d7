#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LINE_STORE = "sky130_sram_2kbyte_1rw1r_32x512_8"
RAY_TABLE = "sky130_sram_1kbyte_1rw1r_32x256_8"
CHAINS = 8
CAMERA_CHAIN = 7
CENTRE_CHAINS = (4, 5, 6)
SYNC_FIRST_STAGE = re.compile(r"[./]stage1_q(\\?\[\d+\\?\])?(\$|$)")
WEST_PINS = {"clk_core", "rst_core_n", "scan_clk", "test_mode", "scan_en"}
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"
SITE_WIDTH = 460
MANUFACTURING_GRID = 5
UTILIZATION_TOLERANCE = 0.5  # percentage points
MACRO_GAP = 60.0
PIN_CHANNEL = 30.0
SCAN_ENABLE_FANOUT = 64


# SETTINGS

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in settings:
                continue
            settings[name] = value
    return settings


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF

def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))

    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        net = re.search(r"\+\s+NET\s+(\S+)", statement).group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        rect = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][words[1]] = {
            "net": net,
            "rect": tuple(int(value) for value in rect.groups()) if rect else (0, 0, 0, 0),
            "direction": direction.group(1) if direction else "",
            "special": "+ SPECIAL" in statement,
            "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", statement)),
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
        }

    design["nets"] = {}
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][words[1]] = {
            "connections": [(inst, pin) for inst, pin in connections if not re.match(r"-?\d+$", inst)],
            "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement)),
        }

    design["special_layers"] = collections.defaultdict(set)
    for statement in def_statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        design["special_layers"][name] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))

    design["regions"] = {}
    for statement in def_statements(text, "REGIONS"):
        name = statement.split()[1]
        points = [int(value) for value in re.findall(r"-?\d+", statement.split("+")[0].split(None, 2)[2])]
        design["regions"][name] = [tuple(points[i:i + 4]) for i in range(0, len(points) - 3, 4)]

    design["groups"] = {}
    for statement in def_statements(text, "GROUPS"):
        words = statement.split("+")[0].split()
        for member in words[2:]:
            design["groups"][member] = words[1]

    design["soft_blockages"] = []
    for statement in def_statements(text, "BLOCKAGES"):
        if "PLACEMENT" in statement and "SOFT" in statement:
            design["soft_blockages"].append(tuple(int(value) for value in re.findall(r"-?\d+", statement)[:4]))
    return design


# CHECKS

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems, note=""):
        if problems:
            self.failed += 1
            print("FAIL %s" % name)
            for problem in problems[:12]:
                print("     %s" % problem)
            if len(problems) > 12:
                print("     and %d more" % (len(problems) - 12))
        else:
            self.passed += 1
            print("PASS %s%s" % (name, " (%s)" % note if note else ""))


def macro_box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    units = design["units"]
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def find_macros(design):
    line_stores, ray_tables, tracker = {}, {}, None
    for name, component in design["components"].items():
        channel = re.match(r"u_chan([0-3])[./]", name)
        if component["master"] == LINE_STORE and channel:
            line_stores[int(channel.group(1))] = name
        elif component["master"] == RAY_TABLE and channel:
            ray_tables[int(channel.group(1))] = name
        elif component["master"] == LINE_STORE and re.match(r"u_tracker[./]", name):
            tracker = name
    return line_stores, ray_tables, tracker


def check_outline(report, design, settings, core):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    aspect = float(settings["DIE_ASPECT_RATIO"])
    margin = float(settings["DIE_MARGIN_MIN"])
    problems = []
    if abs(width / height - aspect) > 0.01:
        problems.append("die %.3f x %.3f um is %.3f:1, not %.0f:1" % (width, height, width / height, aspect))
    margins = ((core[0] - x0) / units, (core[1] - y0) / units, (x1 - core[2]) / units, (y1 - core[3]) / units)
    if min(margins) < margin:
        problems.append("core margins %s um, least allowed %.1f" % (", ".join("%.2f" % m for m in margins), margin))
    report.check("outline", problems, "die %.1f x %.1f um, margins %s um"
                 % (width, height, " ".join("%.1f" % m for m in margins)))


def check_utilization(report, design, masters, core, settings):
    units = design["units"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or "WELLTAP" in master["class"] or "SPACER" in master["class"]:
            continue
        width, height = master["size"]
        plain = re.sub(r"^sky130_fd_sc_hd__s(e?df)", r"sky130_fd_sc_hd__\1", component["master"])
        if plain != component["master"] and plain in masters:
            width, height = masters[plain]["size"]
        area += width * height
    utilization = 100.0 * area / core_area
    target = float(settings["FLOORPLAN_UTILIZATION"])
    problems = []
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        problems.append("utilization %.2f%%, target %.1f%% within %.1f points"
                        % (utilization, target, UTILIZATION_TOLERANCE))
    report.check("utilization at the floorplan", problems,
                 "%.2f%% of %.3f mm2, cells before scan and macros" % (utilization, core_area / 1e6))


def check_macros(report, design, masters, core, settings):
    units = design["units"]
    line_stores, ray_tables, tracker = find_macros(design)
    problems = []
    if len(line_stores) != 4 or len(ray_tables) != 4 or tracker is None:
        report.check("macro rows", ["found %d line stores, %d ray tables, tracker %s"
                                    % (len(line_stores), len(ray_tables), tracker)])
        return None
    south = [line_stores[k] for k in range(4)]
    north = [ray_tables[0], ray_tables[1], tracker, ray_tables[2], ray_tables[3]]
    boxes = {name: macro_box(design, masters, name) for name in south + north}

    for name in south:
        component = design["components"][name]
        if component["orient"] != "FS":
            problems.append("%s is %s, the south row must be MX (FS)" % (name, component["orient"]))
        if boxes[name][1] != core[1]:
            problems.append("%s bottom %.3f is not on the core's bottom edge %.3f"
                            % (name, boxes[name][1] / units, core[1] / units))
    for name in north:
        component = design["components"][name]
        if component["orient"] != "N":
            problems.append("%s is %s, the north row must be R0 (N)" % (name, component["orient"]))
        if boxes[name][3] != core[3]:
            problems.append("%s top %.3f is not on the core's top edge %.3f"
                            % (name, boxes[name][3] / units, core[3] / units))

    for row in (south, north):
        for west, east in zip(row, row[1:]):
            if boxes[west][0] >= boxes[east][0]:
                problems.append("%s is not west of %s" % (west, east))
            elif (boxes[east][0] - boxes[west][2]) / units < MACRO_GAP:
                problems.append("%s and %s are %.2f um apart, less than %.0f"
                                % (west, east, (boxes[east][0] - boxes[west][2]) / units, MACRO_GAP))
        for index, name in enumerate(row):
            neighbour = core[0] if index == 0 else boxes[row[index - 1]][2]
            if (boxes[name][0] - neighbour) / units < PIN_CHANNEL:
                problems.append("%s has %.2f um on its control-pin side, less than %.0f"
                                % (name, (boxes[name][0] - neighbour) / units, PIN_CHANNEL))
    for channel in range(4):
        line, table = boxes[line_stores[channel]], boxes[ray_tables[channel]]
        if table[2] <= line[0] or table[0] >= line[2]:
            problems.append("ray table %d is not above line store %d" % (channel, channel))
    if not (boxes[south[1]][2] <= boxes[tracker][0] and boxes[tracker][2] <= boxes[south[2]][0]):
        problems.append("the tracker's store is not above the centre")

    pitch = float(settings["MACRO_TOP_PITCH"])
    low, high = float(settings["MACRO_TOP_OFFSET_MIN"]), float(settings["MACRO_TOP_OFFSET_MAX"])
    for name, box in boxes.items():
        component = design["components"][name]
        offset = (box[3] / units) % pitch
        if not low - 1e-6 <= offset <= high + 1e-6:
            problems.append("%s top edge %.3f is %.3f above the %.1f um grid, allowed %.1f to %.1f"
                            % (name, box[3] / units, offset, pitch, low, high))
        if (component["location"][0] - core[0]) % SITE_WIDTH or component["location"][1] % MANUFACTURING_GRID:
            problems.append("%s at %s is off the placement grid" % (name, component["location"]))
        if component["status"] != "FIXED":
            problems.append("%s is %s, not FIXED" % (name, component["status"]))
    report.check("macro rows, orientation and spacing", problems, "%d macros" % len(boxes))
    return {"south": south, "north": north, "boxes": boxes, "line_stores": line_stores,
            "ray_tables": ray_tables, "tracker": tracker}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepouts(report, design, masters, macros, settings):
    units = design["units"]
    keepout = round(float(settings["MACRO_KEEPOUT"]) * units)
    problems = []
    halos = {name: (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout)
             for name, box in macros["boxes"].items()}
    site_height = 2720
    for x0, y, x1 in design["rows"]:
        for name, halo in halos.items():
            if overlaps((x0, y, x1, y + site_height), halo):
                problems.append("a row at y %.3f reaches into the keep-out of %s" % (y / units, name))
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if name in halos or master is None or component["location"] is None or master["class"] == "BLOCK":
            continue
        width, height = master["size"]
        x, y = component["location"]
        box = (x, y, x + round(width * units), y + round(height * units))
        for macro, halo in halos.items():
            if overlaps(box, halo):
                problems.append("%s stands in the keep-out of %s" % (name, macro))
    for name, box in macros["boxes"].items():
        channel = [blockage for blockage in design["soft_blockages"]
                   if blockage[2] == box[0] and blockage[1] <= box[1] and blockage[3] >= box[3]]
        if not channel:
            problems.append("%s has no soft blockage over its control-pin channel" % name)
    report.check("keep-outs and pin channels", problems, "%.1f um around each macro" % (keepout / units))


def check_pins(report, design, macros):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    boxes = macros["boxes"]
    south_macros = [boxes[name] for name in macros["south"]]
    north_macros = [boxes[name] for name in macros["north"]]
    line = [boxes[macros["line_stores"][k]] for k in range(4)]
    tracker = boxes[macros["tracker"]]
    camera_gaps = {0: (x0, line[0][0]), 1: (line[0][2], line[1][0]), 2: (line[2][2], line[3][0]),
                   3: (line[3][2], x1)}
    record_gaps = ((boxes[macros["north"][1]][2], tracker[0]), (tracker[2], boxes[macros["north"][3]][0]))
    regions = {name: (min(b[0] for b in boxes_), max(b[2] for b in boxes_))
               for name, boxes_ in design["regions"].items()}
    problems = []

    def side(pin):
        x, y = pin["location"]
        left, bottom, right, top = pin["rect"]
        if x + left <= x0:
            return "west"
        if x + right >= x1:
            return "east"
        if y + bottom <= y0:
            return "south"
        if y + top >= y1:
            return "north"
        return "inside"

    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        if pin["location"] is None:
            problems.append("%s is not placed" % name)
            continue
        where = side(pin)
        x = pin["location"][0]
        if name in WEST_PINS:
            expected = "west"
        elif base.startswith("cam") or name in ("clk_cam", "rst_cam_n"):
            expected = "south"
        else:
            expected = "north"
        if where != expected:
            problems.append("%s is on the %s edge, expected %s" % (name, where, expected))
            continue
        if expected == "south" and any(box[0] <= x <= box[2] for box in south_macros):
            problems.append("%s at x %.3f lies under a line store" % (name, x / units))
        if expected == "north" and any(box[0] <= x <= box[2] for box in north_macros):
            problems.append("%s at x %.3f lies over a north-row macro" % (name, x / units))
        camera = re.match(r"cam([0-3])_", name)
        if camera:
            low, high = camera_gaps[int(camera.group(1))]
            if not low <= x <= high:
                problems.append("%s at x %.3f is not in the gap beside line store %s"
                                % (name, x / units, camera.group(1)))
        if name in ("clk_cam", "rst_cam_n") and not line[1][2] <= x <= line[2][0]:
            problems.append("%s at x %.3f is not at the south centre" % (name, x / units))
        if base.startswith(("rec_", "reg_")) and not any(low <= x <= high for low, high in record_gaps):
            problems.append("%s at x %.3f is not beside the tracker's store" % (name, x / units))
        scan = re.match(r"scan_(in|out)\[(\d+)\]", name)
        if scan:
            chain = int(scan.group(2))
            if chain < 4:
                served = [regions.get("channel%d" % chain), regions.get("input%d" % chain)]
            elif chain in CENTRE_CHAINS:
                served = [regions.get("centre")]
            else:
                served = [regions.get("input%d" % k) for k in range(4)]
            served = [span for span in served if span]
            if not served or not min(s[0] for s in served) <= x <= max(s[1] for s in served):
                problems.append("%s at x %.3f is not above the region of chain %d" % (name, x / units, chain))
    places = collections.Counter(pin["location"] for pin in design["pins"].values()
                                 if not pin["special"] and pin["location"])
    problems += ["%d pins share the place %s" % (count, place) for place, count in places.items() if count > 1]
    report.check("pin sides", problems, "%d signal pins" % sum(1 for p in design["pins"].values()
                                                                 if not p["special"]))


def check_layers(report, design, settings):
    problems = []
    if settings.get("MIN_ROUTING_LAYER") != SIGNAL_LAYERS[0] or settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        problems.append("flow routes signals on %s to %s, expected %s to %s"
                        % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"),
                           SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
    if settings.get("MIN_CLK_ROUTING_LAYER") not in SIGNAL_LAYERS:
        problems.append("clock routing starts on %s" % settings.get("MIN_CLK_ROUTING_LAYER"))
    for name, pin in design["pins"].items():
        if pin["special"]:
            if pin["layers"] != {SUPPLY_LAYER}:
                problems.append("supply pin %s on %s" % (name, ", ".join(sorted(pin["layers"]))))
        elif not pin["layers"] <= set(SIGNAL_LAYERS):
            problems.append("signal pin %s on %s" % (name, ", ".join(sorted(pin["layers"]))))
    for name, net in design["nets"].items():
        if net["layers"] - set(SIGNAL_LAYERS) - {"li1", "mcon", "via", "via2", "via3"}:
            problems.append("signal net %s routed on %s" % (name, ", ".join(sorted(net["layers"]))))
    for name, used in design["special_layers"].items():
        if SUPPLY_LAYER in used and name not in ("VDD", "VSS"):
            problems.append("special net %s uses %s" % (name, SUPPLY_LAYER))
    if not all(SUPPLY_LAYER in design["special_layers"].get(net, ()) for net in ("VDD", "VSS")):
        problems.append("VDD and VSS have no %s straps" % SUPPLY_LAYER)
    report.check("routing layers", problems, "signals %s to %s, %s supply only"
                 % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1], SUPPLY_LAYER))


# SCAN

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pins_of = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, data in design["nets"].items():
            for inst, pin in data["connections"]:
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pins_of[inst][pin] = net
                master = design["components"].get(inst, {}).get("master")
                direction = masters.get(master, {}).get("pins", {}).get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def is_buffer(self, inst):
        return re.search(r"__(clk)?(buf|inv|dlygate)", self.master(inst)) is not None

    def trace_back(self, net, limit=64):
        """Follows a net back through buffers, inverters, clock gates and the root selects."""
        for _ in range(limit):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            inst = driver[0]
            master = self.master(inst)
            if self.is_buffer(inst):
                net = self.pins_of[inst].get("A")
            elif "dlclkp" in master:
                net = self.pins_of[inst].get("CLK")
            elif "__nand2" in master:
                net = self.pins_of[inst].get("A")
            else:
                return driver
            if net is None:
                return None
        return None

    def clock_root(self, inst):
        net = self.pins_of[inst].get("CLK") or self.pins_of[inst].get("CLK_N")
        root = self.trace_back(net) if net else None
        return root[1] if root and root[0] == "PIN" else None

    def scan_loads(self, net, seen=None):
        """SCD pins and scan_out ports reached from a net through buffers."""
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == "SCD":
                found.append((inst, pin))
            elif self.is_buffer(inst) and pin == "A":
                output = self.pins_of[inst].get("X") or self.pins_of[inst].get("Y")
                if output:
                    found.extend(self.scan_loads(output))
        return found


def check_scan(report, design, masters):
    netlist = Netlist(design, masters)
    scan_flops = {name for name, component in design["components"].items()
                  if re.match(r"sky130_fd_sc_hd__s(e)?df", component["master"])}
    plain_flops = [name for name, component in design["components"].items()
                   if re.match(r"sky130_fd_sc_hd__(e)?df", component["master"])]
    problems = ["%s is not a scan flop" % name for name in plain_flops]
    chains = {}
    for chain in range(CHAINS):
        port = "scan_in[%d]" % chain
        if port not in design["pins"]:
            problems.append("no port %s" % port)
            continue
        order = []
        loads = netlist.scan_loads(design["pins"][port]["net"])
        while True:
            flops = [load for load in loads if load[0] != "PIN"]
            ports = [load[1] for load in loads if load[0] == "PIN"]
            if "scan_out[%d]" % chain in ports and not flops:
                break
            if len(flops) != 1:
                problems.append("chain %d branches or breaks after %d flops (%d scan loads)"
                                % (chain, len(order), len(flops)))
                break
            inst = flops[0][0]
            if inst in order:
                problems.append("chain %d loops at %s" % (chain, inst))
                break
            order.append(inst)
            output = netlist.pins_of[inst].get("Q") or netlist.pins_of[inst].get("Q_N")
            loads = netlist.scan_loads(output) if output else []
        chains[chain] = order

    on_chains = collections.Counter(inst for order in chains.values() for inst in order)
    problems += ["%s is on %d chains" % (inst, count) for inst, count in on_chains.items() if count > 1]
    missing = scan_flops - set(on_chains)
    if missing:
        problems.append("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    groups = design["groups"]
    for chain, order in chains.items():
        if not order:
            continue
        roots = collections.Counter(netlist.clock_root(inst) for inst in order)
        expected_root = "clk_cam" if chain == CAMERA_CHAIN else "clk_core"
        if set(roots) != {expected_root}:
            problems.append("chain %d has clock roots %s, expected %s" % (chain, dict(roots), expected_root))
        members = collections.Counter(groups.get(inst, "") for inst in order)
        if chain < 4:
            allowed = {"channel%d" % chain, "input%d" % chain}
        elif chain in CENTRE_CHAINS:
            allowed = {"centre", ""}
        else:
            allowed = {"input%d" % k for k in range(4)} | {""}
        if not set(members) <= allowed:
            problems.append("chain %d crosses regions %s" % (chain, dict(members)))
        last = order[-1]
        data = netlist.pins_of[last].get("D")
        source = netlist.trace_back(data) if data else None
        source_root = None
        if source and source[0] != "PIN" and re.match(r"sky130_fd_sc_hd__s?e?df", netlist.master(source[0])):
            source_root = netlist.clock_root(source[0])
        if SYNC_FIRST_STAGE.search(last) or (source_root and source_root != netlist.clock_root(last)):
            problems.append("chain %d ends on a synchronizer's first stage, %s" % (chain, last))

    direct = 0
    for inst in scan_flops:
        net = netlist.pins_of[inst].get("SCE")
        if net is None:
            problems.append("%s has no scan enable" % inst)
            continue
        driver = netlist.driver.get(net)
        root = netlist.trace_back(net)
        if root != ("PIN", "scan_en"):
            problems.append("scan enable of %s comes from %s, not scan_en" % (inst, root))
        elif driver and driver[0] == "PIN":
            direct += 1
        elif len(netlist.loads[net]) > SCAN_ENABLE_FANOUT:
            problems.append("scan enable net %s drives %d pins" % (net, len(netlist.loads[net])))
    if direct:
        problems.append("%d scan enables hang on the port without a buffer tree" % direct)
    lengths = " ".join(str(len(chains.get(chain, []))) for chain in range(CHAINS))
    report.check("scan chains", problems, "%d flops, lengths %s" % (len(scan_flops), lengths))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--floorplan-def", help="floorplan, for the utilization the outline was sized to")
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    args = parser.parse_args()

    settings = read_settings(args.config)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 2720)

    report = Report()
    check_outline(report, design, settings, core)
    if args.floorplan_def:
        floorplan = read_def(args.floorplan_def)
        check_utilization(report, floorplan, masters, core, settings)
    macros = check_macros(report, design, masters, core, settings)
    if macros:
        check_keepouts(report, design, masters, macros, settings)
        check_pins(report, design, macros)
    check_layers(report, design, settings)
    check_scan(report, design, masters)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
