#!/usr/bin/env python3
# =============================================================================
# scan_capture.py   Scan capture patterns, observation taps and responses
# =============================================================================

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_order import ChainError, read_netlist, read_report, trace_chains, write_order  # noqa: E402

MACRO_CELL = re.compile(r"RM_IHPSG13_\w+")
SHOWN      = 20


class CaptureError(Exception):
    pass


# -----------------------------------------------------------------------------
# Observation groups in the memory wrappers
# -----------------------------------------------------------------------------

def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)


# Port connections of an instance body, with nested parentheses kept whole
def connections(body):
    found = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        depth = 1
        index = match.end()
        while depth and index < len(body):
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        found[match.group(1)] = " ".join(body[match.end():index - 1].split())
    return found


def instance_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise CaptureError("an instance in the RTL does not close")


# Members of a pins expression: (signal, None) for a whole signal, else
# (signal, bit).
def members(expression):
    items = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    found = []
    for item in items:
        match = re.fullmatch(r"\s*(\w+)\s*(?:\[(\d+)(?::(\d+))?\])?\s*", item)
        if not match:
            raise CaptureError(f"unparsed group member '{item.strip()}'")
        signal, high, low = match.groups()
        if high is None:
            found.append((signal, None))
        else:
            low = high if low is None else low
            step = -1 if int(high) >= int(low) else 1
            found.extend((signal, bit) for bit in range(int(high), int(low) + step, step))
    return found


# Wrapper modules by the macro cell that they hold as u_macro: the macro's
# port map and the groups of the observation registers.
def read_wrappers(paths):
    wrappers = {}
    for path in paths:
        text = strip_comments(path.read_text())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            name, source = module.groups()
            macro = re.search(r"\b(RM_IHPSG13_\w+)\s+u_macro\s*\(", source)
            groups = {}
            for observe in re.finditer(r"\bdemod_sram_observe\b[^;]*?\b(u_observe_\w+)\s*\(", source):
                ports = connections(instance_body(source, observe.end() - 1))
                if "pins" not in ports:
                    raise CaptureError(f"{path}: {name}.{observe.group(1)} has no pins connection")
                groups[observe.group(1)] = members(ports["pins"])
            if not groups:
                continue
            if not macro:
                raise CaptureError(f"{path}: {name} observes pins but holds no u_macro")
            ports = connections(instance_body(source, macro.end() - 1))
            pin_of = {expression: port for port, expression in ports.items() if re.fullmatch(r"\w+", expression)}
            wrappers[macro.group(1)] = (name, pin_of, groups)
    if not wrappers:
        raise CaptureError("no memory wrapper with observation registers in the RTL")
    return wrappers


def escaped(name):
    return f"\\{name} "


# Hierarchical references to the macro pins of a group, or None where a
# member is wired to no pin. Such a member (an enable ahead of the access
# guard) keeps no name through layout, so that group is left out of the
# comparison with the pins.
def group_references(wrapper, members_of_group, pin_of):
    references = []
    for signal, bit in members_of_group:
        if signal not in pin_of:
            return None
        select = "" if bit is None else f"[{bit}]"
        references.append(f"dut.{escaped(wrapper + '.u_macro')}.{pin_of[signal]}{select}")
    return references


