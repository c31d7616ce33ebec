#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ============================================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Exit status 0 when every check passes, 1 when any fails or can't be made.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
TARGETS = {
    "zt_pipe": {
        "utilization": (0.50, 0.66),
        "top_layer": "M6",
        "chains": 4,
        "macro": "fakeram7_128x64",
        "macro_count": None,
        "edges": {
            "north": ["dist_", "dec_", "rob_", "cmt_", "pm_"],
            "south": ["l2q_", "wb_", "fill_"],
        },
        "flow": "flow/zt_pipe/floorplan.tcl",
        "start": (0.52, 0.01),
    },
    "zt_slice": {
        "utilization": (0.30, 0.80),
        "top_layer": "M7",
        "chains": 20,
        "macro": None,
        "macro_count": None,
        "edges": {
            "north": ["qin_", "ntc_", "xdr_"],
            "south": ["l2_"],
            "east": ["cb_"],
            "west": ["axi_"],
        },
        "flow": "flow/zt_slice/floorplan.tcl",
        "aspect": (4.5, 5.5),
        "die_area_um2": 122000.0,
        "blocks": ["u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3"],
        "block_chains": 4,
        "channel_um": 12.0,
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"pass  {message}")


# ----------------------------------------------------------------------------
# LEF sizes and pin edges
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = []
                elif name and pin and words[0] == "RECT":
                    masters[name]["pins"][pin].append(tuple(float(w) for w in words[1:5]))
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient, status)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[name] = (master, None, None, None, "UNPLACED")

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name.group(1)] = (layer.group(1) if layer else None,
                               int(place.group(2)) / units if place else None,
                               int(place.group(3)) / units if place else None)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    return units, die, rows, components, pins, nets


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_flow_settings(target):
    text = Path(target["flow"]).read_text()
    layers = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    if not layers:
        fail(f"{target['flow']}: no set_routing_layers -signal setting")
    elif layers.group(2) != target["top_layer"]:
        fail(f"{target['flow']}: signal layers end at {layers.group(2)}, target {target['top_layer']}")
    else:
        passed(f"signal routing layers {layers.group(1)} to {layers.group(2)}")


# The floorplan stage logs the netlist's cell and macro area over the core it
# made. The start is recomputed from those sums and must agree with the logged
# percentage, so that a changed log format fails rather than passes.
def check_start(target, log_path):
    if log_path is None:
        fail("no floorplan log given for the starting utilization")
        return
    try:
        text = Path(log_path).read_text()
    except OSError as error:
        fail(f"can't read the floorplan log: {error}")
        return
    match = re.search(r"floorplan: cells ([0-9.]+) um2, macros ([0-9.]+) um2, core ([0-9.]+) x ([0-9.]+) um, "
                      r"die [0-9.]+ x [0-9.]+ um, utilization ([0-9.]+)%", text)
    if not match:
        fail(f"{log_path}: no floorplan line with cell, macro and core sizes")
        return
    cells, macros, width, height, logged = (float(value) for value in match.groups())
    start = (cells + macros) / (width * height)
    if abs(100 * start - logged) > 0.01:
        fail(f"{log_path}: logged utilization {logged:.2f}% differs from its sums ({100 * start:.2f}%)")
        return
    goal, tolerance = target["start"]
    if abs(start - goal) <= tolerance:
        passed(f"starting utilization {start:.4f} within {tolerance} of {goal}")
    else:
        fail(f"starting utilization {start:.4f} off {goal} by more than {tolerance}")


