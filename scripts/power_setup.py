#!/usr/bin/env python3
# =============================================================================
# power_setup.py   Mode, window and supply taps of one power run
# =============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def fail(message):
    print(f"power setup of {options.run}: {message}", file=sys.stderr)
    sys.exit(1)


def vcd_step_ps(path):
    """The dump's time step in ps, from its $timescale."""
    with open(path, errors="replace") as stream:
        head = ""
        for _ in range(50):
            line = stream.readline()
            if not line:
                break
            head += line
            if "$enddefinitions" in line:
                break
    found = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", head)
    if not found or found.group(2) not in UNITS_PS:
        fail(f"{path} has no readable $timescale")
    return int(found.group(1)) * UNITS_PS[found.group(2)]


def figure(log, name):
    values = re.findall(rf"^FIGURE {re.escape(name)} (-?\d+(?:\.\d+)?)$", log, re.MULTILINE)
    if len(values) != 1:
        fail(f"the run prints FIGURE {name} {len(values)} times, not once")
    return float(values[0])


parser = argparse.ArgumentParser()
parser.add_argument("--config", type=Path, required=True)
parser.add_argument("--run", required=True, help="name of the testbench run")
parser.add_argument("--log", type=Path, required=True)
parser.add_argument("--vcd", type=Path, required=True)
parser.add_argument("--workload", action="store_true", help="the run is the workload, so sign-off's window holds")
parser.add_argument("--output", type=Path, required=True)
options = parser.parse_args()

for path in (options.config, options.log, options.vcd):
    if not path.is_file():
        fail(f"{path} is missing")
config = tomllib.loads(options.config.read_text())
power = config.get("power", {})
modes = config.get("mode", [])
if not modes:
    fail(f"{options.config} defines no [[mode]]")

# -----------------------------------------------------------------------------
# Mode and corner
# -----------------------------------------------------------------------------

mode_name = power.get("mode", modes[0]["name"])
mode = next((entry for entry in modes if entry["name"] == mode_name), None)
if mode is None:
    fail(f"[power] mode {mode_name} is not a [[mode]] of {options.config}")
if power.get("corner", "typ_1p20V_25C") != "typ_1p20V_25C":
    fail(f"[power] corner {power['corner']} is not the typical corner that the check reads")

# -----------------------------------------------------------------------------
# Window
# -----------------------------------------------------------------------------

log = options.log.read_text(errors="replace")
step = vcd_step_ps(options.vcd)
begin = end = None
window = "the whole run"
if options.workload:
    named = power.get("workload")
    if named and named.split()[0] not in (options.run, f"test={options.run}", f"+test={options.run}"):
        fail(f"sign-off's power run is '{named}', not the run {options.run}")
    bounds = []
    for key in ("from_ns", "to_ns"):
        value = power.get(key)
        if value is None:
            bounds.append(None)
        elif isinstance(value, str):
            bounds.append(figure(log, value))
        else:
            bounds.append(float(value))
    if bounds != [None, None]:
        begin = None if bounds[0] is None else round(bounds[0] * 1e3 / step)
        end = None if bounds[1] is None else round(bounds[1] * 1e3 / step)
        window = f"{power.get('from_ns', 'start')} to {power.get('to_ns', 'end')} of sign-off's [power]"

# -----------------------------------------------------------------------------
# Supply taps
# -----------------------------------------------------------------------------

taps = []
for net, points in sorted(power.get("sources", {}).items()):
    for point in points:
        if not (isinstance(point, list) and len(point) == 3):
            fail(f"[power] sources.{net} holds {point}, not [layer, x, y]")
        taps.append(f"{{{net} {point[0]} {float(point[1])} {float(point[2])}}}")

lines = [f"set power_mode   {mode_name}",
         f"set power_sdc    {{{' '.join(mode['sdc'])}}}",
         f"set power_begin  {{{'' if begin is None else begin}}}",
         f"set power_end    {{{'' if end is None else end}}}",
         f"set power_window {{{window}}}",
         f"set power_taps   {{{' '.join(taps)}}}"]
options.output.parent.mkdir(parents=True, exist_ok=True)
options.output.write_text("\n".join(lines) + "\n")
