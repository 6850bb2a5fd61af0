#!/usr/bin/env python3
# =============================================================================
# integration_tables.py   Generated tables of the integration notes
# =============================================================================

import argparse
import functools
import re
import sys
import textwrap
from pathlib import Path

from lef_shapes import read_abstract, read_taps, side

MODES = ["func", "shift", "bist"]
MODEL_MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
CLOCKS = ["core_clk", "ing_clk"]
EDGES = ["west", "east", "south", "north"]
SUPPLY_VOLTS = 1.2
LOAD_SCALE = 1.25
DROP_LIMIT_PCT = 2.0
TAPS_PER_RAIL = 6

# Block levels with tables in the document, and their inputs
LEVELS = {
    "demod":   {"prefix": "", "views": "views", "config": "signoff/demod.toml", "variant": "base",
                "signoff": "signoff/demod", "checks": "checks", "corners_target": "power-corners"},
    "compact": {"prefix": "compact_", "views": "views/compact", "config": "signoff/demod_compact.toml",
                "variant": "compact", "signoff": "signoff/demod_compact", "checks": "checks/compact",
                "corners_target": "compact-power-corners"},
}

# Release 1.2, which the derivative is compared with
RELEASE_LEF = "views/demod.lef"
RELEASE_MODELS = "views/eco"
RELEASE_CONFIG = "signoff/demod_eco.toml"
RELEASE_SIGNOFF = "signoff/demod_eco"

BEGIN = re.compile(r"^\.\. begin generated table (\w+)\s*$")
END = re.compile(r"^\.\. end generated table (\w+)\s*$")


class Unreadable(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is no number")


def existing(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path


# -----------------------------------------------------------------------------
# Text formatting
# -----------------------------------------------------------------------------

def table(headers, rows, right=()):
    """Simple reStructuredText table, numbers right-aligned."""
    rows = [[str(cell) for cell in row] for row in rows]
    if any(not row[0] for row in rows):
        raise Unreadable("a table row has an empty first cell")
    widths = [max(len(cell) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if index in right else cell.ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(headers), rule, *[line(row) for row in rows], rule]


def compress(names):
    """Port names with bus bits in ranges, e.g. ``dec_data[43:0]``."""
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    parts = [(name, f"``{name}``") for name in singles]
    for base, bits in buses.items():
        bits.sort()
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        for low, high in runs:
            label = f"{base}[{high}:{low}]" if high > low else f"{base}[{low}]"
            parts.append((f"{base}[{low}]", f"``{label}``"))
    return ", ".join(text for _, text in sorted(parts, key=lambda part: natural(part[0])))


def paragraph(text):
    return textwrap.wrap(text, width=79, break_long_words=False, break_on_hyphens=False)


def fixed(value, digits):
    return f"{value:,.{digits}f}"


# -----------------------------------------------------------------------------
# Liberty models
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|(?P<string>"(?:[^"\\]|\\.)*")|(?P<word>[^\s(){}:;,"]+)|(?P<mark>[(){}:;,])|(?P<bad>.)')


def liberty_tokens(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.DOTALL).replace("\\\n", " ")
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("bad"):
            line = text.count("\n", 0, match.start()) + 1
            raise Unreadable(f"{path}:{line}: unparsed character {match.group('bad')!r}")
        for kind in ("string", "word", "mark"):
            if match.group(kind):
                tokens.append(match.group(kind).strip('"') if kind == "string" else match.group(kind))
    return tokens


def liberty_body(tokens, index, path):
    """Attributes and groups up to the closing brace; returns (group, next index)."""
    group = {"attributes": {}, "groups": []}
    while True:
        if index >= len(tokens):
            raise Unreadable(f"{path}: a group is not closed")
        if tokens[index] == "}":
            return group, index + 1
        name = tokens[index]
        if tokens[index + 1] == ":":
            end = tokens.index(";", index + 2)
            group["attributes"][name] = " ".join(tokens[index + 2:end])
            index = end + 1
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            arguments = [token for token in tokens[index + 2:end] if token != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = liberty_body(tokens, index + 1, path)
                child["type"], child["arguments"] = name, arguments
                group["groups"].append(child)
            else:
                group["attributes"][name] = arguments
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise Unreadable(f"{path}: unparsed statement at {name!r} {tokens[index + 1]!r}")


def read_model(path):
    """Templates and the pins of the one cell of a block's timing model."""
    tokens = liberty_tokens(existing(path))
    if tokens[:2] != ["library", "("]:
        raise Unreadable(f"{path} holds no library")
    start = tokens.index("{")
    library, _ = liberty_body(tokens, start + 1, path)
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["arguments"][0]] = group["attributes"]
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path} holds {len(cells)} cells, not one")

    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                pins[child["arguments"][0]] = child
            elif child["type"] == "bus":
                collect(child)

    collect(cells[0])
    if not pins:
        raise Unreadable(f"{path} has a cell without pins")
    return {"path": path, "templates": templates, "pins": pins}


def timings(pin):
    return [group for group in pin["groups"] if group["type"] == "timing"]


def table_values(model, group, where):
    """(index_1, values) of a one-dimensional table group."""
    template = model["templates"].get(group["arguments"][0], {}) if group["arguments"] else {}
    index = group["attributes"].get("index_1", template.get("index_1"))
    values = group["attributes"].get("values")
    if index is None or values is None or len(values) != 1:
        raise Unreadable(f"{where}: table without one row of values")
    if group["arguments"][0] != "scalar" and template.get("variable_1") != "input_net_transition":
        raise Unreadable(f"{where}: table is not indexed by the input transition")
    points = [number(value, where) for value in index[0].split(",")]
    row = [number(value, where) for value in values[0].split(",")]
    if len(points) != len(row):
        raise Unreadable(f"{where}: index and values differ in length")
    return points, row


def interpolate(points, row, at):
    if at <= points[0]:
        return row[0]
    for (x0, y0), (x1, y1) in zip(zip(points, row), zip(points[1:], row[1:])):
        if at <= x1:
            return y0 + (y1 - y0) * (at - x0) / (x1 - x0)
    return row[-1]


def clock_tree(model, clock, kind, transition):
    where = f"{model['path']}: pin {clock} {kind}"
    pin = model["pins"].get(clock)
    if pin is None:
        raise Unreadable(f"{model['path']} has no pin {clock}")
    found = [group for group in timings(pin) if group["attributes"].get("timing_type") == kind]
    if len(found) != 1:
        raise Unreadable(f"{where}: {len(found)} arcs, not one")
    rise = [group for group in found[0]["groups"] if group["type"] == "cell_rise"]
    if len(rise) != 1:
        raise Unreadable(f"{where}: no cell_rise table")
    return interpolate(*table_values(model, rise[0], where), transition)


