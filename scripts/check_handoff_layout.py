#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

from check_floorplan import (CHIP_LAYERS, GRID_TOLERANCE_UM, OUTLINES, PORTS, SIDES, SIGNAL_LAYERS, CannotRun,
                             Report, base_name, statements)

CHECKS = ["outline", "pins", "sides", "obstructions", "supply", "chip_layers", "netlist", "parasitics"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"

# Pins are reached from outside the die, so an obstruction may leave their own shapes open and
# this much space around them, and nothing else.
PIN_ACCESS_UM = 1.0
# open area below this is rounding of the coordinates
OPEN_AREA_UM2 = 0.01
TIMER_THREADS = 2

SIDE_NAMES = ("north", "south", "east", "west")

# sections and tables of the specification by lane count: outline, pins
SPEC_TABLES = {
    1: (("Outline", "Frozen outline"), ("Pins", "Pin windows")),
    2: (("Size and outline", "Two-lane outline"), ("Macros and pins", "Two-lane pin windows")),
}


def number(text):
    return float(text.replace(",", ""))


def numbers(text):
    return [number(value) for value in re.findall(r"-?\d{1,3}(?:,\d{3})+(?:\.\d+)?|-?\d+(?:\.\d+)?", text)]


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# specification

def rst_sections(text):
    lines = text.splitlines()
    titles = []
    for index in range(len(lines) - 1):
        line, under = lines[index].rstrip(), lines[index + 1].rstrip()
        if line and not line.startswith(" ") and re.fullmatch(r"([=\-~^])\1{2,}", under) and len(under) >= len(line):
            titles.append((index, line))
    sections = {}
    for position, (index, title) in enumerate(titles):
        end = titles[position + 1][0] if position + 1 < len(titles) else len(lines)
        sections[title] = lines[index + 2:end]
    return sections


def rst_tables(lines):
    """List tables of a section by title, as rows of cell texts."""
    tables, index = {}, 0
    while index < len(lines):
        match = re.match(r"\.\. list-table::\s*(.*)$", lines[index])
        index += 1
        if not match:
            continue
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            line = lines[index]
            index += 1
            if not line.strip() or line.strip().startswith(":"):
                continue
            row = re.match(r"\s+\* - ?(.*)$", line)
            cell = re.match(r"\s+- ?(.*)$", line)
            if row:
                rows.append([row[1].strip()])
            elif cell and rows:
                rows[-1].append(cell[1].strip())
            elif rows:
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
            else:
                raise CannotRun(f"cannot parse the list table {match[1]}: {line.strip()}")
        tables[match[1].strip()] = rows
    return tables


def section(sections, title):
    if title not in sections:
        raise CannotRun(f"the specification has no section {title}")
    return sections[title]


def table(lines, title, columns):
    tables = rst_tables(lines)
    if title not in tables:
        raise CannotRun(f"the specification has no table {title}")
    rows = tables[title]
    if not rows or any(len(row) != columns for row in rows):
        raise CannotRun(f"the table {title} does not have {columns} columns in every row")
    return rows[1:]


class Specification:
    def __init__(self, path, lanes):
        sections = rst_sections(read_text(path))
        (outline_section, outline_table), (pins_section, pins_table) = SPEC_TABLES[lanes]

        outline = {row[0]: row for row in table(section(sections, outline_section), outline_table, 3)}
        if "die" not in outline:
            raise CannotRun(f"the table {outline_table} has no row die")
        corners = numbers(outline["die"][1]) + numbers(outline["die"][2])
        if len(corners) != 4:
            raise CannotRun(f"cannot parse the die row of {outline_table}: {outline['die']}")
        self.die = tuple(corners)
        self.frozen_die, self.frozen_core = OUTLINES[lanes]

        pins = section(sections, pins_section)
        text = " ".join(line.strip() for line in pins)
        self.layers = {}
        for first, second, layer in re.findall(r"\b(north|south|east|west) and (north|south|east|west) edges "
                                               r"(?:are )?on (\w+)", text):
            self.layers[first] = self.layers[second] = layer
        if sorted(self.layers) != sorted(SIDE_NAMES):
            raise CannotRun(f"cannot find the pin layer of every side in section Pins ({self.layers})")
        self.windows = []
        for window, ports, width, count in table(pins, pins_table, 4):
            side, _, place = window.partition(",")
            widths = numbers(width)
            if side not in SIDE_NAMES or len(widths) != 1 or not count.isdigit():
                raise CannotRun(f"cannot parse the pin window row: {window} | {width} | {count}")
            self.windows.append({"side": side, "place": place.strip(), "ports": ports,
                                 "width": widths[0], "pins": int(count)})
        for side in SIDE_NAMES:
            windows = [window for window in self.windows if window["side"] == side]
            if not windows:
                raise CannotRun(f"the table {pins_table} has no window on the {side} side")
            if len(windows) > 1:
                for window in windows:
                    half = re.fullmatch(r"(west|east) gap", window["place"])
                    if not half or side not in ("north", "south"):
                        raise CannotRun(f"cannot tell which part of the {side} side the window "
                                        f"'{window['place']}' is")
                    window["half"] = half[1]

        rows = {row[0]: row for row in table(section(sections, "Power grid"), "Power grid", 3)}
        if SUPPLY_LAYER not in rows:
            raise CannotRun(f"the table Power grid has no row {SUPPLY_LAYER}")
        _, width, placement = rows[SUPPLY_LAYER]
        alternate = re.search(r"alternating every ([\d.]+) um", placement)
        pitch = re.search(r"each net every ([\d.]+) um", placement)
        if not numbers(width) or not alternate or not pitch or "vertical" not in placement:
            raise CannotRun(f"cannot parse the {SUPPLY_LAYER} row of Power grid: {width} | {placement}")
        self.strap_width = numbers(width)[0]
        self.strap_step = float(alternate[1])
        self.strap_pitch = float(pitch[1])


# top-level ports of the rtl

def rtl_ports(design_file):
    try:
        design = json.loads(read_text(design_file))
        top, files = design["top"], design["files"]
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"cannot parse {design_file}: {error}")
    root = os.path.dirname(os.path.abspath(design_file))
    for path in files:
        text = read_text(os.path.join(root, path))
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        header = re.search(rf"\bmodule\s+{top}\s*(?:#\s*\((.*?)\)\s*)?\((.*?)\);", text, flags=re.S)
        if header:
            break
    else:
        raise CannotRun(f"no file of {design_file} holds the module {top}")
    ports = {}
    for declaration in header[2].split(","):
        declaration = " ".join(declaration.split())
        match = re.fullmatch(r"(input|output|inout)\s+(?:(?:logic|wire)\s*)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", declaration)
        if not match:
            raise CannotRun(f"cannot parse the port declaration '{declaration}' of {top}")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction.upper()
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = direction.upper()
    return top, ports


