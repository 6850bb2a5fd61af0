#!/usr/bin/env python3
# =============================================================================
# eco_splice.py   Patch nets' routing spliced into the patched DEF
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"eco splice: {message}")
    sys.exit(1)


def def_name(name):
    return name.replace("[", r"\[").replace("]", r"\]")


# Entries of the NETS section, keyed by name, with the text around them
def split_nets(text, label):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail(f"no NETS section in {label}")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    if sum(len(entry) for entry in entries.values()) != len(body):
        fail(f"unparsed text in the NETS section of {label}")
    return text[:start.end()], order, entries, text[end.start():]


with open(arguments.patched) as patched_file:
    head, order, patched, tail = split_nets(patched_file.read(), arguments.patched)
with open(arguments.routed) as routed_file:
    _, _, routed, _ = split_nets(routed_file.read(), arguments.routed)
with open(arguments.nets) as nets_file:
    patch_nets = [def_name(line.strip()) for line in nets_file if line.strip()]

# Only the patch nets change, and each must be routed unless it has one pin
for name in patch_nets:
    if name not in patched or name not in routed:
        fail(f"net {name} missing from a DEF")
    entry = routed[name]
    pins = len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]))
    if pins > 1 and "+ ROUTED" not in entry:
        fail(f"net {name} was not routed")
    patched[name] = entry

with open(arguments.out, "w") as out_file:
    out_file.write(head)
    for name in order:
        out_file.write(patched[name])
    out_file.write(tail)

print(f"eco splice: {len(patch_nets)} nets spliced into {arguments.out}")