def minimum_period(model, clock):
    pin = model["pins"][clock]
    for group in timings(pin):
        if group["attributes"].get("timing_type") == "minimum_period":
            rise = [child for child in group["groups"] if child["type"] == "rise_constraint"]
            if rise:
                values = rise[0]["attributes"].get("values", [""])
                return number(values[0], f"{model['path']}: {clock} minimum_period")
    return None


CHECK_TYPES = {"setup_rising", "hold_rising", "setup_falling", "hold_falling",
               "recovery_rising", "removal_rising", "recovery_falling", "removal_falling"}


def unchecked_inputs(model):
    names = []
    for name, pin in model["pins"].items():
        if pin["attributes"].get("direction") != "input" or pin["attributes"].get("clock") == "true":
            continue
        if not any(group["attributes"].get("timing_type") in CHECK_TYPES for group in timings(pin)):
            names.append(name)
    return sorted(names, key=natural)


def capacitance(model, name):
    value = model["pins"][name]["attributes"].get("capacitance")
    if value is None:
        raise Unreadable(f"{model['path']}: pin {name} has no capacitance")
    return number(value, f"{model['path']}: pin {name}")


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

def matching(text, start, opening, closing, where):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    raise Unreadable(f"{where}: {opening} is not closed")


class Constraints:
    """The Tcl subset of the project's SDC files, read without a timer."""

    def __init__(self, root):
        self.root = root
        self.variables = {}
        self.clocks = {}
        self.case = {}
        self.delays = {}
        self.derates = {}
        self.driving_cell = None
        self.load = None

    def read(self, path):
        path = existing(self.root / path)
        command, start = "", None
        for line_number, line in enumerate(path.read_text().splitlines(), 1):
            start = start or line_number
            if line.rstrip().endswith("\\"):
                command += line.rstrip()[:-1] + " "
                continue
            command, text, where = "", (command + line).strip(), f"{path}:{start}"
            start = None
            if text and not text.startswith("#"):
                self.command(self.words(text, where), where)

    def words(self, text, where):
        words = []
        index = 0
        while index < len(text):
            if text[index].isspace():
                index += 1
                continue
            expand = text.startswith("{*}", index)
            if expand:
                index += 3
            if text[index] == "{":
                end = matching(text, index, "{", "}", where)
                value = text[index + 1:end]
            elif text[index] == "[":
                end = matching(text, index, "[", "]", where)
                value = self.command(self.words(text[index + 1:end], where), where)
            elif text[index] == '"':
                end = text.index('"', index + 1)
                value = self.substitute(text[index + 1:end], where)
            else:
                end = index
                while end + 1 < len(text) and not text[end + 1].isspace():
                    end += 1
                value = self.substitute(text[index:end + 1], where)
            index = end + 1
            if expand:
                words += list(value) if isinstance(value, list) else value.split()
            else:
                words.append(value)
        return words

    def substitute(self, word, where):
        if "[" in word:
            raise Unreadable(f"{where}: bracket inside the word {word!r}")
        whole = re.fullmatch(r"\$(\w+)", word)
        if whole:
            if whole.group(1) not in self.variables:
                raise Unreadable(f"{where}: ${whole.group(1)} is not set")
            return self.variables[whole.group(1)]

        def value(match):
            if match.group(1) not in self.variables:
                raise Unreadable(f"{where}: ${match.group(1)} is not set")
            return str(self.variables[match.group(1)])

        return re.sub(r"\$(\w+)", value, word)

    @staticmethod
    def options(arguments, flags, valued, where):
        found, positional = {}, []
        index = 0
        while index < len(arguments):
            word = arguments[index]
            if isinstance(word, str) and word in flags:
                found[word] = True
            elif isinstance(word, str) and word in valued:
                found[word] = arguments[index + 1]
                index += 1
            elif isinstance(word, str) and re.fullmatch(r"-[a-z_]+", word):
                raise Unreadable(f"{where}: option {word} is not read here")
            else:
                positional.append(word)
            index += 1
        return found, positional

    def command(self, words, where):
        name, arguments = words[0], words[1:]
        if name == "set" and len(arguments) == 2:
            self.variables[arguments[0]] = arguments[1]
            return arguments[1]
        if name == "source" and len(arguments) == 1:
            # Sourced files outside the project only define the port budgets'
            # reference procedures, which at_mean_arrival below stands in for.
            if not Path(arguments[0]).is_absolute():
                self.read(arguments[0])
            return ""
        if name == "get_ports":
            return ("ports",) + tuple(" ".join(arguments).split())
        if name == "get_clocks" and len(arguments) == 1:
            return arguments[0]
        if name in ("all_inputs", "all_outputs") and not arguments:
            return ("ports", name)
        if name == "at_mean_arrival" and len(arguments) == 1:
            return ["-clock", arguments[0]]
        if name == "create_clock":
            found, rest = self.options(arguments, (), ("-name", "-period"), where)
            self.clocks.setdefault(found["-name"], {})["period"] = number(found["-period"], where)
            return ""
        if name == "set_clock_uncertainty":
            found, rest = self.options(arguments, ("-setup", "-hold"), (), where)
            for kind in ("-setup", "-hold"):
                if kind in found:
                    self.clocks.setdefault(rest[1], {})[kind[1:]] = number(rest[0], where)
            return ""
        if name == "set_case_analysis":
            for port in arguments[1][1:]:
                self.case[port] = arguments[0]
            return ""
        if name == "set_timing_derate":
            found, rest = self.options(arguments, ("-early", "-late", "-cell_delay", "-net_delay"), (), where)
            for bound in ("-early", "-late"):
                if bound in found:
                    self.derates[bound[1:]] = number(rest[0], where)
            return ""
        if name == "set_driving_cell":
            found, rest = self.options(arguments, (), ("-lib_cell", "-pin"), where)
            self.driving_cell = found["-lib_cell"]
            return ""
        if name == "set_load":
            self.load = number(arguments[0], where)
            return ""
        if name in ("set_input_delay", "set_output_delay"):
            found, rest = self.options(arguments, ("-max", "-min", "-add_delay"), ("-clock", "-reference_pin"), where)
            if len(rest) != 2 or not isinstance(rest[1], tuple):
                raise Unreadable(f"{where}: expected a delay and ports")
            kind = "input" if name == "set_input_delay" else "output"
            entry = self.delays.setdefault((kind, rest[1][1:], found["-clock"]), {})
            for bound in ("-max", "-min"):
                if bound in found or ("-max" not in found and "-min" not in found):
                    entry[bound[1:]] = number(rest[0], where)
            return ""
        if name in ("set_max_delay", "set_false_path"):
            return ""
        raise Unreadable(f"{where}: command {name} is not read here")


