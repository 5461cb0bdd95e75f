#!/usr/bin/env python3
"""Power, standard-cell area and clock gating of each sign-off level, by kind of cell.

usage: breakdown.py SIGNOFF_OUT LIMITS_DIR TOP "PARTITIONS" OUTPUT LEF...
"""
import json
import re
import sys
import tomllib
from pathlib import Path

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE_MW = 0.01
AREA_TOLERANCE_UM2 = 0.01

REPAIR_NAME = re.compile(r"(rebuffer|split|fanout|remap|wire|load_slew|max_length|max_cap|max_slew)\d+$")
PORT_BUFFER_NAME = re.compile(r"(input|output)\d+$")
HOLD_NAME = re.compile(r"hold\d+$")
BUFFER_CELL = re.compile(r"(BUF|HB\d|INV|CKINV)")
MACRO_CLOCK_PIN = re.compile(r"(.*_)?clk$")

POWER_KINDS = ["clock network", "registers", "combinational logic", "SRAM model", "SRAM assumed", "partitions"]
AREA_KINDS = ["function logic", "clock tree", "clock gates", "hold buffers", "setup and slew repair",
              "port buffers", "spares"]


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


# cell views
def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(need(Path(path)).open(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"area": None, "outputs": set(), "inputs": set()}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Failure(f"{path}:{number}: unparsed SIZE line")
                cells[macro]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                cells[macro]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    for name, cell in cells.items():
        if cell["area"] is None:
            raise Failure(f"cell {name} has no SIZE in the LEFs")
    return cells


# placed components
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    components = {}
    text = []
    declared = None
    with need(path).open() as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise Failure(f"{path}: no COMPONENTS section")
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            text.append(line)
        else:
            raise Failure(f"{path}: COMPONENTS section not closed")
    for statement in "".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: unparsed component '{statement.strip()}'")
        if not {"PLACED", "FIXED", "COVER"} & set(words):
            raise Failure(f"{path}: component {words[1]} is not placed")
        components[unescape(words[1])] = words[2]
    if len(components) != declared:
        raise Failure(f"{path}: {len(components)} components read, {declared} declared")
    return components


# power of each instance
def read_power(path):
    rows = {}
    with need(path).open() as handle:
        if handle.readline().rstrip("\n").split("\t") != POWER_COLUMNS:
            raise Failure(f"{path}: header is not {' '.join(POWER_COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line '{line.strip()}'")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    return rows


# flat netlist
TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/
  |(?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  |(?P<number>\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  |(?P<symbol>[()\[\]{},;:.=\#])
  |(?P<bad>.)""", re.S | re.X)


def tokens(path):
    text = need(path).read_text()
    for match in TOKEN.finditer(text):
        if match.lastgroup == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"{path}:{line}: unparsed text '{match.group()}'")
        if match.lastgroup:
            value = match.group()
            yield match.lastgroup, value[1:] if value.startswith("\\") else value


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.parse(list(tokens(path)))

    def fail(self, text):
        raise Failure(f"{self.path}: {text}")

    def parse(self, stream):
        self.stream = stream
        self.position = 0
        self.expect("module")
        self.take()
        while self.peek() != ";":
            self.take()
        self.take()
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word in ("assign", "module", "#"):
                self.fail(f"'{word}' is not read, the netlist must be one flat module of cells")
            else:
                self.instance(word)
        self.take()
        if self.position != len(stream):
            self.fail("text after endmodule")

    def peek(self):
        if self.position >= len(self.stream):
            self.fail("ends early")
        return self.stream[self.position][1]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def expect(self, word):
        if self.take() != word:
            self.fail(f"'{word}' expected near token {self.position}")

    def declaration(self, kind):
        if self.peek() == "[":
            while self.take() != "]":
                pass
        while True:
            name = self.take()
            if kind == "input":
                self.inputs.add(name)
            if self.take() == ";":
                return

    def expression(self):
        word = self.take()
        if word == "{":
            parts = [self.expression()]
            while self.take() == ",":
                parts.append(self.expression())
            return parts
        if re.match(r"\d", word):
            return None
        if self.peek() == "[":
            bits = []
            while (bit := self.take()) != "]":
                bits.append(bit)
            word += "".join(bits) + "]"
        return word

    def instance(self, cell):
        name = self.take()
        pins = {}
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        if name in self.cells:
            self.fail(f"instance {name} appears twice")
        self.cells[name] = cell
        self.pins[name] = pins


# one level's figures by kind
class Level:
    def __init__(self, folder, limits, lefs, partitions):
        self.name = folder.name
        report = json.loads(need(folder / "report.json").read_text())
        self.figures = report.get("figures")
        if not isinstance(self.figures, dict):
            raise Failure(f"{folder}/report.json has no figures")
        for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                    "macro_power_mw", "cell_area_um2"):
            if key not in self.figures:
                raise Failure(f"{folder}/report.json has no {key}")
        with need(limits).open("rb") as handle:
            self.macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        self.lefs = lefs
        self.partitions = partitions
        self.power = read_power(folder / "power/instances.tsv")
        self.placed = read_def(folder / "layout/final.def")
        self.netlist = Netlist(folder / "layout/final.v")
        self.compare_views(folder)
        self.connect()
        self.find_clock_nets()
        self.sort_cells()
        self.count_gating()

    def compare_views(self, folder):
        for name, cell in self.placed.items():
            if cell not in self.lefs and cell not in self.macro_mw and cell not in self.partitions:
                raise Failure(f"{folder}: {name} is a {cell}, neither a cell of the LEFs nor a known macro")
        if set(self.power) != set(self.placed):
            extra = sorted(set(self.power) ^ set(self.placed))[:3]
            raise Failure(f"{folder}: the power table and the DEF list other instances ({' '.join(extra)})")
        logical = {name for name, cell in self.placed.items() if not self.physical(cell)}
        if logical != set(self.netlist.cells):
            extra = sorted(logical ^ set(self.netlist.cells))[:3]
            raise Failure(f"{folder}: the netlist and the DEF list other instances ({' '.join(extra)})")

    @staticmethod
    def physical(cell):
        return cell.startswith(("FILLER", "DECAP", "TAPCELL"))

    def connect(self):
        self.driver = {}
        self.loads = {}
        for name, pins in self.netlist.pins.items():
            outputs = self.lefs.get(self.netlist.cells[name], {}).get("outputs", set())
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                if pin in outputs:
                    if net in self.driver:
                        raise Failure(f"{self.netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_buffer(self, name):
        cell = self.netlist.cells[name]
        return cell in self.lefs and bool(BUFFER_CELL.match(cell)) and len(self.lefs[cell]["outputs"]) == 1

    def is_gate(self, name):
        return "GCLK" in self.lefs.get(self.netlist.cells[name], {}).get("outputs", ())

    def is_register(self, name):
        cell = self.netlist.cells[name]
        return cell in self.lefs and "CLK" in self.lefs[cell]["inputs"] and not self.is_gate(name)

    def buffer_input(self, name):
        pins = self.netlist.pins[name]
        inputs = [pin for pin in pins if pin in self.lefs[self.netlist.cells[name]]["inputs"]]
        if len(inputs) != 1:
            raise Failure(f"{self.netlist.path}: buffer {name} has {len(inputs)} inputs")
        return pins[inputs[0]]

    # Clock nets are found from their sinks backwards through buffers and
    # inverters, so a buffer counts as the tree's when its output reaches a
    # clock pin, whatever the placer named it.
    def find_clock_nets(self):
        sinks = []
        for name, pins in self.netlist.pins.items():
            cell = self.netlist.cells[name]
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                if cell in self.lefs and pin == "CLK" or cell not in self.lefs and MACRO_CLOCK_PIN.match(pin):
                    sinks.append(net)
        self.clock_nets = set()
        self.clock_logic = set()
        while sinks:
            net = sinks.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            name = self.driver.get(net, (None,))[0]
            if name is None or self.is_gate(name):
                continue
            if self.is_buffer(name):
                sinks.append(self.buffer_input(name))
            else:
                self.clock_logic.add(name)

    def sort_cells(self):
        self.power_kind = {kind: [0.0, 0.0, 0.0, 0.0] for kind in POWER_KINDS}
        self.area_kind = {kind: [0, 0.0] for kind in AREA_KINDS}
        self.taps = [0, 0.0]
        self.sram_count = {}
        self.holds = 0
        self.tree_buffers = 0
        self.misnamed = []
        self.clock_names = {}
        for name, cell in self.placed.items():
            values = self.power[name][1]
            if cell in self.partitions:
                self.add_power("partitions", values)
                continue
            if cell in self.macro_mw:
                self.add_power("SRAM model", values)
                self.sram_count[cell] = self.sram_count.get(cell, 0) + 1
                self.power_kind["SRAM assumed"][3] += self.macro_mw[cell]
                continue
            area = self.lefs[cell]["area"]
            if cell.startswith(("FILLER", "DECAP")):
                self.add_power("combinational logic", values)
                continue
            if cell.startswith("TAPCELL") or name.startswith(("TAP_", "PHY_EDGE")):
                self.taps[0] += 1
                self.taps[1] += area
                self.add_power("combinational logic", values)
                continue
            tree = self.is_buffer(name) and self.output_net(name) in self.clock_nets
            if tree or self.is_gate(name):
                family = name_family(name)
                self.clock_names[family] = self.clock_names.get(family, 0) + 1
            if tree:
                self.tree_buffers += 1
                if not name.startswith("clk"):
                    self.misnamed.append(name)
            elif name.startswith("clk"):
                self.misnamed.append(name)
            if self.is_gate(name) or tree:
                self.add_power("clock network", values)
            elif self.is_register(name):
                self.add_power("registers", values)
            else:
                self.add_power("combinational logic", values)
            if HOLD_NAME.match(name):
                self.holds += 1
            if name.startswith("spare_"):
                kind = "spares"
            elif self.is_gate(name):
                kind = "clock gates"
            elif tree:
                kind = "clock tree"
            elif HOLD_NAME.match(name):
                kind = "hold buffers"
            elif PORT_BUFFER_NAME.match(name):
                kind = "port buffers"
            elif REPAIR_NAME.match(name):
                kind = "setup and slew repair"
            else:
                kind = "function logic"
            self.area_kind[kind][0] += 1
            self.area_kind[kind][1] += area
        self.power_kind["partitions"][3] += self.figures["macro_power_mw"] if self.partitions else 0.0

    def output_net(self, name):
        outputs = self.lefs[self.netlist.cells[name]]["outputs"]
        return self.netlist.pins[name].get(next(iter(outputs)))

    def add_power(self, kind, values):
        for column, value in enumerate(values):
            self.power_kind[kind][column] += value

    # clock source of every register: a gate's GCLK, a port or something else
    def count_gating(self):
        source = {}

        def root(net):
            seen = []
            while True:
                if not isinstance(net, str):
                    found = "constant"
                    break
                if net in source:
                    found = source[net]
                    break
                seen.append(net)
                name = self.driver.get(net, (None,))[0]
                if name is None:
                    found = f"port {net}" if net in self.netlist.inputs else "undriven net"
                    break
                if self.is_gate(name):
                    found = "gate"
                    break
                if not self.is_buffer(name):
                    found = "logic"
                    break
                net = self.buffer_input(name)
                if net in seen:
                    raise Failure(f"{self.netlist.path}: clock loop through {name}")
            for passed in seen:
                source[passed] = found
            return found

        self.flops = 0
        self.gated = 0
        self.ungated = {}
        self.gates = 0
        for name, pins in self.netlist.pins.items():
            if self.is_gate(name):
                self.gates += 1
            elif self.is_register(name):
                self.flops += 1
                found = root(pins.get("CLK"))
                if found == "gate":
                    self.gated += 1
                else:
                    self.ungated[found] = self.ungated.get(found, 0) + 1

    def check_sums(self):
        total = sum(row[3] for row in self.power_kind.values())
        if abs(total - self.figures["power_mw"]) > SUM_TOLERANCE_MW:
            raise Failure(f"{self.name}: the kinds add up to {total:.3f} mW, report.json power_mw is "
                          f"{self.figures['power_mw']:.3f}")
        for column, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            found = sum(row[column] for row in self.power_kind.values())
            if abs(found - self.figures[key]) > SUM_TOLERANCE_MW:
                raise Failure(f"{self.name}: {key} is {self.figures[key]:.3f}, the instances give {found:.3f}")
        area = sum(row[1] for row in self.area_kind.values())
        if abs(area - self.figures["cell_area_um2"]) > AREA_TOLERANCE_UM2:
            raise Failure(f"{self.name}: the kinds add up to {area:.2f} um2, report.json cell_area_um2 is "
                          f"{self.figures['cell_area_um2']:.2f}")


# the block: the top's own cells and every placed partition
class Block:
    def __init__(self, top, parts):
        self.name = top.name
        self.power_kind = {kind: [0.0, 0.0, 0.0, 0.0] for kind in POWER_KINDS}
        self.area_kind = {kind: [0, 0.0] for kind in AREA_KINDS}
        self.taps = [0, 0.0]
        self.sram_count = {}
        self.flops = self.gated = self.gates = self.holds = self.tree_buffers = 0
        self.ungated = {}
        self.figures = dict(top.figures)
        partitions_mw = 0.0
        for level, copies in [(top, 1)] + parts:
            if level is not top:
                partitions_mw += copies * level.figures["power_mw"]
                self.figures["cell_area_um2"] += copies * level.figures["cell_area_um2"]
            for kind in POWER_KINDS:
                if kind == "partitions":
                    continue
                for column in range(4):
                    self.power_kind[kind][column] += copies * level.power_kind[kind][column]
            for kind in AREA_KINDS:
                for column in range(2):
                    self.area_kind[kind][column] += copies * level.area_kind[kind][column]
            for column in range(2):
                self.taps[column] += copies * level.taps[column]
            for cell, count in level.sram_count.items():
                self.sram_count[cell] = self.sram_count.get(cell, 0) + copies * count
            for field in ("flops", "gated", "gates", "holds", "tree_buffers"):
                setattr(self, field, getattr(self, field) + copies * getattr(level, field))
            for found, count in level.ungated.items():
                self.ungated[found] = self.ungated.get(found, 0) + copies * count
        if abs(partitions_mw - top.figures["macro_power_mw"]) > SUM_TOLERANCE_MW:
            raise Failure(f"{top.name}: the partitions' power_mw add up to {partitions_mw:.3f}, "
                          f"report.json macro_power_mw is {top.figures['macro_power_mw']:.3f}")
        area = sum(row[1] for row in self.area_kind.values())
        if abs(area - self.figures["cell_area_um2"]) > AREA_TOLERANCE_UM2:
            raise Failure(f"{top.name}: the block's kinds add up to {area:.2f} um2, the levels' cell_area_um2 "
                          f"to {self.figures['cell_area_um2']:.2f}")
        total = sum(row[3] for row in self.power_kind.values())
        if abs(total - top.figures["power_mw"]) > SUM_TOLERANCE_MW:
            raise Failure(f"{top.name}: the block's kinds add up to {total:.3f} mW, report.json power_mw is "
                          f"{top.figures['power_mw']:.3f}")


# leading words of a name, up to its first number
def name_family(name):
    leaf = name.rsplit(".", 1)[-1]
    return "_".join(re.split(r"_?\d", leaf)[0].split("_")[:2]) + "*"


# reStructuredText simple tables
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def power_rows(level):
    total = sum(row[3] for row in level.power_kind.values())
    rows = []

    def add(label, values, split=True):
        shown = [f"{value:.3f}" for value in values[:3]] if split else ["", "", ""]
        rows.append([label] + shown + [f"{values[3]:.3f}", f"{100 * values[3] / total:.1f}"])

    cells = [sum(level.power_kind[kind][column] for kind in POWER_KINDS[:3]) for column in range(4)]
    srams = [level.power_kind["SRAM model"][column] + level.power_kind["SRAM assumed"][column] for column in range(4)]
    for kind in POWER_KINDS[:3]:
        add(kind, level.power_kind[kind])
    add("standard cells, all", cells)
    add("SRAM model", level.power_kind["SRAM model"])
    add("SRAM assumed", level.power_kind["SRAM assumed"], split=False)
    add("SRAMs, all", srams, split=False)
    if level.power_kind["partitions"][3] or isinstance(level, Level) and level.partitions:
        add("partitions", level.power_kind["partitions"], split=False)
    add("total", [0, 0, 0, total], split=False)
    return table(["kind", "internal mW", "switching mW", "leakage mW", "total mW", "share %"], rows)


def area_rows(level):
    total = sum(row[1] for row in level.area_kind.values())
    rows = [[kind, count, f"{area:.1f}", f"{100 * area / total:.1f}"] for kind, (count, area) in level.area_kind.items()]
    rows.append(["total", sum(row[0] for row in level.area_kind.values()), f"{total:.1f}", "100.0"])
    rows.append(["taps and edge cells", level.taps[0], f"{level.taps[1]:.1f}", ""])
    return table(["kind", "cells", "area um2", "share %"], rows)


def clock_rows(level):
    share = 100 * level.gated / level.flops if level.flops else 0.0
    rows = [["flops and latches", level.flops], ["behind a clock gate", level.gated],
            ["share behind a gate %", f"{share:.1f}"]]
    for found in sorted(level.ungated):
        rows.append([f"no gate, clock from {found}", level.ungated[found]])
    rows += [["clock gates", level.gates], ["clock tree buffers", level.tree_buffers], ["hold buffers", level.holds]]
    return table(["figure", "count"], rows)


def section(title, level, notes):
    lines = [title, "-" * len(title), ""]
    lines += power_rows(level) + area_rows(level) + clock_rows(level)
    srams = ", ".join(f"{count} {cell}" for cell, count in sorted(level.sram_count.items()))
    if srams:
        lines.append(f"SRAMs: {srams}.")
    lines += notes
    return lines + [""]


def level_notes(level):
    notes = []
    figures = level.figures
    notes.append(f"Sign-off's own groups: clock {figures.get('clock_power_mw', 0):.3f}, sequential "
                 f"{figures.get('sequential_power_mw', 0):.3f}, combinational "
                 f"{figures.get('combinational_power_mw', 0):.3f} mW.")
    names = ", ".join(f"{family} {count}" for family, count in sorted(level.clock_names.items()))
    notes.append(f"Clock network cells by name: {names}.")
    if level.misnamed:
        shown = " ".join(sorted(level.misnamed)[:4])
        notes.append(f"{len(level.misnamed)} buffers sorted by the nets they drive against their names: {shown}")
    if level.clock_logic:
        shown = " ".join(sorted(level.clock_logic)[:4])
        notes.append(f"{len(level.clock_logic)} logic cells drive clock nets and are counted as logic: {shown}")
    return notes


def main():
    if len(sys.argv) < 7:
        print(__doc__.strip(), file=sys.stderr)
        return 1
    signoff, limits, top_name, partition_names, output = sys.argv[1:6]
    output = Path(output)
    output.unlink(missing_ok=True)
    signoff = Path(signoff)
    partition_names = partition_names.split()
    try:
        lefs = read_lefs(sys.argv[6:])
        names = partition_names + [top_name]
        names += [f"{name}_respin" for name in names if (signoff / f"{name}_respin").is_dir()]
        levels = {}
        for name in names:
            base = name.removesuffix("_respin")
            partitions = partition_names if base == top_name else []
            levels[name] = Level(signoff / name, Path(limits) / f"{base}.limits.toml", lefs, partitions)
            levels[name].check_sums()
        lines = []
        for name, level in levels.items():
            lines += section(name, level, level_notes(level))
        for top in [name for name in levels if name.removesuffix("_respin") == top_name]:
            parts = []
            for cell in partition_names:
                copies = sum(1 for used in levels[top].netlist.cells.values() if used == cell)
                folder = f"{cell}_respin" if top.endswith("_respin") and f"{cell}_respin" in levels else cell
                parts.append((levels[folder], copies))
            block = Block(levels[top], parts)
            counted = ", ".join(f"{copies} x {level.name}" for level, copies in parts)
            lines += section(f"block {top}: the top's own cells, {counted}", block, [])
    except Failure as error:
        print(f"FAIL breakdown: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines)
    print(text)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
