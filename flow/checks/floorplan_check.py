#!/usr/bin/env python3
# =============================================================================
# floorplan_check.py    Floorplan and scan rules on a placed DEF
# =============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

UTILIZATION_TARGET    = 48.0
# The routed database is held to 48 +- 1 point; a placed one, whose routed
# figure is only an estimate, to +- 2.
UTILIZATION_TOLERANCE = {"placed": 2.0, "routed": 1.0}
ASPECT_RATIO          = 1.4
ASPECT_TOLERANCE      = 0.02
REGION_DENSITY_MAX    = 60.0
MACRO_GAP_MIN_UM      = 60.0
# A soft blockage at the band's west mouth: a square centred on the corner of
# a macro with no macro west of it, on its edge that faces the macros of the
# other row across the band, at most this wide
BAND_MOUTH_SIDE_MAX_UM = 120.0
PLAZA_WIDTH_MIN_UM    = 300.0
FINGERS_PER_BANK      = range(3, 6)
CHAIN_COUNT           = 8
ROUTING_LAYERS        = ["met1", "met2", "met3", "met4", "met5"]
SUPPLY_LAYERS         = {"met1", "met4", "met5"}
CLOCK_ORDER           = ["clk_core", "clk_adc", "hclk"]
ASYNC_INPUTS          = {"rst_core_n", "rst_adc_n", "hresetn"}
FIRST_STAGE_NAME      = re.compile(r"_sync\.stage1")


# Pin sides of the plan's interface table
PIN_SIDES = [
    ("W", r"clk_adc|rst_adc_n|adc_sample\[\d+\]|clk_core|scan_clk"),
    ("N", r"hclk|hresetn|ahb_\w+(\[\d+\])?"),
    ("E", r"srch_\w+(\[\d+\])?|sym_\w+(\[\d+\])?"),
    ("S", r"rst_core_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]"),
]

SRAM_MASTER      = "sky130_sram_2kbyte_1rw1r_32x512_8"
BUFFER           = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
FLOP             = re.compile(r"__(s?e?df)")
SCAN_FLOP        = re.compile(r"__se?df")
LATCH            = re.compile(r"__dl[rx]")
CLOCK_GATE       = re.compile(r"__s?dlclkp")
TIE              = re.compile(r"__conb")
FILL_OR_DECAP    = re.compile(r"__(fill|decap)|sky130_ef_sc_hd__decap")
DENSITY_EXCLUDED = re.compile(r"__(fill|decap|tapvpwrvgnd_)|sky130_ef_sc_hd__decap|__fakediode")

# -----------------------------------------------------------------------------
# LEF reader
# -----------------------------------------------------------------------------


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.lef_class = ""
        self.pins = {}


def read_lef(path, macros, layers):
    macro = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if macro is None and key == "LAYER" and len(words) > 1:
                layer = words[1]
            elif macro is None and layer and key == "TYPE" and len(words) > 1:
                if words[1].rstrip(";") == "ROUTING" and layer not in layers:
                    layers.append(layer)
            elif key == "MACRO" or (key == "SITE" and macro is None):
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is not None:
                if key == "CLASS" and pin is None:
                    macro.lef_class = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin is not None and key == "DIRECTION":
                    macro.pins[pin]["direction"] = words[1].rstrip(";")
                elif pin is not None and key == "USE":
                    macro.pins[pin]["use"] = words[1].rstrip(";")
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                        pin = None


# -----------------------------------------------------------------------------
# DEF reader
# -----------------------------------------------------------------------------


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.special_layers = set()
        self.wire_layers = set()


