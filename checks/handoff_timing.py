#!/usr/bin/env python3
"""Compare a hand-off level's fresh-session slacks with its sign-off run.

usage: handoff_timing.py TOLERANCE_PS RESULTS_DIR SIGNOFF_REPORT NAME
RESULTS_DIR holds MODE_CORNER.txt files with setup_slack_ps and hold_slack_ps lines.
"""
import json
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")


def read_result(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or not words[0].endswith("_slack_ps"):
                raise ValueError(f"{path}: unread line '{line.strip()}'")
            found[words[0][: -len("_slack_ps")]] = float(words[1])
    return found


def main():
    tolerance = float(sys.argv[1])
    results, report, name = sys.argv[2:5]
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} handoff {name} {text}")
        failures += not ok

    try:
        figures = json.load(open(report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        verdict(False, f"no sign-off figures in {report}: {error}")
        return 1

    for mode in MODES:
        for corner, process in CORNERS.items():
            path = f"{results}/{mode}_{corner}.txt"
            try:
                here = read_result(path)
            except (OSError, ValueError) as error:
                verdict(False, f"{mode} {process}: {error}")
                continue
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{process}_ns"
                if check not in here or key not in figures:
                    verdict(False, f"{mode} {process} {check}: missing from {path} or from the sign-off figures")
                    continue
                signed = figures[key] * 1000.0
                gap = here[check] - signed
                verdict(abs(gap) <= tolerance,
                        f"{mode} {process} {check}: {here[check]:.2f} ps here, {signed:.2f} ps at sign-off ({gap:+.2f} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
