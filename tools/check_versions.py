#!/usr/bin/env python3
# =============================================================================
# check_versions.py   Installed tool versions against the README table
# =============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

VERSION_COMMANDS = {
    "gatesyn": ["gatesyn", "--version"],
    "laypnr": ["laypnr", "-version"],
    "eqcheck": ["eqcheck", "--version"],
    "poppy": ["poppy", "--version"],
}
HEADING = "Version (as the tool prints it)"
TIMEOUT_S = 60


class Unreadable(Exception):
    pass


def read_table(path):
    """Tool and version of each row of the simple table headed HEADING."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    border = re.compile(r"^=+( +=+)+ *$")
    for index, line in enumerate(lines):
        if HEADING in line and index > 0 and border.match(lines[index - 1]) \
                and index + 1 < len(lines) and border.match(lines[index + 1]):
            break
    else:
        raise Unreadable(f"{path} has no table headed '{HEADING}'")

    # The version column starts where its border does and runs to the end
    # of the line, as the last column of a simple table may.
    column = line.index(HEADING)
    if column not in [match.start() for match in re.finditer(r"=+", lines[index - 1])]:
        raise Unreadable(f"{path}: '{HEADING}' does not start at a column border")
    versions = {}
    for row in lines[index + 2:]:
        if border.match(row):
            break
        if not row.strip():
            raise Unreadable(f"{path}: blank line inside the version table")
        tool, version = row[:column].strip(), row[column:].strip()
        if not tool or not version or tool in versions:
            raise Unreadable(f"{path}: unparsed or repeated row: {row.strip()}")
        versions[tool] = version
    else:
        raise Unreadable(f"{path}: the version table has no closing border")
    return versions


def printed_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"'{' '.join(command)}' did not run: {error}"
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0 or not lines:
        return None, f"'{' '.join(command)}' exited {result.returncode} with {lines[:1] or 'no output'}"
    return lines[0], None


def main():
    parser = argparse.ArgumentParser(description="Installed tool versions against the README table")
    parser.add_argument("--table", type=Path, required=True)
    options = parser.parse_args()

    try:
        table = read_table(options.table)
    except Unreadable as reason:
        print(f"check tool-versions: fail, cannot run: {reason}")
        return 1

    faults = []
    unknown = sorted(set(table) - set(VERSION_COMMANDS))
    missing = sorted(set(VERSION_COMMANDS) - set(table))
    if unknown:
        faults.append(f"no version command for {', '.join(unknown)}")
    if missing:
        faults.append(f"{', '.join(missing)} not in the table")
    for tool, command in VERSION_COMMANDS.items():
        if tool not in table:
            continue
        printed, error = printed_version(command)
        if error:
            faults.append(error)
            print(f"  {tool:8s} table '{table[tool]}', {error}")
            continue
        same = printed == table[tool]
        print(f"  {tool:8s} table '{table[tool]}', prints '{printed}'{'' if same else ', differs'}")
        if not same:
            faults.append(f"{tool} prints '{printed}' where the table has '{table[tool]}'")

    if faults:
        print(f"check tool-versions: fail, {options.table}: {', '.join(faults)}")
        return 1
    print(f"check tool-versions: pass, {len(table)} tools print the versions of {options.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