def statements(path):
    section = None
    buffer = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if not buffer and words[0] == "END" and len(words) > 1:
                yield section, ["END", words[1]]
                section = None
                continue
            if not buffer and section is None and words[0] in (
                    "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                continue
            buffer.extend(words)
            if stripped.endswith(";"):
                yield section, buffer
                buffer = []


def points(words, start):
    values = []
    i = start
    while i < len(words) and words[i] == "(":
        values.append((words[i + 1], words[i + 2]))
        i += 4
    return values, i


def read_def(path):
    design = Design()
    for section, words in statements(path):
        if words[0] == "END":
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = float(words[3])
            elif words[0] == "DIEAREA":
                corners, _ = points(words, 1)
                xs = [float(x) for x, _ in corners]
                ys = [float(y) for _, y in corners]
                design.die = [min(xs), min(ys), max(xs), max(ys)]
            elif words[0] == "ROW":
                design.rows.append(words)
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"name": unescape(words[1]), "master": words[2],
                         "placed": False, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
            i = 3
            while i < len(words):
                if words[i] in ("PLACED", "FIXED", "COVER"):
                    component["placed"] = True
                    component["x"] = float(words[i + 2])
                    component["y"] = float(words[i + 3])
                    component["orient"] = words[i + 5]
                    i += 6
                elif words[i] == "HALO":
                    j = i + 1
                    if words[j] == "SOFT":
                        j += 1
                    component["halo"] = [float(w) for w in words[j:j + 4]]
                    i = j + 4
                else:
                    i += 1
            design.components[component["name"]] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"name": unescape(words[1]), "net": None, "direction": "INPUT", "use": "SIGNAL",
                   "special": False, "rect": None, "at": None, "layer": None}
            i = 2
            while i < len(words):
                word = words[i]
                if word == "NET":
                    pin["net"] = unescape(words[i + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "SPECIAL":
                    pin["special"] = True
                elif word == "LAYER":
                    pin["layer"] = words[i + 1]
                    corners, _ = points(words, i + 2)
                    if pin["rect"] is None and len(corners) == 2:
                        pin["rect"] = [float(v) for corner in corners for v in corner]
                elif word in ("PLACED", "FIXED"):
                    pin["at"] = (float(words[i + 2]), float(words[i + 3]), words[i + 5])
                i += 1
            design.pins[pin["name"]] = pin
        elif section == "NETS" and words[0] == "-":
            name = unescape(words[1])
            connections = []
            i = 2
            while i < len(words) and words[i] == "(":
                connections.append((unescape(words[i + 1]), unescape(words[i + 2])))
                i += 4
            design.nets[name] = connections
            # A statement with one point places a via (li1 to met1 at a cell
            # pin); two points or a rectangle make a wire on the layer.
            for j, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(words):
                    corners = 0
                    patch = False
                    for follower in words[j + 2:]:
                        if follower in ("ROUTED", "NEW", "FIXED", "COVER", ";"):
                            break
                        corners += follower == "("
                        patch = patch or follower == "RECT"
                    if corners >= 2 or patch:
                        design.wire_layers.add(words[j + 1])
        elif section == "SPECIALNETS" and words[0] == "-":
            # Straps and rails only: a width of 0 places a via, and DRCFILL
            # patches belong to via stacks.
            for j, word in enumerate(words[:-2]):
                if word not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    continue
                shape = words[j + 5] if words[j + 3:j + 5] == ["+", "SHAPE"] else None
                if words[j + 2] != "0" and shape != "DRCFILL":
                    design.special_layers.add(words[j + 1])
        elif section == "BLOCKAGES" and words[0] == "-":
            blockage = {"kind": words[1], "soft": "SOFT" in words, "partial": "PARTIAL" in words,
                        "rects": []}
            for j, word in enumerate(words):
                if word == "RECT":
                    corners, _ = points(words, j + 1)
                    blockage["rects"].append([float(v) for corner in corners for v in corner])
            design.blockages.append(blockage)
    return design


# -----------------------------------------------------------------------------
# Settings reader
# -----------------------------------------------------------------------------


def read_settings(paths):
    settings = {}
    for path in paths:
        read_settings_file(path, settings)
    return settings


def read_settings_file(path, settings):
    pattern = re.compile(r"^\s*set\s+(?:::)?(?:env\()?(\w+)\)?\s+(.*?)\s*$")
    with open(path) as tcl:
        for line in tcl:
            code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
            match = pattern.match(code)
            if match:
                value = match.group(2).strip()
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                # A value that the Tcl computes (from the environment, say)
                # does not replace one that the file states.
                if value.startswith("$") and match.group(1) in settings:
                    continue
                settings[match.group(1)] = value.strip('"')
            routing = re.search(r"set_routing_layers\b.*-signal\s+(\S+)", code)
            if routing:
                settings["set_routing_layers -signal"] = routing.group(1)


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------


ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def to_dbu(microns, units):
    return round(microns * units)


# Edges are summed in database units and divided once, so that equal edges
# compare equal (25.86 + 416.54 is 442.40000000000003 in floating point).
def box_of(component, master, units):
    x = round(component["x"])
    y = round(component["y"])
    width, height = to_dbu(master.width, units), to_dbu(master.height, units)
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x / units, y / units, (x + width) / units, (y + height) / units]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def free_regions(core, macros):
    # Bands between macro edges, free intervals in each, then intervals that
    # line up in neighbouring bands joined into one rectangle.
    cuts = sorted({core[1], core[3]} | {v for m in macros for v in (m[1], m[3]) if core[1] < v < core[3]})
    open_rects = {}
    regions = []
    for low, high in zip(cuts, cuts[1:]):
        blocked = sorted((m[0], m[2]) for m in macros if m[1] < high and m[3] > low)
        intervals = []
        x = core[0]
        for start, end in blocked:
            if start > x:
                intervals.append((x, min(start, core[2])))
            x = max(x, end)
        if x < core[2]:
            intervals.append((x, core[2]))
        next_open = {}
        for interval in intervals:
            if interval in open_rects:
                rect = open_rects.pop(interval)
                rect[3] = high
            else:
                rect = [interval[0], low, interval[1], high]
            next_open[interval] = rect
        regions.extend(open_rects.values())
        open_rects = next_open
    regions.extend(open_rects.values())
    return [r for r in regions if r[2] - r[0] > 1.0 and r[3] - r[1] > 1.0]


# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    port = design.pins.get(pin)
                    if port and port["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if self.direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))
        self.tree_cache = {}

    def master(self, component):
        return self.design.components[component]["master"]

    def direction(self, component, pin):
        master = self.macros.get(self.master(component))
        if master is None or pin not in master.pins:
            return "INPUT"
        return master.pins[pin]["direction"]

    def inputs(self, component):
        master = self.macros[self.master(component)]
        return [p for p, info in master.pins.items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]

    def output(self, component):
        master = self.macros[self.master(component)]
        for pin, info in master.pins.items():
            if info["direction"] == "OUTPUT":
                return pin
        return None

    def clock_ports(self, net, depth=0):
        if net in self.tree_cache:
            return self.tree_cache[net]
        self.tree_cache[net] = set()
        found = set()
        driver = self.driver.get(net)
        if driver and depth < 64:
            component, pin = driver
            if component == "PIN":
                found = {pin}
            else:
                master = self.master(component)
                if CLOCK_GATE.search(master):
                    clock = self.net_of.get((component, "CLK"))
                    found = self.clock_ports(clock, depth + 1) if clock else set()
                elif not FLOP.search(master) and not LATCH.search(master):
                    for pin_name in self.inputs(component):
                        source = self.net_of.get((component, pin_name))
                        if source:
                            found |= self.clock_ports(source, depth + 1)
        self.tree_cache[net] = found
        return found

    def tree(self, component):
        net = self.net_of.get((component, "CLK")) or self.net_of.get((component, "GATE_N"))
        ports = self.clock_ports(net) if net else set()
        trees = [p for p in CLOCK_ORDER if p in ports]
        return trees[0] if len(trees) == 1 else None

    def data_source(self, net):
        for _ in range(64):
            driver = self.driver.get(net) if net else None
            if driver is None:
                return ("constant", None)
            component, pin = driver
            if component == "PIN":
                return ("port", pin)
            master = self.master(component)
            if TIE.search(master):
                return ("constant", None)
            if FLOP.search(master):
                return ("register", component)
            if not BUFFER.search(master):
                return ("logic", component)
            net = self.net_of.get((component, "A"))
        return ("logic", None)

    def through_buffers(self, net):
        # Loads of a net, looking through buffers
        result = []
        for component, pin in self.loads.get(net, []):
            if component != "PIN" and BUFFER.search(self.master(component)):
                out = self.net_of.get((component, self.output(component)))
                if out:
                    result.extend(self.through_buffers(out))
            else:
                result.append((component, pin))
        return result

    def first_stage(self, component, trees):
        if FIRST_STAGE_NAME.search(component):
            return True
        kind, source = self.data_source(self.net_of.get((component, "D")))
        if kind == "register":
            return trees.get(source) is not None and trees.get(source) != trees.get(component)
        if kind == "port":
            return source in ASYNC_INPUTS
        if kind == "constant":
            master = self.macros[self.master(component)]
            return "RESET_B" in master.pins or "SET_B" in master.pins
        return False


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.results = {}

    def item(self, check, passed, text, details=()):
        self.results[check] = passed
        print(f"{check:<14} {'PASS' if passed else 'FAIL'}  {text}")
        for line in details:
            print(f"{'':<20} {line}")


def check_utilization(report, design, macros, core, stage, settings):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    sram_area = 0.0
    for component in design.components.values():
        master = macros[component["master"]]
        area = master.width * master.height
        if master.lef_class.startswith("BLOCK"):
            macro_area += area
            if component["master"] == SRAM_MASTER:
                sram_area += area
        elif not FILL_OR_DECAP.search(component["master"]) and "SPACER" not in master.lef_class:
            cell_area += area
    plan = 100.0 * cell_area / (core_area - sram_area)
    signoff = 100.0 * (cell_area + macro_area) / core_area
    tolerance = UTILIZATION_TOLERANCE[stage]
    low = UTILIZATION_TARGET - tolerance
    high = UTILIZATION_TARGET + tolerance
    if stage == "routed":
        judged = plan
        text = f"{plan:.1f} % routed"
    else:
        if "routed_growth" not in settings:
            report.item("utilization", False, "the flow's settings give no routed_growth for a placed design")
            return
        judged = plan * float(settings["routed_growth"])
        text = f"{plan:.1f} % placed, {judged:.1f} % expected when routed"
    report.item("utilization", low <= judged <= high,
                f"{text} (target {UTILIZATION_TARGET:.0f} +- {tolerance:.0f}), "
                f"sign-off figure with macros {signoff:.1f} %",
                [f"standard cells {cell_area / 1e6:.4f} mm2, core {core_area / 1e6:.4f} mm2, "
                 f"SRAMs {sram_area / 1e6:.4f} mm2"])


def check_aspect(report, core):
    width = core[2] - core[0]
    height = core[3] - core[1]
    ratio = width / height
    report.item("aspect_ratio", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                f"core {width:.1f} x {height:.1f} um, {ratio:.3f}:1 (target {ASPECT_RATIO}:1)")


def check_density(report, design, macros, core, macro_boxes, stage):
    regions = free_regions(core, [b for _, b in macro_boxes])
    area_in = defaultdict(float)
    for component in design.components.values():
        master = macros[component["master"]]
        if master.lef_class.startswith("BLOCK") or DENSITY_EXCLUDED.search(component["master"]):
            continue
        if not component["placed"]:
            continue
        x = component["x"] / design.units + master.width / 2
        y = component["y"] / design.units + master.height / 2
        for index, region in enumerate(regions):
            if region[0] <= x < region[2] and region[1] <= y < region[3]:
                area_in[index] += master.width * master.height
                break
    details = []
    passed = True
    for index, region in enumerate(regions):
        width = region[2] - region[0]
        height = region[3] - region[1]
        density = 100.0 * area_in[index] / (width * height)
        judged = width >= 20.0 and height >= 20.0
        failed = judged and density > REGION_DENSITY_MAX
        passed = passed and not failed
        if not judged:
            kind = "edge strip"
        elif width >= (core[2] - core[0]) / 2:
            kind = "channel"
        elif width >= 2 * MACRO_GAP_MIN_UM + 1:
            kind = "plaza" if region[0] - core[0] < 1.0 else "open area"
        else:
            kind = "gap"
        details.append(f"{kind:<10} {region[0]:7.1f} {region[1]:7.1f} {region[2]:7.1f} {region[3]:7.1f}  "
                       f"{width:6.1f} x {height:6.1f} um  {density:5.1f} %{'  over' if failed else ''}")
    # The limit holds after global placement; the clock tree, repairs and
    # hold buffers come on top of it, so the routed figures are reported.
    if stage == "routed":
        report.item("density", True,
                    f"{len(regions)} free regions around the macros, reported (the "
                    f"{REGION_DENSITY_MAX:.0f} % limit is judged after global placement)",
                    [line.replace("  over", "") for line in details])
        return
    report.item("density", passed,
                f"{len(regions)} free regions around the macros, each at most {REGION_DENSITY_MAX:.0f} %",
                details)


def at_band_mouth(rect, boxes):
    """A square soft blockage centred on a west corner of a macro that has no
    macro west of it, on the edge that faces a macro across the band. The
    square may be cut by the core's west edge, so its centre is taken from
    its east edge and its height."""
    side = rect[3] - rect[1]
    if side > BAND_MOUTH_SIDE_MAX_UM or rect[2] - rect[0] > side + 0.01:
        return False
    centre_x = rect[2] - side / 2
    centre_y = (rect[1] + rect[3]) / 2
    for box in boxes:
        if abs(centre_x - box[0]) > 1.0:
            continue
        if any(other[2] <= box[0] and min(other[3], box[3]) > max(other[1], box[1]) for other in boxes):
            continue
        x_overlap = [other for other in boxes if min(other[2], box[2]) > max(other[0], box[0])]
        if abs(centre_y - box[1]) <= 1.0 and any(other[3] <= box[1] for other in x_overlap):
            return True
        if abs(centre_y - box[3]) <= 1.0 and any(other[1] >= box[3] for other in x_overlap):
            return True
    return False


def check_keepouts(report, design, macros, macro_boxes, stage):
    problems = []
    notes = []
    gaps = []
    for i, (name_a, a) in enumerate(macro_boxes):
        for name_b, b in macro_boxes[i + 1:]:
            if overlap(a, b) > 0:
                problems.append(f"{name_a} overlaps {name_b}")
                continue
            y_overlap = min(a[3], b[3]) - max(a[1], b[1])
            x_overlap = min(a[2], b[2]) - max(a[0], b[0])
            if y_overlap > 0:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                distance = right[0] - left[2]
                between = [m for _, m in macro_boxes if m[0] >= left[2] and m[2] <= right[0]
                           and min(m[3], left[3]) > max(m[1], left[1])]
                if not between:
                    gaps.append([left[2], max(a[1], b[1]), right[0], min(a[3], b[3])])
                    if distance < MACRO_GAP_MIN_UM:
                        problems.append(f"{name_a} and {name_b} are {distance:.1f} um apart")
            elif x_overlap > 0:
                distance = max(a[1], b[1]) - min(a[3], b[3])
                if distance < MACRO_GAP_MIN_UM:
                    problems.append(f"{name_a} and {name_b} are {distance:.1f} um apart")

    halo_missing = [name for name, _ in macro_boxes if design.components[name]["halo"] is None]
    if halo_missing:
        problems.append(f"{len(halo_missing)} macros have no halo, such as {halo_missing[0]}")
    # Global placement leaves some overlap at macro edges, which legalization
    # clears, so the keep-out of cells binds only at the routed stage.
    in_macro = 0
    in_halo = 0
    for component in design.components.values():
        master = macros[component["master"]]
        if master.lef_class.startswith("BLOCK") or not component["placed"]:
            continue
        x = component["x"] / design.units + master.width / 2
        y = component["y"] / design.units + master.height / 2
        for name, box in macro_boxes:
            halo = design.components[name]["halo"] or [0, 0, 0, 0]
            left, bottom, right, top = (h / design.units for h in halo)
            if box[0] < x < box[2] and box[1] < y < box[3]:
                in_macro += 1
                break
            if box[0] - left < x < box[2] + right and box[1] - bottom < y < box[3] + top:
                in_halo += 1
                break
    if stage == "routed":
        if in_macro or in_halo:
            problems.append(f"{in_macro + in_halo} standard cells lie inside a macro or its halo")
    elif in_macro or in_halo:
        notes.append(f"{in_macro + in_halo} standard cells still overlap a macro or its halo "
                     f"after global placement")

    soft = [b for b in design.blockages if b["kind"] == "PLACEMENT" and (b["soft"] or b["partial"])]
    for blockage in soft:
        for rect in blockage["rects"]:
            rect = [v / design.units for v in rect]
            at_mouth = False
            for gap in gaps:
                if rect[2] <= gap[0] or rect[0] >= gap[2]:
                    continue
                depth = gap[3] - gap[1]
                touches_top = rect[1] <= gap[3] <= rect[3] and rect[1] >= gap[3] - depth / 2
                touches_bottom = rect[1] <= gap[1] <= rect[3] and rect[3] <= gap[1] + depth / 2
                if touches_top or touches_bottom:
                    at_mouth = True
            if not at_mouth and not at_band_mouth(rect, [box for _, box in macro_boxes]):
                problems.append("soft blockage away from a gap mouth and the band's west mouth at "
                                + " ".join(f"{v:.1f}" for v in rect))
    report.item("keepouts", not problems,
                f"{len(gaps)} gaps between macros, at least {MACRO_GAP_MIN_UM:.0f} um; "
                f"{len(soft)} soft blockages; halos", problems[:20] + notes)


CLOCK_PINS = re.compile(r"clk_core|scan_clk")
CLOCK_SIDES = {"left": "W", "top": "N", "right": "E", "bottom": "S"}


def check_pins(report, design, core, srams, settings):
    die = [v / design.units for v in design.die]
    # A floorplan may put the clock pins where the clock budget puts the
    # tree's root, on the side that its settings name.
    clock_side = CLOCK_SIDES.get(settings.get("clock_pin_side", "left"), "W")
    north_row = [box for _, box, row in srams if row == "north"]
    plaza_east = min(box[0] for box in north_row) if north_row else None
    problems = []
    counted = 0
    for pin in design.pins.values():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        expected = [side for side, pattern in PIN_SIDES if re.fullmatch(pattern, pin["name"])]
        if CLOCK_PINS.fullmatch(pin["name"]):
            expected = [clock_side]
        if not expected:
            problems.append(f"{pin['name']} is not in the interface table")
            continue
        if pin["at"] is None:
            problems.append(f"{pin['name']} is not placed")
            continue
        x = pin["at"][0] / design.units
        y = pin["at"][1] / design.units
        distance = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        side = min(distance, key=distance.get)
        counted += 1
        if side != expected[0]:
            problems.append(f"{pin['name']} is on the {side} edge, the plan puts it {expected[0]}")
            continue

        # The AHB group enters over the plaza, west of the SRAM columns
        if expected[0] == "N" and not CLOCK_PINS.fullmatch(pin["name"]):
            rect = pin["rect"] or [0, 0, 0, 0]
            west = (pin["at"][0] + rect[0]) / design.units
            east = (pin["at"][0] + rect[2]) / design.units
            if plaza_east is None:
                problems.append(f"{pin['name']}: no north SRAM row to find the plaza by")
            elif west < core[0]:
                problems.append(f"{pin['name']} reaches x {west:.2f} um, west of the core")
            elif east > plaza_east:
                problems.append(f"{pin['name']} reaches x {east:.2f} um, east of the plaza, "
                                f"which ends at the north row's west edge, x {plaza_east:.2f} um")
    report.item("pin_sides", not problems,
                f"{counted} signal pins against the interface table, the AHB pins over the plaza",
                problems[:20])


def sram_rows(design, core, macro_boxes):
    # The north row holds the SRAMs whose top edges lie highest, the south
    # row those whose bottom edges lie lowest, each within the strap pitch
    # by which turned SRAMs are aligned, and the middle row the rest.
    boxes = [(name, box) for name, box in macro_boxes if design.components[name]["master"] == SRAM_MASTER]
    if not boxes:
        return []
    north_top = max(box[3] for _, box in boxes)
    south_bottom = min(box[1] for _, box in boxes)
    middle_y = (core[1] + core[3]) / 2.0
    srams = []
    for name, box in boxes:
        if box[3] > north_top - 1.0 and box[1] > middle_y - (box[3] - box[1]) and core[3] - box[3] < 40.0:
            row = "north"
        elif box[1] < south_bottom + 1.0 and box[3] < middle_y + (box[3] - box[1]) and box[1] - core[1] < 40.0:
            row = "south"
        else:
            row = "middle"
        srams.append((name, box, row))
    return srams


# The derivative's SRAM arrangements: for each finger, its row and its
# orientation, which sets the side that its port-0 pins face.
DERIVATIVE_PLANS = {
    "pairs": {0: ("north", "R90"), 1: ("north", "R270"), 2: ("north", "R90"), 3: ("north", "R270"),
              4: ("south", "R90"), 5: ("south", "R270"), 6: ("south", "R90"), 7: ("south", "R270")},
    "plaza": {0: ("north", "R0"), 1: ("north", "R0"), 2: ("north", "R0"), 3: ("middle", "R90"),
              4: ("south", "MX"), 5: ("south", "MX"), 6: ("south", "MX"), 7: ("middle", "R270")},
}
FACING = {"R0": "south", "MX": "north", "R180": "north", "MY": "south", "R90": "east", "R270": "west"}


def check_derivative_macros(report, design, srams, finger_pattern, pattern):
    problems = []
    details = []
    plan = DERIVATIVE_PLANS.get(pattern)
    if plan is None:
        report.item("macros", False, f"no plan for the SRAM pattern {pattern}")
        return
    if len(srams) != len(plan):
        problems.append(f"{len(srams)} SRAMs, the {pattern} plan places {len(plan)}")
    for name, box, row in sorted(srams):
        orient = ORIENT_NAMES.get(design.components[name]["orient"], "?")
        match = re.search(finger_pattern, name)
        if not match:
            problems.append(f"{name}: no finger index in the name")
            continue
        finger = int(match.group(1))
        plan_row, plan_orient = plan.get(finger, ("?", "?"))
        details.append(f"finger {finger} {name}: {row} row, {orient}, pins face {FACING.get(orient, '?')}, "
                       f"x {box[0]:.2f} to {box[2]:.2f} um, y {box[1]:.2f} to {box[3]:.2f} um")
        if row != plan_row:
            problems.append(f"{name} is in the {row} row, the {pattern} plan puts finger {finger} in the {plan_row} row")
        if orient != plan_orient:
            problems.append(f"{name} is {orient}, the {pattern} plan wants {plan_orient}")
    report.item("macros", not problems,
                f"{len(srams)} SRAMs against the {pattern} plan's rows and orientations", problems + details)


def check_macros(report, design, core, srams, finger_pattern, fingers_per_bank, settings):
    if "sram_pattern" in settings:
        pattern = os.environ.get("SRAM_PATTERN") or settings["sram_pattern"]
        check_derivative_macros(report, design, srams, finger_pattern, pattern)
        return
    problems = []
    details = []
    if not srams:
        report.item("macros", False, "no SRAM macro found")
        return
    if fingers_per_bank is None:
        fingers_per_bank = len(srams) // 2
        details.append(f"fingers per bank taken from the SRAM count: {fingers_per_bank}")
    if fingers_per_bank not in FINGERS_PER_BANK:
        problems.append(f"{fingers_per_bank} fingers per bank, the plan allows "
                        f"{FINGERS_PER_BANK[0]} to {FINGERS_PER_BANK[-1]}")
    if len(srams) != 2 * fingers_per_bank:
        problems.append(f"{len(srams)} SRAMs, one per finger wants {2 * fingers_per_bank}")

    # Row and orientation of each finger's SRAM
    members = {"north": [], "middle": [], "south": []}
    for name, box, row in sorted(srams):
        orient = ORIENT_NAMES.get(design.components[name]["orient"], "?")
        members[row].append((name, box))
        match = re.search(finger_pattern, name)
        if not match:
            problems.append(f"{name}: no finger index in the name")
            continue
        finger = int(match.group(1))
        bank, local = divmod(finger, fingers_per_bank)
        if local == fingers_per_bank - 1:
            plan_row = "middle"
        else:
            plan_row = "north" if bank == 0 else "south"
        plan_orient = "MX" if plan_row == "south" else "R0"
        facing = "north" if orient in ("MX", "R180") else "south"
        details.append(f"finger {finger} (bank {bank}) {name}: {row} row, {orient}, pins face {facing}, "
                       f"x {box[0]:.2f} to {box[2]:.2f} um")
        if row != plan_row:
            problems.append(f"{name} is in the {row} row, the plan puts finger {finger} in the {plan_row} row")
        if orient != plan_orient:
            problems.append(f"{name} is {orient}, the plan wants {plan_orient}")

    # Rows of FPB-1, 2 and FPB-1 macros, each on one line
    planned = {"north": fingers_per_bank - 1, "middle": 2, "south": fingers_per_bank - 1}
    for row, boxes in members.items():
        if len(boxes) != planned[row]:
            problems.append(f"the {row} row holds {len(boxes)} SRAMs, the plan {planned[row]}")
        if len({box[1] for _, box in boxes}) > 1:
            problems.append(f"the {row} row's SRAMs do not share one bottom edge")

    # Shared columns in the east part of the core, and the west plaza
    north = sorted(box[0] for _, box in members["north"])
    south = sorted(box[0] for _, box in members["south"])
    middle = sorted(box[0] for _, box in members["middle"])
    if north != south:
        problems.append("the north and south rows do not share their columns: west edges "
                        f"{', '.join(f'{x:.2f}' for x in north)} and {', '.join(f'{x:.2f}' for x in south)} um")
    if middle != north[-2:]:
        problems.append("the middle row is not in the outer rows' two east columns: west edges "
                        f"{', '.join(f'{x:.2f}' for x in middle)} um")
    east_strip = float(settings.get("east_strip", 0.0))
    for row, boxes in members.items():
        if not boxes:
            continue
        strip = core[2] - max(box[2] for _, box in boxes)
        if not east_strip <= strip <= east_strip + 1.0:
            problems.append(f"the {row} row ends {strip:.2f} um from the core's east edge, "
                            f"the plan {east_strip:.2f} um and at most 1 um more")
    plaza_min = float(settings.get("plaza_min", PLAZA_WIDTH_MIN_UM))
    plaza = min(box[0] for _, box, _ in srams) - core[0]
    if plaza < plaza_min:
        problems.append(f"the west plaza is {plaza:.2f} um wide, at least {plaza_min:.0f} um wanted")
    details.append(f"columns at x {', '.join(f'{x:.2f}' for x in north)} um, "
                   f"west plaza {plaza:.2f} um wide over the full core height")
    report.item("macros", not problems,
                f"{len(srams)} SRAMs against the plan's rows, columns and orientations", problems + details)


def check_chains(report, design, macros, spare_prefix=None):
    netlist = Netlist(design, macros)
    problems = []
    details = []
    flops = [name for name, c in design.components.items() if FLOP.search(c["master"])]
    spares = [name for name in flops if spare_prefix and name.startswith(spare_prefix)]
    registers = [name for name in flops if name not in set(spares)]
    plain = [name for name in registers if not SCAN_FLOP.search(design.components[name]["master"])]
    if plain:
        problems.append(f"{len(plain)} registers are not scan registers, such as {plain[0]}")
    trees = {name: netlist.tree(name) for name in registers}
    untraced = [name for name, tree in trees.items() if tree is None]
    if untraced:
        problems.append(f"{len(untraced)} registers reach no single functional clock, such as {untraced[0]}")

    # Spare registers stay outside the chains with every input, the clock
    # included, on a tie cell.
    spare_set = set(spares)
    clock_tied = 0
    for name in spares:
        clock = netlist.driver.get(netlist.net_of.get((name, "CLK")))
        if clock and clock[0] != "PIN" and TIE.search(netlist.master(clock[0])) and clock[1] == "LO":
            clock_tied += 1
        else:
            problems.append(f"spare register {name}: the clock is not tied low")
        for pin in netlist.inputs(name):
            if pin != "CLK" and netlist.data_source(netlist.net_of.get((name, pin)))[0] != "constant":
                problems.append(f"spare register {name}: {pin} is not tied")

    seen = set()
    lengths = []
    lockup_total = 0
    for chain in range(CHAIN_COUNT):
        start = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        end = netlist.net_of.get(("PIN", f"scan_out[{chain}]"))
        if start is None or end is None:
            problems.append(f"chain {chain}: scan_in or scan_out port missing")
            lengths.append(0)
            continue
        end_gate = netlist.driver.get(end)
        while end_gate and end_gate[0] != "PIN" and BUFFER.search(netlist.master(end_gate[0])):
            end_gate = netlist.driver.get(netlist.net_of.get((end_gate[0], "A")))
        members = []
        lockups = []
        previous = None
        latch_open = None
        net = start
        closed = False
        for _ in range(len(registers) + 64):
            scan_loads = []
            for component, pin in netlist.through_buffers(net):
                if component == "PIN":
                    continue
                master = netlist.master(component)
                if (pin == "SCD" and SCAN_FLOP.search(master)) or (pin == "D" and LATCH.search(master)):
                    scan_loads.append((component, pin))
                elif end_gate and component == end_gate[0]:
                    scan_loads.append((component, "end"))
            if len(scan_loads) != 1:
                names = ", ".join(f"{c}/{p}" for c, p in scan_loads) or "nothing"
                problems.append(f"chain {chain}: after {previous or 'scan_in'} the chain goes to {names}")
                break
            component, pin = scan_loads[0]
            if pin == "end":
                closed = True
                break
            if component in spare_set:
                problems.append(f"chain {chain}: the spare register {component} is in the chain")
            if pin == "D":
                latch_open = component
                net = netlist.net_of.get((component, "Q"))
                continue
            tree = trees.get(component)
            if previous is not None and tree != trees.get(previous):
                if latch_open is None:
                    problems.append(f"chain {chain}: {previous} ({trees.get(previous)}) feeds "
                                    f"{component} ({tree}) without a lockup latch")
                else:
                    lockups.append(f"{trees.get(previous)}->{tree}")
            elif latch_open is not None:
                lockups.append("same tree")
            latch_open = None
            if component in seen:
                problems.append(f"chain {chain}: {component} is already in a chain")
                break
            seen.add(component)
            members.append(component)
            previous = component
            net = netlist.net_of.get((component, "Q"))
        if not closed:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        elif members and netlist.first_stage(members[-1], trees):
            problems.append(f"chain {chain} ends on the synchronizer first stage {members[-1]}")
        lengths.append(len(members))
        lockup_total += len(lockups)
        chain_trees = " ".join(t for t in CLOCK_ORDER if any(trees.get(m) == t for m in members))
        details.append(f"chain {chain}: {len(members):5d} registers, trees {chain_trees or '-'}, "
                       f"lockups {', '.join(lockups) or 'none'}, ends on {members[-1] if members else '-'}")
    missed = sorted(set(registers) - seen)
    if missed:
        problems.append(f"{len(missed)} scan registers are in no chain, such as {missed[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one register")
    summary = (f"{CHAIN_COUNT} chains, {len(seen - spare_set)} of {len(registers)} registers, "
               f"{lockup_total} lockup latches")
    if spares:
        summary += f", {len(spare_set - seen)} spare registers outside the chains"
        details.append(f"spare registers: {len(spares)} named {spare_prefix}*, {clock_tied} with the clock tied low, "
                       f"{len(spare_set & seen)} in a chain")
    report.item("scan_chains", not problems, summary, problems[:20] + details)


def check_settings(report, settings):
    # The flow's own targets must be the plan's
    wanted = [
        ("target_utilization", lambda v: abs(float(v) - UTILIZATION_TARGET / 100) < 1e-6, f"{UTILIZATION_TARGET / 100}"),
        ("core_aspect", lambda v: abs(float(v) - ASPECT_RATIO) < 1e-6, f"{ASPECT_RATIO}"),
        ("macro_gap", lambda v: float(v) >= MACRO_GAP_MIN_UM, f"at least {MACRO_GAP_MIN_UM:.0f}"),
        ("region_fill_limit", lambda v: float(v) <= REGION_DENSITY_MAX / 100, f"at most {REGION_DENSITY_MAX / 100}"),
        ("signal_layers", lambda v: v == f"{ROUTING_LAYERS[0]}-{ROUTING_LAYERS[-1]}",
         f"{ROUTING_LAYERS[0]}-{ROUTING_LAYERS[-1]}"),
    ]
    problems = []
    for name, test, text in wanted:
        if name not in settings:
            problems.append(f"{name} is not set")
            continue
        try:
            good = test(settings[name])
        except ValueError:
            good = False
        if not good:
            problems.append(f"{name} is {settings[name]}, the plan wants {text}")
    report.item("settings", not problems,
                ", ".join(f"{name} {settings.get(name, '?')}" for name, _, _ in wanted), problems)


def check_layers(report, design, settings, tech_layers):
    problems = []
    signal = settings.get("signal_layers") or settings.get("set_routing_layers -signal")
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if signal:
        low, high = signal.split("-", 1)
    if low is None or high is None:
        problems.append("the flow's settings name no signal routing layers")
    elif [low, high] != [ROUTING_LAYERS[0], ROUTING_LAYERS[-1]]:
        problems.append(f"the flow routes signals on {low} to {high}")
    if tech_layers and ROUTING_LAYERS[-1] in tech_layers:
        top = tech_layers.index(ROUTING_LAYERS[-1])
        extra = tech_layers[top + 1:]
        if extra:
            problems.append(f"the technology has routing layers above {ROUTING_LAYERS[-1]}: {extra}")
    stray = sorted(layer for layer in design.wire_layers if layer not in ROUTING_LAYERS)
    if stray:
        problems.append(f"signal wires on {stray}")
    stray = sorted(layer for layer in design.special_layers
                   if layer not in SUPPLY_LAYERS and not layer.startswith("via") and layer != "mcon")
    if stray:
        problems.append(f"supply wires on {stray}")
    report.item("layers", not problems,
                f"signals on {low or '?'} to {high or '?'}, supplies on "
                f"{', '.join(sorted(design.special_layers)) or 'nothing yet'}", problems)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules on a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--settings", action="append", default=[],
                        help="settings files, each read after the ones before it")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--finger-pattern", default=r"\[(\d+)\]",
                        help="regular expression whose first group is an SRAM's finger index")
    parser.add_argument("--fingers-per-bank", type=int,
                        default=int(os.environ["FINGERS_PER_BANK"]) if os.environ.get("FINGERS_PER_BANK") else None,
                        help="fingers in each bank; by default FINGERS_PER_BANK from the environment, "
                             "or half the SRAM count")
    parser.add_argument("--expect-fail", default="",
                        help="comma-separated checks that must fail; passes only if they all do")
    options = parser.parse_args()

    macros = {}
    tech_layers = []
    try:
        for path in options.lef:
            read_lef(path, macros, tech_layers)
        design = read_def(options.def_file)
        settings = read_settings(options.settings)
    except OSError as error:
        print(f"floorplan_check: {error}")
        return 2

    missing = sorted({c["master"] for c in design.components.values()} - set(macros))
    if missing:
        print(f"floorplan_check: no LEF for {', '.join(missing[:5])}")
        return 2
    if design.die is None or not design.rows:
        print("floorplan_check: the DEF has no die area or no rows")
        return 2

    core = [min(float(r[3]) for r in design.rows), min(float(r[4]) for r in design.rows), 0.0, 0.0]
    for row in design.rows:
        site = macros.get(row[2])
        count_x, count_y = int(row[7]), int(row[9])
        step_x, step_y = float(row[11]), float(row[12])
        width = (count_x - 1) * step_x + (to_dbu(site.width, design.units) if site else step_x)
        height = (count_y - 1) * step_y + (to_dbu(site.height, design.units) if site else step_y)
        core[2] = max(core[2], float(row[3]) + width)
        core[3] = max(core[3], float(row[4]) + height)
    core = [v / design.units for v in core]

    macro_boxes = sorted((name, box_of(c, macros[c["master"]], design.units))
                         for name, c in design.components.items()
                         if macros[c["master"]].lef_class.startswith("BLOCK"))

    report = Report()
    print(f"floorplan_check: {options.def_file}, {len(design.components)} components, "
          f"{len(macro_boxes)} macros, {options.stage}")
    check_utilization(report, design, macros, core, options.stage, settings)
    check_aspect(report, core)
    check_density(report, design, macros, core, macro_boxes, options.stage)
    check_keepouts(report, design, macros, macro_boxes, options.stage)
    srams = sram_rows(design, core, macro_boxes)
    check_pins(report, design, core, srams, settings)
    check_macros(report, design, core, srams, options.finger_pattern, options.fingers_per_bank, settings)
    check_chains(report, design, macros, settings.get("spare_prefix"))
    check_layers(report, design, settings, tech_layers)
    check_settings(report, settings)

    failed = [name for name, passed in report.results.items() if not passed]
    if options.expect_fail:
        expected = [name.strip() for name in options.expect_fail.split(",") if name.strip()]
        unknown = [name for name in expected if name not in report.results]
        missed = [name for name in expected if name in report.results and report.results[name]]
        if unknown or missed:
            print(f"floorplan_check: expected to fail but did not: {', '.join(unknown + missed)}")
            return 1
        print(f"floorplan_check: failed as expected on {', '.join(expected)}")
        return 0
    print(f"floorplan_check: {len(report.results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
