#!/usr/bin/env python3
# =============================================================================
# check_tm2.py   TopMetal2 spacing of wide parallel lines (TM2.bR)
# =============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db

TOP_METAL2 = (134, 0)
OTHER_METAL = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0)]

# TM2.bR: lines of which one is wider than 5 um and that run side by side for
# more than 50 um keep 5 um apart.
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

# Pairs up to this far apart are measured for the worst-spacing figure.
SEARCH_UM = 50.0


def load(path, lefs, map_file):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.suffix.lower() == ".def":
        config = options.lefdef_config
        config.lef_files = [str(lef) for lef in lefs]
        config.read_lef_with_def = False
        if map_file:
            config.map_file = str(map_file)
        options.lefdef_config = config
    layout.read(str(path), options)
    return layout


def region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region(), 0
    shapes = db.Region(top.begin_shapes_rec(index))
    count = sum(1 for _ in top.begin_shapes_rec(index).each())
    return shapes, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--top")
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--map", type=Path)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--label", default="")
    options = parser.parse_args()
    label = f" ({options.label})" if options.label else ""

    def give_up(reason):
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text(f"TopMetal2 spacing on {options.layout}\ncannot run: {reason}\n")
        print(f"check tm2: fail{label}, {reason}")
        return 1

    if not options.layout.is_file():
        return give_up(f"layout {options.layout} is missing")
    try:
        layout = load(options.layout, options.lef, options.map)
    except RuntimeError as error:
        return give_up(f"layout {options.layout} cannot be read: {error}")
    tops = [cell for cell in layout.top_cells() if not options.top or cell.name == options.top]
    if len(tops) != 1:
        return give_up(f"expected one top cell{' named ' + options.top if options.top else ''}, "
                       f"found {len(tops)}")
    top = tops[0]

    # A layout without any metal is a wrong or empty file, not a pass.
    metal = sum(region(layout, top, layer)[1] for layer in OTHER_METAL)
    if metal == 0:
        return give_up(f"cell {top.name} has no shapes on Metal1 to TopMetal1")

    dbu = layout.dbu
    lines, count = region(layout, top, TOP_METAL2)
    lines.merge()
    half = round(WIDE_UM / 2 / dbu)
    wide = lines.sized(-half).sized(half) & lines

    # The projection must exceed the run length, so it starts one unit over.
    # Shielding stays off, because a wide line's own edge lies on the edge of
    # its copy in the other input and would hide every pair. A pair of two
    # wide lines is found from both sides and counted once.
    found = lines.separation_check(wide, round(SEARCH_UM / dbu), whole_edges=False, metrics=db.Metrics.Projection,
                                   min_projection=round(RUN_UM / dbu) + 1, shielded=False)
    unique = {}
    for pair in found.each():
        ends = frozenset(tuple(sorted([(edge.x1, edge.y1), (edge.x2, edge.y2)])) for edge in (pair.first, pair.second))
        unique.setdefault(ends, pair)
    near = sorted(unique.values(), key=lambda pair: pair.distance())
    faults = [pair for pair in near if pair.distance() < round(SPACE_UM / dbu)]

    report = [f"TopMetal2 spacing on {options.layout}, cell {top.name}",
              f"Rule TM2.bR: {SPACE_UM:g} um between lines where one is wider than {WIDE_UM:g} um "
              f"and the parallel run is over {RUN_UM:g} um",
              "",
              f"{'Metal1 to TopMetal1 shapes':<30}{metal:>8}",
              f"{'TopMetal2 shapes':<30}{count:>8}",
              f"{'Merged polygons':<30}{lines.count():>8}",
              f"{f'Parts wider than {WIDE_UM:g} um':<30}{wide.count():>8}",
              f"{f'Wide pairs within {SEARCH_UM:g} um':<30}{len(near):>8}",
              f"{f'Wide pairs under {SPACE_UM:g} um':<30}{len(faults):>8}"]
    if near:
        report.append("")
        report.append("Closest pairs (spacing in um, first edge, second edge)")
        for pair in near[:10]:
            report.append(f"  {pair.distance() * dbu:8.3f}  {pair.first.transformed(db.CplxTrans(dbu))}  "
                          f"{pair.second.transformed(db.CplxTrans(dbu))}")
    print("\n".join(report[3:]))

    worst = f"worst spacing {near[0].distance() * dbu:.3f} um" if near else \
        f"no wide parallel pair within {SEARCH_UM:g} um"
    if faults:
        summary = (f"check tm2: fail{label}, {len(faults)} wide pair{'s' * (len(faults) != 1)} under "
                   f"{SPACE_UM:g} um, {count} TopMetal2 shapes, {worst}")
    else:
        summary = f"check tm2: pass{label}, {count} TopMetal2 shapes, {worst}"
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(report + ["", summary]) + "\n")
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
