#!/usr/bin/env python3
# ============================================================================
# cell_figures.py  SLVT share and pipe utilization of both levels
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT      = 32.0
START_TARGET_PCT    = 52.0
START_TOLERANCE_PCT = 1.0

STD_CELL      = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIX    = "TAPCELL"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)^\s*endmodule", re.M | re.S)

failures = []
figures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def figure(key, value):
    figures.append((key, value))


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_modules(path):
    """Masters of the instances of each module, in netlist order."""
    modules = {}
    for match in MODULE.finditer(Path(path).read_text()):
        modules[match.group(1)] = [master for master, _ in INSTANCE.findall(match.group(2))
                                   if master not in KEYWORDS]
    return modules


def read_lef(paths):
    """Sizes and classes of LEF macros, and the row height of the core site."""
    sizes, classes, site_height = {}, {}, None
    for path in paths:
        name, site = None, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SITE" and len(words) == 2 and name is None:
                site = words[1]
            elif words[0] == "SIZE" and (name or site):
                width, height = float(words[1]), float(words[3])
                if name:
                    sizes[name] = (width, height)
                elif site and site_height is None:
                    site_height = height
            elif words[0] == "CLASS" and name and name not in classes:
                classes[name] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                name, site = None, None
    return sizes, classes, site_height


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = []
    for entry in section.split(";"):
        name = re.search(r"-\s+\S+\s+(\S+)", entry)
        if not name:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            x, y, orient = place.groups()
            place = (int(x) / units, int(y) / units, orient)
        components.append((name.group(1), place))
    return rows, components


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
def vt_counts(masters):
    counts = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        match = STD_CELL.search(master)
        if match and not master.startswith(FILL_PREFIXES + (TAP_PREFIX,)):
            counts[match.group(1)] += 1
    return counts


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else 0.0


def slvt_figures(top_modules, pipe_modules, top, block, macro_names):
    if top not in top_modules:
        fail(f"no module {top} in the top netlist")
        return
    if block not in pipe_modules:
        fail(f"no module {block} in the pipe netlist")
        return
    top_masters = top_modules[top]
    pipe_masters = pipe_modules[block]
    known = set(pipe_modules) | set(top_modules) | macro_names
    for level, masters in ((top, top_masters), (block, pipe_masters)):
        unknown = sorted({m for m in masters if not STD_CELL.search(m) and m not in known})
        if unknown:
            fail(f"{level}: {len(unknown)} masters are neither cells, macros nor modules, first {unknown[0]}")

    copies = top_masters.count(block)
    figure("pipe_copies", copies)
    if not copies:
        fail(f"{top} holds no {block}")
    top_counts = vt_counts(top_masters)
    pipe_counts = vt_counts(pipe_masters)
    flat_counts = {tag: top_counts[tag] + copies * pipe_counts[tag] for tag in top_counts}

    figure("slvt_basis", "standard cells of the final netlists, macros and physical cells left out")
    figure("slvt_limit_pct", f"{SLVT_LIMIT_PCT:.1f}")
    for level, counts in ((top, top_counts), (block, pipe_counts), ("flat", flat_counts)):
        value = share(counts)
        figure(f"slvt_share_{level}_pct",
               f"{value:.2f}  ({counts['SL']} of {sum(counts.values())} cells; R {counts['R']}, L {counts['L']})")
        if value > SLVT_LIMIT_PCT:
            fail(f"{level}: SLVT share {value:.2f}% over {SLVT_LIMIT_PCT:.0f}%")


# ----------------------------------------------------------------------------
# Pipe utilization
# ----------------------------------------------------------------------------
def area_of(masters, sizes):
    missing = sorted({m for m in masters if m not in sizes})
    if missing:
        fail(f"no LEF size for {len(missing)} masters, first {missing[0]}")
    return sum(sizes[m][0] * sizes[m][1] for m in masters if m in sizes)


def floorplan_line(path):
    text = Path(path).read_text()
    match = re.search(r"floorplan: cells ([0-9.]+) um2, macros ([0-9.]+) um2, core ([0-9.]+) x ([0-9.]+) um", text)
    if not match:
        fail(f"{path}: no floorplan line with cell, macro and core sizes")
        return None
    return tuple(float(value) for value in match.groups())


