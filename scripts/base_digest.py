#!/usr/bin/env python3
# =============================================================================
# base_digest.py   Digest of a layout's base layers
# =============================================================================

import argparse
import hashlib
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

SPARE = re.compile(r"^u_spare\w*\.cluster\[\d+\]\.")
KIND_OF_CLASS = {"SPACER": "filler", "WELLTAP": "tap", "ENDCAP": "tap", "ANTENNACELL": "antenna", "BLOCK": "macro"}
KINDS = ["logic", "filler", "tap", "antenna", "macro", "spare"]
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)?")
SHOWN = 6


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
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


def read_layout(path):
    """Design name, units, die area, rows and components of a DEF."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with path.open("rb") as layout:
        layout.seek(0, 2)
        layout.seek(max(0, layout.tell() - 256))
        if b"END DESIGN" not in layout.read():
            raise Unreadable(f"{path} does not end with END DESIGN")

    # Nothing after the components is needed, so the rest is not read.
    head = []
    with path.open(errors="replace") as layout:
        for line in layout:
            head.append(line)
            if line.startswith("END COMPONENTS"):
                break
    text = "".join(head)

    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not design or not units or not die:
        raise Unreadable(f"{path} has no DESIGN, UNITS or DIEAREA line")
    scale = Decimal(units.group(1))
    die_area = " ".join(microns(value, scale) for value in re.findall(r"-?\d+", die.group(1)))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = ROW.match(line)
        if not match:
            raise Unreadable(f"{path}: unparsed row: {line[:80]}")
        site, x, y, orient, across, up, step_x, step_y = match.groups()
        rows.append(f"row {site} {microns(x, scale)} {microns(y, scale)} {orient} {across or 1} {up or 1} "
                    f"{microns(step_x or 0, scale)} {microns(step_y or 0, scale)}")

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no complete COMPONENTS section")
    parts = section.group(2).split(";")
    if parts[-1].strip():
        raise Unreadable(f"{path}: COMPONENTS ends without a semicolon")
    components = []
    for statement in parts[:-1]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: unparsed component: {' '.join(words)[:80]}")
        placed = PLACEMENT.search(statement)
        if placed:
            status, x, y, orient = placed.groups()
            place = f"{status} {microns(x, scale)} {microns(y, scale)} {orient}"
        elif not re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\b", statement):
            place = "UNPLACED"
        else:
            raise Unreadable(f"{path}: unparsed placement of {words[1]}")
        components.append((words[1].replace("\\", ""), words[2], place))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return design.group(1), die_area, rows, components


# -----------------------------------------------------------------------------
# Digest
# -----------------------------------------------------------------------------

def digest(layout, lef_paths):
    classes = read_classes(lef_paths)
    design, die_area, rows, components = read_layout(layout)

    kinds = Counter({kind: 0 for kind in KINDS})
    masters = Counter()
    lines = [f"die {die_area}"] + rows
    for name, master, place in components:
        if master not in classes:
            raise Unreadable(f"{layout}: the master {master} of {name} is in no LEF given")
        kinds["spare" if SPARE.match(name) else KIND_OF_CLASS.get(classes[master], "logic")] += 1
        masters[master] += 1
        lines.append(f"component {name} {master} {place}")

    lines.sort()
    hash_value = hashlib.sha256(("\n".join(lines) + "\n").encode()).hexdigest()
    return {
        "design": design,
        "die_um": die_area,
        "rows": str(len(rows)),
        "components": str(len(components)),
        **{kind: str(kinds[kind]) for kind in KINDS},
        "sha256": hash_value,
    }, masters


def write_digest(path, source, values, masters):
    width = max(len(master) for master in masters)
    text = [
        "# " + "=" * 77,
        "# base_digest.txt   Base layers of the frozen layout",
        "# " + "=" * 77,
        "",
        "# Generated by make base-digest BASE_DEF=<layout> BASE_SOURCE=<its name>, which",
        "# runs scripts/base_digest.py. Not edited by hand.",
        "# The hash covers the die area, the rows and every component's name, master,",
        "# placement status, place and orientation, sorted.",
        "",
        f"{'source':12s}{source}",
    ]
    text += [f"{key:12s}{value}" for key, value in values.items()]
    text.append("")
    text += [f"{'master':12s}{master:{width}s} {count:8d}" for master, count in sorted(masters.items())]
    path.write_text("\n".join(text) + "\n")


def read_digest(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    values, masters = {}, Counter()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        value = value.strip()
        if key == "master":
            words = value.split()
            if len(words) != 2 or not words[1].isdigit():
                raise Unreadable(f"{path}:{number}: unparsed master count")
            masters[words[0]] = int(words[1])
        elif key in values or not value:
            raise Unreadable(f"{path}:{number}: repeated or empty {key}")
        else:
            values[key] = value
    needed = ["source", "design", "die_um", "rows", "components"] + KINDS + ["sha256"]
    missing = [key for key in needed if key not in values]
    if missing or set(values) - set(needed) or not masters:
        raise Unreadable(f"{path} lacks {', '.join(missing) or 'master counts'} or has unknown lines")
    if not re.fullmatch(r"[0-9a-f]{64}", values["sha256"]):
        raise Unreadable(f"{path}: sha256 is not a SHA-256")
    return values, masters


def differences(values, masters, expected, expected_masters):
    found = []
    for key in ["design", "die_um", "rows", "components"] + KINDS:
        if values[key] != expected[key]:
            found.append(f"{key} {values[key]} (digest {expected[key]})")
    for master in sorted(set(masters) | set(expected_masters)):
        if masters[master] != expected_masters[master]:
            found.append(f"{master} {masters[master]} (digest {expected_masters[master]})")
    if not found and values["sha256"] != expected["sha256"]:
        found.append("the hash differs with the same design, die area, row count and counts by master, "
                     "so a cell or row was moved, turned or renamed, or a cell changed placement status")
    return found


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Digest of a layout's base layers")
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
            values, masters = digest(options.def_file, options.lef)
        except Unreadable as reason:
            print(f"base-digest: cannot write, {reason}")
            return 1
        write_digest(options.write, options.source, values, masters)
        print(f"base-digest: {options.write} written from {options.def_file}, "
              f"{values['components']} components, sha256 {values['sha256'][:16]}")
        return 0

    try:
        expected, expected_masters = read_digest(options.check)
        values, masters = digest(options.def_file, options.lef)
    except Unreadable as reason:
        print(f"check base-digest: fail, cannot run: {reason}")
        return 1

    found = differences(values, masters, expected, expected_masters)
    if found:
        shown = ", ".join(found[:SHOWN]) + (f", and {len(found) - SHOWN} more" if len(found) > SHOWN else "")
        print(f"check base-digest: fail, {options.def_file} differs from {expected['source']}: {shown}")
        return 1
    print(f"check base-digest: pass, {options.def_file} equals {expected['source']}: "
          f"{values['components']} components, sha256 {values['sha256'][:16]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
