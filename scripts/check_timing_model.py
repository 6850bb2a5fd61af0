#!/usr/bin/env python3
# =============================================================================
# check_timing_model.py   Port slack of the models against the netlist
# =============================================================================

import argparse
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read(path, kind):
    """{port: (direction, setup, hold)} and the clock ports of one session's table."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing, so its session did not run")
    ports = {}
    clocks = set()
    view = total = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "view" and len(words) == 2:
            view = words[1]
        elif words[0] == "clock" and len(words) == 2:
            clocks.add(words[1])
        elif words[0] == "port" and len(words) == 5:
            try:
                slacks = [None if word == "none" else float(word) for word in words[3:5]]
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed slack: {line}")
            ports[words[1]] = (words[2], *slacks)
        elif words[0] == "ports" and len(words) == 2:
            total = int(words[1])
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
    if view != kind:
        raise CannotRun(f"{path} is the table of view {view}, not {kind}")
    if total is None or total != len(ports):
        raise CannotRun(f"{path} ends before its count of ports, so its session did not finish")
    return ports, clocks


def compare(scene, netlist, model, tolerance):
    """Rows of the report, the differences in ps, and the faults of one scene."""
    netlist_ports, netlist_clocks = netlist
    model_ports, model_clocks = model
    faults = []
    if netlist_clocks != model_clocks:
        faults.append(f"{scene}: clock ports differ, netlist {sorted(netlist_clocks)}, model {sorted(model_clocks)}")
    for name in sorted(set(netlist_ports) ^ set(model_ports)):
        faults.append(f"{scene}: port {name} is in one view only")

    rows = []
    differences = []
    for name in sorted(set(netlist_ports) & set(model_ports)):
        direction = netlist_ports[name][0]
        for index, check in ((1, "setup"), (2, "hold")):
            reference = netlist_ports[name][index]
            value = model_ports[name][index]
            if reference is None and value is None:
                continue
            if reference is None or value is None:
                faults.append(f"{scene}: {name} {check} is timed in the "
                              f"{'model' if reference is None else 'netlist'} only")
                continue
            difference = (value - reference) * 1000.0
            differences.append((abs(difference), name, check))
            rows.append(f"{name:<16} {direction:<7} {check:<6} {reference:>10.4f} {value:>10.4f} {difference:>9.2f}")
            if abs(difference) > tolerance:
                faults.append(f"{scene}: {name} {check} slack {value:.4f} ns in the model, "
                              f"{reference:.4f} ns in the netlist ({difference:+.1f} ps)")
    if not differences:
        faults.append(f"{scene}: no port is timed in either view")
    return rows, differences, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--scene", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "MODEL"))
    parser.add_argument("--label", default="")
    parser.add_argument("--report", type=Path, required=True)
    options = parser.parse_args()
    label = f" ({options.label})" if options.label else ""

    text = [f"Port slack of the timing models against the netlist, tolerance {options.tolerance_ps:g} ps", ""]
    summaries = []
    faults = []
    largest = None
    compared = 0
    try:
        for name, netlist_path, model_path in options.scene:
            netlist = read(Path(netlist_path), "netlist")
            model = read(Path(model_path), "model")
            rows, differences, scene_faults = compare(name, netlist, model, options.tolerance_ps)
            faults += scene_faults
            compared += len(differences)
            worst = max(differences, default=(0.0, "-", "-"))
            if largest is None or worst[0] > largest[0]:
                largest = (*worst, name)
            summaries.append(f"{name:<28} {len(differences):>6} {worst[0]:>9.2f}  {worst[1]} {worst[2]}")
            text += [f"Scene {name}", "",
                     f"{'Port':<16} {'Dir':<7} {'Check':<6} {'Netlist':>10} {'Model':>10} {'Diff ps':>9}"]
            text += rows + [""]
    except CannotRun as reason:
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text(f"Timing models\ncannot run: {reason}\n")
        print(f"check timing-model: fail{label}, {reason}")
        return 1

    head = [f"{'Scene':<28} {'Checks':>6} {'Worst ps':>9}  Port"]
    print("\n".join(head + summaries))
    for fault in faults[:20]:
        print(f"  {fault}")
    figure = f"largest difference {largest[0]:.1f} ps ({largest[1]} {largest[2]}, {largest[3]})"
    if faults:
        summary = f"check timing-model: fail{label}, {len(faults)} faults, {figure}"
    else:
        summary = (f"check timing-model: pass{label}, {compared} port checks in {len(options.scene)} scenes "
                   f"within {options.tolerance_ps:g} ps, {figure}")
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(text[:2] + head + summaries + [""] + faults + [""] + text[2:] + [summary]) + "\n")
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
