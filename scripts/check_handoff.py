#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off views of a level against its layout
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib

CORNERS = ("slow", "typical", "fast")
EDGES = ("east", "north", "west", "south")
POSITION_TOLERANCE_UM = 0.0015
DELAY_TOLERANCE_PS = 0.5


class Unread(Exception):
    """A line or structure that the check cannot read."""


# ============================================================================
# Report
# ============================================================================
class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.passed = 0

    def item(self, ok, name, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def write(self, path):
        with open(path, "w") as out:
            for line in self.lines:
                out.write(line + "\n")
            out.write(f"{self.passed} passed, {self.failed} failed\n")
            out.write("PASS\n" if self.failed == 0 and self.passed > 0 else "FAIL\n")


# ============================================================================
# Netlist
# ============================================================================
def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path, level):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+?)\s*;\s*$")
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(level)}\b", line):
                    inside = True
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                    raise Unread(f"{path}: port declaration not read: {line.strip()}")
                for bit in bits(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
                    ports[bit] = direction
    if not inside:
        raise Unread(f"{path}: no module {level}")
    return ports


# ============================================================================
# LEF
# ============================================================================
def lef_statements(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                yield number, line


def read_lef(path, level):
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    for number, line in lef_statements(path):
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            in_macro = words[1] == level
            continue
        if not in_macro:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "signal", "shapes": []}
            pins[words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1].lower()
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            try:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
            except ValueError:
                raise Unread(f"{path}:{number}: RECT not read: {line}")
            pin["shapes"].append((layer, (x1 + x2) / 2, (y1 + y2) / 2))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == level:
            in_macro = False
    if size is None:
        raise Unread(f"{path}: no MACRO {level} with a SIZE")
    return size, pins


# ============================================================================
# DEF
# ============================================================================
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    die = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                add_def_pin(path, statement, pins)
                statement = []
    if units is None or die is None or not in_pins:
        raise Unread(f"{path}: no UNITS, DIEAREA or PINS section")
    die = tuple(value / units for value in die)
    for pin in pins.values():
        pin["shapes"] = [(layer, x / units, y / units) for layer, x, y in pin["shapes"]]
    return die, pins


def add_def_pin(path, words, pins):
    if words[0] != "-":
        raise Unread(f"{path}: PINS statement not read: {' '.join(words[:8])}")
    pin = {"direction": None, "use": "signal", "shapes": []}
    pins[words[1]] = pin
    rects = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1].lower()
        elif word == "USE":
            pin["use"] = words[index + 1].lower()
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = [float(words[index + offset]) for offset in (3, 4, 7, 8)]
            rects.append((layer, numbers))
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
            for layer, (x1, y1, x2, y2) in rects:
                dx, dy = ORIENT[orient]((x1 + x2) / 2, (y1 + y2) / 2)
                pin["shapes"].append((layer, x + dx, y + dy))
            rects = []
        index += 1


