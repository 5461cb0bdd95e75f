#!/usr/bin/env python3
"""Port-path slacks of the flow's final report beside sign-off's, for the run record.

usage: port_slack.py BUILD SIGNOFF_OUT OUTPUT NAME[=FOLDER] ...
Each NAME is a sign-off configuration; FOLDER is its layout folder under BUILD
(default NAME). The flow's figures come from FOLDER/final.figures, sign-off's
from SIGNOFF_OUT/NAME/timing/func/CORNER/sta.tsv.
"""
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
KINDS = [(check, way) for check in ("setup", "hold") for way in ("in", "out")]


def flow_figures(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].startswith("port_"):
                check, way, corner = words[0][len("port_"):-len("_ps")].split("_")
                found[(check, way, corner)] = float(words[1])
    return found


def signoff_figures(path):
    ports = set()
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports.add(fields[1])
            elif fields[0] == "slack":
                rows.append(fields)
    found = {}
    for fields in rows:
        if len(fields) < 7:
            raise ValueError(f"{path}: unread slack row {fields}")
        side, kind, slack, start = fields[1], fields[2], float(fields[4]) * 1000.0, fields[6]
        check = "setup" if side == "max" else "hold"
        if "output" in kind:
            way = "out"
        elif start in ports:
            way = "in"
        else:
            continue
        found[(check, way)] = min(found.get((check, way), slack), slack)
    if not ports or not found:
        raise ValueError(f"{path}: no port rows or no port slacks")
    return found


def main():
    build, signoff, output = sys.argv[1:4]
    lines = [
        "Port-path slacks in ps, func mode: the flow's final report against sign-off (worst path from an input",
        "port or to an output port; setup and hold at each corner).",
        "",
        f"{'configuration':<18}{'corner':<8}{'check':<8}{'flow':>8}{'sign-off':>10}{'gap':>8}",
    ]
    worst = 0.0
    for entry in sys.argv[4:]:
        name, _, folder = entry.partition("=")
        here = flow_figures(f"{build}/{folder or name}/final.figures")
        for corner, process in CORNERS.items():
            there = signoff_figures(f"{signoff}/{name}/timing/func/{process}/sta.tsv")
            for check, way in KINDS:
                key = (check, way, corner)
                if key not in here or (check, way) not in there:
                    raise SystemExit(f"port_slack: {name} {corner} {check} {way} missing from the flow or sign-off")
                gap = here[key] - there[(check, way)]
                worst = max(worst, abs(gap))
                lines.append(f"{name:<18}{process:<8}{check + ' ' + way:<8}{here[key]:>8.1f}"
                             f"{there[(check, way)]:>10.1f}{gap:>+8.1f}")
    lines += ["", f"largest gap {worst:.1f} ps"]
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
