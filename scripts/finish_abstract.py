#!/usr/bin/env python3
# =============================================================================
# finish_abstract.py   Supply landings, antenna figures and pin openings
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

from lef_shapes import cell_antennas, layer_spacing, microns, read_abstract, read_taps, subtract


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_ports(path):
    """{port: {"direction": ..., "pins": [(master, pin, io)]}} from the layout session's table."""
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = {"direction": fields[2], "pins": []}
        elif fields[0] == "pin" and len(fields) == 6 and fields[1] in ports:
            ports[fields[1]]["pins"].append((fields[3], fields[4], fields[5]))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if not ports:
        raise ValueError(f"{path} lists no port")
    return ports


def antenna_figures(ports, figures):
    """Gate area each port's net reaches inside the block, and its diffusion area."""
    result = {}
    for name, port in ports.items():
        gate = diff = 0.0
        for master, pin, _ in port["pins"]:
            entry = figures.get((master, pin))
            if entry is None:
                raise ValueError(f"port {name} reaches {master}/{pin}, which no LEF describes")
            gate += entry["gate"]
            diff += entry["diff"]
        if port["direction"] == "INPUT" and gate <= 0.0:
            raise ValueError(f"input {name} reaches no gate")
        if port["direction"] == "OUTPUT" and diff <= 0.0:
            raise ValueError(f"output {name} has no driver with a diffusion area")
        result[name] = (gate, diff)
    return result


def landings(block, taps):
    """Each tap's landing: the trunk's width, centred on the tap along the trunk."""
    width, height = block["size"]
    found = {}
    for net, layer, x, y in taps:
        pin = block["pins"].get(net)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            raise ValueError(f"tap on {net}, which is no supply pin of the abstract")
        trunks = [box for shape_layer, box in pin["shapes"]
                  if shape_layer == layer and box[1] <= 0 and box[3] >= height and box[0] <= x <= box[2]]
        if len(trunks) != 1:
            raise ValueError(f"tap {net} at ({microns(x)}, {microns(y)}) lies on {len(trunks)} "
                             f"{layer} trunks that run from edge to edge")
        x0, _, x1, _ = trunks[0]
        if y < height / 2:
            box = (x0, 0, x1, 2 * y)
        else:
            box = (x0, 2 * y - height, x1, height)
        found.setdefault(net, []).append((layer, box))
    for net, boxes in found.items():
        south = sum(1 for _, box in boxes if box[1] == 0)
        north = len(boxes) - south
        if south != 3 or north != 3:
            raise ValueError(f"{net} has {south} taps on the south edge and {north} on the north, not 3 and 3")
    return found


def write(path, title, block, ports, antennas, supplies, openings):
    width, height = block["size"]
    lines = [f"# {title}",
             "VERSION 5.8 ;",
             'BUSBITCHARS "[]" ;',
             'DIVIDERCHAR "/" ;',
             "UNITS",
             "  DATABASE MICRONS 1000 ;",
             "END UNITS",
             "",
             f"MACRO {block['name']}",
             "  CLASS BLOCK ;",
             f"  FOREIGN {block['name']} 0 0 ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {microns(width)} BY {microns(height)} ;"]

    for name in sorted(ports, key=natural):
        pin = block["pins"][name]
        gate, diff = antennas[name]
        lines += [f"  PIN {name}",
                  f"    DIRECTION {pin['direction']} ;",
                  "    USE SIGNAL ;"]
        if gate > 0.0:
            lines += ["    ANTENNAMODEL OXIDE1 ;",
                      f"    ANTENNAGATEAREA {gate:.4f} ;"]
        if diff > 0.0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
        lines += port_lines(pin["shapes"])
        lines.append(f"  END {name}")

    for net in sorted(supplies):
        lines += [f"  PIN {net}",
                  "    DIRECTION INOUT ;",
                  f"    USE {block['pins'][net]['use']} ;"]
        lines += port_lines(sorted(supplies[net], key=lambda shape: (shape[1][1], shape[1][0])))
        lines.append(f"  END {net}")

    lines.append("  OBS")
    for layer in block["obs"]:
        lines.append(f"    LAYER {layer} ;")
        for box in subtract((0, 0, width, height), openings.get(layer, [])):
            lines.append("      RECT " + " ".join(microns(value) for value in box) + " ;")
    lines += ["  END", f"END {block['name']}", "", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def port_lines(shapes):
    lines = ["    PORT"]
    layer = None
    for shape_layer, box in shapes:
        if shape_layer != layer:
            layer = shape_layer
            lines.append(f"      LAYER {layer} ;")
        lines.append("        RECT " + " ".join(microns(value) for value in box) + " ;")
    lines.append("    END")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", type=Path, required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--ports", type=Path, required=True, help="port connections of the layout session")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off configuration with the taps")
    parser.add_argument("--title", required=True)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    try:
        block = read_abstract(options.abstract)
        ports = read_ports(options.ports)
        signal_pins = {name for name, pin in block["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        if signal_pins != set(ports):
            raise ValueError(f"abstract and port table differ: {sorted(signal_pins ^ set(ports))}")
        antennas = antenna_figures(ports, cell_antennas(options.lef))
        supplies = landings(block, read_taps(options.signoff))
        spacing = layer_spacing(options.lef)

        # The chip's wires reach a signal pin through an opening of one spacing
        # around it. Metal of another net stays at least that far from the pin,
        # so the opening shows only the pin's own net.
        openings = {}
        for name in ports:
            for layer, (x0, y0, x1, y1) in block["pins"][name]["shapes"]:
                if layer not in spacing:
                    raise ValueError(f"pin {name} is on {layer}, which has no spacing in the LEFs given")
                gap = spacing[layer]
                openings.setdefault(layer, []).append((x0 - gap, y0 - gap, x1 + gap, y1 + gap))
        for shapes in supplies.values():
            for layer, box in shapes:
                openings.setdefault(layer, []).append(box)
        missing = set(openings) - set(block["obs"])
        if missing:
            raise ValueError(f"pins on {sorted(missing)}, which the abstract does not block")
    except (OSError, ValueError, KeyError) as reason:
        print(f"finish_abstract: {reason}", file=sys.stderr)
        return 1

    options.output.parent.mkdir(parents=True, exist_ok=True)
    write(options.output, options.title, block, ports, antennas, supplies, openings)
    print(f"finish_abstract: {len(ports)} signal pins, "
          f"{sum(len(shapes) for shapes in supplies.values())} supply landings, "
          f"{len(block['obs'])} blocked layers, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
