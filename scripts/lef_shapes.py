# =============================================================================
# lef_shapes.py   LEF, DEF and tap readers of the abstract scripts
# =============================================================================

import re
import tomllib
from pathlib import Path

DBU = 1000


def to_dbu(text):
    return round(float(text) * DBU)


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def tokens(path):
    """LEF words, comments taken out, each ';' a word of its own."""
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0]
        words += line.replace(";", " ; ").split()
    return words


# -----------------------------------------------------------------------------
# Cell and technology LEF
# -----------------------------------------------------------------------------

def cell_antennas(paths):
    """{(macro, pin): {"gate": um2, "diff": um2}} from the cells' antenna figures.

    A figure given for several layers is the same device seen from each, so
    the largest is kept.
    """
    figures = {}
    for path in paths:
        words = tokens(path)
        macro = pin = None
        for index, word in enumerate(words):
            if word == "MACRO":
                macro = words[index + 1]
            elif word == "PIN" and macro and pin is None:
                pin = words[index + 1]
            elif word == "END" and pin and index + 1 < len(words) and words[index + 1] == pin:
                pin = None
            elif word in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                kind = "gate" if word == "ANTENNAGATEAREA" else "diff"
                entry = figures.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                entry[kind] = max(entry[kind], float(words[index + 1]))
    return figures


def layer_spacing(paths):
    """{layer: least spacing in DBU} of the routing layers of a technology LEF."""
    spacing = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            name, body = match.groups()
            if not re.search(r"TYPE\s+ROUTING\s*;", body):
                continue
            values = [to_dbu(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.MULTILINE)]
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+[\d.]+\s+([\d.]+)", body)
            if table:
                values.append(to_dbu(table.group(1)))
            if values:
                spacing[name] = min(values)
    return spacing


# -----------------------------------------------------------------------------
# Abstract LEF of one block
# -----------------------------------------------------------------------------

def read_abstract(path):
    """Size, pins and obstructions of the one macro in an abstract LEF."""
    words = tokens(path)
    block = {"name": None, "size": None, "pins": {}, "obs": {}}
    index = 0
    pin = None
    layer = None
    section = None
    while index < len(words):
        word = words[index]
        if word == "MACRO" and block["name"] is None:
            block["name"] = words[index + 1]
            index += 2
            continue
        if word == "SIZE" and section is None:
            block["size"] = (to_dbu(words[index + 1]), to_dbu(words[index + 3]))
            index += 4
            continue
        if word == "PIN" and section is None:
            pin = {"name": words[index + 1], "direction": None, "use": None, "shapes": [],
                   "gate": None, "diff": None}
            block["pins"][pin["name"]] = pin
            section = "pin"
            index += 2
            continue
        if word == "OBS" and section is None:
            section = "obs"
            index += 1
            continue
        if section == "pin":
            if word == "END" and words[index + 1] == pin["name"]:
                section = None
                index += 2
                continue
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "ANTENNAGATEAREA":
                pin["gate"] = float(words[index + 1])
            elif word == "ANTENNADIFFAREA":
                pin["diff"] = float(words[index + 1])
            elif word == "LAYER" and words[index + 2] == ";":
                layer = words[index + 1]
            elif word == "RECT":
                pin["shapes"].append((layer, tuple(to_dbu(value) for value in words[index + 1:index + 5])))
                index += 5
                continue
        elif section == "obs":
            if word == "END":
                section = None
            elif word == "LAYER":
                layer = words[index + 1]
                block["obs"].setdefault(layer, [])
            elif word == "RECT":
                block["obs"][layer].append(tuple(to_dbu(value) for value in words[index + 1:index + 5]))
                index += 5
                continue
        index += 1
    if block["name"] is None or block["size"] is None:
        raise ValueError(f"{path} holds no macro with a size")
    return block


# -----------------------------------------------------------------------------
# DEF of the layout
# -----------------------------------------------------------------------------

def read_def_pins(path):
    """Die area and pins of a DEF; the file is read only up to END PINS."""
    die = None
    pins = {}
    pin = None
    with open(path) as text:
        in_pins = False
        for line in text:
            words = line.replace("(", " ").replace(")", " ").split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                values = [int(value) for value in words[1:5]]
                die = tuple(values)
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "at": None}
                    pins[pin["name"]] = pin
                for index, word in enumerate(words):
                    if word == "DIRECTION":
                        pin["direction"] = words[index + 1]
                    elif word == "USE":
                        pin["use"] = words[index + 1]
                    elif word == "LAYER":
                        pin["shapes"].append((words[index + 1], tuple(int(value) for value in words[index + 2:index + 6])))
                    elif word in ("PLACED", "FIXED"):
                        pin["at"] = (int(words[index + 1]), int(words[index + 2]), words[index + 3])
    if die is None or not pins:
        raise ValueError(f"{path} has no DIEAREA or no PINS")
    for pin in pins.values():
        if pin["at"] is None:
            raise ValueError(f"{path}: pin {pin['name']} is not placed")
        x, y, orientation = pin["at"]
        if orientation != "N":
            raise ValueError(f"{path}: pin {pin['name']} has orientation {orientation}, which this reader does not turn")
        pin["shapes"] = [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in pin["shapes"]]
    return die, pins


# -----------------------------------------------------------------------------
# Supply taps of the sign-off configuration
# -----------------------------------------------------------------------------

def read_taps(path):
    """[(net, layer, x, y)] in DBU from [power] sources."""
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    taps = []
    for net, points in sorted(sources.items()):
        for layer, x, y in points:
            taps.append((net, layer, to_dbu(x), to_dbu(y)))
    if not taps:
        raise ValueError(f"{path} has no [power] sources")
    return taps


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def side(box, size):
    """Edge of the outline that a pin shape touches, or None."""
    width, height = size
    x0, y0, x1, y1 = box
    sides = [name for name, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                        ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    return sides[0] if len(sides) == 1 else None


def inside(point, box):
    x, y = point
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def subtract(area, holes):
    """Fewest rectangles of the two slicings that cover area less the holes."""
    def flip(box):
        return (box[1], box[0], box[3], box[2])

    across = slice_area(area, holes)
    upright = [flip(box) for box in slice_area(flip(area), [flip(hole) for hole in holes])]
    best = across if len(across) <= len(upright) else upright
    return sorted(best, key=lambda box: (box[1], box[0]))


def slice_area(area, holes):
    """Rectangles that cover area less the holes, cut along x and merged across it."""
    ax0, ay0, ax1, ay1 = area
    holes = [(max(ax0, x0), max(ay0, y0), min(ax1, x1), min(ay1, y1)) for x0, y0, x1, y1 in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    xs = sorted({ax0, ax1} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        bottom = ay0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < ay1:
            free.append((bottom, ay1))
        slabs.append((left, right, free))

    rectangles = []
    open_spans = {}
    for left, right, free in slabs:
        for span in list(open_spans):
            if span not in free:
                rectangles.append((open_spans.pop(span), span[0], left, span[1]))
        for span in free:
            open_spans.setdefault(span, left)
    for span, left in open_spans.items():
        rectangles.append((left, span[0], ax1, span[1]))
    return rectangles
