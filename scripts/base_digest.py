#!/usr/bin/env python3
# =============================================================================
# base_digest.py   Digest of a frozen layout's DEF
# =============================================================================

import argparse
import hashlib
import math
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

SPARE = re.compile(r"^u_spare\w*\.cluster\[\d+\]\.")
KIND_OF_CLASS = {"SPACER": "filler", "WELLTAP": "tap", "ENDCAP": "tap", "ANTENNACELL": "antenna", "BLOCK": "macro"}
KINDS = ["logic", "filler", "tap", "antenna", "macro", "spare"]
ROW = re.compile(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+(?: DO \d+ BY \d+(?: STEP -?\d+ -?\d+)?)?$")
NUMBER = re.compile(r"^-?\d+$")

# DEF sections
COUNTED = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
           "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
UNCOUNTED = {"PROPERTYDEFINITIONS"}
OUTSIDE = {"ROW": "ROWS", "TRACKS": "TRACKS", "GCELLGRID": "GCELLGRID"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
          "COMPONENTMASKSHIFT"}
REQUIRED = ["HEADER", "ROWS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"]

# Wiring syntax
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_COUNTS = ["wires", "vias", "patches"]

# Blocks of statements, which only locate a difference
BLOCKED = ["COMPONENTS", "PINS", "NETS"]
BLOCKS = 16
SHORT_HASH = 16

COUNT_KEYS = ["pins", "special_nets", "special_wires", "special_vias", "nets", "routed_wires", "routed_vias",
              "routed_patches"]
VALUE_KEYS = ["design", "die_um", "rows", "components"] + KINDS + COUNT_KEYS
SHOWN = 8


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

def read_classes(paths):
    """The CLASS of every macro of the LEF files."""
    classes = {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                master = words[1]
            elif master and words[:1] in (["PIN"], ["OBS"]):
                master = None
            elif master and words[:1] == ["CLASS"] and master not in classes:
                kind = [word for word in words[1:] if word != ";"]
                classes[master] = kind[1] if kind[:1] == ["CORE"] and len(kind) > 1 else " ".join(kind[:1])
    if not classes:
        raise Unreadable("the LEF files hold no macro")
    return classes


def microns(value, units):
    return format((Decimal(value) / units).normalize(), "f")


# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

def wiring_elements(net, words):
    """The wiring elements of a net statement, each a list of words."""
    elements = []
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "+" and following in ROUTING:
            current = []
            elements.append(current)
            index += 2
            continue
        if word == "+" and current is not None:
            if following in ("SHAPE", "STYLE", "MASK"):
                current += words[index:index + 3]
                index += 3
                continue
            if following in ("RECT", "POLYGON", "VIA", "SHIELD"):
                raise Unreadable(f"net {net}: unsupported wiring form + {following}")
            current = None
        elif word == "NEW" and current is not None:
            current = []
            elements.append(current)
            index += 1
            continue
        if current is not None:
            current.append(word)
        index += 1
    return elements


def measure(net, element, special):
    """Layer, wire segments, vias and patches of one wiring element."""
    if not element or element[0] in ("(", ")", "+", "*") or NUMBER.match(element[0]):
        raise Unreadable(f"net {net}: wiring without a layer: {' '.join(element)[:80]}")
    index = 1
    if special:
        if len(element) < 2 or not NUMBER.match(element[1]):
            raise Unreadable(f"net {net}: special wiring without a width: {' '.join(element)[:80]}")
        index = 2
    points = vias = patches = 0
    pending = None
    after_via = False
    while index < len(element):
        word = element[index]
        if word == "+" and element[index + 1:index + 2] in (["SHAPE"], ["STYLE"], ["MASK"]):
            index += 3
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("RECT", "VIRTUAL"):
            pending = word
            index += 1
        elif word == "(":
            if ")" not in element[index:]:
                raise Unreadable(f"net {net}: unclosed point in {' '.join(element)[:80]}")
            close = element.index(")", index)
            values = element[index + 1:close]
            sizes = (4,) if pending == "RECT" else (2, 3)
            if len(values) not in sizes or not all(NUMBER.match(value) or value == "*" for value in values):
                raise Unreadable(f"net {net}: unparsed point ( {' '.join(values)} )")
            if pending == "RECT":
                patches += 1
            elif pending is None:
                points += 1
            pending = None
            after_via = False
            index = close + 1
        elif word == "DO" and after_via:
            index += 6
        elif word in ORIENTATIONS and after_via:
            index += 1
        elif NUMBER.match(word) or word in (")", "*", "+"):
            raise Unreadable(f"net {net}: unparsed wiring word {word} in {' '.join(element)[:80]}")
        else:
            vias += 1
            after_via = True
            index += 1
    return element[0], max(points - 1, 0), vias, patches


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

class Section:
    def __init__(self, name, declared=None, starts=None):
        self.name = name
        self.declared = declared
        self.count = 0
        self.hash = hashlib.sha256()
        self.starts = set(starts or [])
        self.blocks = {}
        self.block = None

    def add(self, text, label):
        data = (text + "\n").encode()
        self.hash.update(data)
        if self.count in self.starts:
            self.block = [label, label, hashlib.sha256()]
            self.blocks[self.count] = self.block
        if self.block:
            self.block[1] = label
            self.block[2].update(data)
        self.count += 1


def block_starts(count):
    size = max(1, math.ceil(count / BLOCKS))
    return list(range(0, count, size))


def read_layout(path, classes, starts=None):
    """Hashes, counts and wiring of every section of a DEF, read line by line."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")

    sections = {}
    wiring = {}
    masters = Counter()
    kinds = Counter({kind: 0 for kind in KINDS})
    header = {}
    current = None
    words = []
    ended = False

    def open_section(name, declared=None):
        if name in sections:
            raise Unreadable(f"{path}: section {name} appears twice")
        chosen = (starts or {}).get(name)
        if chosen is None and name in BLOCKED and declared is not None:
            chosen = block_starts(declared)
        sections[name] = Section(name, declared, chosen)
        return sections[name]

    def take(section, statement):
        text = " ".join(statement)
        if section is None:
            keyword = statement[0]
            if keyword in OUTSIDE:
                name = OUTSIDE[keyword]
            elif keyword in HEADER:
                name = "HEADER"
                header[keyword] = statement
            else:
                raise Unreadable(f"{path}: unparsed statement: {text[:80]}")
            if keyword == "ROW" and not ROW.match(text):
                raise Unreadable(f"{path}: unparsed row: {text[:80]}")
            target = sections.get(name) or open_section(name)
            target.add(text, statement[1] if len(statement) > 1 else keyword)
            return
        name = section.name
        if name in COUNTED and (len(statement) < 2 or statement[0] != "-"):
            raise Unreadable(f"{path}: unparsed statement in {name}: {text[:80]}")
        label = statement[1] if name != "BLOCKAGES" else text
        section.add(text, label)
        if name == "COMPONENTS":
            if len(statement) < 3:
                raise Unreadable(f"{path}: unparsed component: {text[:80]}")
            master = statement[2]
            if master not in classes:
                raise Unreadable(f"{path}: the master {master} of {statement[1]} is in no LEF given")
            plain = statement[1].replace("\\", "")
            kinds["spare" if SPARE.match(plain) else KIND_OF_CLASS.get(classes[master], "logic")] += 1
            masters[master] += 1
        elif name in ("NETS", "SPECIALNETS"):
            special = name == "SPECIALNETS"
            net = statement[1]
            try:
                elements = wiring_elements(net, statement)
                measured = [measure(net, element, special) for element in elements]
            except Unreadable as reason:
                raise Unreadable(f"{path}: {reason}") from None
            for element, (layer, wires, vias, patches) in zip(elements, measured):
                key = (name, net if special else "*", layer)
                entry = wiring.setdefault(key, [0, 0, 0, hashlib.sha256()])
                entry[0] += wires
                entry[1] += vias
                entry[2] += patches
                entry[3].update(f"{net} {' '.join(element)}\n".encode())

    with path.open(errors="replace") as layout:
        for number, line in enumerate(layout, 1):
            if ended:
                if line.strip():
                    raise Unreadable(f"{path}:{number}: text after END DESIGN")
                continue
            split = line.split()
            if not split:
                continue
            if split[0] == "END" and not words:
                if current is None and split == ["END", "DESIGN"]:
                    ended = True
                elif current is not None and split == ["END", current.name]:
                    if current.declared is not None and current.count != current.declared:
                        raise Unreadable(f"{path} declares {current.declared} {current.name} statements "
                                         f"and holds {current.count}")
                    current = None
                else:
                    raise Unreadable(f"{path}:{number}: unexpected {line.strip()[:80]}")
                continue
            if current is None and not words:
                if split[0] in COUNTED and len(split) == 3 and split[2] == ";" and NUMBER.match(split[1]):
                    current = open_section(split[0], int(split[1]))
                    continue
                if split[0] in UNCOUNTED and len(split) == 1:
                    current = open_section(split[0])
                    continue
                if split[0] in COUNTED or split[0] in ("BEGINEXT", "ENDEXT"):
                    raise Unreadable(f"{path}:{number}: unparsed section start {line.strip()[:80]}")
            if ";" not in split:
                words += split
                continue
            for word in split:
                words.append(word)
                if word == ";":
                    take(current, words[:-1])
                    words = []
    if not ended:
        raise Unreadable(f"{path} does not end with END DESIGN")
    if words or current is not None:
        raise Unreadable(f"{path} ends inside a statement or section")
    missing = [name for name in REQUIRED if name not in sections]
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)}")

    # Header values
    design = header.get("DESIGN", [])
    units = header.get("UNITS", [])
    die = header.get("DIEAREA", [])
    if len(design) != 2 or units[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(units) != 4 or not die:
        raise Unreadable(f"{path} has no DESIGN, UNITS or DIEAREA line")
    scale = Decimal(units[3])
    die_area = " ".join(microns(value, scale) for value in die[1:] if value not in ("(", ")"))

    totals = {key: 0 for key in COUNT_KEYS}
    for (name, net, layer), (wires, vias, patches, _) in wiring.items():
        prefix = "special" if name == "SPECIALNETS" else "routed"
        totals[f"{prefix}_wires"] += wires
        totals[f"{prefix}_vias"] += vias
        if prefix == "routed":
            totals["routed_patches"] += patches
        elif patches:
            raise Unreadable(f"{path}: special net {net} holds a patch on {layer}")
    totals["pins"] = sections["PINS"].count
    totals["special_nets"] = sections["SPECIALNETS"].count
    totals["nets"] = sections["NETS"].count

    hashes = {name: (section.count, section.hash.hexdigest()) for name, section in sections.items()}
    overall = hashlib.sha256("".join(f"{name} {count} {value}\n" for name, (count, value) in hashes.items()).encode())
    values = {
        "design": design[1],
        "die_um": die_area,
        "rows": str(sections["ROWS"].count),
        "components": str(sections["COMPONENTS"].count),
        **{kind: str(kinds[kind]) for kind in KINDS},
        **{key: str(totals[key]) for key in COUNT_KEYS},
        "sha256": overall.hexdigest(),
    }
    layers = {key: (entry[0], entry[1], entry[2], entry[3].hexdigest()[:SHORT_HASH]) for key, entry in sorted(wiring.items())}
    blocks = {(name, start): (block[0], block[1], block[2].hexdigest()[:SHORT_HASH])
              for name in BLOCKED if name in sections
              for start, block in sorted(sections[name].blocks.items())}
    return {"values": values, "sections": hashes, "wiring": layers, "blocks": blocks, "masters": masters}


# -----------------------------------------------------------------------------
# Digest file
# -----------------------------------------------------------------------------

def write_digest(path, source, digest):
    masters = digest["masters"]
    width = max(len(master) for master in masters)
    text = [
        "# " + "=" * 77,
        "# base_digest.txt   Every section of the frozen layout's DEF",
        "# " + "=" * 77,
        "",
        "# Generated by make base-digest BASE_DEF=<layout> BASE_SOURCE=<its name>, which",
        "# runs scripts/base_digest.py. Not edited by hand.",
        "# Each section of the DEF is hashed statement by statement in file order, after",
        "# white space is collapsed. That covers the header, rows, tracks, gcell grid,",
        "# via definitions, nondefault rules, every component, every pin with its shapes",
        "# and place, the blockages, every special wire and via of the grid, and every",
        "# net with its connections, wires, vias and patches. The sha256 line hashes the",
        "# section lines. The wiring and block lines only locate a difference.",
        "",
        f"{'source':16s}{source}",
    ]
    text += [f"{key:16s}{value}" for key, value in digest["values"].items()]

    text += ["", "# section, statements, sha256"]
    text += [f"{'section':16s}{name:16s}{count:>8d}  {value}" for name, (count, value) in digest["sections"].items()]

    text += ["", "# wiring: section, net, layer, wire segments, vias, patches, hash"]
    text += [f"{'wiring':16s}{name:12s} {net:4s} {layer:10s}{wires:>8d} {vias:>8d} {patches:>6d}  {value}"
             for (name, net, layer), (wires, vias, patches, value) in digest["wiring"].items()]

    text += ["", "# block: section, first statement, hash, its name"]
    text += [f"{'block':16s}{name:12s}{start:>8d}  {value}  {first}"
             for (name, start), (first, _, value) in digest["blocks"].items()]

    text.append("")
    text += [f"{'master':16s}{master:{width}s} {count:8d}" for master, count in sorted(masters.items())]
    path.write_text("\n".join(text) + "\n")


def read_digest(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    values, sections, wiring, blocks, masters = {}, {}, {}, {}, Counter()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        value = value.strip()
        words = value.split()
        try:
            if key == "master":
                if len(words) != 2:
                    raise ValueError
                masters[words[0]] = int(words[1])
            elif key == "section":
                if len(words) != 3 or words[0] in sections or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
                    raise ValueError
                sections[words[0]] = (int(words[1]), words[2])
            elif key == "wiring":
                if len(words) != 7:
                    raise ValueError
                wiring[tuple(words[:3])] = (int(words[3]), int(words[4]), int(words[5]), words[6])
            elif key == "block":
                if len(words) != 4:
                    raise ValueError
                blocks[(words[0], int(words[1]))] = (words[3], None, words[2])
            elif key in values or not value:
                raise ValueError
            else:
                values[key] = value
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed or repeated {key} line") from None
    needed = ["source"] + VALUE_KEYS + ["sha256"]
    missing = [key for key in needed if key not in values] + [name for name in REQUIRED if name not in sections]
    if missing or set(values) - set(needed) or not masters or not wiring:
        raise Unreadable(f"{path} lacks {', '.join(missing) or 'master counts or wiring'} or has unknown lines")
    if not re.fullmatch(r"[0-9a-f]{64}", values["sha256"]):
        raise Unreadable(f"{path}: sha256 is not a SHA-256")
    return {"values": values, "sections": sections, "wiring": wiring, "blocks": blocks, "masters": masters}


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def differences(found, expected):
    """Sections that differ, and the details that locate each difference."""
    sections = []
    details = []
    for name in list(expected["sections"]) + [name for name in found["sections"] if name not in expected["sections"]]:
        mine = found["sections"].get(name)
        theirs = expected["sections"].get(name)
        if mine == theirs:
            continue
        sections.append(name)
        if mine is None:
            details.append(f"{name} is missing")
        elif theirs is None:
            details.append(f"{name} is not in the digest")
        elif mine[0] != theirs[0]:
            details.append(f"{name} holds {mine[0]} statements (digest {theirs[0]})")

    for key in VALUE_KEYS:
        if found["values"][key] != expected["values"][key]:
            details.append(f"{key} {found['values'][key]} (digest {expected['values'][key]})")
    masters, expected_masters = found["masters"], expected["masters"]
    for master in sorted(set(masters) | set(expected_masters)):
        if masters[master] != expected_masters[master]:
            details.append(f"{master} {masters[master]} (digest {expected_masters[master]})")

    for key in sorted(set(found["wiring"]) | set(expected["wiring"])):
        mine = found["wiring"].get(key)
        theirs = expected["wiring"].get(key)
        if mine == theirs:
            continue
        name, net, layer = key
        where = f"{name} {'all nets' if net == '*' else net} on {layer}"
        if mine is None or theirs is None:
            details.append(f"{where} {'is missing' if mine is None else 'is not in the digest'}")
            continue
        counts = [f"{label} {a} (digest {b})" for label, a, b in zip(WIRING_COUNTS, mine, theirs) if a != b]
        details.append(f"{where}: " + (", ".join(counts) if counts else "same counts, moved or changed"))

    # First block that differs in each section
    for name in BLOCKED:
        starts = sorted(start for section, start in expected["blocks"] if section == name)
        for position, start in enumerate(starts):
            mine = found["blocks"].get((name, start))
            theirs = expected["blocks"][(name, start)]
            if mine and mine[0] == theirs[0] and mine[2] == theirs[2]:
                continue
            end = starts[position + 1] - 1 if position + 1 < len(starts) else found["sections"].get(name, (0,))[0] - 1
            span = f"{mine[0]} to {mine[1]}" if mine else f"from {theirs[0]}, which is missing"
            details.append(f"{name} first differs in statements {start} to {end} ({span})")
            break

    if not sections and found["values"]["sha256"] != expected["values"]["sha256"]:
        sections.append("sha256")
        details.append("every section equals the digest but the overall hash does not")
    return sections, details


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Digest of a frozen layout's DEF")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", type=Path, help="digest file to compare with")
    action.add_argument("--write", type=Path, help="digest file to write")
    parser.add_argument("--source", help="the layout's name, written into the digest")
    options = parser.parse_args()

    if options.write:
        if not options.source:
            parser.error("--write needs --source")
        try:
            found = read_layout(options.def_file, read_classes(options.lef))
        except Unreadable as reason:
            print(f"base-digest: cannot write, {reason}")
            return 1
        write_digest(options.write, options.source, found)
        values = found["values"]
        print(f"base-digest: {options.write} written from {options.def_file}, {values['components']} components, "
              f"{values['pins']} pins, {values['special_wires']} special wires, {values['nets']} nets, "
              f"sha256 {values['sha256'][:SHORT_HASH]}")
        return 0

    try:
        expected = read_digest(options.check)
        starts = {}
        for name, start in expected["blocks"]:
            starts.setdefault(name, []).append(start)
        found = read_layout(options.def_file, read_classes(options.lef), starts)
    except Unreadable as reason:
        print(f"check base-digest: fail, cannot run: {reason}")
        return 1

    sections, details = differences(found, expected)
    values = found["values"]
    if sections or details:
        shown = "; ".join(details[:SHOWN]) + (f"; and {len(details) - SHOWN} more" if len(details) > SHOWN else "")
        print(f"check base-digest: fail, {options.def_file} differs from {expected['values']['source']} "
              f"in {', '.join(sections) or 'its counts'}: {shown}")
        return 1
    print(f"check base-digest: pass, {options.def_file} equals {expected['values']['source']}: "
          f"{len(found['sections'])} sections, {values['components']} components, {values['pins']} pins, "
          f"{values['special_wires']} special wires, {values['nets']} nets, {values['routed_wires']} wires, "
          f"sha256 {values['sha256'][:SHORT_HASH]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