# ============================================================================
# Pin file
# ============================================================================
def read_pin_file(path):
    rows = []
    with open(path) as pin_file:
        for number, line in enumerate(pin_file, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 9 or words[0] not in EDGES:
                raise Unread(f"{path}:{number}: line not read: {line.rstrip()}")
            edge, place, x, y, layer, direction, kind, clock, name = words
            rows.append({
                "edge": edge, "place": float(place), "x": float(x), "y": float(y), "layer": layer,
                "direction": direction, "kind": kind, "clocks": [] if clock == "-" else clock.split(","),
                "name": name,
            })
    return rows


# ============================================================================
# Liberty
# ============================================================================
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    with open(path) as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in TOKEN.findall(text):
        yield token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = list(liberty_tokens(path))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if not stack:
                raise Unread(f"{path}: unbalanced braces")
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes.setdefault(token, []).append(" ".join(tokens[position + 2:end]))
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [word for word in tokens[position + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else None
            if after == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
                position = close + (2 if after == ";" else 1)
        else:
            raise Unread(f"{path}: statement not read near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise Unread(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unread(f"{path}: not one library group")
    return libraries[0]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.value(f"variable_{axis}") if template else None
            index = group.attributes.get(f"index_{axis}") or (template.attributes.get(f"index_{axis}") if template else None)
            if variable is None:
                break
            self.variables.append(variable)
            self.indices.append([float(value) for value in index[0][0].split(",")])
        rows = [[float(value) for value in row.split(",")] for row in group.attributes["values"][0]]
        self.values = rows

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], row, coordinates[0])
        column_values = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column_values, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def liberty_cell(library, level):
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.arguments == [level]]
    if len(cells) != 1:
        raise Unread(f"library {library.arguments}: no cell {level}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                if pin.value("direction") is None and group.value("direction") is not None:
                    pin.attributes["direction"] = [group.value("direction")]
                pins[pin.arguments[0]] = pin
    return templates, pins


SEQUENTIAL = {"rising_edge", "falling_edge", "setup_rising", "setup_falling", "hold_rising", "hold_falling"}


# Every transition is read at the table's smallest, an ideal edge. The load
# axis of a view counts the pin's own net, whose capacitance is the axis's
# first point, so the outside load is added to that point.
def smallest_point(table, load):
    point = {}
    for variable, index in zip(table.variables, table.indices):
        point[variable] = index[0] + load if variable == "total_output_net_capacitance" else min(index)
    return point


def arc_value(pin, templates, related, timing_type, tables, load):
    found = None
    for timing in pin.children("timing"):
        if timing.value("related_pin") != related or timing.value("timing_type") != timing_type:
            continue
        for group in timing.groups:
            if group.kind in tables:
                table = Table(group, templates)
                value = table.at(smallest_point(table, load))
                found = value if found is None else max(found, value)
    return found


def tree_middle(pin, templates):
    ends = []
    for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        for timing in pin.children("timing"):
            if timing.value("timing_type") != timing_type:
                continue
            for group in timing.groups:
                if group.kind == "cell_rise":
                    table = Table(group, templates)
                    ends.append(table.at(smallest_point(table, 0.0)))
    if len(ends) != 2:
        return None
    return sum(ends) / 2


# ============================================================================
# Constraints
# ============================================================================
def read_sdc(path):
    clocks = {}
    uncertainty = {}
    loads = {}
    delays = {}
    late = 1.0
    ports_of = re.compile(r"\[get_ports (?:\{([^}]+)\}|([^\]\s]+))\]\s*$")
    with open(path) as sdc:
        for line in sdc:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "create_clock":
                name = words[words.index("-name") + 1]
                period = float(words[words.index("-period") + 1])
                clocks[name] = {"period": period}
            elif words[0] == "set_timing_derate" and words[1] == "-late" and len(words) == 3:
                late = float(words[2])
            elif words[0] == "set_clock_uncertainty" and words[1] == "-setup" and len(words) == 4:
                uncertainty[words[3]] = float(words[2])
            elif words[0] == "set_load":
                match = ports_of.search(line)
                load = [word for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if match and load:
                    for port in (match.group(1) or match.group(2)).split():
                        loads[port] = float(load[0])
            elif words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
                clock = re.search(r"-clock \[get_clocks \{?([^\]}]+)\}?\]", line)
                match = ports_of.search(line)
                if not clock or not match:
                    raise Unread(f"{path}: port delay not read: {line.strip()}")
                for port in (match.group(1) or match.group(2)).split():
                    delays.setdefault(port, []).append((clock.group(1).strip(), float(words[1])))
    return clocks, uncertainty, loads, delays, late


def read_budgets(arguments):
    budgets = []
    clock_limits = []
    if arguments.limits:
        with open(arguments.limits, "rb") as limits_file:
            limits = tomllib.load(limits_file)
        timing = limits.get("timing", {})
        for port in timing.get("port", []):
            if "func" not in port.get("modes", []):
                continue
            budgets.append({
                "glob": port["name"],
                "input": port["input_ns"][1] * 1000 if "input_ns" in port else None,
                "output": port["output_ns"][1] * 1000 if "output_ns" in port else None,
                "source": arguments.limits,
            })
        for clock in timing.get("clock", []):
            if "func" in clock.get("modes", []):
                clock_limits.append((clock["name"], clock["period_ns"] * 1000))
    for budget in arguments.budget:
        glob, _, delay = budget.partition("=")
        budgets.append({"glob": glob, "input": float(delay), "output": float(delay), "source": "--budget"})
    return budgets, clock_limits


# ============================================================================
# Checks
# ============================================================================
def check_files(arguments, report):
    level = arguments.level
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pins.txt", f"{level}_shift.sdc"]
    for corner in CORNERS:
        names += [f"{level}_{corner}.lib", f"{level}_{corner}.spef", f"{level}_func_{corner}.sdc"]
    missing = [name for name in names if not os.path.isfile(os.path.join(arguments.views, name))
               or os.path.getsize(os.path.join(arguments.views, name)) == 0]
    report.item(not missing, "files", f"missing or empty: {' '.join(missing)}" if missing
                else f"all {len(names)} views of {level} in {arguments.views}")
    for corner in CORNERS:
        path = os.path.join(arguments.views, f"{level}_{corner}.spef")
        if path.split("/")[-1] in missing:
            continue
        with open(path) as spef:
            head = [next(spef, "") for _ in range(20)]
        design = [line for line in head if line.startswith("*DESIGN")]
        ok = head[0].startswith("*SPEF") and design and f'"{level}"' in design[0]
        report.item(ok, f"spef/{corner}", f"SPEF of {level}" if ok else f"{path} is no SPEF of {level}")
    return missing


def compare_ports(name, reference, other, report):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(port for port in set(reference) & set(other) if reference[port] != other[port])
    problems = []
    if missing:
        problems.append(f"{len(missing)} netlist ports missing ({' '.join(missing[:5])})")
    if extra:
        problems.append(f"{len(extra)} ports not in the netlist ({' '.join(extra[:5])})")
    if turned:
        problems.append(f"{len(turned)} directions differ ({' '.join(f'{port} {reference[port]}/{other[port]}' for port in turned[:5])})")
    report.item(not problems, f"ports/{name}", "; ".join(problems) if problems
                else f"the netlist's {len(reference)} ports and directions")


def edge_of(x, y, die):
    gaps = {"east": die[2] - x, "west": x - die[0], "north": die[3] - y, "south": y - die[1]}
    return min(EDGES, key=lambda edge: gaps[edge])


def edge_order(pins, die):
    order = {edge: [] for edge in EDGES}
    for name, (layer, x, y) in pins.items():
        edge = edge_of(x, y, die)
        key = -y if edge in ("east", "west") else x
        order[edge].append((key, name))
    return {edge: [name for _, name in sorted(rows)] for edge, rows in order.items()}


def check_positions(rows, lef_size, lef_pins, die, def_pins, report):
    at_file = {row["name"]: (row["layer"], row["x"], row["y"]) for row in rows}
    origin = (die[0], die[1])
    sources = {
        "def": {name: pin["shapes"] for name, pin in def_pins.items()},
        "lef": {name: [(layer, x + origin[0], y + origin[1]) for layer, x, y in pin["shapes"]]
                for name, pin in lef_pins.items()},
    }
    for source, shapes_of in sources.items():
        moved = []
        for name, (layer, x, y) in at_file.items():
            shapes = shapes_of.get(name, [])
            if not any(shape_layer == layer and abs(shape_x - x) <= POSITION_TOLERANCE_UM
                       and abs(shape_y - y) <= POSITION_TOLERANCE_UM for shape_layer, shape_x, shape_y in shapes):
                seen = f"{shapes[0][0]} ({shapes[0][1]:.3f}, {shapes[0][2]:.3f})" if shapes else "no shape"
                moved.append(f"{name} at {layer} ({x:.3f}, {y:.3f}) in the pin file, {seen} in the {source.upper()}")
        report.item(not moved, f"positions/{source}", f"{len(moved)} pins differ: {'; '.join(moved[:4])}" if moved
                    else f"{len(at_file)} pins on their layer and place")
    lef_die = (die[0], die[1], die[0] + lef_size[0], die[1] + lef_size[1])
    size_ok = all(abs(a - b) <= POSITION_TOLERANCE_UM for a, b in zip(lef_die, die))
    report.item(size_ok, "outline", f"LEF {lef_size[0]:.3f} x {lef_size[1]:.3f} um, DEF die "
                f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    first = {name: shapes[0] for name, shapes in sources["def"].items() if shapes}
    orders = {
        "pin file": {edge: [row["name"] for row in rows if row["edge"] == edge] for edge in EDGES},
        "DEF": edge_order(first, die),
        "LEF": edge_order({name: shapes[0] for name, shapes in sources["lef"].items() if shapes}, die),
    }
    for edge in EDGES:
        reference = orders["pin file"][edge]
        for source in ("DEF", "LEF"):
            other = orders[source][edge]
            if other == reference:
                report.item(True, f"order/{edge}/{source}", f"{len(reference)} pins in the pin file's order")
                continue
            where = next((index for index, (a, b) in enumerate(zip(reference, other)) if a != b),
                         min(len(reference), len(other)))
            report.item(False, f"order/{edge}/{source}",
                        f"pin file has {len(reference)} pins, {source} {len(other)}; first difference at place "
                        f"{where + 1}: {reference[where] if where < len(reference) else 'end'} in the pin file, "
                        f"{other[where] if where < len(other) else 'end'} in the {source}")


def check_supplies(lef_pins, def_pins, report):
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("power", "ground")}
    uses = {pin["use"] for pin in supplies.values()}
    report.item(uses == {"power", "ground"}, "supply/pins",
                f"LEF supply pins {' '.join(sorted(supplies)) or 'none'}")
    for name in sorted(set(supplies) | {name for name, pin in def_pins.items() if pin["use"] in ("power", "ground")}):
        lef_shapes = sorted(lef_pins.get(name, {"shapes": []})["shapes"])
        def_shapes = sorted(def_pins.get(name, {"shapes": []})["shapes"])
        differ = [(a, b) for a, b in zip(lef_shapes, def_shapes)
                  if a[0] != b[0] or abs(a[1] - b[1]) > POSITION_TOLERANCE_UM or abs(a[2] - b[2]) > POSITION_TOLERANCE_UM]
        same = len(lef_shapes) == len(def_shapes) and not differ
        layers = " ".join(sorted({layer for layer, _, _ in def_shapes}))
        first = (f"LEF {differ[0][0][0]} ({differ[0][0][1]:.3f}, {differ[0][0][2]:.3f}), "
                 f"DEF {differ[0][1][0]} ({differ[0][1][1]:.3f}, {differ[0][1][2]:.3f})" if differ else "none")
        report.item(same, f"supply/{name}", f"{len(def_shapes)} shapes on {layers} in both" if same
                    else f"LEF has {len(lef_shapes)} shapes, DEF {len(def_shapes)}; first difference {first}")


def check_east_file(path, rows, report):
    committed = read_pin_file(path)
    east = [row for row in rows if row["edge"] == "east"]
    if any(row["edge"] != "east" for row in committed):
        report.item(False, "east-pins", f"{path} holds pins of other edges")
        return
    differ = [f"{a['name']}/{b['name']}" for a, b in zip(committed, east) if a != b]
    ok = len(committed) == len(east) and not differ
    report.item(ok, "east-pins", f"{path} matches the layout's {len(east)} east pins" if ok else
                f"{path} has {len(committed)} east pins, the layout {len(east)}; "
                f"{len(differ)} lines differ ({' '.join(differ[:4])}); run make east-pins")


def check_clocks(corner, pins, rows, report):
    view_clocks = sorted(name for name, pin in pins.items() if pin.value("clock") == "true")
    file_clocks = sorted(row["name"] for row in rows if row["kind"] == "clock")
    report.item(view_clocks == file_clocks, f"clocks/{corner}",
                f"clock pins {' '.join(view_clocks)}" if view_clocks == file_clocks
                else f"view has clock pins {' '.join(view_clocks)}, pin file {' '.join(file_clocks)}")
    source_of = {}
    for row in rows:
        if row["kind"] == "clock":
            for clock in row["clocks"]:
                source_of[clock] = row["name"]
    wrong = []
    for row in rows:
        pin = pins.get(row["name"])
        if pin is None or row["kind"] == "clock":
            continue
        related = {timing.value("related_pin") for timing in pin.children("timing")
                   if timing.value("timing_type") in SEQUENTIAL}
        expected = {source_of.get(clock, f"?{clock}") for clock in row["clocks"]}
        if related - expected:
            wrong.append(f"{row['name']} timed against {' '.join(sorted(related))}, pin file {' '.join(row['clocks']) or '-'}")
    report.item(not wrong, f"pin-clocks/{corner}", f"{len(wrong)} pins: {'; '.join(wrong[:4])}" if wrong
                else "every clocked arc relates to the pin file's clock")
    return source_of


def check_budgets(corner, templates, pins, rows, sdc, budgets, clock_limits, source_of, report):
    clocks, uncertainty, loads, delays, late = sdc
    clocked = {row["name"] for row in rows if row["clocks"]}
    for glob, period in clock_limits:
        for clock in fnmatch.filter(clocks, glob):
            ok = abs(clocks[clock]["period"] - period) <= DELAY_TOLERANCE_PS
            report.item(ok, f"period/{corner}/{clock}",
                        f"{clocks[clock]['period']:.1f} ps, limit {period:.1f} ps")
    for budget in budgets:
        ports = sorted(port for port, pin in pins.items()
                       if fnmatch.fnmatchcase(port, budget["glob"]) and pin.value("clock") != "true")
        if not ports:
            report.item(False, f"budget/{corner}/{budget['glob']}", f"no port of the view matches {budget['glob']}")
            continue
        for direction in ("input", "output"):
            limit = budget[direction]
            chosen = [port for port in ports if pins[port].value("direction") == direction]
            if limit is None or not chosen:
                continue
            misses, unread, untimed, worst = [], [], [], None
            for port in chosen:
                # A port that no timed path reaches in the layout and that has
                # no arc in the view drives or is driven by nothing timed.
                if port not in clocked and not pins[port].children("timing"):
                    untimed.append(port)
                    continue
                constrained = delays.get(port, [])
                if len(constrained) != 1:
                    unread.append(f"{port}: {len(constrained)} max delays in the constraints")
                    continue
                clock, delay = constrained[0]
                if abs(delay - limit) > DELAY_TOLERANCE_PS:
                    unread.append(f"{port}: constraints give {delay:.1f} ps against the budget's {limit:.1f}")
                source = source_of.get(clock)
                if clock not in clocks or source not in pins:
                    unread.append(f"{port}: clock {clock} has no pin in the view")
                    continue
                middle = tree_middle(pins[source], templates)
                if middle is None:
                    unread.append(f"{port}: the view gives no clock tree path of {source}")
                    continue
                # The views hold no OCV. A clock-to-output arc is a delay, so it
                # takes the constraints' late derate. A setup arc mixes data and
                # clock and is read as given, but an input is launched from the
                # late arrival of the register that the constraints count from,
                # so the tree's middle takes the late derate there.
                if direction == "output":
                    figure = arc_value(pins[port], templates, source, "rising_edge",
                                       ("cell_rise", "cell_fall"), loads.get(port, 0.0))
                    figure = None if figure is None else figure * late
                    inside = None if figure is None else figure - middle
                else:
                    figure = arc_value(pins[port], templates, source, "setup_rising",
                                       ("rise_constraint", "fall_constraint"), 0.0)
                    inside = None if figure is None else figure + middle * late
                if figure is None:
                    unread.append(f"{port}: the view has no {'clock-to-output' if direction == 'output' else 'setup'} arc on {source}")
                    continue
                allowed = clocks[clock]["period"] - limit - uncertainty.get(clock, 0.0)
                margin = allowed - inside
                if worst is None or margin < worst[0]:
                    worst = (margin, port, figure, middle, allowed)
                if margin < 0:
                    misses.append(port)
            name = f"budget/{corner}/{budget['glob']}/{direction}s"
            if untimed:
                report.item(True, f"{name}/untimed", f"{len(untimed)} ports without a timed path or an arc: "
                            f"{' '.join(untimed[:12])}{' ...' if len(untimed) > 12 else ''}")
            if unread:
                report.item(False, name, f"{len(unread)} ports not judged: {'; '.join(unread[:4])}")
            if worst is None:
                continue
            margin, port, figure, middle, allowed = worst
            what = "clock-to-output" if direction == "output" else "setup"
            detail = (f"worst {port}: {what} {figure:.1f} ps, tree middle {middle:.1f} ps, "
                      f"{allowed - margin:.1f} ps against {allowed:.1f} ps allowed "
                      f"({limit:.0f} ps budget), margin {margin:.1f} ps")
            over = f" ({' '.join(misses[:8])}{' ...' if len(misses) > 8 else ''})" if misses else ""
            report.item(not misses, name, (f"{len(misses)} of {len(chosen)} over budget{over}, " if misses
                                           else f"{len(chosen)} within budget, ") + detail)


# ============================================================================
# Main
# ============================================================================
def run(arguments, report):
    missing = check_files(arguments, report)
    level = arguments.level
    view = lambda name: os.path.join(arguments.views, name)

    netlist = read_netlist(view(f"{level}.v"), level) if f"{level}.v" not in missing else None
    rows = read_pin_file(view(f"{level}_pins.txt")) if f"{level}_pins.txt" not in missing else None
    lef_size, lef_pins = read_lef(view(f"{level}.lef"), level) if f"{level}.lef" not in missing else (None, None)
    die, all_def_pins = read_def(arguments.def_file)
    def_pins = {name: pin for name, pin in all_def_pins.items() if pin["use"] not in ("power", "ground")}
    if lef_pins is not None:
        check_supplies(lef_pins, {name: dict(pin, shapes=[(layer, x - die[0], y - die[1]) for layer, x, y in pin["shapes"]])
                                  for name, pin in all_def_pins.items()}, report)
        lef_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("power", "ground")}

    if netlist is None:
        report.item(False, "ports", "no netlist, so no port is judged")
        return
    compare_ports("def", netlist, {name: pin["direction"] for name, pin in def_pins.items()}, report)
    if lef_pins is not None:
        compare_ports("lef", netlist, {name: pin["direction"] for name, pin in lef_pins.items()}, report)
    if rows is not None:
        compare_ports("pin-file", netlist, {row["name"]: row["direction"] for row in rows}, report)
    if rows is not None and lef_pins is not None:
        check_positions(rows, lef_size, lef_pins, die, def_pins, report)
    if rows is not None and arguments.east_pins:
        check_east_file(arguments.east_pins, rows, report)

    budgets, clock_limits = read_budgets(arguments)
    if not budgets:
        report.item(False, "budgets", "no port budget given")
    for corner in CORNERS:
        if f"{level}_{corner}.lib" in missing or rows is None:
            report.item(False, f"view/{corner}", "no view or no pin file, so this corner is not judged")
            continue
        templates, pins = liberty_cell(read_liberty(view(f"{level}_{corner}.lib")), level)
        compare_ports(f"liberty/{corner}", netlist, {name: pin.value("direction") for name, pin in pins.items()}, report)
        source_of = check_clocks(corner, pins, rows, report)
        if f"{level}_func_{corner}.sdc" in missing:
            report.item(False, f"budget/{corner}", "no func constraints, so no budget is judged")
            continue
        sdc = read_sdc(view(f"{level}_func_{corner}.sdc"))
        check_budgets(corner, templates, pins, rows, sdc, budgets, clock_limits, source_of, report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits")
    parser.add_argument("--budget", action="append", default=[])
    parser.add_argument("--east-pins")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        run(arguments, report)
    except (Unread, OSError, KeyError, ValueError, IndexError) as error:
        report.item(False, "read", f"the check stopped: {type(error).__name__}: {error}")
    report.write(arguments.report)
    print(open(arguments.report).read(), end="")
    return 0 if report.failed == 0 and report.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