# abstract view

class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        for line_number, line in enumerate(read_text(path).splitlines(), 1):
            for word in line.split("#", 1)[0].split():
                self.words.append((word, line_number))
        self.index = 0

    def peek(self):
        if self.index >= len(self.words):
            raise CannotRun(f"{self.path} ends inside a statement")
        return self.words[self.index][0]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take()
        return words

    def fail(self, text):
        line = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        raise CannotRun(f"{self.path} line {line}: {text}")

    def done(self):
        return self.index >= len(self.words)


class Abstract:
    def __init__(self, path):
        self.path = path
        self.macro = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.foreign = None
        self.macro_class = None
        self.pins = {}
        self.repeated = []
        self.obstructions = None
        tokens = Tokens(path)
        ended = False
        while not tokens.done():
            key = tokens.take()
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                tokens.statement()
            elif key == "UNITS":
                while tokens.peek() != "END":
                    tokens.statement()
                tokens.take()
                if tokens.take() != "UNITS":
                    tokens.fail("UNITS does not end with END UNITS")
            elif key == "MACRO":
                if self.macro is not None:
                    tokens.fail("a second MACRO")
                self.macro = tokens.take()
                self._macro(tokens)
            elif key == "END" and tokens.peek() == "LIBRARY":
                tokens.take()
                ended = True
                if not tokens.done():
                    tokens.fail("text after END LIBRARY")
            else:
                tokens.fail(f"cannot parse the statement {key}")
        if self.macro is None:
            raise CannotRun(f"{path} has no MACRO")
        if not ended:
            raise CannotRun(f"{path} has no END LIBRARY")
        if self.size is None:
            raise CannotRun(f"{path} has no SIZE")
        if self.obstructions is None:
            raise CannotRun(f"{path} has no OBS section")

    def _macro(self, tokens):
        while True:
            key = tokens.take()
            if key == "END":
                if tokens.take() != self.macro:
                    tokens.fail(f"MACRO {self.macro} does not end with its name")
                return
            if key == "PIN":
                name = tokens.take()
                pin = self._pin(tokens, name)
                if name in self.pins:
                    self.repeated.append(name)
                self.pins[name] = pin
            elif key == "OBS":
                if self.obstructions is not None:
                    tokens.fail("a second OBS section")
                self.obstructions = self._geometry(tokens)
            elif key == "SIZE":
                words = tokens.statement()
                if len(words) != 3 or words[1] != "BY":
                    tokens.fail(f"cannot parse SIZE {' '.join(words)}")
                self.size = (float(words[0]), float(words[2]))
            elif key == "ORIGIN":
                self.origin = tuple(float(word) for word in tokens.statement())
            elif key == "FOREIGN":
                self.foreign = tokens.statement()
            elif key == "CLASS":
                self.macro_class = " ".join(tokens.statement())
            elif key in ("SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY", "DENSITY"):
                tokens.statement()
            else:
                tokens.fail(f"cannot parse the MACRO statement {key}")

    def _pin(self, tokens, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            key = tokens.take()
            if key == "END":
                if tokens.take() != name:
                    tokens.fail(f"PIN {name} does not end with its name")
                return pin
            if key == "PORT":
                pin["shapes"] += self._geometry(tokens)
            elif key == "DIRECTION":
                pin["direction"] = tokens.statement()[0]
            elif key == "USE":
                pin["use"] = tokens.statement()[0]
            elif key == "SHAPE" or key.startswith("ANTENNA") or key in ("TAPERRULE", "NETEXPR", "MUSTJOIN", "PROPERTY",
                                                                         "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                tokens.statement()
            else:
                tokens.fail(f"cannot parse the PIN statement {key}")

    @staticmethod
    def _geometry(tokens):
        shapes, layer = [], None
        while True:
            key = tokens.take()
            if key == "END":
                return shapes
            words = tokens.statement()
            if key == "LAYER":
                layer = words[0]
            elif key == "RECT":
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if layer is None or len(words) != 4:
                    tokens.fail(f"cannot parse RECT {' '.join(words)}")
                x0, y0, x1, y1 = (float(word) for word in words)
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif key in ("WIDTH", "CLASS"):
                continue
            else:
                # polygons, vias and iterated shapes are not expected in this abstract
                tokens.fail(f"cannot handle {key} in a PORT or OBS")

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def tech_layers(path):
    layers = set()
    for words in statements(path):
        if words[0] == "LAYER" and len(words) > 1:
            layers.add(words[1])
    if not layers:
        raise CannotRun(f"{path} names no layer")
    return layers


# geometry

def union_area(rects):
    """Area of the union of rectangles, by a sweep across x."""
    events = []
    for x0, y0, x1, y1 in rects:
        if x1 > x0 and y1 > y0:
            events.append((x0, 1, y0, y1))
            events.append((x1, -1, y0, y1))
    events.sort()
    active, area, last = {}, 0.0, None
    for x, kind, y0, y1 in events:
        if last is not None and x > last and active:
            covered, top = 0.0, None
            for low, high in sorted(active):
                if top is None or low > top:
                    covered += high - low
                    top = high
                elif high > top:
                    covered += high - top
                    top = high
            area += covered * (x - last)
        last = x
        key = (y0, y1)
        active[key] = active.get(key, 0) + kind
        if not active[key]:
            del active[key]
    return area


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def same(value, wanted):
    return abs(value - wanted) <= GRID_TOLERANCE_UM


# checks of the abstract

def check_outline(report, abstract, spec, top):
    width, height = abstract.size
    die = spec.die
    report.item("outline", abstract.macro == top, f"MACRO {abstract.macro}")
    report.item("outline", all(same(value, frozen) for value, frozen in zip(die, spec.frozen_die)),
                f"frozen die of the specification {' '.join(f'{value:.2f}' for value in die)} um "
                f"equals the floorplan check's")
    report.item("outline", same(width, die[2] - die[0]) and same(height, die[3] - die[1]),
                f"SIZE {width:.2f} BY {height:.2f} um (frozen die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f})")
    report.item("outline", abstract.origin == (0.0, 0.0) and (abstract.foreign or [top])[1:] in ([], ["0", "0"]),
                f"ORIGIN {' '.join(f'{value:g}' for value in abstract.origin)}, "
                f"FOREIGN {' '.join(abstract.foreign or ['none'])}")
    report.item("outline", abstract.macro_class == "BLOCK", f"CLASS {abstract.macro_class}")


def check_pins(report, abstract, ports):
    signal = abstract.signal_pins()
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    report.item("pins", not missing and not extra and not abstract.repeated,
                f"{len(signal)} signal pins for {len(ports)} port bits of the rtl"
                + (f", missing {', '.join(missing[:5])}" if missing else "")
                + (f", not in the rtl {', '.join(extra[:5])}" if extra else "")
                + (f", repeated {', '.join(abstract.repeated[:5])}" if abstract.repeated else ""))
    turned = sorted(name for name in set(signal) & set(ports) if signal[name]["direction"] != ports[name])
    report.item("pins", not turned, "every pin has the direction of its port" if not turned
                else f"{len(turned)} pins with another direction: "
                + ", ".join(f"{name} {signal[name]['direction']}" for name in turned[:5]))
    unknown = sorted({base_name(name) for name in ports} - set(PORTS))
    report.item("pins", not unknown, "every port is in the floorplan check's interface list" if not unknown
                else f"ports outside the interface list: {', '.join(unknown)}")
    empty = sorted(name for name, pin in signal.items() if not pin["shapes"])
    report.item("pins", not empty, "every pin has a shape" if not empty else f"pins without a shape: {', '.join(empty[:5])}")


def check_sides(report, abstract, spec):
    width, height = abstract.size
    placed, wrong, layers, loose = {}, [], [], []
    for name, pin in sorted(abstract.signal_pins().items()):
        if not pin["shapes"]:
            continue
        wanted = next((side for side, pattern in SIDES if re.fullmatch(pattern, base_name(name))), None)
        box = bounds([shape for _, shape in pin["shapes"]])
        gaps = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
        side = min(gaps, key=gaps.get)
        if gaps[side] > GRID_TOLERANCE_UM:
            loose.append(f"{name} ({gaps[side]:.3f} um from the {side} edge)")
        if wanted is not None and side != wanted:
            wrong.append(f"{name} ({side}, not {wanted})")
        found = sorted({layer for layer, _ in pin["shapes"]})
        if found != [spec.layers[side]]:
            layers.append(f"{name} ({side} on {', '.join(found)}, not {spec.layers[side]})")
        placed.setdefault(side, []).append((name, box, found))
    unknown = sorted(name for name in abstract.signal_pins() if not any(re.fullmatch(pattern, base_name(name))
                                                                         for _, pattern in SIDES))
    report.item("sides", not unknown, "every pin has a side in the interface list" if not unknown
                else f"pins without a side: {', '.join(unknown[:5])}")
    count = len(abstract.signal_pins())
    report.item("sides", not loose, "every pin touches the die edge" if not loose
                else f"{len(loose)} of {count} pins off the edge: {', '.join(loose[:5])}")
    report.item("sides", not wrong, "every pin on its side" if not wrong
                else f"{len(wrong)} of {count} pins on the wrong side: {', '.join(wrong[:5])}")
    report.item("sides", not layers, "every pin on the layer of its side" if not layers
                else f"{len(layers)} of {count} pins on the wrong layer: {', '.join(layers[:5])}")
    for side in SIDE_NAMES:
        pins = placed.get(side, [])
        used = sorted({layer for _, _, found in pins for layer in found})
        report.note("sides", f"{side}: {len(pins)} pins on {', '.join(used) or 'nothing'}")
    for window in spec.windows:
        pins = placed.get(window["side"], [])
        if "half" in window:
            middle = width / 2
            pins = [pin for pin in pins if ((pin[1][0] + pin[1][2]) / 2 < middle) == (window["half"] == "west")]
        along = 0 if window["side"] in ("north", "south") else 1
        span = (max(box[along + 2] for _, box, _ in pins) - min(box[along] for _, box, _ in pins)) if pins else 0.0
        label = f"{window['side']}, {window['place']}"
        report.item("sides", len(pins) == window["pins"] and span <= window["width"] + GRID_TOLERANCE_UM,
                    f"window {label}: {len(pins)} pins (table {window['pins']}) over {span:.1f} um "
                    f"(window {window['width']:.1f} um)")


def check_obstructions(report, abstract):
    width, height = abstract.size
    die = (0.0, 0.0, width, height)
    die_area = width * height
    outside = [layer for layer, shape in abstract.obstructions if clip(shape, die) != shape]
    report.item("obstructions", not outside, "every obstruction lies inside the die" if not outside
                else f"{len(outside)} obstructions reach outside the die, on {', '.join(sorted(set(outside)))}")
    for layer in SIGNAL_LAYERS:
        shapes = [clip(shape, die) for name, shape in abstract.obstructions if name == layer]
        access = [clip(grow(shape, PIN_ACCESS_UM), die) for pin in abstract.signal_pins().values()
                  for name, shape in pin["shapes"] if name == layer]
        blocked = union_area(shapes)
        open_area = die_area - union_area(shapes + access)
        report.item("obstructions", open_area <= OPEN_AREA_UM2,
                    f"{layer}: {len(shapes)} rectangles block {100 * blocked / die_area:.2f}% of the die, "
                    f"{open_area:,.0f} um2 open apart from the pin access")
    others = sorted({name for name, _ in abstract.obstructions} - set(SIGNAL_LAYERS))
    for layer in others:
        shapes = [clip(shape, die) for name, shape in abstract.obstructions if name == layer]
        report.note("obstructions", f"{layer}: {len(shapes)} rectangles block {100 * union_area(shapes) / die_area:.2f}% "
                    "of the die")


def check_supply(report, abstract, spec):
    found = {name: pin for name, pin in abstract.pins.items() if pin["use"] in ("POWER", "GROUND")}
    missing = [name for name in SUPPLIES if name not in abstract.pins]
    wrong = [f"{name} USE {abstract.pins[name]['use']}" for name, use in SUPPLIES.items()
             if name in abstract.pins and abstract.pins[name]["use"] != use]
    extra = sorted(set(found) - set(SUPPLIES))
    report.item("supply", not missing and not wrong and not extra,
                f"supply pins {', '.join(sorted(found)) or 'none'}"
                + (f", missing {', '.join(missing)}" if missing else "")
                + (f", {', '.join(wrong)}" if wrong else "")
                + (f", unexpected {', '.join(extra)}" if extra else ""))
    if missing or wrong:
        report.note("supply", "strap pattern not judged without both supply pins")
        return
    core = spec.frozen_core
    straps = []
    for name in SUPPLIES:
        shapes = abstract.pins[name]["shapes"]
        layers = sorted({layer for layer, _ in shapes})
        report.item("supply", layers == [SUPPLY_LAYER], f"{name}: {len(shapes)} shapes on {', '.join(layers) or 'nothing'}")
        widths = sorted({round(box[2] - box[0], 3) for _, box in shapes})
        narrow = [box for _, box in shapes if not same(box[2] - box[0], spec.strap_width) or box[3] - box[1] <= box[2] - box[0]]
        report.item("supply", not narrow, f"{name}: vertical straps {', '.join(f'{value:g}' for value in widths)} um wide "
                    f"(grid {spec.strap_width:g} um)")
        short = [box for _, box in shapes if box[1] > core[1] + GRID_TOLERANCE_UM or box[3] < core[3] - GRID_TOLERANCE_UM]
        low, high = min(box[1] for _, box in shapes), max(box[3] for _, box in shapes)
        report.item("supply", not short, f"{name}: straps from y {low:.2f} to {high:.2f} um span the core rows "
                    f"({core[1]:.2f} to {core[3]:.2f})" if not short else f"{name}: {len(short)} straps stop inside the core rows")
        straps += [((box[0] + box[2]) / 2, name) for _, box in shapes]
    straps.sort()
    steps = [(right[0] - left[0], left[1] != right[1]) for left, right in zip(straps, straps[1:])]
    bad = [f"{left[1]} at {left[0]:.2f} and {right[1]} at {right[0]:.2f}" for (left, right), (step, alternates)
           in zip(zip(straps, straps[1:]), steps) if not same(step, spec.strap_step) or not alternates]
    report.item("supply", not bad, f"{len(straps)} straps alternate every {spec.strap_step:g} um, each net every "
                f"{spec.strap_pitch:g} um" if not bad else f"{len(bad)} steps break the pattern: {'; '.join(bad[:3])}")
    for name in SUPPLIES:
        centres = [centre for centre, net in straps if net == name]
        first = min(centres) - spec.strap_width / 2 - core[0]
        last = core[2] - max(centres) - spec.strap_width / 2
        report.item("supply", first <= spec.strap_pitch and last <= spec.strap_pitch,
                    f"{name}: outer straps {first:.1f} um from the west and {last:.1f} um from the east core edge "
                    f"(at most {spec.strap_pitch:g})")


def check_chip_layers(report, abstract, known):
    pins = sorted({name for name, pin in abstract.pins.items() for layer, _ in pin["shapes"] if layer in CHIP_LAYERS})
    blocked = sorted({layer for layer, _ in abstract.obstructions if layer in CHIP_LAYERS})
    report.item("chip_layers", not pins, f"no pin on {' or '.join(CHIP_LAYERS)}" if not pins
                else f"pins on {' or '.join(CHIP_LAYERS)}: {', '.join(pins[:5])}")
    report.item("chip_layers", not blocked, f"no obstruction on {' or '.join(CHIP_LAYERS)}" if not blocked
                else f"obstructions on {', '.join(blocked)}")
    used = {layer for pin in abstract.pins.values() for layer, _ in pin["shapes"]} | {layer for layer, _ in abstract.obstructions}
    strange = sorted(used - known)
    report.item("chip_layers", not strange, f"every layer used is in the technology LEF ({', '.join(sorted(used))})"
                if not strange else f"layers not in the technology LEF: {', '.join(strange)}")


# netlist and parasitics, read by the timer

def spef_summary(path):
    design, names, ports, nets, part = None, {}, {}, 0, None
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("*") and not words[0][1:].isdigit():
                part = words[0]
                if part == "*DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
                elif part == "*D_NET":
                    nets += 1
                continue
            if part == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif part == "*NAME_MAP" or part == "*PORTS" and (len(words) < 2 or words[1] not in ("I", "O", "B")):
                raise CannotRun(f"{path}: cannot parse the {part[1:]} line '{line.strip()}'")
            elif part == "*PORTS":
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}[words[1]]
    if design is None:
        raise CannotRun(f"{path} has no *DESIGN")
    if not ports:
        raise CannotRun(f"{path} has no *PORTS section")
    if not nets:
        raise CannotRun(f"{path} has no *D_NET")
    return design, ports, nets


def run_timer(args, top):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_layout.tcl")
    with tempfile.TemporaryDirectory() as folder:
        result = os.path.join(folder, "timer.txt")
        environment = dict(os.environ, HANDOFF_TOP=top, HANDOFF_LEFS=" ".join(args.lef),
                           HANDOFF_LIBERTY=" ".join(args.liberty), HANDOFF_NETLIST=args.netlist,
                           HANDOFF_SPEF=args.spef, HANDOFF_RESULT=result)
        command = args.timer.split() + ["-exit", "-no_init", "-threads", str(TIMER_THREADS), script]
        try:
            session = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                     text=True, errors="replace")
        except OSError as error:
            raise CannotRun(f"cannot start the timer {args.timer}: {error.strerror}")
        if args.timer_log:
            with open(args.timer_log, "w") as handle:
                handle.write(session.stdout)
        complaints = [line for line in session.stdout.splitlines() if re.match(r"\[(WARNING|ERROR)|Error", line)]
        if session.returncode != 0 or complaints:
            tail = complaints[:5] or session.stdout.splitlines()[-5:]
            raise CannotRun(f"the timing session ended with {session.returncode} and {len(complaints)} warnings or "
                            f"errors: {' | '.join(tail)}")
        try:
            lines = open(result).read().splitlines()
        except OSError:
            raise CannotRun("the timing session wrote no result")
    timer = {"ports": {}, "unannotated": [], "partial": [], "nets": None, "counts": None, "cells": None,
             "unmodelled": [], "ended": False}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "cells" and len(words) == 3:
            timer["cells"] = (int(words[1]), int(words[2]))
        elif words[0] == "unmodelled" and len(words) == 3:
            timer["unmodelled"].append(f"{words[1]} ({words[2]})")
        elif words[0] == "port" and len(words) == 3:
            timer["ports"][words[1].replace("\\", "")] = words[2].upper()
        elif words[0] == "nets" and len(words) == 2:
            timer["nets"] = int(words[1])
        elif words[0] == "drivers" and len(words) == 3:
            timer["counts"] = (int(words[1]), int(words[2]))
        elif words[0] in ("unannotated", "partial") and len(words) == 4:
            timer[words[0]].append((words[1], words[2], int(words[3])))
        elif words[0] == "end" and len(words) == 1:
            timer["ended"] = True
        else:
            raise CannotRun(f"cannot parse the timing session's line '{line}'")
    if not timer["ended"] or None in (timer["counts"], timer["nets"], timer["cells"]):
        raise CannotRun("the timing session's result is incomplete")
    return timer