def read_modes(root, folder):
    modes = {}
    for mode in MODES:
        constraints = Constraints(root)
        constraints.read(folder / f"demod_{mode}.sdc")
        if not constraints.clocks or not constraints.delays:
            raise Unreadable(f"{folder / f'demod_{mode}.sdc'} sets no clock or no port delay")
        modes[mode] = constraints
    return modes


def merged(rows_by_mode):
    """Rows of modes with equal content, joined into one label."""
    groups = []
    for mode, rows in rows_by_mode.items():
        for group in groups:
            if group[1] == rows:
                group[0].append(mode)
                break
        else:
            groups.append(([mode], rows))
    return [(", ".join(f"``{mode}``" for mode in modes), rows) for modes, rows in groups]


# -----------------------------------------------------------------------------
# Reports of the flow, sign-off and the project's checks
# -----------------------------------------------------------------------------

def read_chains(path):
    lines = [line for line in existing(path).read_text().splitlines() if line.strip()]
    if not lines or lines[0].split()[:4] != ["chain", "length", "ing_clk", "lockups"]:
        raise Unreadable(f"{path}:1: expected a header 'chain length ing_clk lockups'")
    chains = []
    for line_number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            chains.append((int(words[0]), int(words[1]), int(words[2]), int(words[3])))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{line_number}: unparsed line: {line}")
    return chains


