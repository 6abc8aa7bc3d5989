#!/usr/bin/env python3
# =============================================================================
# views_check.py    Read-back checks of the hand-off views
# =============================================================================

import argparse
import fnmatch
import os
import re
import shlex
import struct
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import read_settings

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# A Liberty arc agrees with the open timer within the larger of these two
TIMING_TOLERANCE_NS  = 0.010
TIMING_TOLERANCE_REL = 0.02

SIDES            = {"west": "W", "north": "N", "east": "E", "south": "S"}
SIDE_NAMES       = {code: name for name, code in SIDES.items()}
SUPPLY_LAYERS    = ["met4", "met5"]
EDGE_TOLERANCE   = 0.001
TIMER_TIME_LIMIT = 1800


class Missing(Exception):
    pass


def count(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"cannot read the {what} {path}: {error.strerror}")


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------


class Abstract:
    def __init__(self):
        self.name = None
        self.width = None
        self.height = None
        self.pins = {}
        self.obstructions = {}


def read_abstract(path, design):
    abstract = Abstract()
    macro = None
    pin = None
    section = None
    layer = None
    for line in read_text(path, "abstract").splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
            if macro == design:
                abstract.name = macro
            continue
        if macro != design:
            continue
        if key == "SIZE":
            abstract.width = float(words[1])
            abstract.height = float(words[3])
        elif key == "PIN":
            pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
            abstract.pins[words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            if section == "obs":
                abstract.obstructions.setdefault(layer, 0)
        elif key in ("RECT", "POLYGON"):
            values = [float(word) for word in words[1:] if word != "MASK" and re.match(r"^-?[\d.]+$", word)]
            if key == "RECT" and "MASK" in words:
                values = values[1:]
            xs = values[0::2]
            ys = values[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                abstract.obstructions[layer] += 1
        elif key == "END" and len(words) > 1:
            if words[1] == design:
                macro = None
            elif section == "pin" and words[1] in abstract.pins:
                section = None
        elif key == "END" and section == "obs":
            section = None
    if abstract.name is None:
        raise Missing(f"{path} holds no MACRO {design}")
    if abstract.width is None:
        raise Missing(f"{path}: MACRO {design} has no SIZE")
    return abstract


def edge_of(box, width, height):
    edges = set()
    if box[0] <= EDGE_TOLERANCE:
        edges.add("W")
    if box[2] >= width - EDGE_TOLERANCE:
        edges.add("E")
    if box[1] <= EDGE_TOLERANCE:
        edges.add("S")
    if box[3] >= height - EDGE_TOLERANCE:
        edges.add("N")
    return edges


def planned_sides(settings):
    plan = []
    for name, code in SIDES.items():
        variable = f"{name}_pins"
        if variable not in settings:
            raise Missing(f"the settings have no {variable}")
        for pattern in settings[variable].split():
            plan.append((pattern, code))
    return plan


def layer_range(text):
    match = re.match(r"^([A-Za-z]+)(\d+)-([A-Za-z]+)(\d+)$", text or "")
    if not match or match.group(1) != match.group(3):
        raise Missing(f"cannot read the layer range '{text}'")
    return [f"{match.group(1)}{index}" for index in range(int(match.group(2)), int(match.group(4)) + 1)]


def check_pin_sides(report, abstract, settings):
    plan = planned_sides(settings)
    layer_for = {"W": settings.get("pin_layer_horizontal"), "E": settings.get("pin_layer_horizontal"),
                 "N": settings.get("pin_layer_vertical"), "S": settings.get("pin_layer_vertical")}
    if None in layer_for.values():
        raise Missing("the settings have no pin_layer_horizontal or pin_layer_vertical")

    problems = []
    used = set()
    counted = 0
    for name, pin in sorted(abstract.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        wanted = next(((pattern, side) for pattern, side in plan if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            problems.append(f"{name} matches no pin pattern of the plan")
            continue
        used.add(wanted[0])
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
            continue
        edges = set()
        for layer, box in pin["shapes"]:
            edges |= edge_of(box, abstract.width, abstract.height)
        if len(edges) != 1:
            where = ", ".join(SIDE_NAMES[edge] for edge in sorted(edges)) or "no"
            problems.append(f"{name} touches {where} edge, the plan puts it on the {SIDE_NAMES[wanted[1]]} edge")
        elif edges != {wanted[1]}:
            problems.append(f"{name} lies on the {SIDE_NAMES[edges.pop()]} edge, "
                            f"the plan puts it on the {SIDE_NAMES[wanted[1]]} edge")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [layer_for[wanted[1]]]:
            problems.append(f"{name} is on {', '.join(layers)}, the {SIDE_NAMES[wanted[1]]} edge takes "
                            f"{layer_for[wanted[1]]}")
    for pattern, side in plan:
        if pattern not in used:
            problems.append(f"pattern {pattern} of the {SIDE_NAMES[side]} edge matches no pin")
    report.item("pin_sides", counted > 0 and not problems,
                f"{counted} signal pins against the plan's sides, {layer_for['W']} on the east and west "
                f"edges, {layer_for['N']} on the north and south edges", problems)


def check_supply_pins(report, abstract, settings):
    problems = []
    found = []
    for net, use in ((settings.get("power_net"), "POWER"), (settings.get("ground_net"), "GROUND")):
        if net is None:
            raise Missing(f"the settings have no {use.lower()} net")
        pin = abstract.pins.get(net)
        if pin is None:
            problems.append(f"no pin {net}")
            continue
        if pin["use"] != use:
            problems.append(f"{net} is USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        for layer in SUPPLY_LAYERS:
            shapes = sum(1 for shape_layer, _ in pin["shapes"] if shape_layer == layer)
            if not shapes:
                problems.append(f"{net} has no shape on {layer}")
            found.append(f"{net} {layer} {shapes}")
        others = sorted(layers - set(SUPPLY_LAYERS))
        if others:
            problems.append(f"{net} has shapes on {', '.join(others)}")
    report.item("supply_pins", not problems, "shapes " + ", ".join(found), problems)


def check_obstructions(report, abstract, settings):
    layers = layer_range(settings.get("signal_layers"))
    missing = [layer for layer in layers if not abstract.obstructions.get(layer)]
    counts = ", ".join(f"{layer} {abstract.obstructions.get(layer, 0)}" for layer in layers)
    report.item("obstructions", not missing, f"rectangles {counts}",
                [f"no obstruction on {layer}" for layer in missing])


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}


def read_netlist(path, design, supplies):
    text = read_text(path, "netlist")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\(", text)
    if not start:
        raise Missing(f"{path} holds no module {design}")
    end = text.find("endmodule", start.end())
    body = text[text.find(";", start.end()) + 1:end if end >= 0 else len(text)]

    netlist = Netlist()
    declaration = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    supply_pin = re.compile(r"\.\w+\(\s*(" + "|".join(re.escape(net) for net in supplies) + r")\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "assign", "reg ", "supply")):
            continue
        match = declaration.match(statement)
        if match:
            names = [name.strip() for name in match.group(4).split(",") if name.strip()]
            for name in names:
                if match.group(2) is None:
                    netlist.ports[name] = match.group(1)
                else:
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    for bit in range(low, high + 1):
                        netlist.ports[f"{name}[{bit}]"] = match.group(1)
            continue
        match = instance.match(statement)
        if match:
            name = match.group(2).strip().lstrip("\\")
            netlist.instances[name] = (match.group(1), set(supply_pin.findall(match.group(3))))
    if not netlist.ports:
        raise Missing(f"{path}: module {design} declares no port")
    return netlist


def check_netlists(report, netlist, powered, abstract, libraries, spefs, settings):
    power, ground = settings.get("power_net"), settings.get("ground_net")
    supplies = {power, ground}
    problems = []

    signal_ports = {name: direction for name, direction in netlist.ports.items() if name not in supplies}
    if set(netlist.ports) & supplies:
        problems.append(f"the netlist without supplies has ports {', '.join(sorted(set(netlist.ports) & supplies))}")
    wired = sorted(name for name, (_, nets) in netlist.instances.items() if nets)
    if wired:
        problems.append(f"a supply reaches {count(wired, 'instance')} of the netlist without supplies, "
                        f"such as {wired[0]}")

    for net in sorted(supplies):
        if powered.ports.get(net) != "inout":
            problems.append(f"the powered netlist has no inout port {net}")
    powered_signals = {name: direction for name, direction in powered.ports.items() if name not in supplies}
    if powered_signals != signal_ports:
        differ = sorted(set(powered_signals.items()) ^ set(signal_ports.items()))
        problems.append(f"the two netlists differ in {count(differ, 'port')}, such as {differ[0][0]}")
    if set(powered.instances) != set(netlist.instances):
        differ = sorted(set(powered.instances) ^ set(netlist.instances))
        problems.append(f"the two netlists differ in {count(differ, 'instance')}, such as {differ[0]}")
    for net in sorted(supplies):
        loose = sorted(name for name, (_, nets) in powered.instances.items() if net not in nets)
        if loose:
            problems.append(f"{net} is open at {count(loose, 'instance')} of the powered netlist, such as {loose[0]}")

    # Ports of every view against the netlist's
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    wanted = {name: directions[direction] for name, direction in signal_ports.items()}
    views = [("abstract", {name: pin["direction"] for name, pin in abstract.pins.items()
                           if pin["use"] not in ("POWER", "GROUND")})]
    views += [(f"Liberty {corner}", {name: pin["direction"].upper() for name, pin in library.pins.items()})
              for corner, library in libraries.items()]
    views += [(f"SPEF {corner}", {name: {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}.get(direction, direction)
                                  for name, direction in spef.ports.items()})
              for corner, spef in spefs.items()]
    for view, ports in views:
        missing = sorted(set(wanted) - set(ports))
        extra = sorted(set(ports) - set(wanted))
        turned = sorted(name for name in set(wanted) & set(ports) if wanted[name] != ports[name])
        if missing:
            problems.append(f"the {view} lacks {count(missing, 'port')} of the netlist, such as {missing[0]}")
        if extra:
            problems.append(f"the {view} has {count(extra, 'port')} that the netlist lacks, such as {extra[0]}")
        if turned:
            problems.append(f"the {view} gives {count(turned, 'port')} another direction, such as {turned[0]} "
                            f"({ports[turned[0]].lower()}, not {wanted[turned[0]].lower()})")
    report.item("netlists", not problems,
                f"{len(signal_ports)} ports and {len(netlist.instances)} instances in both netlists, "
                f"{power} and {ground} in the powered one, ports compared in {len(views) + 1} views", problems)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statement_list(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    statement_list(child)
                    position += 1
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after {name}")

    root = Group("root", [])
    statement_list(root)
    return root


class Library:
    def __init__(self, root, path, design):
        libraries = root.children("library")
        if not libraries:
            raise Missing(f"{path} holds no library group")
        self.group = libraries[0]
        self.name = self.group.args[0] if self.group.args else ""
        self.templates = {group.args[0]: group for group in self.group.children("lu_table_template")}
        cells = [cell for cell in self.group.children("cell") if cell.args and cell.args[0] == design]
        if not cells:
            raise Missing(f"{path} holds no cell {design}")
        self.cell = cells[0]
        self.pins = {}
        for pin in self.cell.children("pin"):
            for name in pin.args:
                self.pins[name] = {"direction": pin.attributes.get("direction", ""),
                                   "capacitance": float(pin.attributes.get("capacitance", 0.0)),
                                   "timing": pin.children("timing")}
        for bus in self.cell.children("bus"):
            for pin in bus.children("pin"):
                for name in pin.args:
                    self.pins[name] = {"direction": pin.attributes.get("direction",
                                                                       bus.attributes.get("direction", "")),
                                       "capacitance": float(pin.attributes.get("capacitance", 0.0)),
                                       "timing": pin.children("timing")}


def read_liberty(path, design):
    try:
        return Library(parse_liberty(read_text(path, "Liberty view")), path, design)
    except (ValueError, IndexError) as error:
        raise Missing(f"cannot parse {path}: {error}")


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def table_value(library, table, point):
    if not table.args or table.args[0] == "scalar":
        return numbers(table.complex["values"][0])[0]
    template = library.templates.get(table.args[0])
    if template is None:
        raise Missing(f"{library.name}: no template {table.args[0]}")
    variables = [template.attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template.attributes]
    axes = []
    for n in range(1, len(variables) + 1):
        source = table.complex.get(f"index_{n}") or template.complex.get(f"index_{n}")
        axes.append(numbers(source[0]))
    rows = [numbers([row]) for row in table.complex["values"][0]]
    for variable in variables:
        if variable not in point:
            raise Missing(f"{library.name}: no value for the table variable {variable}")
    if len(variables) == 1:
        return interpolate(axes[0], rows[0], point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def corner_figures(corner):
    match = re.match(r"^[a-z]+_(n?)(\d+)C_(\d)v(\d+)$", corner)
    if not match:
        raise Missing(f"cannot read temperature and voltage from the corner name {corner}")
    temperature = -float(match.group(2)) if match.group(1) else float(match.group(2))
    voltage = float(f"{match.group(3)}.{match.group(4)}")
    return temperature, voltage


def check_liberty(report, corner, library, design):
    problems = []
    temperature, voltage = corner_figures(corner)
    if library.name != f"{design}_{corner}":
        problems.append(f"the library is named {library.name}, not {design}_{corner}")
    for attribute, wanted in (("nom_temperature", temperature), ("nom_voltage", voltage)):
        value = library.group.attributes.get(attribute)
        if value is None or abs(float(value) - wanted) > 1e-6:
            problems.append(f"{attribute} is {value}, the corner's is {wanted:g}")
    outputs = [name for name, pin in library.pins.items() if pin["direction"] == "output"]
    timed = [name for name in outputs if any(t.attributes.get("timing_type") in ("rising_edge", "falling_edge")
                                             for t in library.pins[name]["timing"])]
    report.item(f"liberty {corner}", not problems,
                f"{library.name}, {temperature:g} C, {voltage:g} V, {len(library.pins)} pins, "
                f"{len(timed)} of {len(outputs)} outputs with a clock-to-output arc", problems)


# -----------------------------------------------------------------------------
# Interface timing against the open timer
# -----------------------------------------------------------------------------

MEASUREMENT_COLUMNS = ["port", "clock", "clock_edge", "arc", "delay", "edge", "value", "clock_slew",
                       "data_slew", "load"]

# Liberty's name of each measured arc
ARC_TYPES = {("setup", "rise"): "setup_rising", ("setup", "fall"): "setup_falling",
             ("hold", "rise"): "hold_rising", ("hold", "fall"): "hold_falling",
             ("clock_to_output", "rise"): "rising_edge", ("clock_to_output", "fall"): "falling_edge"}


def read_measurement(path):
    rows = []
    patterns = []
    for line in read_text(path, "timing measurement").splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] == "ports":
            patterns = fields[1].split()
            continue
        if fields[0] == "port":
            continue
        if len(fields) != len(MEASUREMENT_COLUMNS):
            raise Missing(f"{path}: a row with {len(fields)} fields, {len(MEASUREMENT_COLUMNS)} expected")
        rows.append(dict(zip(MEASUREMENT_COLUMNS, fields)))
    if not rows:
        raise Missing(f"{path} holds no measurement")
    return patterns, rows


def liberty_arc(library, row):
    pin = library.pins.get(row["port"])
    if pin is None:
        return None, "the Liberty view has no such pin"
    timing_type = ARC_TYPES[(row["arc"], row["clock_edge"])]
    groups = [group for group in pin["timing"]
              if group.attributes.get("related_pin") == row["clock"]
              and group.attributes.get("timing_type") == timing_type]
    # The view keeps its early clock-to-output times in the groups that carry
    # an sdf_cond, as its header says.
    if row["arc"] == "clock_to_output":
        early = row["delay"] == "min"
        groups = [group for group in groups if ("sdf_cond" in group.attributes) == early]
        table_kind = "cell_rise" if row["edge"] == "rise" else "cell_fall"
    else:
        table_kind = "rise_constraint" if row["edge"] == "rise" else "fall_constraint"
    tables = [table for group in groups for table in group.children(table_kind)]
    if not tables:
        return None, f"the Liberty view has no {timing_type} {table_kind} to {row['clock']}"
    clock_slew = float(row["clock_slew"])
    if row["arc"] == "clock_to_output":
        # The parent counts the pin's own capacitance into the load
        point = {"input_net_transition": clock_slew,
                 "total_output_net_capacitance": float(row["load"]) + pin["capacitance"]}
    else:
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": float(row["data_slew"])}
    values = [table_value(library, table, point) for table in tables]
    return (max(values) if row["delay"] == "max" else min(values)), None


def check_timing(report, corner, library, measurement_path):
    patterns, rows = read_measurement(measurement_path)
    problems = []
    worst = None
    compared = 0
    for row in rows:
        label = f"{row['port']} {row['arc'].replace('_', '-')} {row['delay']} {row['edge']} to {row['clock']}"
        liberty, why = liberty_arc(library, row)
        if liberty is None:
            problems.append(f"{label}: {why}")
            continue
        timer = float(row["value"])
        error = liberty - timer
        limit = max(TIMING_TOLERANCE_NS, TIMING_TOLERANCE_REL * abs(timer))
        compared += 1
        if worst is None or abs(error) / limit > abs(worst[1]) / worst[2]:
            worst = (label, error, limit)
        if abs(error) > limit:
            problems.append(f"{label}: Liberty {liberty:.3f} ns, timer {timer:.3f} ns, off by {error:+.3f} ns")

    # Every arc of the measured interfaces has its measurement
    measured = {(row["port"], row["clock"], ARC_TYPES[(row["arc"], row["clock_edge"])]) for row in rows}
    for port in sorted(library.pins):
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            continue
        for group in library.pins[port]["timing"]:
            key = (port, group.attributes.get("related_pin"), group.attributes.get("timing_type"))
            if key[2] in ARC_TYPES.values() and key not in measured:
                problems.append(f"{port} {key[2]} to {key[1]}: in the Liberty view, not measured by the timer")
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(row["port"], pattern) for row in rows):
            problems.append(f"no port of {pattern} was measured")

    ports = len({row["port"] for row in rows})
    text = (f"{compared} arcs of {ports} ports against the open timer, tolerance "
            f"{TIMING_TOLERANCE_NS * 1000:.0f} ps or {TIMING_TOLERANCE_REL * 100:.0f} %")
    if worst:
        text += f", largest deviation {worst[0]} {worst[1] * 1000:+.1f} ps"
    report.item(f"timing {corner}", compared > 0 and not problems, text, problems)


TIMER_SCRIPT = r"""
set_thread_count @THREADS@
foreach lef {@LEFS@} {
  read_lef $lef
}
foreach liberty {@LIBERTIES@} {
  read_liberty $liberty
}
read_def @LAYOUT@
set ::clock_tree_built 1
read_sdc @SDC@
read_spef @SPEF@

set output [open @OUTPUT@ w]
puts $output "# Interface timing of @LAYOUT_NAME@ at @CORNER@ with @SPEF_NAME@, from the open timer"
puts $output "ports\t@PATTERNS@"
puts $output "@COLUMNS@"

proc ns {seconds} {
  format %.6f [sta::time_sta_ui $seconds]
}

proc slew {port} {
  format %.6f [get_property $port slew_max]
}

set ports [get_ports -quiet {@PATTERNS@}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] $source
  }
}

# Inputs: setup and hold at the port, as a parent sees them, with the path
# from the port and the capture clock taken with their derates.
foreach port $ports {
  if {[get_property $port direction] ne "input"} continue
  foreach edge {rise fall} {
    set worst {}
    foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 100000 \
                   -endpoint_path_count 1] {
      set role [$end check_role]
      if {$role ni {setup hold}} continue
      set path  [$end path]
      set data  [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
      set clock [get_name [$end target_clk]]
      set clock_edge [expr {[[$end target_clk_edge] transition] in {^ rise} ? "rise" : "fall"}]
      if {$role eq "setup"} {
        set value [expr {$data + [$end margin] - [$end target_clk_delay]}]
      } else {
        set value [expr {[$end target_clk_delay] + [$end margin] - $data}]
      }
      set key [list $clock $clock_edge $role]
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
    dict for {key value} $worst {
      lassign $key clock clock_edge role
      set delay [expr {$role eq "setup" ? "max" : "min"}]
      puts $output [join [list [get_name $port] $clock $clock_edge $role $delay $edge [ns $value] \
                          [slew [dict get $clock_ports $clock]] [slew $port] -] "\t"]
    }
  }
}

# Outputs: clock-to-output without derates. The view's delay arcs carry
# none, because the parent derates them as it derates its own cells, while
# its checks above carry the block's derates, which a parent leaves off
# checks.
unset_timing_derate
foreach port $ports {
  if {[get_property $port direction] ne "output"} continue
  set load [format %.6f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
  sta::redirect_string_begin
  report_arrival -digits 6 $port
  set arrivals [sta::redirect_string_end]
  foreach {- clock mark rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $arrivals] {
    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    foreach {edge delay value} [list rise min $rise_early rise max $rise_late fall min $fall_early fall max $fall_late] {
      if {![string is double -strict $value]} continue
      puts $output [join [list [get_name $port] $clock $clock_edge clock_to_output $delay $edge \
                          [format %.6f $value] [slew [dict get $clock_ports $clock]] - $load] "\t"]
    }
  }
}
close $output
"""


def tcl_word(text):
    return "{" + text + "}"


def measure(options):
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    partial = options.output + ".partial"
    fields = {"THREADS": str(options.threads), "LEFS": " ".join(tcl_word(path) for path in options.lef),
              "LIBERTIES": " ".join(tcl_word(path) for path in options.liberty),
              "LAYOUT": tcl_word(options.def_file), "LAYOUT_NAME": os.path.basename(options.def_file),
              "SPEF": tcl_word(options.spef), "SPEF_NAME": os.path.basename(options.spef), "CORNER": options.corner,
              "SDC": tcl_word(options.sdc), "OUTPUT": tcl_word(partial), "PATTERNS": options.ports,
              "COLUMNS": "\\t".join(MEASUREMENT_COLUMNS)}
    script = re.sub(r"@(\w+)@", lambda match: fields[match.group(1)], TIMER_SCRIPT)
    for path in [options.def_file, options.sdc, options.spef, *options.lef, *options.liberty]:
        if not os.path.isfile(path):
            print(f"views_check: {path} is missing")
            return 1

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    command = shlex.split(options.timer) + [script_path]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIMER_TIME_LIMIT)
    except subprocess.TimeoutExpired:
        print(f"views_check: the timer ran past {TIMER_TIME_LIMIT} s")
        return 1
    finally:
        os.unlink(script_path)
    print(result.stdout)
    if result.returncode != 0 or not os.path.isfile(partial):
        print(f"views_check: the timer ended with exit {result.returncode}")
        return 1
    os.replace(partial, options.output)
    rows = read_measurement(options.output)[1]
    print(f"views_check: {len(rows)} arcs of {len({row['port'] for row in rows})} ports in {options.output}")
    return 0


# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------


class Parasitics:
    def __init__(self):
        self.design = None
        self.ports = {}
        self.nets = 0
        self.capacitance = 0.0


def read_spef(path):
    spef = Parasitics()
    names = {}
    section = None
    scale = 1.0
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or line.startswith("//"):
                    continue
                if words[0] == "*D_NET":
                    spef.nets += 1
                    spef.capacitance += float(words[2]) * scale
                    section = None
                elif words[0] == "*DESIGN":
                    spef.design = line.split('"')[1] if '"' in line else words[1]
                elif words[0] == "*C_UNIT":
                    scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}.get(words[2].upper(), float("nan"))
                elif words[0] in ("*NAME_MAP", "*PORTS"):
                    section = words[0]
                elif section == "*NAME_MAP" and re.match(r"^\*\d+$", words[0]):
                    names[words[0]] = words[1]
                elif section == "*PORTS" and len(words) > 1 and words[1] in ("I", "O", "B"):
                    spef.ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
                elif words[0].startswith("*"):
                    section = None
    except OSError as error:
        raise Missing(f"cannot read the parasitics {path}: {error.strerror}")
    return spef


def check_parasitics(report, spefs, design):
    problems = []
    for corner, spef in spefs.items():
        if spef.design != design:
            problems.append(f"{corner}: *DESIGN is {spef.design}, not {design}")
        if not spef.nets:
            problems.append(f"{corner}: no *D_NET")
    corners = list(spefs)
    for slower, faster in zip(corners, corners[1:]):
        if spefs[slower].capacitance <= spefs[faster].capacitance:
            problems.append(f"{faster} holds {spefs[faster].capacitance:.4g} pF, no less than "
                            f"{spefs[slower].capacitance:.4g} pF at {slower}")
    text = ", ".join(f"{corner} {count(range(spef.nets), 'net')} {spef.capacitance:.4g} pF"
                     for corner, spef in spefs.items())
    report.item("parasitics", not problems, text, problems)


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

GDS_STRNAME, GDS_ENDSTR, GDS_ENDEL = 0x06, 0x07, 0x11
GDS_SHAPES = {0x08, 0x09, 0x2D}
GDS_SREF, GDS_AREF, GDS_SNAME, GDS_COLROW = 0x0A, 0x0B, 0x12, 0x13


def read_gds(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise Missing(f"cannot read the layout {path}: {error.strerror}")
    structures = {}
    current = None
    reference = None
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            break
        body = data[position + 4:position + length]
        position += length
        if kind == GDS_STRNAME:
            current = {"shapes": 0, "references": {}}
            structures[body.rstrip(b"\0").decode()] = current
        elif current is None:
            continue
        elif kind in GDS_SHAPES:
            current["shapes"] += 1
        elif kind in (GDS_SREF, GDS_AREF):
            reference = [None, 1]
        elif kind == GDS_SNAME and reference is not None:
            reference[0] = body.rstrip(b"\0").decode()
        elif kind == GDS_COLROW and reference is not None:
            columns, rows = struct.unpack_from(">hh", body)
            reference[1] = columns * rows
        elif kind == GDS_ENDEL and reference is not None:
            current["references"][reference[0]] = current["references"].get(reference[0], 0) + reference[1]
            reference = None
        elif kind == GDS_ENDSTR:
            current = None
    if not structures:
        raise Missing(f"{path} holds no cell")
    return structures


def check_gds(report, structures, design, sram_master, sram_count):
    problems = []
    top = structures.get(design)
    if top is None:
        report.item("gds", False, f"no cell {design}")
        return
    drawn = {}

    def shapes_below(name, trail=()):
        if name in drawn:
            return drawn[name]
        cell = structures.get(name)
        if cell is None or name in trail:
            return 0
        total = cell["shapes"] + sum(count * shapes_below(child, trail + (name,))
                                     for child, count in cell["references"].items())
        drawn[name] = total
        return total

    undefined = sorted({child for cell in structures.values() for child in cell["references"]} - set(structures))
    if undefined:
        problems.append(f"{count(undefined, 'cell')} placed but not defined, such as {undefined[0]}")
    shapes_below(design)
    empty = sorted(name for name in drawn if name != design and drawn[name] == 0)
    if empty:
        problems.append(f"{count(empty, 'placed cell')} without a shape, such as {empty[0]}")
    placed = top["references"].get(sram_master, 0)
    if placed != sram_count:
        problems.append(f"{design} places {placed} {sram_master}, the netlist has {sram_count}")
    sram_shapes = drawn.get(sram_master, 0)
    report.item("gds", not problems,
                f"{design} places {placed} {sram_master} of {sram_shapes} shapes each, "
                f"{len(drawn) - 1} cells below it", problems)


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------


def check_constraints(report, given, constraints_dir):
    problems = []
    # Synthesis-only constraints (NAME_synth.sdc) are no mode.
    modes = sorted(os.path.splitext(name)[0] for name in os.listdir(constraints_dir)
                   if name.endswith(".sdc") and not name.endswith("_synth.sdc"))
    if not modes:
        raise Missing(f"{constraints_dir} holds no constraints")
    for mode in modes:
        if mode not in given:
            problems.append(f"no hand-off constraints for mode {mode}")
            continue
        source = read_text(os.path.join(constraints_dir, f"{mode}.sdc"), "constraints").splitlines()
        copy = read_text(given[mode], "hand-off constraints").splitlines()
        if source != copy:
            line = next((n for n, (a, b) in enumerate(zip(source, copy), 1) if a != b), min(len(source), len(copy)) + 1)
            problems.append(f"{given[mode]} differs from {constraints_dir}/{mode}.sdc from line {line}")
    for mode in sorted(set(given) - set(modes)):
        problems.append(f"{given[mode]} is for mode {mode}, which {constraints_dir} lacks")
    report.item("constraints", not problems, f"modes {', '.join(modes)} against {constraints_dir}", problems)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.results = {}

    def item(self, check, passed, text, details=()):
        self.results[check] = passed
        print(f"{check:<24} {'PASS' if passed else 'FAIL'}  {text}")
        for line in list(details)[:20]:
            print(f"{'':<30} {line}")
        if len(details) > 20:
            print(f"{'':<30} and {len(details) - 20} more")


def pairs(values, what):
    result = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator:
            raise SystemExit(f"views_check: --{what} takes NAME=PATH, not {value}")
        result[key] = path
    return result


def run_check(report, name, function, *args):
    try:
        function(report, *args)
    except Missing as error:
        report.item(name, False, f"cannot run: {error}")


def check(options):
    report = Report()
    settings = read_settings(options.settings)
    corners = options.corners.split()
    supplies = [settings.get("power_net", "VPWR"), settings.get("ground_net", "VGND")]

    def load(name, function, *args):
        try:
            return function(*args)
        except Missing as error:
            report.item(name, False, f"cannot run: {error}")
            return None

    abstract = load("abstract", read_abstract, options.lef, options.design)
    if abstract:
        run_check(report, "pin_sides", check_pin_sides, abstract, settings)
        run_check(report, "supply_pins", check_supply_pins, abstract, settings)
        run_check(report, "obstructions", check_obstructions, abstract, settings)

    libraries = {}
    spefs = {}
    timing = pairs(options.timing, "timing")
    for corner, path in pairs(options.liberty, "liberty").items():
        library = load(f"liberty {corner}", read_liberty, path, options.design)
        if library:
            libraries[corner] = library
            run_check(report, f"liberty {corner}", check_liberty, corner, library, options.design)
            if corner in timing:
                run_check(report, f"timing {corner}", check_timing, corner, library, timing[corner])
    for corner in corners:
        if corner not in timing:
            report.item(f"timing {corner}", False, "cannot run: no measurement for this corner")
        if corner not in pairs(options.liberty, "liberty"):
            report.item(f"liberty {corner}", False, "cannot run: no Liberty view for this corner")
    for corner, path in pairs(options.spef, "spef").items():
        spef = load(f"parasitics {corner}", read_spef, path)
        if spef:
            spefs[corner] = spef
    spefs = {corner: spefs[corner] for corner in corners if corner in spefs}
    for corner in corners:
        if corner not in spefs and f"parasitics {corner}" not in report.results:
            report.item(f"parasitics {corner}", False, "cannot run: no parasitics for this corner")
    if spefs:
        run_check(report, "parasitics", check_parasitics, spefs, options.design)

    netlist = load("netlists", read_netlist, options.netlist, options.design, supplies)
    powered = load("netlists", read_netlist, options.powered_netlist, options.design, supplies)
    if netlist and powered and abstract:
        run_check(report, "netlists", check_netlists, netlist, powered, abstract, libraries, spefs, settings)

    structures = load("gds", read_gds, options.gds)
    if structures and netlist:
        srams = sum(1 for master, _ in netlist.instances.values() if master == options.sram_master)
        run_check(report, "gds", check_gds, structures, options.design, options.sram_master, srams)

    run_check(report, "constraints", check_constraints, pairs(options.sdc, "sdc"), options.constraints)

    failed = [name for name, passed in report.results.items() if not passed]
    print(f"views_check: {len(report.results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Read-back checks of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    timer = commands.add_parser("measure", help="time the interface ports in the open timer")
    timer.add_argument("--corner", required=True)
    timer.add_argument("--def", dest="def_file", required=True)
    timer.add_argument("--lef", action="append", required=True)
    timer.add_argument("--liberty", action="append", required=True)
    timer.add_argument("--spef", required=True)
    timer.add_argument("--sdc", required=True)
    timer.add_argument("--ports", required=True, help="glob patterns of the ports, in one argument")
    timer.add_argument("--timer", required=True, help="command line of the open timer")
    timer.add_argument("--threads", type=int, default=4)
    timer.add_argument("--output", required=True)

    views = commands.add_parser("check", help="read the views back and judge them")
    views.add_argument("--design", required=True)
    views.add_argument("--settings", action="append", required=True)
    views.add_argument("--lef", required=True)
    views.add_argument("--netlist", required=True)
    views.add_argument("--powered-netlist", required=True)
    views.add_argument("--gds", required=True)
    views.add_argument("--sram-master", required=True)
    views.add_argument("--corners", required=True, help="corners, slowest first, in one argument")
    views.add_argument("--liberty", action="append", default=[], metavar="CORNER=PATH")
    views.add_argument("--timing", action="append", default=[], metavar="CORNER=PATH")
    views.add_argument("--spef", action="append", default=[], metavar="CORNER=PATH")
    views.add_argument("--sdc", action="append", default=[], metavar="MODE=PATH")
    views.add_argument("--constraints", required=True)
    options = parser.parse_args()

    if options.command == "measure":
        return measure(options)
    return check(options)


if __name__ == "__main__":
    sys.exit(main())
