#!/usr/bin/env python3
# =============================================================================
# power_tables.py   Generated power breakdown tables of the specification
# =============================================================================

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BEGIN = re.compile(r"^\.\. begin generated table (\w+)\s*$")
END = re.compile(r"^\.\. end generated table (\w+)\s*$")
FLOP = re.compile(r"^sg13g2_(s?df\w+|dl\w+)$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_")
TREE_NAME = re.compile(r"^(clkbuf|clkload|cts|CTS)", re.IGNORECASE)
SPARE_NAME = re.compile(r"^u_spare_cells\.")
IDLE_ROW = re.compile(r"^Standard cells\s+([0-9.]+)\s+([0-9.]+)\s*$")
OTHER = "Repair buffers, top level"

KINDS = [
    ("flop", "Flip-flops"),
    ("tree", "Clock tree buffers"),
    ("gate", "Clock gates"),
    ("logic", "Other logic"),
    ("macro", "Memory macros"),
]

UNITS = [
    ("u_datapath.u_chip_write", "Chip write"),
    ("u_datapath.u_chip_buffer", "Chip buffer"),
    ("u_datapath.u_noncoherent", "Noncoherent pass"),
    ("u_datapath.u_coherent", "Coherent pass"),
    ("u_datapath.u_scheduler", "Scheduler"),
    ("u_datapath.u_remodulation", "Remodulation"),
    ("u_output_queue", "Output queue"),
    ("u_fifo", "Ingress FIFO"),
    ("u_ingress_read", "Ingress read side"),
    ("u_ingress", "Ingress write side"),
    ("u_config", "Configuration"),
    ("u_bist", "BIST"),
    ("u_spare_cells", "Spare cells"),
]


class Unreadable(Exception):
    pass


def kind_of(instance, cell):
    if MACRO.match(cell):
        return "macro"
    if GATE.match(cell):
        return "gate"
    if FLOP.match(cell):
        return "flop"
    if TREE_NAME.match(instance):
        return "tree"
    return "logic"


def unit_of(instance):
    for prefix, label in UNITS:
        if instance == prefix or instance.startswith(prefix + ".") or instance.startswith(prefix + "["):
            return label
    return OTHER


def register_group(instance):
    base = instance.split("$")[0]
    return re.sub(r"\[[^\]]*\]", "", base)


def read_instances(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    rows = []
    with path.open() as table:
        reader = csv.DictReader(table, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise Unreadable(f"{path}: header lacks {sorted(needed)}")
        for number, row in enumerate(reader, 2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise Unreadable(f"{path}:{number}: total_w {row['total_w']!r} is no number")
            rows.append((row["instance"], row["cell"], watts))
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_idle(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    for line in path.read_text().splitlines():
        found = IDLE_ROW.match(line.strip())
        if found:
            return float(found.group(1)), float(found.group(2))
    raise Unreadable(f"{path}: no 'Standard cells' row")


def grid(headers, rows, aligns):
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) if align == "l" else cell.rjust(width)
                        for cell, width, align in zip(cells, widths, aligns)).rstrip()
    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def tables(rows, idle, run, top):
    total = sum(watts for _, _, watts in rows)
    by_kind = defaultdict(float)
    count_kind = Counter()
    by_unit = defaultdict(lambda: defaultdict(float))
    count_unit = defaultdict(Counter)
    by_group = defaultdict(float)
    count_group = Counter()
    for instance, cell, watts in rows:
        kind = kind_of(instance, cell)
        by_kind[kind] += watts
        count_kind[kind] += 1
        if kind in ("flop", "logic", "gate", "macro"):
            unit = unit_of(instance)
            by_unit[unit][kind] += watts
            count_unit[unit][kind] += 1
        if kind == "flop":
            group = register_group(instance)
            by_group[group] += watts
            count_group[group] += 1

    kinds = [[label, f"{count_kind[kind]:,}", milliwatts(by_kind[kind]), f"{100 * by_kind[kind] / total:.1f}"]
             for kind, label in KINDS]
    kinds.append(["Total", f"{len(rows):,}", milliwatts(total), "100.0"])
    kind_table = grid(["Group", "Instances", "mW", "%"], kinds, "lrrr")

    units = []
    for label in [label for _, label in UNITS] + [OTHER]:
        parts = by_unit.get(label)
        if not parts:
            continue
        units.append([label, f"{count_unit[label]['flop']:,}", milliwatts(parts["flop"]),
                      milliwatts(parts["logic"] + parts["gate"]), milliwatts(parts["macro"]),
                      milliwatts(sum(parts.values()))])
    units.sort(key=lambda row: -float(row[-1]))
    unit_table = grid(["Unit", "Flip-flops", "Flip-flop mW", "Logic mW", "Macro mW", "Total mW"],
                      units, "lrrrrr")

    groups = sorted(by_group, key=lambda group: -by_group[group])[:top]
    group_rows = [[f"``{group}``", f"{count_group[group]:,}", milliwatts(by_group[group]),
                   f"{1e6 * by_group[group] / count_group[group]:.2f}"] for group in groups]
    group_table = grid(["Register group", "Flip-flops", "mW", "uW each"], group_rows, "lrrr")

    workload, idle_mw = idle
    idle_lines = [f"Run {run}: the idle check's own workload figure for standard cells is "
                  f"{workload:.2f} mW and its idle figure {idle_mw:.3f} mW, a ratio of "
                  f"{idle_mw / workload:.3f} (limit 0.15). The ratio reaches the limit once the "
                  f"workload figure falls to {idle_mw / 0.15:.2f} mW."]
    return kind_table, unit_table, group_table, idle_lines


def fill(document, generated):
    lines = document.read_text().splitlines()
    out = []
    filled = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        out.append(line)
        begin = BEGIN.match(line)
        if begin and begin.group(1) in generated:
            name = begin.group(1)
            index += 1
            while index < len(lines) and not END.match(lines[index]):
                index += 1
            if index == len(lines):
                raise Unreadable(f"{document}: table {name} has no end marker")
            out += [""] + generated[name] + [""]
            out.append(lines[index])
            filled.add(name)
        index += 1
    missing = sorted(set(generated) - filled)
    if missing:
        raise Unreadable(f"{document}: no markers for {', '.join(missing)}")
    document.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", type=Path, required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--idle", type=Path, required=True, help="the idle check's report")
    parser.add_argument("--run", required=True, help="run that made the figures")
    parser.add_argument("--tag", required=True, help="suffix of the table names, such as 1_0")
    parser.add_argument("--document", type=Path, default=Path("doc/specification.rst"))
    parser.add_argument("--top", type=int, default=12)
    options = parser.parse_args()
    try:
        rows = read_instances(options.instances)
        idle = read_idle(options.idle)
        kind_table, unit_table, group_table, idle_lines = tables(rows, idle, options.run, options.top)
        tag = options.tag
        fill(options.document, {f"power_kinds_{tag}": kind_table, f"power_units_{tag}": unit_table,
                                f"power_registers_{tag}": group_table, f"power_idle_{tag}": idle_lines})
    except Unreadable as problem:
        print(f"power tables: {problem}", file=sys.stderr)
        return 1
    print(f"power tables: {options.document} filled from {options.instances} ({len(rows)} instances)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
