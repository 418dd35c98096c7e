#!/usr/bin/env python3
"""Stand-in for sign-off's run of the kit's extra DRC rules: the kit's whole rule deck (sg13g2_maximal.drc,
recommended rules included, flat mode) on the final GDS, cut into tiles that run side by side.

Sign-off runs these rules in one process on one core over the whole die, which takes longer than a working
session on this die. This check cuts the die into a grid of tiles, each with a border, runs the kit's deck on
every tile in a process of its own, and counts a marker on the tile whose inner area holds the centre of the
marker's box. A marker that fits in the borders of two tiles is counted once, and a longer one is counted on
each tile whose inner area holds the middle of its part there, so it is counted at least once. The border must
be wider than the reach of every rule whose layers the layout holds (the latch-up rules reach 20 um, the metal
slit rules 30 um), so that cut shapes at the outer edge of a border, which give false markers there, never
reach an inner area. A layout that holds a layer of the rules that reach further (pads, MIM, LBE) is refused.

The kit's macros are taken out before the cut, as sign-off takes them as black boxes: their contents are the
kit's, and spacing to their metal is left to sign-off's main deck.

The check fails on any counted marker, on a tile whose deck run fails, times out or writes no report, on a
report item that it cannot read, where a tile's report and its log disagree on the number of markers, where a
tile's log does not name exactly the rules that the deck outputs, and on a layout that holds a layer of the
rules that reach further than the border.

Run under a Python that has the klayout module (PYTHON_EXE of the kit's tools).
"""
import argparse
import concurrent.futures
import fnmatch
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK = "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
# the kit's macros, taken as black boxes
BLACK_BOXES = ["RM_IHPSG13_*"]
# the reach of the widest rule, with margin
BORDER_UM = 40.0
# layers of rules that reach further than the border: passivation (pads, 150 um), MIM (area), edge
# seal, pad opening and LBE (50 um and an area bound); tiles would cut their shapes, so a layout
# that holds any of them cannot be checked in tiles
FAR_LAYERS = {"Passiv": (9, 0), "MIM": (36, 0), "EdgeSeal": (39, 0), "dfpad": (41, 0), "LBE": (157, 0)}
TILE_UM = 700.0
GEOMETRY = re.compile(r"^(polygon|box|edge|edge-pair|path|text|point): (.*)$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
LOGGED = re.compile(r"^Rule (\S+): (\d+) error\(s\)")
TOTAL = re.compile(r"^Number of DRC errors for maximum rule set: (\d+)")


class CannotRun(Exception):
    pass


def grid(box, tile_um):
    """Tiles of at most tile_um along each side, aligned to 1 um."""
    left, bottom, right, top = box
    columns = max(1, math.ceil((right - left) / tile_um))
    rows = max(1, math.ceil((top - bottom) / tile_um))
    xs = [left] + [math.floor(left + (right - left) * i / columns) for i in range(1, columns)] + [right]
    ys = [bottom] + [math.floor(bottom + (top - bottom) * j / rows) for j in range(1, rows)] + [top]
    tiles = []
    for j in range(rows):
        for i in range(columns):
            tiles.append({"name": f"tile_{i}_{j}", "inner": (xs[i], ys[j], xs[i + 1], ys[j + 1]),
                          "first_column": i == 0, "last_column": i == columns - 1,
                          "first_row": j == 0, "last_row": j == rows - 1})
    return tiles


def cut(gds, top_name, black_boxes, tile_um, border_um, out_dir):
    """Writes one GDS for each tile and returns the tiles and what was taken out."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    tops = [cell for cell in layout.top_cells()]
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{gds} has no cell {top_name}")
    if len(tops) != 1 or tops[0].name != top_name:
        raise CannotRun(f"{gds} has the top cells {[cell.name for cell in tops]}, {top_name} alone was expected")
    boxes = {}
    for instance in list(top.each_inst()):
        name = instance.cell.name
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in black_boxes):
            boxes.setdefault(name, []).append(instance.dbbox())
    if not boxes:
        raise CannotRun(f"no instance of {black_boxes} in {top_name}")
    for name in boxes:
        layout.prune_cell(layout.cell(name).cell_index(), -1)
    far = []
    for name, (layer, datatype) in FAR_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is not None and not top.bbox_per_layer(index).empty():
            far.append(f"{name} ({layer}/{datatype})")
    if far:
        raise CannotRun(f"{top_name} holds {', '.join(far)}, whose rules reach further than a tile's border")
    die = top.dbbox()
    tiles = grid((die.left, die.bottom, die.right, die.top), tile_um)
    for tile in tiles:
        left, bottom, right, upper = tile["inner"]
        clip_box = db.DBox(left - border_um, bottom - border_um, right + border_um, upper + border_um)
        clip = layout.clip(top.cell_index(), clip_box)
        layout.rename_cell(clip, tile["name"])
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        tile["gds"] = os.path.join(out_dir, tile["name"] + ".gds")
        layout.write(tile["gds"], options)
        layout.delete_cell(clip)
    return tiles, boxes, (die.left, die.bottom, die.right, die.top)


def run_tile(tile, deck, timeout_s, options):
    report = tile["gds"][:-4] + ".lyrdb"
    log = tile["gds"][:-4] + ".log"
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={tile['gds']}", "-rd", f"report={report}",
               "-rd", f"topcell={tile['name']}", "-rd", "threads=1", "-rd", "run_mode=flat"]
    for key, value in options:
        command += ["-rd", f"{key}={value}"]
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout_s)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        except OSError as error:
            code = f"no start ({error})"
    return {"report": report, "log": log, "code": code, "seconds": time.time() - started}


def deck_rules(deck):
    """The rule names that the deck outputs."""
    try:
        text = open(deck).read()
    except OSError as error:
        raise CannotRun(f"cannot read {deck}: {error.strerror}")
    return set(re.findall(r'\.output\("([^"]+)"', text))


def geometry_box(value):
    match = GEOMETRY.match(value.strip())
    if not match:
        return None
    coordinates = [float(number) for number in NUMBER.findall(match.group(2))]
    if len(coordinates) < 2 or len(coordinates) % 2:
        return None
    xs, ys = coordinates[0::2], coordinates[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_report(path, top_name):
    """Markers of a report: (rule, box)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    items = root.find("items")
    if items is None:
        raise CannotRun(f"{path} has no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        if cell != top_name:
            raise CannotRun(f"{path}: a marker of {rule} in cell {cell!r}, not in {top_name}")
        boxes = [geometry_box(value.text or "") for value in item.iter("value")]
        if not boxes or None in boxes:
            raise CannotRun(f"{path}: a marker of {rule} whose place cannot be read")
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        multiplicity = int(item.findtext("multiplicity") or "1")
        markers.extend([(rule, box)] * multiplicity)
    return markers


def read_logged(path):
    """Markers by rule as the deck logs them, and its total, or None where the log has no total."""
    counts, total = {}, None
    with open(path) as handle:
        for line in handle:
            match = LOGGED.match(line.strip())
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))
            match = TOTAL.match(line.strip())
            if match:
                total = int(match.group(1))
    return counts, total


