#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_CUTS = ["Cont", "Via1", "Via2", "Via3", "Via4"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]

TARGET_RATIO = 1.5
RATIO_TOLERANCE = 0.01
TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
HALO_UM = 40.0
CHAINS = 8
EDGE_TOLERANCE_UM = 1.0

# outlines by lane count, die and core, left, bottom, right and top in um
# The one-lane outline was frozen with the RTL. The two-lane outline is the one that
# scripts/derive_outline.py derives from the synthesis of the derivative's RTL, held here so that it
# moves only on purpose.
OUTLINES = {
    1: ((0.0, 0.0, 2659.23, 1772.82), (19.20, 11.34, 2640.00, 1761.48)),
    2: ((0.0, 0.0, 2755.62, 1837.08), (16.32, 11.34, 2739.36, 1825.74)),
}
FROZEN_DIE, FROZEN_CORE = OUTLINES[1]
# half the kit's manufacturing grid of 0.005 um
GRID_TOLERANCE_UM = 0.0025
DIE_AREA_GOAL = "die_area_um2"
LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "maxixe_tnr.limits.toml")

SRAM_2P = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SRAM_1P = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# instance: macro, orientation in DEF terms (N is R0, FS is MX), column, row
MACROS = {
    "u_sd_line0": (SRAM_2P, "N", "west", "north"),
    "u_row_prof": (SRAM_1P, "N", "centre", "north"),
    "u_st_line0": (SRAM_2P, "N", "east", "north"),
    "u_sd_line1": (SRAM_2P, "FS", "west", "middle"),
    "u_col_prof0": (SRAM_2P, "FS", "west", "south"),
    "u_col_prof1": (SRAM_2P, "FS", "centre", "south"),
    "u_st_line1": (SRAM_2P, "FS", "east", "south"),
}

SIDES = [
    ("west", r"s_raw_\w+"),
    ("north", r"(s_ref|m_state)_\w+|shift_(x|y|valid)"),
    ("east", r"m_filt_\w+"),
    ("south", r"psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|pclk|presetn|clk|rst_n"
              r"|test_mode|scan_en|scan_in|scan_out"),
]

PORTS = [
    "s_raw_tvalid", "s_raw_tready", "s_raw_tdata", "s_raw_tuser", "s_raw_tlast",
    "s_ref_tvalid", "s_ref_tready", "s_ref_tdata", "s_ref_tuser", "s_ref_tlast",
    "m_state_tvalid", "m_state_tready", "m_state_tdata", "m_state_tuser", "m_state_tlast",
    "m_filt_tvalid", "m_filt_tready", "m_filt_tdata", "m_filt_tuser", "m_filt_tlast",
    "shift_x", "shift_y", "shift_valid",
    "pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr",
    "clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out",
]

# The clock ports drive their trees' roots. scan_en and test_mode have no port buffer and fan out
# to their loads directly (design review, finding 49). Every other read or driven signal port has
# one first cell, its port buffer or a hold buffer in front of it, which the port buffer step of
# the flow puts within PORT_BUFFER_DISTANCE um of the pin.
CLOCK_PORTS = ("clk", "pclk")
UNBUFFERED_PORTS = ("scan_en", "test_mode")

# cells that a scan path may pass through between two scan flops
PASS_THROUGH = r"sg13g2_(buf|inv|dlygate|dly|dll|dlh)\w*"


PENDING_KEY = "check_floorplan"