def utilization_figures(synth_modules, block, floorplan_log, final_def, sizes, classes, site_height):
    if block not in synth_modules:
        fail(f"no module {block} in the synthesized netlist")
        return
    logged = floorplan_line(floorplan_log)
    if logged is None:
        return
    logged_cells, logged_macros, core_width, core_height = logged

    # Start: the synthesized netlist over the floorplan's core
    masters = synth_modules[block]
    macros = [m for m in masters if classes.get(m) == "BLOCK"]
    cells = [m for m in masters if classes.get(m) != "BLOCK"]
    cell_area = area_of(cells, sizes)
    macro_area = area_of(macros, sizes)
    start = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    figure("start_basis", "cells and macros of the synthesized netlist over the floorplan core")
    figure("start_cell_area_um2", f"{cell_area:.1f}")
    figure("start_macro_area_um2", f"{macro_area:.1f}")
    figure("start_core_um", f"{core_width:.2f} x {core_height:.2f}")
    figure("start_utilization_pct", f"{start:.2f}  (target {START_TARGET_PCT:.0f}, within {START_TOLERANCE_PCT:.0f})")

    # The log's own sums show whether it was written from this netlist.
    if abs(logged_cells - cell_area) > 0.5 or abs(logged_macros - macro_area) > 0.5:
        fail(f"floorplan log sums {logged_cells:.1f} + {logged_macros:.1f} um2, "
             f"the synthesized netlist {cell_area:.1f} + {macro_area:.1f} um2")
    if abs(start - START_TARGET_PCT) > START_TOLERANCE_PCT:
        fail(f"start utilization {start:.2f}% is off the {START_TARGET_PCT:.0f}% target by over {START_TOLERANCE_PCT:.0f} point")

    # Final: placed cells and macros of the routed pipe over its core. The core
    # is the box of the rows and the macros, since rows are cut at the macros.
    rows, components = read_def(final_def)
    if not rows or site_height is None:
        fail(f"{final_def}: no rows, or no site height in the LEF")
        return
    boxes = []
    for master, place in components:
        if classes.get(master) == "BLOCK" and place and master in sizes:
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((place[0], place[1], place[0] + width, place[1] + height))
    core_lx = min([r[0] for r in rows] + [b[0] for b in boxes])
    core_ly = min([r[1] for r in rows] + [b[1] for b in boxes])
    core_ux = max([r[0] + r[2] for r in rows] + [b[2] for b in boxes])
    core_uy = max([r[1] + site_height for r in rows] + [b[3] for b in boxes])
    final_width, final_height = core_ux - core_lx, core_uy - core_ly

    masters = [master for master, _ in components]
    kept = [m for m in masters if not m.startswith(FILL_PREFIXES)]
    fill = [m for m in masters if m.startswith(FILL_PREFIXES)]
    taps = [m for m in kept if m.startswith(TAP_PREFIX)]
    macros = [m for m in kept if classes.get(m) == "BLOCK"]
    cells = [m for m in kept if classes.get(m) != "BLOCK"]
    cell_area = area_of(cells, sizes)
    macro_area = area_of(macros, sizes)
    final = 100.0 * (cell_area + macro_area) / (final_width * final_height)
    figure("final_basis", "placed cells with taps, without fillers and decaps, and macros, over the core of rows and macros")
    figure("final_cell_area_um2", f"{cell_area:.1f}  ({len(cells)} cells with {len(taps)} taps of {area_of(taps, sizes):.1f} um2)")
    figure("final_fill_area_um2", f"{area_of(fill, sizes):.1f}  ({len(fill)} fillers and decaps)")
    figure("final_macro_area_um2", f"{macro_area:.1f}")
    figure("final_core_um", f"{final_width:.2f} x {final_height:.2f}")
    figure("final_utilization_pct", f"{final:.2f}")

    # Both figures must describe one layout.
    if abs(final_width - core_width) > 0.01 or abs(final_height - core_height) > 0.01:
        fail(f"floorplan core {core_width:.2f} x {core_height:.2f} um and final core "
             f"{final_width:.2f} x {final_height:.2f} um are of different layouts")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="SLVT share and pipe utilization of both levels.")
    parser.add_argument("--top", default="zt_slice", help="top module")
    parser.add_argument("--block", default="zt_pipe", help="partition module")
    parser.add_argument("--top-netlist", required=True, help="final netlist of the top")
    parser.add_argument("--pipe-netlist", required=True, help="final netlist of the partition")
    parser.add_argument("--synth-netlist", required=True, help="synthesized netlist of the partition")
    parser.add_argument("--floorplan-log", required=True, help="log of the partition's floorplan stage")
    parser.add_argument("--final-def", required=True, help="final DEF of the partition")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--figures", required=True, help="figures file to write")
    args = parser.parse_args()

    out = Path(args.figures)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)

    inputs = [args.top_netlist, args.pipe_netlist, args.synth_netlist, args.floorplan_log,
              args.final_def] + args.lef
    missing = [path for path in inputs if not Path(path).is_file()]
    for path in missing:
        fail(f"missing input {path}")

    if not missing:
        sizes, classes, site_height = read_lef(args.lef)
        macro_names = {name for name, kind in classes.items() if kind == "BLOCK"}
        slvt_figures(read_modules(args.top_netlist), read_modules(args.pipe_netlist),
                     args.top, args.block, macro_names)
        utilization_figures(read_modules(args.synth_netlist), args.block, args.floorplan_log,
                            args.final_def, sizes, classes, site_height)

    figure("result", "FAIL" if failures else "pass")
    for message in failures:
        figure("failure", message)
    width = max(len(key) for key, _ in figures)
    text = "".join(f"{key:<{width}}  {value}\n" for key, value in figures)
    out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
