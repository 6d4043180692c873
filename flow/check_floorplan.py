#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
SOUTH_ROW = ["cap_a0", "cap_a1", "cap_b0", "cap_b1"]
NEIGHBOUR_GAP = 20.0
CLOCK_GAP = 60.0
EAST_CLEARANCE = 200.0
NORTH_ROW = ["ileave", "surv0", "surv1"]
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYER = "TopMetal1"
PIN_LAYERS = {"Metal2", "Metal3"}


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0",
                           text, re.M):
        x, y, columns, step = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + columns * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = fields[1].replace("\\", ""), fields[2]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
        design["components"][name] = {
            "master": master,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orientation": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][fields[1].replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            for box in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["blockages"].append(tuple(int(value) / scale for value in box.groups()))
    return design


def lef_sizes(kit):
    text = Path(kit).read_text()
    lefs = re.search(r"set kit_macro_lefs \{([^}]*)\}", text).group(1).split()
    lefs.append(re.search(r"set kit_cell_lef (\S+)", text).group(1))
    sizes = {}
    for lef in lefs:
        for macro in re.finditer(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", Path(lef).read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def kit_setting(kit, name):
    found = re.search(rf"^set {name} (\S+)", Path(kit).read_text(), re.M)
    return found.group(1) if found else None


def find_macro(components, suffix):
    found = [name for name, component in components.items()
             if component["master"].startswith("RM_IHPSG13_") and re.search(rf"(^|[./]){suffix}([./]|$)", name)]
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--kit", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = lef_sizes(args.kit)
    failures = []
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    row_height = sizes[kit_setting(args.kit, "kit_site")][1]
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + row_height

    # utilization
    found = re.search(r"utilization ([\d.]+) % from synthesis", Path(args.report).read_text())
    if not found:
        failures.append(f"{args.report} gives no starting utilization")
    elif abs(float(found.group(1)) - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"starting utilization {found.group(1)} %, target {TARGET_UTILIZATION} %")

    # macros, rows and keep-outs
    boxes = {}
    for suffix in SOUTH_ROW + NORTH_ROW:
        name = find_macro(design["components"], suffix)
        if name is None:
            failures.append(f"no single macro named *{suffix}")
            continue
        component = design["components"][name]
        width, height = sizes[component["master"]]
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        boxes[suffix] = (x, y, x + width, y + height)
        if component["halo"] is None or min(component["halo"]) <= 0:
            failures.append(f"{name} has no halo")
        if suffix in SOUTH_ROW:
            if component["orientation"] != "FS":
                failures.append(f"{name} is {component['orientation']}, the south row is MX (FS) with pins north")
            if abs(y - core_y0) > 0.01:
                failures.append(f"{name} is not against the south core edge")
        else:
            if component["orientation"] != "N":
                failures.append(f"{name} is {component['orientation']}, the north row is R0 (N) with pins south")
            if abs(y + height - core_y1) > 0.01:
                failures.append(f"{name} is not against the north core edge")

    for row in (SOUTH_ROW, NORTH_ROW):
        for west, east in zip(row, row[1:]):
            if west not in boxes or east not in boxes:
                continue
            gap = (boxes[west][2], boxes[east][0])
            # the clock pins come in through the middle gap, which stays open
            wanted = CLOCK_GAP if west == "cap_a1" else NEIGHBOUR_GAP
            if abs(gap[1] - gap[0] - wanted) > 1:
                failures.append(f"the gap between {west} and {east} is {gap[1] - gap[0]:.2f} um, not {wanted:g} um")
            covered = any(box[0] <= gap[0] + 0.01 and box[2] >= gap[1] - 0.01 for box in design["blockages"])
            if wanted == NEIGHBOUR_GAP and not covered:
                failures.append(f"no placement blockage in the gap between {west} and {east}")
    if "cap_a0" in boxes and "cap_b1" in boxes:
        offset = (boxes["cap_a0"][0] + boxes["cap_b1"][2]) / 2 - (core_x0 + core_x1) / 2
        if abs(offset) > 1:
            failures.append(f"the south row is {offset:.2f} um off the core midline")
    if "surv1" in boxes and abs(core_x1 - boxes["surv1"][2] - EAST_CLEARANCE) > 5:
        failures.append(f"the north row ends {core_x1 - boxes['surv1'][2]:.2f} um short of the east end, not {EAST_CLEARANCE:g} um")

    # pin sides, with the pin centre within a micron of the die edge
    sides = {
        "south_west": lambda x, y: abs(y - die_y0) < 1 and "cap_a0" in boxes and x < boxes["cap_a0"][0],
        "south_gap": lambda x, y: abs(y - die_y0) < 1 and "cap_a1" in boxes and "cap_b0" in boxes
        and boxes["cap_a1"][2] < x < boxes["cap_b0"][0],
        "north_east": lambda x, y: abs(y - die_y1) < 1 and "surv1" in boxes and x > boxes["surv1"][2],
        "east": lambda x, y: abs(x - die_x1) < 1,
    }
    rules = [("rx_*", "south_west"), ("agc_*", "south_west"), ("clk", "south_gap"), ("rst_n", "south_gap"),
             ("byte_*", "north_east"), ("ring_*", "north_east"), ("scan_*", "east"), ("test_mode", "east")]
    supply_layer = kit_setting(args.kit, "kit_supply_layer")
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != supply_layer:
                failures.append(f"supply pin {name} is on {pin['layer']}, not on {supply_layer}")
            continue
        side = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            failures.append(f"pin {name} has no side in the floorplan")
        elif pin["location"] is None:
            failures.append(f"pin {name} is not placed")
        elif not sides[side](*pin["location"]):
            failures.append(f"pin {name} at {pin['location']} is not on the {side.replace('_', ' ')} side")
        if pin["layer"] not in PIN_LAYERS:
            failures.append(f"pin {name} is on {pin['layer']}, not on Metal2 or Metal3")

    # scan flops
    flops = [component["master"] for component in design["components"].values() if re.match(r"sg13g2_s?dfrbp", component["master"])]
    plain = [master for master in flops if not master.startswith("sg13g2_sdf")]
    if not flops:
        failures.append("no flip-flops in the design")
    if plain:
        failures.append(f"{len(plain)} flip-flops are not scan flops")

    # layers
    if kit_setting(args.kit, "kit_max_routing_layer") != TOP_SIGNAL_LAYER:
        failures.append(f"the top signal layer is {kit_setting(args.kit, 'kit_max_routing_layer')}, not {TOP_SIGNAL_LAYER}")
    if supply_layer != SUPPLY_LAYER:
        failures.append(f"the supply pin layer is {supply_layer}, not {SUPPLY_LAYER}")

    for failure in failures:
        print(f"check_floorplan: {failure}")
    print(f"check_floorplan: {args.def_file}, {len(design['pins'])} pins, {len(boxes)} macros, "
          f"{len(flops)} flip-flops, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
