#!/usr/bin/env python3
"""A speed grade's design file, made from the base's so that the two never part:
the core clock's period is the grade's, as constraints/grades.tcl gives it for
the grade that TMU_GRADE names. The bench then runs every test at that period.

usage: grade_design.py BASE_DESIGN.json GRADES.tcl OUTPUT.json
"""
import json
import os
import subprocess
import sys

CORE_CLOCK = "clk"


def grade_period_ns(grades):
    if not os.environ.get("TMU_GRADE"):
        sys.exit("grade_design: TMU_GRADE names no speed grade")
    script = f"if {{[catch {{source {{{grades}}}}} fault]}} {{puts stderr $fault; exit 1}}\nputs $clk_period\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"grade_design: {grades}: {result.stderr.strip()}")
    return float(result.stdout.split()[-1]) / 1000.0


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: grade_design.py BASE_DESIGN.json GRADES.tcl OUTPUT.json")
    base, grades, output = sys.argv[1:]
    design = json.load(open(base))
    period = grade_period_ns(grades)
    clocks = [clock for clock in design["clocks"] if clock["port"] == CORE_CLOCK]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {base} has no single clock on port {CORE_CLOCK}")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