def read_instance_power(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    total = 0.0
    with open(existing(path)) as lines:
        if lines.readline().rstrip("\n") != header:
            raise Unreadable(f"{path}:1: expected the header {header!r}")
        for line_number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable(f"{path}:{line_number}: unparsed line")
            total += number(fields[5], f"{path}:{line_number}")
    if total <= 0.0:
        raise Unreadable(f"{path} sums to no power")
    return total


def read_supply_volts(path):
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", existing(path).read_text(), re.MULTILINE)
    if not match:
        raise Unreadable(f"{path} gives no supply voltage")
    return number(match.group(1), str(path))


def read_worst_drop(path, supply):
    """Largest distance of an instance's supply pin from its ideal voltage."""
    header = "Instance,Terminal,Layer,X location,Y location,Voltage"
    worst = None
    with open(existing(path)) as lines:
        if lines.readline().strip() != header:
            raise Unreadable(f"{path}:1: expected the header {header!r}")
        for line_number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").rsplit(",", 1)
            if len(fields) != 2:
                raise Unreadable(f"{path}:{line_number}: unparsed line")
            drop = abs(supply - number(fields[1], f"{path}:{line_number}"))
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        raise Unreadable(f"{path} lists no voltage")
    return worst


def read_drops(signoff):
    supply = read_supply_volts(signoff / "ir/VDD.log")
    if abs(supply - SUPPLY_VOLTS) > 1e-6:
        raise Unreadable(f"{signoff / 'ir/VDD.log'} analyses VDD at {supply} V, not {SUPPLY_VOLTS} V")
    return {"VDD": read_worst_drop(signoff / "ir/VDD.voltage.csv", supply),
            "VSS": read_worst_drop(signoff / "ir/VSS.voltage.csv", 0.0)}


def read_idle(path):
    text = existing(path).read_text()
    match = re.search(r"^Total\s+([\d.]+)\s+([\d.]+)\s*$", text, re.MULTILINE)
    verdict = re.search(r"^check idle: (pass|fail)\b", text, re.MULTILINE)
    if not match or not verdict:
        raise Unreadable(f"{path} gives no total power or no verdict")
    return {"workload": float(match.group(1)) / 1000, "idle": float(match.group(2)) / 1000,
            "verdict": verdict.group(1)}


def read_supply_currents(path):
    text = existing(path).read_text()
    if not re.search(r"^check supply-currents: pass\b", text, re.MULTILINE):
        raise Unreadable(f"{path} gives no passing verdict")
    rows = []
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("typical", "slow", "fast"):
            rows.append({"corner": fields[0], "volts": number(fields[1], str(path)), "run": fields[2],
                         "power": number(fields[3], str(path)), "current": number(fields[5], str(path))})
    if len(rows) != 6:
        raise Unreadable(f"{path} gives {len(rows)} rows of corner and run, not 6")
    return rows


def read_em(path):
    text = existing(path).read_text()
    match = re.search(r"^check em: (pass|fail)\b.*worst ([\d.]+)% of the DC limit", text, re.MULTILINE)
    if not match:
        raise Unreadable(f"{path} gives no worst share of the DC limit")
    return match.group(1), float(match.group(2))


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def pin_places(block, lef_label):
    """(pin, direction, edge, layer, centre along the edge in um) of each signal pin."""
    places = []
    for name, pin in block["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise Unreadable(f"{lef_label}: pin {name} has {len(pin['shapes'])} shapes, not one")
        layer, box = pin["shapes"][0]
        edge = side(box, block["size"])
        if edge is None:
            raise Unreadable(f"{lef_label}: pin {name} lies on no single edge")
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        places.append((name, pin["direction"].lower(), edge, layer, along / 1000))
    return sorted(places, key=lambda place: (EDGES.index(place[2]), place[4], natural(place[0])))


def edges_table(block, places, run, lef_label):
    width, height = (value / 1000 for value in block["size"])
    lines = paragraph(f"The outline of run {run} is {fixed(width, 2)} x {fixed(height, 2)} um "
                      f"(``{lef_label}``). Its signal pins are grouped by edge in the following table. "
                      f"A position is the pin's centre along its edge, from the lower left corner "
                      f"of the outline.") + [""]
    rows = []
    for edge in EDGES:
        on_edge = [place for place in places if place[2] == edge]
        if not on_edge:
            continue
        layers = sorted({place[3] for place in on_edge})
        rows.append([edge, str(len(on_edge)), ", ".join(layers),
                     f"{fixed(on_edge[0][4], 2)} to {fixed(on_edge[-1][4], 2)}",
                     compress(place[0] for place in on_edge)])
    lines += table(["Edge", "Pins", "Layer", "Positions (um)", "Ports"], rows, right={1})
    return lines


def pins_table(places, model, run, lef_label, model_label):
    lines = paragraph(f"Every signal pin of run {run} is listed in the following table, from "
                      f"``{lef_label}``. The input capacitance is that of ``{model_label}``, port "
                      f"net included.") + [""]
    rows = []
    for name, direction, edge, layer, along in places:
        load = fixed(capacitance(model, name), 4) if direction == "input" else ""
        rows.append([f"``{name}``", direction, edge, layer, fixed(along, 2), load])
    lines += table(["Pin", "Direction", "Edge", "Layer", "Position (um)", "Input (pF)"], rows, right={4, 5})
    return lines


def tap_landings(block, taps, lef_label, config_label):
    """(net, edge, layer, landing box) of each tap, by net, then south to north, then x."""
    height = block["size"][1]
    landings = []
    for net, layer, x, y in sorted(taps, key=lambda tap: (tap[0], tap[3], tap[2])):
        pin = block["pins"].get(net)
        if pin is None:
            raise Unreadable(f"{lef_label} has no supply pin {net}")
        landing = [box for shape_layer, box in pin["shapes"]
                   if shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if len(landing) != 1:
            raise Unreadable(f"{lef_label}: the {net} tap at ({x / 1000}, {y / 1000}) lies on "
                              f"{len(landing)} {layer} shapes of its pin")
        landings.append((net, "south" if y < height / 2 else "north", layer, landing[0]))
    for net in ("VDD", "VSS"):
        count = sum(1 for landing in landings if landing[0] == net)
        if count != TAPS_PER_RAIL:
            raise Unreadable(f"{config_label} gives {count} taps on {net}, not {TAPS_PER_RAIL}")
    return landings


def span(low, high):
    return f"{fixed(low / 1000, 2)} to {fixed(high / 1000, 2)}"


def taps_table(block, taps, run, lef_label, config_label):
    lines = paragraph(f"The supply taps of run {run} are given in the following table, from the power "
                      f"sources of ``{config_label}`` and the supply pins of ``{lef_label}``. Each "
                      f"landing is the end of one TopMetal1 trunk.") + [""]
    rows = [[f"``{net}``", edge, layer, span(box[0], box[2]), span(box[1], box[3])]
            for net, edge, layer, box in tap_landings(block, taps, lef_label, config_label)]
    lines += table(["Net", "Edge", "Layer", "x (um)", "y (um)"], rows)
    return lines


def power_table(workload_watts, idle, corners, run, signoff_label="build/signoff/demod",
                checks_label="build/checks", corners_target="power-corners"):
    typical_idle = [row for row in corners if row["corner"] == "typical" and row["run"] == "idle"]
    if len(typical_idle) != 1:
        raise Unreadable("the supply current report gives no idle run at the typical corner")
    idle_watts = typical_idle[0]["power"] / 1000
    lines = paragraph(f"The supply current of run {run} is given in the following table at the "
                      f"typical corner and {SUPPLY_VOLTS} V, macros included. The workload's power is "
                      f"sign-off's (``{signoff_label}/power``), and the idle power is that of the "
                      f"idle check's simulation, which runs the testbench with no user enabled, in the "
                      f"same power analysis (``{checks_label}/supply_currents.rpt``). The current is the "
                      f"power over the supply voltage, and each rail carries all of it.") + [""]
    rows = []
    for condition, watts in (("workload", workload_watts),
                             (f"{LOAD_SCALE} x workload", LOAD_SCALE * workload_watts),
                             ("idle", idle_watts)):
        amperes = watts / SUPPLY_VOLTS
        rows.append([condition, fixed(watts * 1000, 2), fixed(amperes * 1000, 2),
                     fixed(amperes * 1000 / TAPS_PER_RAIL, 2)])
    lines += table(["Condition", "Power (mW)", "Current (mA)", "Per tap, mean (mA)"], rows, right={1, 2, 3})
    lines += [""] + paragraph(f"The project's own power runs take sign-off's activity of its workload run "
                              f"and the idle check's idle simulation at the typical, slow and fast corners, "
                              f"each with its Liberty and sign-off's parasitics of that corner, in the "
                              f"power analysis that sign-off uses (``make {corners_target}``, "
                              f"``{checks_label}/supply_currents.rpt``). The typical workload must lie "
                              f"within 1% of sign-off's power. Their figures for run {run}, macros and "
                              f"leakage included, are given in the following table. Leakage at 125 C is "
                              f"part of the slow corner's figure.") + [""]
    rows = [["workload" if row["run"] != "idle" else "idle", row["corner"], fixed(row["volts"], 2),
             fixed(row["power"], 2), fixed(row["current"], 2)] for row in corners]
    lines += table(["Run", "Corner", "Supply (V)", "Power (mW)", "Current (mA)"], rows, right={2, 3, 4})
    outcome = "passed" if idle["verdict"] == "pass" else "failed"
    lines += [""] + paragraph(f"The idle check compares an idle power with a workload power of its own, "
                              f"{fixed(idle['idle'] * 1000, 2)} and {fixed(idle['workload'] * 1000, 2)} mW in "
                              f"run {run}, both from the layout tool's power analysis, and {outcome} there. "
                              f"That analysis gives the scan flops less power than sign-off's on the same "
                              f"activity, so its figures lie below those above and only their ratio is used.")
    return lines


def em_sentence(em, run, checks_label):
    verdict, share = em
    outcome = "passed" if verdict == "pass" else "failed"
    return paragraph(f"At {LOAD_SCALE} times the workload's current the busiest grid segment carries "
                     f"{share:.1f}% of its DC electromigration limit, from the electromigration "
                     f"check of run {run} (``{checks_label}/em.rpt``), which {outcome}.")


def drop_table(drops, em, run, signoff_label="build/signoff/demod", checks_label="build/checks"):
    limit_volts = DROP_LIMIT_PCT / 100 * SUPPLY_VOLTS
    lines = paragraph(f"The block's own static drop in run {run} is given in the following table, from "
                      f"sign-off's analysis with ideal supplies at the six taps of each rail "
                      f"(``{signoff_label}/ir``). The drop is linear in the current, so the "
                      f"{LOAD_SCALE} x column is scaled from the workload's. The last column is what "
                      f"remains of {DROP_LIMIT_PCT:g}% of {SUPPLY_VOLTS} V for the chip's grid above "
                      f"the taps.") + [""]
    rows = []
    for net in ("VDD", "VSS"):
        volts = drops[net]
        scaled = LOAD_SCALE * volts
        rows.append([f"``{net}``", fixed(volts * 1000, 2), fixed(scaled * 1000, 2),
                     fixed(100 * scaled / SUPPLY_VOLTS, 2), fixed((limit_volts - scaled) * 1000, 1)])
    lines += table(["Rail", "Workload (mV)", f"{LOAD_SCALE} x (mV)", f"{LOAD_SCALE} x (%)", "Left for the chip (mV)"],
                   rows, right={1, 2, 3, 4})
    lines += [""] + em_sentence(em, run, checks_label)
    return lines


def clocks_table(modes, folder_label):
    lines = paragraph(f"The clocks of each mode are given in the following table, from "
                      f"``{folder_label}/demod_*.sdc``.") + [""]
    by_mode = {}
    for mode, constraints in modes.items():
        rows = []
        for clock in CLOCKS:
            entry = constraints.clocks.get(clock)
            if entry is None or not {"period", "setup", "hold"} <= set(entry):
                raise Unreadable(f"mode {mode} sets no period or no uncertainty on {clock}")
            rows.append([f"``{clock}``", fixed(entry["period"], 3), fixed(entry["setup"], 2),
                         fixed(entry["hold"], 2)])
        case = ", ".join(f"``{port}`` = {value}" for port, value in sorted(constraints.case.items()))
        by_mode[mode] = [row + [case] for row in rows]
    rows = [[label] + row for label, group in merged(by_mode) for row in group]
    lines += table(["Mode", "Clock", "Period (ns)", "Setup uncertainty (ns)", "Hold uncertainty (ns)",
                    "Case analysis"], rows, right={2, 3, 4})
    return lines


def budgets_table(modes, folder_label):
    lines = paragraph(f"The port budgets of each mode are given in the following table, from "
                      f"``{folder_label}/demod_*.sdc``. A delay is the time taken outside the block, "
                      f"and the last column is what remains of the period inside it.") + [""]
    by_mode = {}
    for mode, constraints in modes.items():
        rows = []
        for (kind, ports, clock), bounds in sorted(constraints.delays.items(),
                                                   key=lambda item: (CLOCKS.index(item[0][2]), item[0][0])):
            if set(bounds) != {"max", "min"}:
                raise Unreadable(f"mode {mode} sets only {sorted(bounds)} on {kind} {ports}")
            period = constraints.clocks[clock]["period"]
            rows.append([compress(ports), kind, f"``{clock}``", fixed(bounds["max"], 2),
                         fixed(bounds["min"], 2), fixed(period - bounds["max"], 3)])
        by_mode[mode] = rows
    rows = [[label] + row for label, group in merged(by_mode) for row in group]
    lines += table(["Mode", "Ports", "Kind", "Clock", "Max (ns)", "Min (ns)", "Inside (ns)"],
                   rows, right={4, 5, 6})
    first = modes[MODES[0]]
    for mode, constraints in modes.items():
        if (constraints.driving_cell, constraints.load, constraints.derates) != \
                (first.driving_cell, first.load, first.derates):
            raise Unreadable(f"mode {mode} differs from {MODES[0]} in its port drive, load or derates")
    lines += [""] + paragraph(f"Every input is driven by ``{first.driving_cell}`` and every output is loaded "
                              f"with {fixed(first.load * 1000, 0)} fF in every mode, and delays are derated by "
                              f"{first.derates['early']:g} (early) and {first.derates['late']:g} (late).")
    return lines


def insertion_table(models, transition, run, folder_label):
    lines = paragraph(f"The clock insertion delay of run {run} is given in the following table, from "
                      f"the timing models ``{folder_label}/demod_MODE_CORNER.lib`` at an input transition "
                      f"of {transition:g} ns at the clock pin. Early and late are the rising edge's "
                      f"shortest and longest paths to a register of the clock, and the minimum period is "
                      f"the model's own.") + [""]
    rows = []
    for mode in MODEL_MODES:
        for corner in CORNERS:
            model = models[(mode, corner)]
            for clock in CLOCKS:
                period = minimum_period(model, clock)
                rows.append([f"``{mode}``", corner, f"``{clock}``",
                             fixed(clock_tree(model, clock, "min_clock_tree_path", transition), 3),
                             fixed(clock_tree(model, clock, "max_clock_tree_path", transition), 3),
                             fixed(period, 3) if period is not None else ""])
    lines += table(["Model", "Corner", "Clock", "Early (ns)", "Late (ns)", "Minimum period (ns)"],
                   rows, right={3, 4, 5})
    return lines


def unchecked_table(models, run):
    lines = paragraph(f"The inputs of run {run} that carry no setup or hold check in a model are "
                      f"listed in the following table.") + [""]
    by_mode = {}
    for mode in MODEL_MODES:
        found = {corner: compress(unchecked_inputs(models[(mode, corner)])) or "none" for corner in CORNERS}
        if len(set(found.values())) == 1:
            by_mode[mode] = [["both corners", found[CORNERS[0]]]]
        else:
            by_mode[mode] = [[corner, found[corner]] for corner in CORNERS]
    rows = [[label] + row for label, group in merged(by_mode) for row in group]
    lines += table(["Model", "Corner", "Inputs without checks"], rows)
    return lines


def long_nets_table(models, places, threshold, run):
    slow, fast = models[("func", CORNERS[0])], models[("func", CORNERS[1])]
    rows = []
    edges = {place[0]: place[2] for place in places}
    for name in sorted(slow["pins"], key=natural):
        pin = slow["pins"][name]
        if pin["attributes"].get("direction") != "input" or pin["attributes"].get("clock") == "true":
            continue
        if capacitance(slow, name) >= threshold:
            rows.append([f"``{name}``", edges[name], fixed(capacitance(slow, name), 4),
                         fixed(capacitance(fast, name), 4)])
    lines = paragraph(f"The inputs of run {run} whose pin capacitance in the ``func`` models reaches "
                      f"{threshold:g} pF are listed in the following table.") + [""]
    if not rows:
        return lines[:1] + ["", "No input reaches it."]
    lines += table(["Pin", "Edge", "Slow (pF)", "Fast (pF)"], rows, right={2, 3})
    return lines


def scan_table(chains, shift, run, report_label):
    period = shift.clocks["core_clk"]["period"]
    lines = paragraph(f"The scan chains of run {run} are given in the following table, from "
                      f"``{report_label}``. Chain ``n`` runs "
                      f"from ``scan_in[n]`` to ``scan_out[n]``.") + [""]
    rows = [[str(chain), fixed(length, 0), str(ingress), str(lockups)] for chain, length, ingress, lockups in chains]
    lines += table(["Chain", "Registers", "On ``ing_clk``", "Lockup latches"], rows, right={1, 2, 3})
    longest = max(length for _, length, _, _ in chains)
    lines += [""] + paragraph(f"A full load takes {fixed(longest, 0)} shift cycles, "
                              f"{fixed(longest * period / 1000, 1)} us at {1000 / period:g} MHz, and the chains "
                              f"hold {fixed(sum(length for _, length, _, _ in chains), 0)} registers in all.")
    return lines


def antenna_table(block, run, lef_label):
    groups = {}
    for name, pin in block["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        key = (pin["direction"].lower(), pin["shapes"][0][0], pin["gate"], pin["diff"])
        groups.setdefault(key, []).append(name)
    lines = paragraph(f"The antenna figures of the pins of run {run} are given in the following table, "
                      f"from ``{lef_label}`` (model ``OXIDE1``). The gate area is that which the pin's "
                      f"net reaches inside the block, and the diffusion area is that of its driver or "
                      f"of a protection diode.") + [""]
    rows = []
    for (direction, layer, gate, diff), names in sorted(groups.items(), key=lambda item: (item[0][0], str(item[0][1:]))):
        rows.append([compress(names), direction, layer, fixed(gate, 4) if gate else "",
                     fixed(diff, 4) if diff else ""])
    rows.sort(key=lambda row: (row[1], natural(row[0])))
    lines += table(["Pins", "Direction", "Layer", "Gate (um2)", "Diffusion (um2)"], rows, right={3, 4})
    return lines


# -----------------------------------------------------------------------------
# Tables of the derivative against release 1.2
# -----------------------------------------------------------------------------

def outline_table(block, reference, run, lef_label, reference_label):
    width, height = (value / 1000 for value in block["size"])
    old_width, old_height = (value / 1000 for value in reference["size"])
    lines = paragraph(f"The outline of run {run} is given in the following table against release 1.2's, "
                      f"from ``{lef_label}`` and ``{reference_label}``.") + [""]
    rows = [["Width (um)", fixed(width, 2), fixed(old_width, 2)],
            ["Height (um)", fixed(height, 2), fixed(old_height, 2)],
            ["Area (um2)", fixed(width * height, 0), fixed(old_width * old_height, 0)],
            ["Aspect", fixed(width / height, 3), fixed(old_width / old_height, 3)]]
    lines += table(["Outline", "Release 2.0", "Release 1.2"], rows, right={1, 2})
    share = 100 * width * height / (old_width * old_height)
    lines += [""] + paragraph(f"The die is {share:.2f}% of release 1.2's.")
    return lines


def compare_places(places, reference_places, lef_label):
    """Each pin's place with release 1.2's, which must have its edge, layer and order."""
    old = {place[0]: place for place in reference_places}
    differing = set(old) ^ {place[0] for place in places}
    if differing:
        raise Unreadable(f"{lef_label}: the signal pins differ from release 1.2's in "
                         f"{', '.join(sorted(differing, key=natural))}")
    for name, _, edge, layer, _ in places:
        if (edge, layer) != old[name][2:4]:
            raise Unreadable(f"{lef_label}: pin {name} is on {edge} {layer}, and release 1.2 has it "
                             f"on {old[name][2]} {old[name][3]}")
    for edge in EDGES:
        order = [place[0] for place in places if place[2] == edge]
        old_order = [place[0] for place in reference_places if place[2] == edge]
        for position, (name, old_name) in enumerate(zip(order, old_order), 1):
            if name != old_name:
                raise Unreadable(f"{lef_label}: pin {position} of the {edge} edge is {name}, and "
                                 f"release 1.2 has {old_name} there")
    return [(place, old[place[0]][4]) for place in places]


def compare_edges_table(pairs, run, lef_label, reference_label):
    lines = paragraph(f"The signal pins of run {run} are grouped by edge in the following table, from "
                      f"``{lef_label}``, beside those of release 1.2 (``{reference_label}``). A position "
                      f"is the pin's centre along its edge, from the lower left corner of the "
                      f"outline.") + [""]
    rows = []
    for edge in EDGES:
        on_edge = [(place, old) for place, old in pairs if place[2] == edge]
        if not on_edge:
            continue
        old_places = sorted(old for _, old in on_edge)
        rows.append([edge, str(len(on_edge)), ", ".join(sorted({place[3] for place, _ in on_edge})),
                     f"{fixed(on_edge[0][0][4], 2)} to {fixed(on_edge[-1][0][4], 2)}",
                     f"{fixed(old_places[0], 2)} to {fixed(old_places[-1], 2)}"])
    lines += table(["Edge", "Pins", "Layer", "Positions (um)", "Release 1.2 (um)"], rows, right={1})
    lines += [""] + paragraph("Every pin stands on the edge and layer that it has in release 1.2, in the "
                              "same order along the edge, so the chip's buses keep their wiring order.")
    return lines


def moved_pins_table(pairs, run, lef_label):
    lines = paragraph(f"Every signal pin of run {run} is listed in the following table with its place in "
                      f"``{lef_label}`` and its place in release 1.2.") + [""]
    rows = [[f"``{name}``", edge, layer, fixed(along, 2), fixed(old, 2)]
            for (name, _, edge, layer, along), old in pairs]
    lines += table(["Pin", "Edge", "Layer", "Position (um)", "Release 1.2 (um)"], rows, right={3, 4})
    return lines


def moved_taps_table(new, old, run, labels):
    lef_label, config_label, reference_label, reference_config_label = labels
    lines = paragraph(f"The supply taps of run {run} are given in the following table, from the power "
                      f"sources of ``{config_label}`` and the supply pins of ``{lef_label}``, beside "
                      f"release 1.2's from ``{reference_config_label}`` and ``{reference_label}``. Each "
                      f"landing is the end of one TopMetal1 trunk.") + [""]
    rows = []
    for (net, edge, layer, box), (old_net, old_edge, old_layer, old_box) in zip(new, old):
        if (net, edge) != (old_net, old_edge):
            raise Unreadable(f"{config_label}: a {net} tap on the {edge} edge stands where release 1.2 "
                             f"has a {old_net} tap on the {old_edge} edge")
        if {layer, old_layer} != {"TopMetal1"}:
            raise Unreadable(f"{config_label}: a {net} tap lands on {layer}, not TopMetal1")
        rows.append([f"``{net}``", edge, span(box[0], box[2]), span(box[1], box[3]),
                     span(old_box[0], old_box[2]), span(old_box[1], old_box[3])])
    lines += table(["Net", "Edge", "x (um)", "y (um)", "Release 1.2 x (um)", "Release 1.2 y (um)"], rows)
    return lines


def compare_insertion_table(models, reference_models, transition, run, folder_label, reference_label):
    lines = paragraph(f"The clock insertion delay of run {run} is given in the following table beside "
                      f"release 1.2's, from the timing models ``{folder_label}/demod_MODE_CORNER.lib`` "
                      f"and ``{reference_label}/demod_MODE_CORNER.lib`` at an input transition of "
                      f"{transition:g} ns at the clock pin. Early and late are the rising edge's shortest "
                      f"and longest paths to a register of the clock.") + [""]
    by_mode = {}
    change = {}
    for mode in MODEL_MODES:
        rows = []
        for corner in CORNERS:
            for clock in CLOCKS:
                delays = [clock_tree(release_models[(mode, corner)], clock, kind, transition)
                          for release_models in (models, reference_models)
                          for kind in ("min_clock_tree_path", "max_clock_tree_path")]
                rows.append([corner, f"``{clock}``"] + [fixed(delay, 3) for delay in delays])
                change[(mode, corner, clock)] = (delays[0] - delays[2], delays[1] - delays[3])
        by_mode[mode] = rows
    rows = [[label] + row for label, group in merged(by_mode) for row in group]
    lines += table(["Model", "Corner", "Clock", "Early (ns)", "Late (ns)", "Release 1.2 early (ns)",
                    "Release 1.2 late (ns)"], rows, right={3, 4, 5, 6})
    core = change[("func", CORNERS[0], "core_clk")]
    ingress = change[("func", CORNERS[0], "ing_clk")]
    lines += [""] + paragraph(f"At the slow corner the insertion delay of ``core_clk`` changes by "
                              f"{core[0]:+.3f} ns (early) and {core[1]:+.3f} ns (late) from release 1.2, "
                              f"and that of ``ing_clk`` by {ingress[0]:+.3f} and {ingress[1]:+.3f} ns.")
    return lines


def compare_drop_table(drops, reference_drops, run, signoff_label, reference_label):
    limit_volts = DROP_LIMIT_PCT / 100 * SUPPLY_VOLTS
    lines = paragraph(f"The block's own static drop in run {run} is given in the following table beside "
                      f"release 1.2's, from sign-off's analysis with ideal supplies at the six taps of "
                      f"each rail (``{signoff_label}/ir`` and ``{reference_label}/ir``). The drop is "
                      f"linear in the current, so the {LOAD_SCALE} x columns are scaled from the "
                      f"workload's. The column left for the chip is what remains of "
                      f"{DROP_LIMIT_PCT:g}% of {SUPPLY_VOLTS} V for the chip's grid above the "
                      f"taps.") + [""]
    rows = []
    for net in ("VDD", "VSS"):
        scaled = LOAD_SCALE * drops[net]
        rows.append([f"``{net}``", fixed(drops[net] * 1000, 2), fixed(scaled * 1000, 2),
                     fixed(100 * scaled / SUPPLY_VOLTS, 2), fixed((limit_volts - scaled) * 1000, 1),
                     fixed(LOAD_SCALE * reference_drops[net] * 1000, 2)])
    lines += table(["Rail", "Workload (mV)", f"{LOAD_SCALE} x (mV)", f"{LOAD_SCALE} x (%)",
                    "Left for the chip (mV)", f"Release 1.2, {LOAD_SCALE} x (mV)"], rows, right={1, 2, 3, 4, 5})
    return lines


# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------

def level_of(name):
    """Level whose tables carry the name's prefix, the base for no prefix."""
    for level, settings in LEVELS.items():
        if settings["prefix"] and name.startswith(settings["prefix"]):
            return level
    return "demod"


def replace_tables(text, generated, path, level="demod", kept=()):
    """Text with the level's generated tables renewed between their marker comments.

    Tables of other levels, and those named in kept, stand as they are.
    """
    out = []
    lines = text.splitlines()
    found = set()
    index = 0
    while index < len(lines):
        begin = BEGIN.match(lines[index])
        if END.match(lines[index]):
            raise Unreadable(f"{path}:{index + 1}: end marker without a begin")
        if not begin:
            out.append(lines[index])
            index += 1
            continue
        name = begin.group(1)
        ours = level_of(name) == level
        if ours and name not in generated and name not in kept:
            raise Unreadable(f"{path}:{index + 1}: no generator for table {name}")
        if name in found:
            raise Unreadable(f"{path}:{index + 1}: table {name} stands twice")
        end = next((later for later in range(index + 1, len(lines)) if END.match(lines[later])), None)
        if end is None or END.match(lines[end]).group(1) != name:
            raise Unreadable(f"{path}:{index + 1}: table {name} has no end marker of its own")
        found.add(name)
        if ours and name in generated:
            out += [lines[index], ""] + generated[name] + ["", lines[end]]
        else:
            out += lines[index:end + 1]
        index = end + 1
    missing = sorted((set(generated) | set(kept)) - found)
    if missing:
        raise Unreadable(f"{path} has no markers for {', '.join(missing)}")
    return "\n".join(out) + "\n"


def label(path, root, build, shown):
    """Path as the document names it: in the checkout, or under build/."""
    path = path.resolve()
    for base, prefix in ((build.resolve(), shown), (root.resolve(), "")):
        try:
            return prefix + str(path.relative_to(base))
        except ValueError:
            continue
    raise Unreadable(f"{path} lies outside the checkout and the build folders")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=Path("."), help="checkout, which the other paths count from")
    parser.add_argument("--level", choices=sorted(LEVELS), default="demod",
                        help="block whose tables are filled (compact: the tables named compact_NAME)")
    parser.add_argument("--views", type=Path, help="abstract and timing models (default the level's)")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--signoff-config", type=Path, help="sign-off configuration (default the level's)")
    parser.add_argument("--build", type=Path, default=Path("build"), help="build folder of the layout run")
    parser.add_argument("--power-build", type=Path, help="build folder of the sign-off run (default --build)")
    parser.add_argument("--signoff-out", type=Path,
                        help="sign-off output of the level (default the level's folder in --power-build)")
    parser.add_argument("--run", required=True, help="number of the layout run")
    parser.add_argument("--power-run", help="number of the sign-off run (default --run)")
    parser.add_argument("--transition", type=float, default=0.15, help="clock pin transition in ns")
    parser.add_argument("--long-net", type=float, default=0.1, help="input capacitance in pF that counts as long")
    parser.add_argument("--partial", action="store_true",
                        help="write the tables that can be filled, leave the others as they stand and still fail")
    parser.add_argument("document", type=Path)
    options = parser.parse_args()

    settings = LEVELS[options.level]
    root = options.root
    build = root / options.build
    power_build = root / (options.power_build or options.build)
    power_run = options.power_run or options.run
    views = root / (options.views or settings["views"])
    config_name = options.signoff_config or Path(settings["config"])
    signoff = root / options.signoff_out if options.signoff_out else power_build / settings["signoff"]
    checks = power_build / settings["checks"]
    flow_reports = build / "flow/reports/ihp-sg13g2/demod" / settings["variant"]
    scan_label = f"build/flow/reports/ihp-sg13g2/demod/{settings['variant']}/3_scan_chains.rpt"

    def shown(path):
        if path.is_relative_to(power_build):
            return "build/" + path.relative_to(power_build).as_posix()
        return label(path, root, power_build, "build/")

    # Inputs, each read once by the first table that needs it
    @functools.cache
    def lef():
        return existing(views / "demod.lef")

    @functools.cache
    def block():
        return read_abstract(lef())

    @functools.cache
    def places():
        return pin_places(block(), label(lef(), root, build, "build/"))

    @functools.cache
    def models():
        return {(mode, corner): read_model(views / f"demod_{mode}_{corner}.lib")
                for mode in MODEL_MODES for corner in CORNERS}

    @functools.cache
    def modes():
        return read_modes(root, options.constraints)

    @functools.cache
    def taps():
        return read_taps(existing(root / config_name))

    @functools.cache
    def chains():
        return read_chains(flow_reports / "3_scan_chains.rpt")

    @functools.cache
    def workload():
        return read_instance_power(signoff / "power/instances.tsv")

    @functools.cache
    def drops():
        return read_drops(signoff)

    @functools.cache
    def idle():
        return read_idle(checks / "idle.rpt")

    @functools.cache
    def em():
        return read_em(checks / "em.rpt")

    @functools.cache
    def corners():
        return read_supply_currents(checks / "supply_currents.rpt")

    def lef_label():
        return label(lef(), root, build, "build/")

    def views_label():
        return label(views, root, build, "build/")

    config_label = config_name.as_posix()
    run = options.run

    if options.level == "demod":
        makers = {
            "edges": lambda: edges_table(block(), places(), run, lef_label()),
            "pins": lambda: pins_table(places(), models()[("func", CORNERS[0])], run, lef_label(),
                                       f"{views_label()}/demod_func_{CORNERS[0]}.lib"),
            "taps": lambda: taps_table(block(), taps(), run, lef_label(), config_label),
            "current": lambda: power_table(workload(), idle(), corners(), power_run),
            "drop": lambda: drop_table(drops(), em(), power_run),
            "clocks": lambda: clocks_table(modes(), label(root / options.constraints, root, build, "build/")),
            "budgets": lambda: budgets_table(modes(), label(root / options.constraints, root, build, "build/")),
            "insertion": lambda: insertion_table(models(), options.transition, run, views_label()),
            "unchecked": lambda: unchecked_table(models(), run),
            "long_nets": lambda: long_nets_table(models(), places(), options.long_net, run),
            "scan": lambda: scan_table(chains(), modes()["shift"], run, scan_label),
            "antenna": lambda: antenna_table(block(), run, lef_label()),
        }
    else:
        # Release 1.2's abstract is release 1.1's, and its timing models are its own.
        reference_lef = root / RELEASE_LEF
        reference_models = root / RELEASE_MODELS
        reference_signoff = power_build / RELEASE_SIGNOFF

        @functools.cache
        def reference_block():
            return read_abstract(existing(reference_lef))

        @functools.cache
        def pairs():
            reference_places = pin_places(reference_block(), RELEASE_LEF)
            return compare_places(places(), reference_places, lef_label())

        @functools.cache
        def landings():
            new = tap_landings(block(), taps(), lef_label(), config_label)
            old = tap_landings(reference_block(), read_taps(existing(root / RELEASE_CONFIG)),
                               RELEASE_LEF, RELEASE_CONFIG)
            return new, old

        def reference_model_set():
            return {(mode, corner): read_model(reference_models / f"demod_{mode}_{corner}.lib")
                    for mode in MODEL_MODES for corner in CORNERS}

        def current():
            return (power_table(workload(), idle(), corners(), power_run, shown(signoff), shown(checks),
                                settings["corners_target"])
                    + [""] + em_sentence(em(), power_run, shown(checks)))

        makers = {
            "outline": lambda: outline_table(block(), reference_block(), run, lef_label(), RELEASE_LEF),
            "edges": lambda: compare_edges_table(pairs(), run, lef_label(), RELEASE_LEF),
            "pins": lambda: moved_pins_table(pairs(), run, lef_label()),
            "taps": lambda: moved_taps_table(*landings(), run,
                                             (lef_label(), config_label, RELEASE_LEF, RELEASE_CONFIG)),
            "insertion": lambda: compare_insertion_table(models(), reference_model_set(), options.transition,
                                                         run, views_label(), RELEASE_MODELS),
            "scan": lambda: scan_table(chains(), modes()["shift"], run, scan_label),
            "antenna": lambda: antenna_table(block(), run, lef_label()),
            "drop": lambda: compare_drop_table(drops(), read_drops(reference_signoff), power_run,
                                               shown(signoff), shown(reference_signoff)),
            "current": current,
        }

    generated, failed = {}, {}
    for name, make in makers.items():
        try:
            generated[settings["prefix"] + name] = make()
        except (Unreadable, ValueError, KeyError, OSError) as reason:
            failed[settings["prefix"] + name] = reason
    for name, reason in failed.items():
        print(f"integration_tables: table {name}: {reason}", file=sys.stderr)
    if failed and not options.partial:
        print(f"integration_tables: {len(failed)} tables cannot be filled, nothing written", file=sys.stderr)
        return 1

    try:
        document = existing(options.document)
        text = replace_tables(document.read_text(), generated, document, options.level, failed)
    except (Unreadable, OSError) as reason:
        print(f"integration_tables: {reason}", file=sys.stderr)
        return 1

    options.document.write_text(text)
    print(f"integration_tables: {len(generated)} tables written to {options.document}")
    if failed:
        print(f"integration_tables: {len(failed)} tables left as they stand: {', '.join(failed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
