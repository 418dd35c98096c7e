#!/usr/bin/env python3
import argparse
import math
import os
import sys

from check_floorplan import SRAM_1P, SRAM_2P, CannotRun, Library, netlist_area

RATIO = 1.5
UTILIZATION = 0.52
ROW_UM = 3.78
SITE_UM = 0.48
MARGIN_UM = 10.0
GRID_UM = 0.005


def on_grid(value):
    return round(value / GRID_UM) * GRID_UM


def candidate(rows, total):
    height = rows * ROW_UM
    sites = round(total / UTILIZATION / height / SITE_UM)
    width = sites * SITE_UM
    return {"rows": rows, "sites": sites, "width": width, "height": height, "ratio": width / height,
            "used": total / (width * height)}


def main():
    parser = argparse.ArgumentParser(
        description="Derives the outline from the synthesized area: a 3:2 core of whole rows and sites at 52%, "
                    "and a 3:2 die around it.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--top", default="maxixe_tnr")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        sys.exit("OUTLINE FAIL: PDK_ROOT and FLOW_HOME must be set")
    platform = os.path.join(flow, "platforms", "ihp-sg13g2")
    library = Library()
    try:
        for path in [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                [os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", f"{name}.lef") for name in (SRAM_2P, SRAM_1P)]:
            library.read(path)
        cells, macros, count = netlist_area(args.netlist, library, args.top)
    except CannotRun as error:
        sys.exit(f"OUTLINE FAIL: {error}")

    # core candidates on both sides of the 3:2 row count
    total = cells + macros
    core_area = total / UTILIZATION
    exact_rows = math.sqrt(core_area / RATIO) / ROW_UM
    print(f"standard cells {cells:,.3f} um2, {count} macros {macros:,.3f} um2, {total:,.3f} um2 in all")
    print(f"core at {100 * UTILIZATION:g}%: {core_area:,.0f} um2, 3:2 at {exact_rows:.2f} rows")
    print()
    candidates = [candidate(rows, total) for rows in (math.floor(exact_rows), math.ceil(exact_rows))]
    kept = min(candidates, key=lambda entry: abs(entry["ratio"] - RATIO))
    print(f"{'rows':>6} {'sites':>7} {'core (um)':>22} {'ratio':>7} {'used':>8}")
    for entry in candidates:
        print(f"{entry['rows']:>6} {entry['sites']:>7,} {entry['width']:>10.2f} x {entry['height']:>8.2f} "
              f"{entry['ratio']:>7.4f} {100 * entry['used']:>7.3f}%" + ("  kept, nearer 3:2" if entry is kept else ""))

    # die: whole rows above and below, 3:2, side margins split on the site grid
    margin_rows = math.ceil(MARGIN_UM / ROW_UM)
    margin = margin_rows * ROW_UM
    die_height = kept["height"] + 2 * margin
    die_width = on_grid(RATIO * die_height)
    side = die_width - kept["width"]
    west = round(side / 2 / SITE_UM) * SITE_UM
    core = (west, margin, west + kept["width"], margin + kept["height"])
    print()
    print(f"top and bottom margins {margin_rows} rows ({margin:.2f} um), die {die_width:.2f} x {die_height:.2f} um, "
          f"{die_width * die_height:,.0f} um2")
    print(f"side margins {side:.2f} um: west {west / SITE_UM:.0f} sites ({west:.2f} um), east {die_width - core[2]:.2f} um")
    print(f"DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"CORE_AREA = {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}")


if __name__ == "__main__":
    main()