def observers(cells, chains, wrappers):
    position = {}
    for chain_index, chain in enumerate(chains):
        for index, (flop, _, unload_inverted) in enumerate(chain):
            position[flop] = (chain_index, len(chain) - 1 - index, unload_inverted)

    found = []
    macros = sorted(name for name, cell in cells.items() if MACRO_CELL.fullmatch(cell))
    if not macros:
        raise CaptureError("the netlist holds no memory macro")
    for macro in macros:
        if not macro.endswith(".u_macro") or cells[macro] not in wrappers:
            raise CaptureError(f"macro {macro} ({cells[macro]}) stands in no wrapper that observes its pins")
        wrapper = macro[:-len(".u_macro")]
        module, pin_of, groups = wrappers[cells[macro]]
        for group, members_of_group in groups.items():
            # Named after the wrapper's output port or after its own variable
            prefix = f"{wrapper}.{group}.observed"
            flops = [flop for flop in position
                     if any(flop == name or flop.startswith(name + "$") for name in (prefix, prefix + "_q"))]
            if len(flops) != 1:
                raise CaptureError(f"{module} {wrapper}: {len(flops)} scan flops named {prefix}, not one")
            chain, cycle, inverted = position[flops[0]]
            references = group_references(wrapper, members_of_group, pin_of)
            found.append((f"{wrapper}.{group}", chain, cycle, inverted, references))

    named = sum(".u_observe_" in flop for flop in position)
    if named != len(found):
        raise CaptureError(f"{named} scan flops are named as observation registers, the RTL gives {len(found)}")
    return found


# -----------------------------------------------------------------------------
# Patterns
# -----------------------------------------------------------------------------

# Each flop's load bits follow from its name, so that a netlist stitched
# in another order gets the same state.
def load_bits(flop, seed, patterns):
    return random.Random(f"{seed}:{flop}").getrandbits(patterns)


def write_setup(path, shift_cycles, patterns, found):
    def table(kind, name, values):
        width = 1 if kind == "string" else 16
        rows = [", ".join(values[start:start + width]) for start in range(0, len(values), width)]
        return f"    localparam {kind:<6} {name:<16} [OBSERVERS] = '{{\n        " + \
               ",\n        ".join(rows) + "\n    };"

    lines = [
        "// Written by scripts/scan_capture.py for one netlist",
        "",
        f"    localparam int SHIFT_CYCLES = {shift_cycles};",
        f"    localparam int PATTERNS     = {patterns};",
        f"    localparam int OBSERVERS    = {len(found)};",
        f"    localparam int PINNED       = {sum(references is not None for *_, references in found)};",
        "",
        table("int", "observe_chain", [str(chain) for _, chain, _, _, _ in found]),
        table("int", "observe_cycle", [str(cycle) for _, _, cycle, _, _ in found]),
        table("bit", "observe_inverted", [f"1'b{inverted}" for _, _, _, inverted, _ in found]),
        table("bit", "observe_pinned", [f"1'b{int(references is not None)}" for *_, references in found]),
        table("string", "observe_name", [f'"{name}"' for name, _, _, _, _ in found]),
        "",
        "    function automatic logic [OBSERVERS-1:0] pin_parity();",
        "        pin_parity = '0;",
    ]
    for index, (_, _, _, _, references) in enumerate(found):
        if references is not None:
            lines.append(f"        pin_parity[{index}] = ^{{" + ", ".join(references) + "};")
    lines += ["    endfunction", ""]
    path.write_text("\n".join(lines))


def prepare(options):
    cells, pins, drivers = read_netlist(options.netlist)
    report = read_report(options.report, options.chains)
    chains = trace_chains(cells, pins, drivers, options.chains, report)
    wrappers = read_wrappers(options.rtl)
    found = observers(cells, chains, wrappers)

    options.output_dir.mkdir(parents=True, exist_ok=True)
    write_order(chains, options.output_dir / "order.tsv")

    # A chain shorter than the longest shifts padding in first, which has
    # left through scan_out by the capture.
    shift_cycles = max(map(len, chains))
    bits = {flop: load_bits(flop, options.seed, options.patterns) for chain in chains for flop, _, _ in chain}
    lines = []
    for pattern in range(options.patterns):
        columns = []
        for chain in chains:
            column = ["0"] * (shift_cycles - len(chain))
            for flop, load_inverted, _ in reversed(chain):
                column.append(str((bits[flop] >> pattern & 1) ^ load_inverted))
            columns.append(column)
        for cycle in range(shift_cycles):
            lines.append("".join(columns[chain][cycle] for chain in reversed(range(len(chains)))))
    (options.output_dir / "load.mem").write_text("\n".join(lines) + "\n")
    write_setup(options.output_dir / "scan_capture_setup.svh", shift_cycles, options.patterns, found)

    wrappers_seen = sorted({name.rsplit(".", 1)[0] for name, *_ in found})
    pinned = sum(references is not None for *_, references in found)
    print(f"scan capture: {options.patterns} patterns of {shift_cycles} shift cycles, {len(found)} observation "
          f"registers in {len(wrappers_seen)} memory wrappers, {pinned} of them on macro pins alone")


