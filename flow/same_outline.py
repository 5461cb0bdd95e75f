#!/usr/bin/env python3
"""A speed grade's floorplan against the base's: the same die, rows, pins and
macro sites, line for line in the two DEFs.

usage: same_outline.py BASE_FLOORPLAN.def GRADE_FLOORPLAN.def
"""
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def sections(path):
    """DIEAREA, ROW lines, the PINS section and the FIXED components (macros)."""
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    text = Path(path).read_text()
    die = re.findall(r"^DIEAREA .*;$", text, re.M)
    rows = re.findall(r"^ROW .*;$", text, re.M)
    pins = re.search(r"^PINS \d+ ;$.*?^END PINS$", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;$.*?^END COMPONENTS$", text, re.M | re.S)
    if len(die) != 1 or not rows or pins is None or components is None:
        raise Failure(f"{path}: no DIEAREA, ROW, PINS or COMPONENTS section")
    macros = sorted(line.strip() for line in components.group(0).splitlines() if "+ FIXED" in line)
    if not macros:
        raise Failure(f"{path}: no fixed macro")
    return {"die": die, "rows": rows, "pins": pins.group(0).splitlines(), "macros": macros}


def main():
    if len(sys.argv) != 3:
        raise Failure("usage: same_outline.py BASE.def GRADE.def")
    base, grade = (sections(path) for path in sys.argv[1:])
    faults = 0
    for name in ("die", "rows", "pins", "macros"):
        if base[name] != grade[name]:
            faults += 1
            first = next((i for i, (a, b) in enumerate(zip(base[name], grade[name])) if a != b),
                         min(len(base[name]), len(grade[name])))
            shown = lambda lines: lines[first] if first < len(lines) else "(none)"
            print(f"FAIL outline: {name} differ from the base's at entry {first + 1}: "
                  f"'{shown(base[name])}' against '{shown(grade[name])}'")
        else:
            print(f"PASS outline: {name} as the base's ({len(base[name])} lines)")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL outline: {failure}")
        sys.exit(1)