def check_placement(target, masters, die, rows, components):
    unplaced = [name for name, item in components.items() if item[4] == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} components unplaced, first {unplaced[0]}")
    missing = sorted({item[0] for item in components.values() if item[0] not in masters})
    if missing:
        fail(f"no LEF size for masters {missing[:5]}")
        return
    if not rows:
        fail("no rows in the DEF")
        return
    boxes = [box_of(masters, item) for item in components.values()
             if item[1] is not None and masters[item[0]]["class"] == "BLOCK"]
    core_lx = min([r[0] for r in rows] + [b[0] for b in boxes])
    core_ly = min([r[1] for r in rows] + [b[1] for b in boxes])
    core_ux = max([r[0] + r[2] for r in rows] + [b[2] for b in boxes])
    core_uy = max([r[1] + masters_row_height(masters, components) for r in rows] + [b[3] for b in boxes])
    core_area = (core_ux - core_lx) * (core_uy - core_ly)
    used = 0.0
    for master, *_ in components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = masters[master]["size"]
        used += width * height
    utilization = used / core_area
    low, high = target["utilization"]
    if low <= utilization <= high:
        passed(f"utilization {utilization:.3f} within [{low}, {high}]")
    else:
        fail(f"utilization {utilization:.3f} outside [{low}, {high}]")
    print(f"      die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"core {core_ux - core_lx:.3f} x {core_uy - core_ly:.3f} um")
    width, height = die[2] - die[0], die[3] - die[1]
    if "aspect" in target:
        low, high = target["aspect"]
        aspect = width / height
        if low <= aspect <= high:
            passed(f"aspect ratio {aspect:.2f} within [{low}, {high}]")
        else:
            fail(f"aspect ratio {aspect:.2f} outside [{low}, {high}]")
    if "die_area_um2" in target:
        if width * height <= target["die_area_um2"]:
            passed(f"die area {width * height:,.0f} um2 at most {target['die_area_um2']:,.0f}")
        else:
            fail(f"die area {width * height:,.0f} um2 over {target['die_area_um2']:,.0f}")


def masters_row_height(masters, components):
    for master, *_ in components.values():
        if masters[master]["class"] == "CORE" and master.startswith("TAPCELL"):
            return masters[master]["size"][1]
    return 0.27


def box_of(masters, item):
    master, x, y, orient, _ = item
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    # Sums are rounded to the DEF's 1 nm grid, so that a macro flush with the
    # die's edge does not land a float's error beyond it.
    return (x, y, round(x + width, 3), round(y + height, 3))


def check_macros(target, masters, die, components):
    macros = {n: c for n, c in components.items() if masters[c[0]]["class"] == "BLOCK"}
    if target["macro"]:
        own = {n: c for n, c in macros.items() if c[0] == target["macro"]}
        if not own:
            fail(f"no {target['macro']} macro in the design")
            return
    centre_x = (die[0] + die[2]) / 2
    for name, item in sorted(macros.items()):
        master, x, y, orient, status = item
        if status != "FIXED":
            fail(f"macro {name} is {status}, not FIXED")
        box = box_of(masters, item)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            fail(f"macro {name} lies outside the die")
        if master.startswith("fakeram"):
            # The signal pins are on the macro's left edge in its own frame.
            width = masters[master]["size"][0]
            pin_x = x + (width if orient in ("FN", "MY", "S") else 0.0)
            faces_east = orient in ("FN", "MY", "S")
            faces_centre = (faces_east and pin_x <= centre_x + width) or (not faces_east and pin_x >= centre_x - width)
            if target["macro"] == master:
                if faces_centre:
                    passed(f"macro {name} ({orient}) has its pins toward the core centre")
                else:
                    fail(f"macro {name} ({orient}) has its pins away from the core centre")
    for first, second in pairs(sorted(macros)):
        a = box_of(masters, macros[first])
        b = box_of(masters, macros[second])
        if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
            fail(f"macros {first} and {second} overlap")
    return macros


def pairs(names):
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            yield first, second


def check_keepouts(masters, components, macros, halo_um):
    boxes = [box_of(masters, item) for item in macros.values()]
    intruders = 0
    for name, item in components.items():
        if name in macros or item[1] is None:
            continue
        cell = box_of(masters, item)
        for box in boxes:
            if (cell[0] < box[2] + halo_um and box[0] - halo_um < cell[2]
                    and cell[1] < box[3] + halo_um and box[1] - halo_um < cell[3]):
                intruders += 1
                break
    if intruders:
        fail(f"{intruders} cells within the {halo_um} um keep-out of a macro")
    else:
        passed(f"no cell within the {halo_um} um keep-out of any macro")


def check_pins(target, die, pins):
    tolerance = 0.5
    for edge, prefixes in target["edges"].items():
        wrong = []
        count = 0
        for name, (layer, x, y) in pins.items():
            if not any(name.startswith(p) for p in prefixes):
                continue
            count += 1
            if x is None:
                wrong.append(f"{name} unplaced")
                continue
            side = {"north": abs(y - die[3]) < tolerance, "south": abs(y - die[1]) < tolerance,
                    "east": abs(x - die[2]) < tolerance, "west": abs(x - die[0]) < tolerance}[edge]
            if not side:
                wrong.append(name)
        if count == 0:
            fail(f"no pins with prefixes {prefixes}")
        elif wrong:
            fail(f"{len(wrong)} of {count} pins {prefixes} not on the {edge} edge, first {wrong[0]}")
        else:
            passed(f"{count} pins {prefixes} on the {edge} edge")
    top = LAYER_ORDER.index(target["top_layer"])
    high = [n for n, (layer, _, _) in pins.items() if layer and LAYER_ORDER.index(layer) > top]
    if high:
        fail(f"{len(high)} signal pins above {target['top_layer']}, first {high[0]}")
    else:
        passed(f"every signal pin at or below {target['top_layer']}")


def check_channels(target, masters, components):
    blocks = []
    for name in target["blocks"]:
        if name not in components:
            fail(f"block {name} not in the design")
            return
        blocks.append((name, box_of(masters, components[name])))
    for (first, a), (second, b) in zip(blocks, blocks[1:]):
        gap = b[0] - a[2]
        if gap < 0:
            fail(f"{second} is not east of {first}")
        elif gap > target["channel_um"] + 1e-6:
            fail(f"channel {first} to {second} is {gap:.3f} um, limit {target['channel_um']}")
        else:
            passed(f"channel {first} to {second} is {gap:.3f} um")


def check_chains(target, masters, components, pins, nets):
    drivers = {}
    loads = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin.startswith("scan_in"):
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = components.get(inst, ("?",))[0]
            direction_out = pin in ("Y", "QN", "Q", "GCLK")
            if direction_out:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    plain = [n for n, c in components.items() if c[0].startswith(("DFF", "DHL", "DLL"))]
    if plain:
        fail(f"{len(plain)} flops or latches without scan, first {plain[0]}")
    seen = set()
    chain_count = 0
    for index in range(64):
        port = f"scan_in[{index}]"
        net = net_of.get(("PIN", port))
        if net is None:
            break
        chain_count += 1
        length = 0
        crossed = []
        steps = 0
        while steps < 200000:
            steps += 1
            next_stop = find_next(net, index, loads, components, flops, net_of, set(target.get("blocks", [])))
            if next_stop is None:
                fail(f"chain {index} breaks after {length} flops at net {net}")
                break
            if next_stop[0] == "END":
                break
            if next_stop[0] == "BLOCK":
                block, block_index = next_stop[1]
                crossed.append(f"{block}/{block_index}")
                if f"{block}/{block_index}" in seen:
                    fail(f"chain {index} passes {block} chain {block_index} twice")
                    break
                seen.add(f"{block}/{block_index}")
                net = net_of.get((block, f"scan_out[{block_index}]"))
                if net is None:
                    fail(f"chain {index} enters {block} chain {block_index} and does not leave it")
                    break
                continue
            inst = next_stop[0]
            if inst in seen:
                fail(f"chain {index} passes {inst} twice")
                break
            seen.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
            if net is None:
                fail(f"chain {index} stops at {inst}/QN")
                break
        through = f" and {' '.join(crossed)}" if crossed else ""
        print(f"      chain {index}: {length} flops{through}")
    if chain_count != target["chains"]:
        fail(f"{chain_count} scan chains, target {target['chains']}")
    else:
        passed(f"{chain_count} scan chains")
    source_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN" and pin == "scan_en":
                source_of[net] = "scan_en"
            elif inst != "PIN" and pin == "Y":
                source_of[net] = inst
    unenabled = 0
    for flop in flops:
        net = net_of.get((flop, "SE"))
        inversions = 0
        for _ in range(32):
            driver = source_of.get(net)
            if driver is None or driver == "scan_en":
                break
            if components[driver][0].startswith(("INV", "CKINV")):
                inversions += 1
            elif not components[driver][0].startswith(("BUF", "HB")):
                driver = None
                break
            net = net_of.get((driver, "A"))
        if driver != "scan_en" or inversions % 2:
            unenabled += 1
    if unenabled:
        fail(f"{unenabled} scan flops whose SE is not driven from scan_en through buffers or inverter pairs")
    elif flops:
        passed("every scan flop's SE is driven from scan_en")
    blocks = target.get("blocks", [])
    block_chains = {f"{block}/{j}" for block in blocks for j in range(target.get("block_chains", 0))}
    unreached = block_chains - seen
    if unreached:
        fail(f"{len(unreached)} block chains reach no scan port, first {sorted(unreached)[0]}")
    elif block_chains:
        passed(f"all {len(block_chains)} block chains reach the scan ports")
    missing = flops - seen
    if missing:
        fail(f"{len(missing)} of {len(flops)} scan flops on no chain, first {sorted(missing)[0]}")
    elif flops:
        passed(f"all {len(flops)} scan flops on a chain")
    else:
        fail("no scan flops in the design")


def find_next(net, index, loads, components, flops, net_of, blocks):
    # Search through buffers and inverters that repair put on the chain.
    frontier = [net]
    visited = set()
    buffered = []
    while frontier:
        current = frontier.pop(0)
        if current in visited or len(visited) > 64:
            continue
        visited.add(current)
        for inst, pin in loads.get(current, []):
            if inst == "PIN" and pin == f"scan_out[{index}]":
                return ("END", None)
            if inst != "PIN" and inst in flops and pin == "SI":
                return (inst, "QN")
            block_pin = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if inst != "PIN" and block_pin and inst in blocks:
                return ("BLOCK", (inst, int(block_pin.group(1))))
            if inst != "PIN" and components[inst][0].startswith(("BUF", "INV", "HB", "CKINV")) and pin == "A":
                buffered.append(net_of.get((inst, "Y")))
        frontier.extend(n for n in buffered if n)
        buffered = []
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan-log", help="log of the floorplan stage, for the starting utilization")
    parser.add_argument("--halo", type=float, default=1.0, help="macro keep-out in um")
    parser.add_argument("--no-chains", action="store_true", help="chains not stitched at this level yet")
    args = parser.parse_args()

    target = TARGETS[args.level]
    try:
        masters = read_lef(args.lef)
        units, die, rows, components, pins, nets = read_def(args.def_path)
    except (OSError, AttributeError) as error:
        fail(f"can't read the views: {error}")
        return 1

    check_flow_settings(target)
    if "start" in target:
        check_start(target, args.floorplan_log)
    check_placement(target, masters, die, rows, components)
    macros = check_macros(target, masters, die, components) or {}
    if target["macro"]:
        check_keepouts(masters, components, macros, args.halo)
    check_pins(target, die, pins)
    if "blocks" in target:
        check_channels(target, masters, components)
    if args.no_chains:
        print("note  scan chains not checked at this level")
    else:
        check_chains(target, masters, components, pins, nets)

    if failures:
        print(f"FLOORPLAN CHECK FAIL ({len(failures)} failures)")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