# -----------------------------------------------------------------------------
# Responses
# -----------------------------------------------------------------------------

def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_order(path):
    chains = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            chain, position, unload_inverted = int(words[0]), int(words[1]), int(words[3])
            flop = words[4]
        except (IndexError, ValueError):
            raise CaptureError(f"{path}:{number}: unparsed line: {line}")
        chains.setdefault(chain, []).append((position, flop, unload_inverted))
    return [sorted(chains[chain]) for chain in sorted(chains)]


def unloaded_responses(order_path, unload_path, patterns):
    chains = read_order(order_path)
    shift_cycles = max(map(len, chains))
    lines = unload_path.read_text().split()
    if len(lines) != patterns * shift_cycles or any(not re.fullmatch(r"[01xz]{%d}" % len(chains), line)
                                                    for line in lines):
        raise CaptureError(f"{unload_path} holds {len(lines)} lines, not {patterns * shift_cycles} "
                           f"of {len(chains)} bits")
    responses = {}
    for chain_index, chain in enumerate(chains):
        column = len(chains) - 1 - chain_index
        for position, flop, unload_inverted in chain:
            cycle = len(chain) - 1 - position
            values = []
            for pattern in range(patterns):
                value = lines[pattern * shift_cycles + cycle][column]
                values.append(str(int(value) ^ unload_inverted) if value in "01" else "x")
            responses[flop] = "".join(values)
    return responses


def read_record(path):
    lines = path.read_text().splitlines()
    words = lines[0].split() if lines else []
    if len(words) != 6 or words[0::2] != ["netlist", "seed", "patterns"]:
        raise CaptureError(f"{path}:1: expected 'netlist SHA256 seed N patterns N'")
    record = {}
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#"):
            continue
        flop, _, values = line.partition("\t")
        if not flop or not re.fullmatch(r"[01x]{%s}" % words[5], values):
            raise CaptureError(f"{path}:{number}: unparsed line: {line}")
        record[flop] = values
    return {"netlist": words[1], "seed": words[3], "patterns": words[5]}, record


def responses(options):
    good = digest(options.good_netlist)
    key = {"netlist": good, "seed": str(options.seed), "patterns": str(options.patterns)}
    found = unloaded_responses(options.order, options.unload, options.patterns)
    unknown = sum(values.count("x") for values in found.values())
    total = len(found) * options.patterns

    header, record = read_record(options.record) if options.record.is_file() else (None, None)
    if options.patched:
        if header != key:
            raise CaptureError(f"{options.record} holds no responses of {options.good_netlist} "
                               f"(seed {options.seed}, {options.patterns} patterns); run the check on it first")
        return patched_responses(options, record, found, f"{unknown} of {total} bits unknown")
    if header != key:
        if options.netlist.resolve() != options.good_netlist.resolve():
            raise CaptureError(f"{options.record} holds no responses of {options.good_netlist} "
                               f"(seed {options.seed}, {options.patterns} patterns); run the check on it first")
        if not options.may_record:
            raise CaptureError("the simulation failed, so its responses are not recorded")
        options.record.parent.mkdir(parents=True, exist_ok=True)
        options.record.write_text(f"netlist {good} seed {options.seed} patterns {options.patterns}\n" +
                                  "".join(f"{flop}\t{values}\n" for flop, values in sorted(found.items())))
        # A record compares nothing, so it is no pass.
        return "not applicable", (f"no record of netlist {good} to compare with, {len(found)} flops x "
                                  f"{options.patterns} patterns recorded as the reference, "
                                  f"{unknown} of {total} bits unknown"), [f"Recorded in {options.record}"]

    lines = []
    compared = 0
    differing = 0
    missing = sorted(set(record) ^ set(found))
    for flop in missing[:SHOWN]:
        lines.append(f"{flop}: in {'the record' if flop in record else 'this netlist'} only")
    for flop in sorted(set(record) & set(found)):
        for pattern, (expected, value) in enumerate(zip(record[flop], found[flop])):
            if expected == "x":
                continue
            compared += 1
            if value != expected:
                differing += 1
                if differing <= SHOWN:
                    lines.append(f"pattern {pattern} {flop}: captured {value}, recorded {expected}")
    text = (f"{differing} of {compared} known bits differ from the record, {len(missing)} flops unmatched, "
            f"{unknown} of {total} bits unknown")
    return ("pass" if differing == 0 and not missing else "fail"), text, lines