def inside(tile, x, y):
    """Whether (x, y) counts for the tile: inner areas are half open, except at the die's edges."""
    left, bottom, right, upper = tile["inner"]
    in_x = (left <= x or tile["first_column"]) and (x < right or tile["last_column"])
    in_y = (bottom <= y or tile["first_row"]) and (y < upper or tile["last_row"])
    return in_x and in_y


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="maxixe_tnr")
    parser.add_argument("--deck", default=DECK)
    parser.add_argument("--black-box", action="append", default=None, help="cell names (wildcards) taken out")
    parser.add_argument("--tile", type=float, default=TILE_UM, help="largest tile side, um")
    parser.add_argument("--border", type=float, default=BORDER_UM, help="border around each tile, um")
    parser.add_argument("--jobs", type=int, required=True, help="deck runs side by side")
    parser.add_argument("--timeout", type=float, default=4 * 3600, help="seconds for each tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    deck = os.path.expandvars(args.deck)
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    ok = True
    try:
        if "$" in deck or not os.path.isfile(deck):
            raise CannotRun(f"no deck at {deck}")
        if not os.path.isfile(args.gds):
            raise CannotRun(f"no GDS at {args.gds}")
        os.makedirs(args.out, exist_ok=True)
        started = time.time()
        tiles, boxes, die = cut(args.gds, args.top, args.black_box or BLACK_BOXES, args.tile, args.border, args.out)
        say(f"deck: {deck} (every rule, recommended rules included, flat mode, one thread a tile)")
        say(f"layout: {args.gds}, top cell {args.top}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
        for name, places in sorted(boxes.items()):
            say(f"black box: {name}, {len(places)} instances taken out")
        say(f"tiles: {len(tiles)} of at most {args.tile:g} um a side, border {args.border:g} um, "
            f"{args.jobs} side by side; cut in {time.time() - started:.0f} s")
        rules = deck_rules(deck)
        if not rules:
            raise CannotRun(f"{deck} outputs no rule")
        options = [("no_recommended", "false"), ("latchUpRules", "true"), ("fillerRules", "true")]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = dict(zip([tile["name"] for tile in tiles],
                            pool.map(lambda tile: run_tile(tile, deck, args.timeout, options), tiles)))
        counted = {}
        for tile in tiles:
            run = runs[tile["name"]]
            left, bottom, right, upper = tile["inner"]
            if run["code"] != 0:
                say(f"FAIL {tile['name']}: the deck ended with {run['code']} after {run['seconds']:.0f} s ({run['log']})")
                ok = False
                continue
            if not os.path.isfile(run["report"]):
                say(f"FAIL {tile['name']}: no report after {run['seconds']:.0f} s ({run['log']})")
                ok = False
                continue
            markers = read_report(run["report"], tile["name"])
            logged, logged_total = read_logged(run["log"])
            if not logged or logged_total is None:
                raise CannotRun(f"{run['log']} names no rule or gives no total: the deck did not end")
            if set(logged) != rules:
                raise CannotRun(f"{tile['name']}: the log names {len(logged)} rules, the deck outputs {len(rules)} "
                                f"(missing {', '.join(sorted(rules - set(logged))[:5]) or 'none'}, "
                                f"unknown {', '.join(sorted(set(logged) - rules)[:5]) or 'none'})")
            if sum(logged.values()) != len(markers) or logged_total != len(markers):
                raise CannotRun(f"{tile['name']}: the log gives {sum(logged.values())} markers, the report "
                                f"{len(markers)}")
            own = [(rule, box) for rule, box in markers
                   if inside(tile, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)]
            for rule, box in own:
                counted.setdefault(rule, []).append(box)
            say(f"{tile['name']}: inner ({left:g}, {bottom:g}) to ({right:g}, {upper:g}) um, {len(logged)} rules, "
                f"{len(own)} markers counted, {len(markers) - len(own)} in the border left to a neighbour, "
                f"{run['seconds'] / 60:.1f} min")
        for rule, places in sorted(counted.items()):
            say(f"  {rule}: {len(places)} markers, the first at " +
                ", ".join(f"({b[0]:g}, {b[1]:g}; {b[2]:g}, {b[3]:g})" for b in places[:5]))
        total = sum(len(places) for places in counted.values())
        say(f"markers counted: {total}; {time.time() - started:.0f} s in all")
        if total:
            ok = False
    except CannotRun as error:
        say(f"FAIL cannot run: {error}")
        ok = False
    say("PASS extra DRC rules (stand-in)" if ok else "FAIL extra DRC rules (stand-in)")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