def check_netlist(report, abstract, timer, spef_ports, spef_design, top):
    cells, masters = timer["cells"]
    report.item("netlist", not timer["unmodelled"], f"{cells:,} instances of {masters} cells, "
                + (f"without Liberty: {', '.join(timer['unmodelled'])}" if timer["unmodelled"] else "each with its Liberty model"))
    report.item("netlist", spef_design == top, f"SPEF design {spef_design}")
    pins = {name: pin["direction"] for name, pin in abstract.signal_pins().items()}
    for label, ports in (("netlist", timer["ports"]), ("SPEF", spef_ports)):
        missing = sorted(set(pins) - set(ports))
        extra = sorted(set(ports) - set(pins))
        turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
        report.item("netlist", not missing and not extra and not turned,
                    f"{len(ports)} {label} ports for {len(pins)} LEF signal pins"
                    + (f", not in the {label} {', '.join(missing[:5])}" if missing else "")
                    + (f", not in the LEF {', '.join(extra[:5])}" if extra else "")
                    + (f", other direction {', '.join(turned[:5])}" if turned else ""))


def check_parasitics(report, timer, spef_nets):
    unannotated, partial = timer["counts"]
    if len(timer["unannotated"]) != unannotated or len(timer["partial"]) != partial:
        raise CannotRun("the timing session listed another number of drivers than it counted")
    loaded = [entry for entry in timer["unannotated"] if entry[2] > 0]
    report.item("parasitics", not loaded, f"{unannotated - len(loaded)} of {unannotated} drivers without parasitics "
                "have no load" + (f"; loaded: {', '.join(f'{driver} ({net}, {loads} loads)' for driver, net, loads in loaded[:5])}"
                                  if loaded else ""))
    report.item("parasitics", not partial, f"{partial} drivers with part of their parasitics"
                + (f": {', '.join(driver for driver, _, _ in timer['partial'][:5])}" if partial else ""))
    unloaded = [entry for entry in timer["unannotated"] if entry[2] == 0]
    if unloaded:
        groups = {}
        for driver, _, _ in unloaded:
            pin = re.sub(r"\[\d+\]$", "", driver)
            groups[pin] = groups.get(pin, 0) + 1
        report.note("parasitics", "without load and without parasitics: "
                    + ", ".join(f"{pin} ({count})" for pin, count in sorted(groups.items())))
    report.note("parasitics", f"{spef_nets:,} SPEF nets for {timer['nets']:,} netlist nets")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off LEF, netlist and SPEF as the chip reads them.")
    parser.add_argument("--lef-view", required=True, help="the block's abstract")
    parser.add_argument("--netlist", help="the routed netlist")
    parser.add_argument("--spef", help="its parasitics")
    parser.add_argument("--spec", required=True, help="the specification, for the outline, pins and grid")
    parser.add_argument("--design", required=True, help="design.json, for the top module's ports")
    parser.add_argument("--lanes", type=int, choices=sorted(SPEC_TABLES), default=1, help="lane count of the build")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the timer, technology first")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files for the timer")
    parser.add_argument("--timer", help="command of the layout program")
    parser.add_argument("--timer-log", help="where to keep the timing session's log")
    parser.add_argument("--checks", default=",".join(CHECKS))
    args = parser.parse_args()

    report = Report({})
    try:
        checks = args.checks.split(",")
        unknown = set(checks) - set(CHECKS)
        if unknown:
            raise CannotRun(f"unknown checks: {', '.join(sorted(unknown))}")
        spec = Specification(args.spec, args.lanes)
        top, ports = rtl_ports(args.design)
        abstract = Abstract(args.lef_view)
        if "outline" in checks:
            check_outline(report, abstract, spec, top)
        if "pins" in checks:
            check_pins(report, abstract, ports)
        if "sides" in checks:
            check_sides(report, abstract, spec)
        if "obstructions" in checks:
            check_obstructions(report, abstract)
        if "supply" in checks:
            check_supply(report, abstract, spec)
        if "chip_layers" in checks:
            check_chip_layers(report, abstract, tech_layers(args.tech_lef))
        if "netlist" in checks or "parasitics" in checks:
            if not (args.netlist and args.spef and args.timer and args.lef and args.liberty):
                raise CannotRun("the netlist and parasitics need --netlist, --spef, --timer, --lef and --liberty")
            spef_design, spef_ports, spef_nets = spef_summary(args.spef)
            timer = run_timer(args, top)
            if "netlist" in checks:
                check_netlist(report, abstract, timer, spef_ports, spef_design, top)
            if "parasitics" in checks:
                check_parasitics(report, timer, spef_nets)
    except CannotRun as error:
        print(f"FAIL  {'run':<12} {error}")
        print("HANDOFF FAIL")
        return 2
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {'run':<12} cannot parse the input: {type(error).__name__} {error}")
        print("HANDOFF FAIL")
        return 2
    print("HANDOFF PASS" if not report.failed else f"HANDOFF FAIL ({report.failed} items)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