# -----------------------------------------------------------------------------
# Responses of a patched netlist
# -----------------------------------------------------------------------------

# Registers that a patch feeds, one per line, and a comment line
# "# Reason: ..." that gives the reason for their changed responses.
def read_patched(path):
    registers = []
    reason = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        match = re.fullmatch(r"#\s*Reason:\s*(\S.*)", stripped, re.IGNORECASE)
        if match:
            if reason is not None:
                raise CaptureError(f"{path}:{number}: a second reason line")
            reason = match.group(1)
        elif stripped and not stripped.startswith("#"):
            if not re.fullmatch(r"\S+", stripped):
                raise CaptureError(f"{path}:{number}: unparsed line: {line}")
            registers.append(stripped)
    if reason is None:
        raise CaptureError(f"{path} gives no '# Reason:' line")
    if len(set(registers)) != len(registers):
        raise CaptureError(f"{path} lists a register twice")
    return registers, reason


# The patched netlist's responses are held to the record of the netlist that
# it was patched from, bit by bit, except in the listed registers, whose
# changed bits are counted. A passing run is recorded again in a file of its
# own, which later runs of the same netlist must also equal.
def patched_responses(options, record, found, unknown_text):
    registers, reason = read_patched(options.patched)
    absent = [name for name in registers if name not in record or name not in found]
    if absent:
        raise CaptureError(f"{options.patched} lists {', '.join(absent)}, which is no scan flop of "
                           f"{options.record} and this netlist")
    if options.patched_record.resolve() == options.record.resolve():
        raise CaptureError("the patched netlist's responses need a record of their own, not "
                           f"{options.record}")

    lines = []
    compared = 0
    differing = 0
    changed = dict.fromkeys(registers, 0)
    missing = sorted(set(record) ^ set(found))
    for flop in missing[:SHOWN]:
        lines.append(f"{flop}: in {'the record' if flop in record else 'this netlist'} only")
    for flop in sorted(set(record) & set(found)):
        for pattern, (expected, value) in enumerate(zip(record[flop], found[flop])):
            if expected == "x":
                continue
            if flop in changed:
                changed[flop] += value != expected
                continue
            compared += 1
            if value != expected:
                differing += 1
                if differing <= SHOWN:
                    lines.append(f"pattern {pattern} {flop}: captured {value}, recorded {expected}")
    listed = ", ".join(f"{flop} {count} bit{'' if count == 1 else 's'}"
                       for flop, count in changed.items()) or "none listed"
    text = (f"{differing} of {compared} known bits of unlisted flops differ from the record of "
            f"{options.good_netlist}, changed in the listed registers: {listed}, "
            f"{len(missing)} flops unmatched, {unknown_text}")
    verdict = "pass" if differing == 0 and not missing else "fail"

    own = digest(options.netlist)
    own_key = {"netlist": own, "seed": str(options.seed), "patterns": str(options.patterns)}
    own_header, own_record = (read_record(options.patched_record) if options.patched_record.is_file()
                              else (None, None))
    if own_header == own_key:
        own_differing = sum(value != expected
                            for flop in set(own_record) | set(found)
                            for expected, value in zip(own_record.get(flop, ""), found.get(flop, ""))
                            if expected != "x")
        own_missing = len(set(own_record) ^ set(found))
        text += (f", and against its own record {options.patched_record} {own_differing} bits differ and "
                 f"{own_missing} flops are unmatched")
        if own_differing or own_missing:
            verdict = "fail"
    elif verdict == "pass" and not options.may_record:
        verdict = "fail"
        text += ", not recorded since the simulation failed"
    elif verdict == "pass":
        options.patched_record.parent.mkdir(parents=True, exist_ok=True)
        notes = [f"# netlist {options.netlist}",
                 f"# patched from netlist {options.good_netlist} ({digest(options.good_netlist)})",
                 f"# reason: {reason}",
                 f"# changed: {listed}"]
        options.patched_record.write_text(
            f"netlist {own} seed {options.seed} patterns {options.patterns}\n" + "\n".join(notes) + "\n" +
            "".join(f"{flop}\t{values}\n" for flop, values in sorted(found.items())))
        replaced = f", in place of the record of netlist {own_header['netlist']}" if own_header else ""
        lines.append(f"Recorded again in {options.patched_record} (reason: {reason}){replaced}")
    return verdict, text, lines


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", type=Path, required=True)
    setup.add_argument("--report", type=Path, required=True, help="stitching report")
    setup.add_argument("--chains", type=int, default=8)
    setup.add_argument("--rtl", type=Path, nargs="+", required=True, help="memory wrapper sources")
    setup.add_argument("--patterns", type=int, required=True)
    setup.add_argument("--seed", type=int, required=True)
    setup.add_argument("--output-dir", type=Path, required=True)

    judge = commands.add_parser("responses")
    judge.add_argument("--netlist", type=Path, required=True)
    judge.add_argument("--good-netlist", type=Path, required=True, help="netlist whose responses are expected")
    judge.add_argument("--order", type=Path, required=True)
    judge.add_argument("--unload", type=Path, required=True)
    judge.add_argument("--patterns", type=int, required=True)
    judge.add_argument("--seed", type=int, required=True)
    judge.add_argument("--record", type=Path, required=True)
    judge.add_argument("--may-record", action="store_true", help="the simulation passed")
    judge.add_argument("--patched", type=Path, help="registers that a patch feeds, with the reason")
    judge.add_argument("--patched-record", type=Path, help="record of the patched netlist's own responses")

    for command in (setup, judge):
        command.add_argument("--label", default="")
        command.add_argument("--report-file", type=Path, required=True)
    options = parser.parse_args()
    name = "scan-capture" if options.command == "prepare" else "scan-responses"
    label = f" ({options.label})" if options.label else ""

    def finish(verdict, text, lines):
        summary = f"check {name}: {verdict}{label}, {text}"
        options.report_file.parent.mkdir(parents=True, exist_ok=True)
        options.report_file.write_text("\n".join(lines + ["", summary]).lstrip("\n") + "\n")
        print("\n".join(lines + [summary]))
        return 0 if verdict in ("pass", "not applicable") else 1

    inputs = [options.netlist] + ([options.report] if options.command == "prepare" else
                                  [options.good_netlist, options.order, options.unload])
    if options.command == "responses" and options.patched:
        if options.patched_record is None:
            return finish("fail", "cannot run, --patched needs --patched-record", [])
        inputs.append(options.patched)
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        return finish("fail", f"cannot run, {', '.join(missing)} missing", [])
    try:
        if options.command == "prepare":
            prepare(options)
            return 0
        return finish(*responses(options))
    except (ChainError, CaptureError, OSError) as error:
        return finish("fail", f"cannot run, {error}", [])


if __name__ == "__main__":
    sys.exit(main())