def read_pending(path, key):
    """Open items of this script in the pending list: rows keyed check_floorplan/CHECK, or
    check_floorplan_lanes2/CHECK for the two-lane derivative."""
    rows = {}
    if path is None:
        return rows
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split(None, 1)
        if words and words[0].startswith(key + "/"):
            rows[words[0].split("/", 1)[1]] = words[1].strip() if len(words) > 1 else ""
    return rows


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, pending, key=PENDING_KEY):
        self.failed = 0
        self.pending = pending
        self.key = key
        self.open = set()

    def item(self, check, passed, text):
        if not passed and check in self.pending:
            self.open.add(check)
            print(f"OPEN  {check:<12} {text} (pending: {self.pending[check]})")
            return
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {check:<12} {text}")

    def close(self, checks):
        for check in sorted(set(self.pending) & set(checks) - self.open):
            self.item("pending", False, f"nothing fails under the row {self.key}/{check}: remove it")

    def note(self, check, text):
        print(f"note  {check:<12} {text}")


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def statements(path):
    """DEF or LEF statements as token lists; END lines come out on their own."""
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    tokens = []
    with handle:
        for line in handle:
            line = line.split("#", 1)[0]
            words = line.split()
            if not words:
                continue
            if not tokens and words[0] == "END":
                yield words
                continue
            for word in words:
                if word == ";":
                    yield tokens
                    tokens = []
                elif word.endswith(";") and not word.startswith('"'):
                    tokens.append(word[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    if tokens:
        yield tokens


class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}
        self.vias = {}

    def read(self, path):
        block, name, pin = None, None, None
        for words in statements(path):
            key = words[0].upper()
            if key == "END":
                if block == "pin" and len(words) > 1 and words[1] == pin:
                    block, pin = "macro", None
                elif len(words) > 1 and words[1] == name:
                    block, name = None, None
                continue
            if block is None:
                if key == "MACRO":
                    block, name = "macro", words[1]
                    self.masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    self._rest(words[2:], name)
                elif key == "SITE":
                    block, name = "site", words[1]
                    self._site(words[2:], name)
                elif key == "VIA":
                    block, name = "via", words[1]
                    self.vias[name] = set()
                    self._via(words[2:], name)
            elif block == "macro":
                if key == "PIN":
                    block, pin = "pin", words[1]
                    self.masters[name]["pins"][pin] = "INOUT"
                    self._pin(words[2:], name, pin)
                else:
                    self._rest(words, name)
            elif block == "pin":
                self._pin(words, name, pin)
            elif block == "site":
                self._site(words, name)
            elif block == "via":
                self._via(words, name)

    def _rest(self, words, name):
        if words and words[0].upper() == "CLASS":
            self.masters[name]["class"] = " ".join(words[1:]).upper()
        elif words and words[0].upper() == "SIZE":
            self.masters[name]["size"] = (float(words[1]), float(words[3]))

    def _pin(self, words, name, pin):
        if words and words[0].upper() == "DIRECTION":
            self.masters[name]["pins"][pin] = words[1].upper()

    def _site(self, words, name):
        if words and words[0].upper() == "SIZE":
            self.sites[name] = (float(words[1]), float(words[3]))

    def _via(self, words, name):
        for index, word in enumerate(words[:-1]):
            if word.upper() == "LAYER":
                self.vias[name].add(words[index + 1])

    def master(self, name):
        if name not in self.masters:
            raise CannotRun(f"no LEF holds the cell {name}")
        return self.masters[name]


class Def:
    def __init__(self, path, library):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special_layers = set()
        self.vias = {}
        self.nets = {}
        self.routed_layers = {}
        self.library = library
        section = None
        seen = set()
        for words in statements(path):
            if words[0] == "END":
                section = None
                continue
            if section is None:
                key = words[0]
                if key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                    section = key
                    seen.add(key)
                elif key == "UNITS":
                    self.units = float(words[3])
                elif key == "DIEAREA":
                    points = self._points(words[1:])
                    xs, ys = [x for x, _ in points], [y for _, y in points]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    self.rows.append(words)
                elif key in ("BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES",
                             "SCANCHAINS", "FILLS", "STYLES"):
                    section = key
                continue
            if words[0] != "-":
                raise CannotRun(f"{path}: cannot parse a {section} statement starting '{' '.join(words[:4])}'")
            if section == "COMPONENTS":
                self._component(words)
            elif section == "PINS":
                self._pin(words)
            elif section == "NETS":
                self._net(words)
            elif section == "SPECIALNETS":
                self.special_layers |= self._wire_layers(words)
            elif section == "VIAS":
                self._via(words)
        if self.units is None or self.die is None:
            raise CannotRun(f"{path} has no UNITS or DIEAREA")
        for key in ("COMPONENTS", "PINS", "NETS"):
            if key not in seen:
                raise CannotRun(f"{path} has no {key} section")
        self.die = tuple(value / self.units for value in self.die)

    @staticmethod
    def _points(words):
        numbers = [float(word) for word in words if word not in ("(", ")")]
        return list(zip(numbers[0::2], numbers[1::2]))

    @staticmethod
    def _name(word):
        return word.replace("\\", "")

    def _component(self, words):
        name, master = self._name(words[1]), words[2]
        entry = {"master": master, "status": "UNPLACED", "at": None, "orient": None, "halo": None}
        index = 3
        while index < len(words):
            word = words[index]
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                entry["status"] = word
                entry["at"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                entry["orient"] = words[index + 5]
                index += 6
                continue
            if word == "HALO":
                values = words[index + 1:index + 6]
                if values and values[0] == "SOFT":
                    values = values[1:]
                entry["halo"] = [float(value) / self.units for value in values[:4]]
            index += 1
        self.components[name] = entry

    def _pin(self, words):
        name = self._name(words[1])
        entry = {"use": "SIGNAL", "direction": "INPUT", "layers": [], "boxes": [], "status": "UNPLACED", "special": False}
        index, shapes = 2, []
        while index < len(words):
            word = words[index]
            if word == "USE":
                entry["use"] = words[index + 1]
            elif word == "SPECIAL":
                entry["special"] = True
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER":
                start = index + 2
                while words[start] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    start += 2
                low, high = self._points(words[start:start + 8])
                entry["layers"].append(words[index + 1])
                shapes.append((words[index + 1], low, high))
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                entry["status"] = word
                x, y = float(words[index + 2]), float(words[index + 3])
                orient = words[index + 5]
                for layer, low, high in shapes:
                    entry["boxes"].append(self._pin_box(x, y, orient, low, high))
                shapes = []
                index += 6
                continue
            index += 1
        self.pins[name] = entry

    def _pin_box(self, x, y, orient, low, high):
        corners = [(low[0], low[1]), (high[0], high[1])]
        turned = []
        for dx, dy in corners:
            if orient == "N":
                point = (dx, dy)
            elif orient == "S":
                point = (-dx, -dy)
            elif orient == "E":
                point = (dy, -dx)
            elif orient == "W":
                point = (-dy, dx)
            elif orient == "FN":
                point = (-dx, dy)
            elif orient == "FS":
                point = (dx, -dy)
            elif orient == "FE":
                point = (dy, dx)
            else:
                point = (-dy, -dx)
            turned.append(point)
        xs = [x + point[0] for point in turned]
        ys = [y + point[1] for point in turned]
        return tuple(value / self.units for value in (min(xs), min(ys), max(xs), max(ys)))

    def _wire_layers(self, words):
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD", "SHIELD") and index + 1 < len(words):
                if words[index + 1] != "(":
                    layers.add(words[index + 1])
            elif word in ("RECT", "POLYGON", "LAYER") and index + 1 < len(words) and words[index + 1] != "(":
                layers.add(words[index + 1])
            elif word in self.vias or word in self.library.vias:
                layers |= self.vias.get(word) or self.library.vias.get(word, set())
        return layers

    def _net(self, words):
        name = self._name(words[1])
        pins, index = [], 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                pins.append((self._name(words[index + 1]), self._name(words[index + 2])))
                index += 4
            else:
                index += 1
        self.nets[name] = pins
        layers = self._wire_layers(words[index:])
        if layers:
            self.routed_layers[name] = layers

    def _via(self, words):
        name = words[1]
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers |= set(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
        self.vias[name] = layers

    def box(self, name):
        entry = self.components[name]
        width, height = self.library.master(entry["master"])["size"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = entry["at"]
        return (x, y, x + width, y + height)

    def core(self):
        boxes = []
        for words in self.rows:
            site, x, y = words[2], float(words[3]), float(words[4])
            count_x = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
            step_x = float(words[11]) if len(words) > 11 and words[10] == "STEP" else 0.0
            width, height = self.library.sites.get(site, (None, None))
            if width is None:
                raise CannotRun(f"no LEF holds the site {site}")
            span = count_x * step_x / self.units if step_x else count_x * width
            boxes.append((x / self.units, y / self.units, x / self.units + span, y / self.units + height))
        if not boxes:
            raise CannotRun("the DEF has no rows")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_settings(path, platform, given):
    values = {}
    for source, overrides in ((platform, False), (path, True)):
        if source is None:
            continue
        try:
            lines = open(source).read().splitlines()
        except OSError as error:
            raise CannotRun(f"cannot read {source}: {error.strerror}")
        for line in lines:
            line = line.split("#", 1)[0]
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*$", line)
            if match and (overrides or match[2] != "?=" or match[1] not in values):
                values[match[1]] = match[3]
    values.update(given)

    # references to other settings, as make expands them
    def expand(text):
        for _ in range(16):
            expanded = re.sub(r"\$[({](\w+)[)}]", lambda match: values.get(match[1], ""), text)
            if expanded == text:
                return text
            text = expanded
        raise CannotRun(f"the settings do not stop expanding at {text}")

    return {name: expand(value) for name, value in values.items()}


def physical(master):
    return master["class"].split()[-1] in ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP") if master["class"] else False


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def netlist_area(path, library, top):
    """Standard-cell and macro area of the synthesized netlist, through its hierarchy."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\?[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        modules[name] = re.findall(r"^\s*(\\?[\w$]+)\s+(?:#\s*\(.*?\)\s*)?\\?[^\s(;]+\s*\(", body, flags=re.M | re.S)
    if top not in modules:
        raise CannotRun(f"{path} has no module {top}")
    totals = {}

    def walk(module, depth):
        if depth > 64:
            raise CannotRun(f"{path}: the hierarchy under {module} does not end")
        if module in totals:
            return totals[module]
        cells = macros = 0.0
        count = 0
        for master in modules[module]:
            if master in library.masters:
                width, height = library.masters[master]["size"]
                if library.masters[master]["class"].startswith("BLOCK"):
                    macros += width * height
                    count += 1
                else:
                    cells += width * height
            elif master in modules:
                sub_cells, sub_macros, sub_count = walk(master, depth + 1)
                cells, macros, count = cells + sub_cells, macros + sub_macros, count + sub_count
            elif master not in ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
                raise CannotRun(f"{path}: the cell {master} is in no LEF and no module")
        totals[module] = (cells, macros, count)
        return totals[module]

    return walk(top, 0)


def check_outline(report, design, settings):
    x0, y0, x1, y1 = design.die
    ratio = (x1 - x0) / (y1 - y0)
    report.item("outline", abs(ratio / TARGET_RATIO - 1) <= RATIO_TOLERANCE,
                f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, width over height {ratio:.3f} (3:2 is 1.500)")
    if "CORE_ASPECT_RATIO" in settings:
        value = float(settings["CORE_ASPECT_RATIO"])
        report.item("outline", abs(value * TARGET_RATIO - 1) <= RATIO_TOLERANCE,
                    f"CORE_ASPECT_RATIO is {value:g} (height over width, 0.667 wanted)")
    for key in ("DIE_AREA", "CORE_AREA"):
        if key in settings:
            numbers = [float(word) for word in settings[key].split()]
            if len(numbers) != 4:
                raise CannotRun(f"{key} is not four numbers: {settings[key]}")
            ratio = (numbers[2] - numbers[0]) / (numbers[3] - numbers[1])
            report.item("outline", abs(ratio / TARGET_RATIO - 1) <= RATIO_TOLERANCE, f"{key} width over height {ratio:.3f}")


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"cannot parse {path}: {error}")


def read_die_limit(paths):
    """The upper bound on the die area, with the file that sets it, or None where no file holds one.

    The locked limits and the build's sign-off configuration are read alike; where both hold a bound
    the lower one holds."""
    found = []
    for path in paths:
        limits = read_toml(path)
        bounds = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == DIE_AREA_GOAL and "max" in goal]
        if len(bounds) > 1:
            raise CannotRun(f"{path} has {len(bounds)} upper bounds on {DIE_AREA_GOAL}, not one")
        found += [(float(bound), path) for bound in bounds]
    return min(found) if found else None


def read_unread_inputs(paths):
    """Inputs that the sign-off configuration lists as unread ([[allow]] of what unread_input)."""
    names = set()
    for path in paths:
        for allow in read_toml(path).get("allow", []):
            if allow.get("what") == "unread_input":
                names |= set(allow.get("names", []))
    return names


def same_box(box, frozen):
    return all(abs(value - wanted) <= GRID_TOLERANCE_UM for value, wanted in zip(box, frozen))


def box_text(box):
    return " ".join(f"{value:.2f}" for value in box)


def check_die(report, design, settings, limit, outline):
    frozen_die, frozen_core = outline
    die, core = design.die, design.core()
    report.item("die", same_box(die, frozen_die),
                f"die {box_text(die)} um, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} "
                f"(frozen {box_text(frozen_die)})")
    report.item("die", same_box(core, frozen_core),
                f"core rows {box_text(core)} um, {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} "
                f"(frozen {box_text(frozen_core)})")
    if limit is None:
        report.item("die_area", False, f"die area {area(die):,.0f} um2, and the limits hold no {DIE_AREA_GOAL} goal")
    else:
        bound, source = limit
        report.item("die_area", area(die) <= bound, f"die area {area(die):,.0f} um2 (at most {bound:,.0f}, {source})")
    for key, frozen in (("DIE_AREA", frozen_die), ("CORE_AREA", frozen_core)):
        numbers = [float(word) for word in settings.get(key, "").split()]
        report.item("die", len(numbers) == 4 and same_box(numbers, frozen),
                    f"{key} is {settings.get(key) or 'not set'}")


def check_utilization(report, design, library, settings, netlist, top):
    core = design.core()
    macro_area = sum(area(design.box(name)) for name, entry in design.components.items()
                     if library.master(entry["master"])["class"].startswith("BLOCK"))
    placed = sum(area(design.box(name)) for name, entry in design.components.items()
                 if entry["at"] and library.master(entry["master"])["class"].startswith("CORE")
                 and not physical(library.master(entry["master"])))
    report.note("utilization", f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, macros {macro_area:.0f} um2, "
                f"placed standard cells {placed:.0f} um2, {100 * (placed + macro_area) / area(core):.1f}% now")
    if "CORE_UTILIZATION" in settings:
        value = float(settings["CORE_UTILIZATION"])
        report.item("utilization", abs(value - TARGET_UTILIZATION) < 1e-6, f"CORE_UTILIZATION is {value:g}")
    if netlist is None:
        raise CannotRun("utilization at the floorplan needs the synthesized netlist (--netlist)")
    cells, macros, count = netlist_area(netlist, library, top)
    share = 100 * (cells + macros) / area(core)
    report.item("utilization", abs(share - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"synthesized cells {cells:.0f} um2 and {count} macros {macros:.0f} um2 fill {share:.1f}% of the core "
                f"({TARGET_UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g} wanted)")


def check_keepouts(report, design, library, settings):
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    if halo:
        report.item("keepouts", all(abs(float(value) - HALO_UM) < 1e-6 for value in halo),
                    f"MACRO_PLACE_HALO is {' '.join(halo)}")
    macros = [name for name, entry in design.components.items()
              if library.master(entry["master"])["class"].startswith("BLOCK")]
    for name in macros:
        given = design.components[name]["halo"]
        if given is not None:
            report.item("keepouts", min(given) >= HALO_UM - 1e-6, f"{name} has a DEF halo of {min(given):g} um")
    zones = [(name, (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM))
             for name, box in ((name, design.box(name)) for name in macros if design.components[name]["at"])]
    intruders = {}
    checked = 0
    for name, entry in design.components.items():
        master = library.master(entry["master"])
        if not entry["at"] or not master["class"].startswith("CORE") or physical(master):
            continue
        checked += 1
        box = design.box(name)
        for macro, zone in zones:
            if box[0] < zone[2] - 1e-6 and box[2] > zone[0] + 1e-6 and box[1] < zone[3] - 1e-6 and box[3] > zone[1] + 1e-6:
                intruders.setdefault(macro, []).append(name)
    if not checked:
        report.note("keepouts", "no standard cell is placed yet")
    for macro, _ in zones:
        found = intruders.get(macro, [])
        report.item("keepouts", not found, f"{macro}: {len(found)} cells within {HALO_UM:g} um"
                    + (f" ({', '.join(found[:3])})" if found else ""))


def check_port_cells(report, design, settings, stage, unread_inputs):
    """Each signal port's first cell lies within PORT_BUFFER_DISTANCE um of its pin (Manhattan, from
    the middle of the pin to the middle of the cell), as the flow's port buffer step puts it."""
    bound = settings.get("PORT_BUFFER_DISTANCE", "").strip()
    if not bound:
        report.note("port_cells", "not bound: PORT_BUFFER_DISTANCE is not set for this build")
        return
    if stage == "floorplan":
        report.note("port_cells", "not judged before placement (--stage floorplan)")
        return
    try:
        bound = float(bound)
    except ValueError:
        raise CannotRun(f"PORT_BUFFER_DISTANCE is not a number: {bound}")
    port_nets = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            if component == "PIN":
                port_nets[pin] = net
    judged, unread, farthest = 0, [], None
    for port, entry in sorted(design.pins.items()):
        if entry["use"] != "SIGNAL" or entry["special"] or port in CLOCK_PORTS:
            continue
        if not entry["boxes"]:
            report.item("port_cells", False, f"{port} has no placed pin")
            continue
        cells = [component for component, _ in design.nets.get(port_nets.get(port), []) if component != "PIN"]
        if port in UNBUFFERED_PORTS:
            report.note("port_cells", f"{port} has no port buffer and reaches {len(cells)} cells")
            continue
        if not cells:
            if entry["direction"] != "INPUT":
                report.item("port_cells", False, f"{port} is an {entry['direction'].lower()} and reaches no cell")
            elif port not in unread_inputs:
                report.item("port_cells", False, f"{port} reaches no cell and is not listed as an unread input")
            else:
                unread.append(port)
            continue
        if len(cells) != 1:
            report.item("port_cells", False, f"{port} reaches {len(cells)} cells, not one first cell")
            continue
        cell = cells[0]
        if design.components[cell]["at"] is None:
            report.item("port_cells", False, f"{port}: its first cell {cell} is not placed")
            continue
        box, pin = design.box(cell), entry["boxes"][0]
        distance = (abs((box[0] + box[2]) / 2 - (pin[0] + pin[2]) / 2)
                    + abs((box[1] + box[3]) / 2 - (pin[1] + pin[3]) / 2))
        judged += 1
        if distance > bound:
            report.item("port_cells", False, f"{port}: its first cell {cell} ({design.components[cell]['master']}) "
                        f"lies {distance:.1f} um from the pin, over {bound:g} um")
        if farthest is None or distance > farthest[0]:
            farthest = (distance, port, cell, design.components[cell]["master"])
    if unread:
        report.note("port_cells", f"{len(unread)} inputs listed as unread reach no cell: {', '.join(unread)}")
    if farthest is None:
        report.item("port_cells", False, "no port with one first cell was found")
        return
    distance, port, cell, master = farthest
    report.item("port_cells", distance <= bound, f"{judged} ports, the farthest first cell {distance:.1f} um from "
                f"its pin ({port}, {cell}, {master}), at most {bound:g} um")


def check_pins(report, design):
    x0, y0, x1, y1 = design.die
    signal = {name: entry for name, entry in design.pins.items()
              if entry["use"] not in ("POWER", "GROUND") and not entry["special"]}
    missing = [port for port in PORTS if not any(base_name(name) == port for name in signal)]
    report.item("pins", not missing, f"{len(signal)} signal pins" + (f", missing {', '.join(missing)}" if missing else ""))
    wrong, unknown, loose = [], [], []
    for name, entry in sorted(signal.items()):
        wanted = next((side for side, pattern in SIDES if re.fullmatch(pattern, base_name(name))), None)
        if wanted is None:
            unknown.append(name)
            continue
        if entry["status"] == "UNPLACED" or not entry["boxes"]:
            loose.append(name)
            continue
        bx0 = min(box[0] for box in entry["boxes"])
        by0 = min(box[1] for box in entry["boxes"])
        bx1 = max(box[2] for box in entry["boxes"])
        by1 = max(box[3] for box in entry["boxes"])
        gaps = {"west": bx0 - x0, "east": x1 - bx1, "south": by0 - y0, "north": y1 - by1}
        side = min(gaps, key=gaps.get)
        if gaps[side] > EDGE_TOLERANCE_UM:
            wrong.append(f"{name} (off every edge)")
        elif side != wanted:
            wrong.append(f"{name} ({side}, not {wanted})")
    report.item("pins", not unknown, "no pin outside the interface list" if not unknown else f"unknown pins: {', '.join(unknown[:5])}")
    report.item("pins", not loose, "every pin is placed" if not loose else f"unplaced: {', '.join(loose[:5])}")
    report.item("pins", not wrong, "every pin on its side" if not wrong
                else f"{len(wrong)} pins on the wrong side: {', '.join(wrong[:5])}")
    high = sorted({layer for entry in signal.values() for layer in entry["layers"] if layer not in SIGNAL_LAYERS})
    report.item("pins", not high, "signal pins on Metal1 to Metal5" if not high else f"signal pins on {', '.join(high)}")


def check_macros(report, design, library):
    x0, y0, x1, y1 = design.die
    blocks = {name: entry for name, entry in design.components.items()
              if library.master(entry["master"])["class"].startswith("BLOCK")}
    wanted = sorted(master for master, *_ in MACROS.values())
    found = sorted(entry["master"] for entry in blocks.values())
    report.item("macros", found == wanted, f"{found.count(SRAM_2P)} two-port and {found.count(SRAM_1P)} single-port macros")
    for instance, (master, orient, column, row) in MACROS.items():
        names = [name for name in blocks if re.match(rf"{instance}(?![0-9A-Za-z])", name)]
        if len(names) != 1:
            report.item("macros", False, f"{instance}: {len(names)} macros carry its name")
            continue
        entry = blocks[names[0]]
        if entry["status"] not in ("PLACED", "FIXED"):
            report.item("macros", False, f"{names[0]} is not placed")
            continue
        box = design.box(names[0])
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        thirds_x = ["west", "centre", "east"][min(2, int(3 * (centre_x - x0) / (x1 - x0)))]
        thirds_y = ["south", "middle", "north"][min(2, int(3 * (centre_y - y0) / (y1 - y0)))]
        report.item("macros", entry["master"] == master and entry["orient"] == orient and (thirds_x, thirds_y) == (column, row),
                    f"{names[0]} {entry['master']} {entry['orient']} in the {thirds_y} {thirds_x} "
                    f"(wanted {master} {orient} in the {row} {column})")


def check_layers(report, design, settings, stage):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    report.item("layers", top == "Metal5", f"MAX_ROUTING_LAYER is {top}")
    report.item("layers", bottom in SIGNAL_LAYERS, f"MIN_ROUTING_LAYER is {bottom}")
    report.item("layers", not design.special_layers & set(CHIP_LAYERS),
                f"supply wiring on {', '.join(sorted(design.special_layers)) or 'nothing yet'}")
    pins = {layer for entry in design.pins.values() for layer in entry["layers"]}
    report.item("layers", not pins & set(CHIP_LAYERS), f"pins on {', '.join(sorted(pins))}")
    if stage != "route":
        return
    if not design.routed_layers:
        raise CannotRun("a routed DEF was given, but no net carries routing")
    allowed = set(SIGNAL_LAYERS + SIGNAL_CUTS)
    over = sorted(name for name, layers in design.routed_layers.items() if layers - allowed)
    used = sorted(set().union(*design.routed_layers.values()))
    report.item("layers", not over, f"{len(design.routed_layers)} routed nets use {', '.join(used)}"
                + (f"; above Metal5: {', '.join(over[:5])}" if over else ""))


def check_chains(report, design, library, sync_pattern):
    driver, sinks = {}, {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if design.pins.get(pin, {}).get("direction", "INPUT") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    sinks.setdefault(net, []).append(("PIN", pin))
                continue
            entry = design.components.get(instance)
            if entry is None:
                raise CannotRun(f"net {net} names the unknown instance {instance}")
            direction = library.master(entry["master"])["pins"].get(pin, "INOUT")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                sinks.setdefault(net, []).append((instance, pin))
    outputs = {}
    for net, (instance, pin) in driver.items():
        outputs.setdefault(instance, []).append(net)

    def is_flop(instance):
        pins = library.master(design.components[instance]["master"])["pins"]
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins)

    # cells between the last flop of each chain and its scan output: buffers and one gate
    exits = set()
    for net, pins in design.nets.items():
        if not any(instance == "PIN" and base_name(pin) == "scan_out" for instance, pin in pins):
            continue
        for _ in range(8):
            source = driver.get(net)
            if source is None or source[0] == "PIN" or is_flop(source[0]):
                break
            exits.add(source[0])
            if not re.fullmatch(PASS_THROUGH, design.components[source[0]]["master"]):
                break
            inputs = [other for other, pins in design.nets.items() if (source[0], "A") in pins]
            if len(inputs) != 1:
                break
            net = inputs[0]

    def next_stage(nets, origin=None):
        """Scan flops and scan outputs reached from these nets through buffers and lockup latches."""
        found, frontier, seen = [], list(nets), set()
        for _ in range(12):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in sinks.get(net, []):
                    if instance == "PIN":
                        if base_name(pin) == "scan_out":
                            found.append(("port", pin))
                    elif pin == "SCD" and instance != origin:
                        found.append(("flop", instance))
                    elif is_flop(instance):
                        continue
                    elif instance in exits or re.fullmatch(PASS_THROUGH, design.components[instance]["master"]):
                        following += outputs.get(instance, [])
            frontier = following
        return found

    scan_flops = {name for name, entry in design.components.items()
                  if "SCD" in library.master(entry["master"])["pins"]}
    plain_flops = sorted(name for name, entry in design.components.items()
                         if is_flop(name) and name not in scan_flops)
    starts = sorted((pin for pin in design.pins if base_name(pin) == "scan_in"), key=lambda pin: int(re.sub(r"\D", "", pin) or 0))
    lengths, on_chain, problems = [], {}, []
    for start in starts:
        nets = [net for net, pins in design.nets.items() if ("PIN", start) in pins]
        stage, length, last = next_stage(nets), 0, None
        end = None
        while True:
            flops = [name for kind, name in stage if kind == "flop"]
            ports = [name for kind, name in stage if kind == "port"]
            if len(flops) + len(ports) != 1:
                problems.append(f"{start} after {length} flops ({last}) reaches {len(flops)} scan flops "
                                f"and the ports {', '.join(ports) or 'none'}")
                break
            if ports:
                end = ports[0]
                break
            flop = flops[0]
            if flop in on_chain:
                problems.append(f"{flop} is on {on_chain[flop]} and {start}")
                break
            on_chain[flop] = start
            length, last = length + 1, flop
            stage = next_stage(outputs.get(flop, []), flop)
        if length == 0 and end is None:
            lengths.append(0)
            continue
        lengths.append(length)
        report.note("chains", f"{start} -> {end}: {length} flops")
        if end is not None and base_name(end) != "scan_out":
            problems.append(f"{start} ends at {end}")
        if last is not None and sync_pattern and re.search(sync_pattern, last):
            problems.append(f"{start} ends on the synchronizer stage {last}")
    stitched = [length for length in lengths if length]
    if not stitched and not on_chain:
        report.item("chains", False, f"no scan input reaches a scan flop, so the chains are not stitched "
                    f"({len(scan_flops)} scan flops, {len(plain_flops)} plain flops)")
        return
    report.item("chains", len(stitched) == CHAINS and len(starts) == CHAINS, f"{len(stitched)} chains stitched of {len(starts)} scan inputs")
    spread = max(1, round(0.01 * sum(stitched) / max(1, len(stitched))))
    report.item("chains", max(stitched) - min(stitched) <= spread,
                f"lengths {min(stitched)} to {max(stitched)} (spread of {spread} allowed)")
    off = sorted(scan_flops - set(on_chain))
    report.item("chains", not off, f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain"
                + (f"; off: {', '.join(off[:3])}" if off else ""))
    report.item("chains", not plain_flops, "every flop is a scan flop" if not plain_flops
                else f"{len(plain_flops)} flops without scan: {', '.join(plain_flops[:3])}")
    report.item("chains", not problems, "chains run from scan_in to scan_out" if not problems else "; ".join(problems[:4]))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--stage", choices=["floorplan", "place", "route"], default="place")
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization at the floorplan")
    parser.add_argument("--top", default="maxixe_tnr")
    parser.add_argument("--lanes", type=int, choices=sorted(OUTLINES), default=1, help="lane count of the build")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files, after the kit's")
    parser.add_argument("--checks", default="outline,die,utilization,keepouts,pins,port_cells,macros,layers,chains")
    parser.add_argument("--limits", nargs="+", default=[LIMITS],
                        help="the locked limits and the sign-off configuration, for the die area")
    parser.add_argument("--pending", help="open items, as rows keyed check_floorplan/CHECK")
    parser.add_argument("--sync-stage", default=r"u_\w*sync\w*[./]stage1\b",
                        help="regular expression for the first stage of a synchronizer")
    args = parser.parse_args()

    try:
        key = PENDING_KEY + ("" if args.lanes == 1 else f"_lanes{args.lanes}")
        report = Report(read_pending(args.pending, key), key)
        pdk = os.environ.get("PDK_ROOT")
        flow = os.environ.get("FLOW_HOME")
        if not pdk or not flow:
            raise CannotRun("PDK_ROOT and FLOW_HOME must be set")
        platform = os.path.join(flow, "platforms", "ihp-sg13g2")
        library = Library()
        lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
        lefs += [os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", f"{name}.lef") for name in (SRAM_2P, SRAM_1P)]
        for path in lefs + args.lef:
            library.read(path)
        settings = read_settings(args.config, os.path.join(platform, "config.mk"), {"LANES": str(args.lanes)})
        design = Def(args.def_file, library)
        checks = args.checks.split(",")
        unknown = set(checks) - {"outline", "die", "utilization", "keepouts", "pins", "port_cells", "macros", "layers",
                                 "chains"}
        if unknown:
            raise CannotRun(f"unknown checks: {', '.join(sorted(unknown))}")
        if "outline" in checks:
            check_outline(report, design, settings)
        if "die" in checks:
            check_die(report, design, settings, read_die_limit(args.limits), OUTLINES[args.lanes])
        if "utilization" in checks:
            check_utilization(report, design, library, settings, args.netlist, args.top)
        if "keepouts" in checks:
            check_keepouts(report, design, library, settings)
        if "pins" in checks:
            check_pins(report, design)
        if "port_cells" in checks:
            check_port_cells(report, design, settings, args.stage, read_unread_inputs(args.limits))
        if "macros" in checks:
            check_macros(report, design, library)
        if "layers" in checks:
            check_layers(report, design, settings, args.stage)
        if "chains" in checks:
            if args.stage == "floorplan":
                report.note("chains", "not judged before scan stitching (--stage floorplan)")
            else:
                check_chains(report, design, library, args.sync_stage)
        report.close(checks + (["die_area"] if "die" in checks else []))
    except CannotRun as error:
        print(f"FAIL  {'run':<12} {error}")
        print("FLOORPLAN FAIL")
        return 2
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {'run':<12} cannot parse the input: {type(error).__name__} {error}")
        print("FLOORPLAN FAIL")
        return 2
    print("FLOORPLAN PASS" if not report.failed else f"FLOORPLAN FAIL ({report.failed} items)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
