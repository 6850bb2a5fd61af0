#!/usr/bin/env python3
# =============================================================================
# check_clock_slew.py   Verdict over the clock slew reports of all scenes
# =============================================================================

import argparse
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read(path):
    """One scene's report: mode, corner, limits, and the measurement if any."""
    if not path.is_file():
        raise CannotRun(f"report {path} is missing")
    scene = {"limits": [], "over": [], "measured": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "mode" and len(words) == 4 and words[2] == "corner":
            scene["mode"], scene["corner"] = words[1], words[3]
        elif key == "limits" and words[1:] == ["none"]:
            scene["none"] = True
        elif key == "limit" and len(words) == 4:
            scene["limits"].append(f"{words[1]} {words[2]} {words[3]}")
        elif key == "parasitics":
            scene["parasitics"] = " ".join(words[1:])
        elif key == "over":
            scene["over"].append(" ".join(words[1:]))
        elif key == "checked" and len(words) == 2:
            scene["checked"] = int(words[1])
        elif key == "worst":
            scene["worst"] = " ".join(words[1:])
        elif key == "over_count" and len(words) == 2:
            scene["over_count"] = int(words[1])
            scene["measured"] = True
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
    if "mode" not in scene:
        raise CannotRun(f"{path} names no mode and corner")
    if not scene.get("none") and not scene["measured"]:
        raise CannotRun(f"{path} has limits but no measurement, so its run did not finish")
    if scene["measured"] and (scene["over_count"] != len(scene["over"]) or not scene.get("checked")):
        raise CannotRun(f"{path} is inconsistent: {scene.get('checked', 0)} pins checked, "
                        f"{scene['over_count']} over, {len(scene['over'])} listed")
    return scene


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("scenes", type=Path, nargs="+")
    options = parser.parse_args()
    label = f" ({options.label})" if options.label else ""

    lines = []
    try:
        scenes = [read(path) for path in options.scenes]
    except CannotRun as reason:
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text(f"Clock network slew\ncannot run: {reason}\n")
        print(f"check clock-slew: fail{label}, {reason}")
        return 1

    modes = list(dict.fromkeys(scene["mode"] for scene in scenes))
    limited = [scene for scene in scenes if scene["measured"]]
    if not limited:
        lines.append(f"The constraints of modes {', '.join(modes)} set no set_max_transition on a clock path, "
                     f"so no clock slew limit applies and nothing was measured.")
        summary = (f"check clock-slew: not applicable{label}, no clock path slew limit is set in modes "
                   f"{', '.join(modes)}")
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text("Clock network slew\n\n" + "\n".join(lines + ["", summary]) + "\n")
        print(lines[0])
        print(summary)
        return 0

    lines.append(f"{'Mode':<8} {'Corner':<18} {'Pin edges':>10} {'Over':>6}  Worst")
    for scene in scenes:
        if scene["measured"]:
            lines.append(f"{scene['mode']:<8} {scene['corner']:<18} {scene['checked']:>10} "
                         f"{scene['over_count']:>6}  {scene['worst']}")
        else:
            lines.append(f"{scene['mode']:<8} {scene['corner']:<18} {'no limit':>10}")
    lines.append("")
    for scene in limited:
        lines.append(f"{scene['mode']} {scene['corner']}: limits {'; '.join(scene['limits'])}, "
                     f"parasitics {scene['parasitics']}")
    failing = [scene for scene in limited if scene["over_count"]]
    for scene in failing:
        lines.append("")
        lines.append(f"Over the limit in {scene['mode']} at {scene['corner']}, first ones")
        lines += [f"  {text}" for text in scene["over"][:10]]
    print("\n".join(lines))

    worst = max(limited, key=lambda scene: float(scene["worst"].split()[3]) / float(scene["worst"].split()[5]))
    figure = f"worst {worst['worst']} ({worst['mode']}, {worst['corner']})"
    if failing:
        total = sum(scene["over_count"] for scene in failing)
        summary = f"check clock-slew: fail{label}, {total} clock pin edges over the limit, {figure}"
    else:
        summary = (f"check clock-slew: pass{label}, {sum(scene['checked'] for scene in limited)} clock pin edges "
                   f"within the limit, {figure}")
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("Clock network slew\n\n" + "\n".join(lines + ["", summary]) + "\n")
    print(summary)
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
