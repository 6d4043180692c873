#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def fail(message):
    print(f"tech_setup_check: {message}")
    sys.exit(1)


def read_text(path):
    if not Path(path).exists():
        fail(f"missing {path}")
    return Path(path).read_text(errors="replace")


def make_variables(path):
    values = {}
    lines = read_text(path).splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        while line.rstrip().endswith("\\") and index + 1 < len(lines):
            index += 1
            line = line.rstrip()[:-1] + " " + lines[index]
        index += 1
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|\+=|:=|=)\s*(.*)$", line)
        if not found:
            continue
        name, operator, value = found.group(1), found.group(2), found.group(3).split("#")[0].strip()
        if operator == "+=":
            values[name] = (values.get(name, "") + " " + value).strip()
        elif operator != "?=" or name not in values:
            values[name] = value
    return values


def tcl_variables(path):
    values = {}
    for line in read_text(path).splitlines():
        found = re.match(r"set\s+(\S+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2).strip("{}")
            continue
        found = re.match(r"lappend\s+(\S+)\s+(\S+)\s*$", line)
        if found:
            values[found.group(1)] = (values.get(found.group(1), "") + " " + found.group(2)).strip()
    return values


def tech_layers(path):
    layers = {}
    for block in re.finditer(r"^LAYER\s+(\w+)\s*$(.*?)^END\s+\1\b", read_text(path), re.M | re.S):
        body = block.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        number = lambda key: float(re.search(rf"^\s*{key}\s+([\d.]+)", body, re.M).group(1))
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.S)
        layers[block.group(1)] = {
            "direction": re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M).group(1),
            "pitch": number("PITCH"),
            "width": number("WIDTH"),
            "spacing": float(spacing.group(1) if spacing else table.group(1)),
        }
    if not layers:
        fail(f"{path} has no routing layer")
    return layers


def lef_classes(path):
    return dict(re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+([^;]+?)\s*;", read_text(path), re.M))


def liberty_cells(path):
    return set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", read_text(path), re.M))


def matches(pattern, names):
    return {name for name in names if re.fullmatch(pattern.replace("*", r"\w*"), name)}


def tracks(path):
    found = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) < 2 or fields[0] != "make_tracks":
            continue
        options = dict(zip(fields[2::2], map(float, fields[3::2])))
        found[fields[1]] = options
    return found


class Table:
    def __init__(self):
        self.rows = []
        self.notes = []

    def add(self, item, kit, setup, verdict):
        self.rows.append((item, kit, setup, verdict))

    def show(self):
        widths = [max(len(str(row[column])) for row in self.rows + [("item", "kit", "set-up", "")])
                  for column in range(3)]
        for row in [("item", "kit", "set-up", "verdict")] + self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths + [0])).rstrip())
        for note in self.notes:
            print(f"note: {note}")


def layer_range(low, high, order):
    return order[order.index(low):order.index(high) + 1]


# Writes a fresh set-up, which must pass, and then one copy for each sed script in
# cases, which must fail on the item that the script is named after.
def run_cases(cases, arguments):
    scripts = sorted(Path(cases).glob("*.sed"))
    if not scripts:
        fail(f"no cases in {cases}")
    check = [sys.executable, __file__] + arguments
    with tempfile.TemporaryDirectory() as scratch:
        good = Path(scratch) / "kit"
        written = subprocess.run([sys.executable, "flow/tech_setup.py", "--out", str(good)],
                                 capture_output=True, text=True)
        if written.returncode:
            fail(f"flow/tech_setup.py failed: {written.stdout}{written.stderr}")
        result = subprocess.run(check + ["--setup", str(good)], capture_output=True, text=True)
        if result.returncode:
            fail(f"the fresh set-up fails:\n{result.stdout}")
        for script in scripts:
            item = script.stem
            loose = Path(scratch) / item
            shutil.copytree(good, loose)
            files = sorted(str(path) for path in loose.iterdir())
            subprocess.run(["sed", "-i", "-f", str(script)] + files, check=True)
            if all((good / Path(path).name).read_text() == Path(path).read_text() for path in files):
                fail(f"{script} changes nothing")
            result = subprocess.run(check + ["--setup", str(loose)], capture_output=True, text=True)
            rejected = [line for line in result.stdout.splitlines() if re.match(rf"{item}[/ ].*FAIL", line)]
            if not result.returncode:
                fail(f"{script}: the loosened copy passed")
            if not rejected:
                fail(f"{script}: failed, but not on {item}:\n{result.stdout}")
            print(f"{script.name}: {' '.join(rejected[0].split())}")
    print(f"tech_setup_check: the fresh set-up passed and {len(scripts)} loosened copies were rejected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", default="build/kit", help="folder written by flow/tech_setup.py")
    parser.add_argument("--test", help="folder of sed scripts that each loosen one item")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--platform",
                        default=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"))
    parser.add_argument("--pdk", default=str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"))
    args = parser.parse_args()
    if args.test:
        run_cases(args.test, ["--flow", args.flow, "--platform", args.platform, "--pdk", args.pdk])
        return

    setup = Path(args.setup)
    flow = Path(args.flow)
    platform = Path(args.platform)
    pdk = Path(args.pdk)
    kit = tcl_variables(setup / "kit.tcl")
    config = make_variables(platform / "config.mk")
    layers = tech_layers(platform / "lef" / "sg13g2_tech.lef")
    order = list(layers)
    classes = lef_classes(platform / "lef" / "sg13g2_stdcell.lef")
    cells = liberty_cells(platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
    io_cells = liberty_cells(platform / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib")
    table = Table()

    def setting(name):
        if name not in kit:
            fail(f"{setup / 'kit.tcl'} does not set {name}")
        return kit[name]

    def listed(name):
        return setting(name).split()

    def judge(item, kit_value, setup_value, failures, tighter):
        if failures:
            table.add(item, kit_value, setup_value, "FAIL " + "; ".join(failures))
        else:
            table.add(item, kit_value, setup_value, "tighter" if tighter else "same")

    # site and libraries
    judge("site", config.get("PLACE_SITE", "?"), setting("kit_site"),
          [] if setting("kit_site") == config.get("PLACE_SITE") else ["not the platform's site"], False)

    for corner, variable in (("slow", "SLOW_LIB_FILES"), ("typ", "TYP_LIB_FILES"), ("fast", "FAST_LIB_FILES")):
        libs = listed(f"kit_libs({corner})")
        expected = config.get(variable, "").split()[0].replace("$(PLATFORM_DIR)", str(platform))
        failures = [] if libs and libs[0] == expected else [f"cell library is not {Path(expected).name}"]
        for lib in libs[1:]:
            if not Path(lib).exists():
                failures.append(f"{lib} is missing")
            elif not Path(lib).resolve().is_relative_to(pdk.resolve() / "libs.ref" / "sg13g2_sram"):
                failures.append(f"{Path(lib).name} is not the PDK's SRAM view")
        judge(f"libraries/{corner}", Path(expected).name, f"{Path(libs[0]).name} and {len(libs) - 1} SRAM views",
              failures, False)

    # layers
    low, high = setting("kit_min_routing_layer"), setting("kit_max_routing_layer")
    kit_low, kit_high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    failures = [f"{name} is no routing layer of the tech LEF" for name in (low, high, kit_low, kit_high)
                if name not in layers]
    if not failures:
        allowed = layer_range(kit_low, kit_high, order)
        wanted = layer_range(low, high, order)
        failures = [f"{name} lies outside {kit_low} to {kit_high}" for name in wanted if name not in allowed]
        judge("routing_layers", f"{kit_low} to {kit_high}", f"{low} to {high}", failures, len(wanted) < len(allowed))
    else:
        judge("routing_layers", f"{kit_low} to {kit_high}", f"{low} to {high}", failures, False)

    signal = listed("kit_signal_layers")
    failures = [f"{name} is above {kit_high}" for name in signal
                if name not in layers or order.index(name) > order.index(kit_high)]
    judge("signal_layers", f"up to {kit_high}", " ".join(signal), failures, False)

    pdn = read_text(platform / "pdn.tcl")
    pin_layers = re.search(r"-pins\s+\{([^}]*)\}", pdn)
    kit_supply = pin_layers.group(1).split() if pin_layers else []
    supply = setting("kit_supply_layer")
    judge("supply_layer", " ".join(kit_supply), supply,
          [] if supply in kit_supply else [f"{supply} is not a supply pin layer of the platform"],
          len(kit_supply) > 1)

    failures = []
    for name, direction in ((setting("kit_pin_layer_hor"), "HORIZONTAL"), (setting("kit_pin_layer_ver"), "VERTICAL")):
        if name not in layer_range(low, high, order):
            failures.append(f"{name} lies outside the routing layers")
        elif layers[name]["direction"] != direction:
            failures.append(f"{name} is not {direction.lower()}")
    judge("pin_layers", f"{config.get('IO_PLACER_H')} and {config.get('IO_PLACER_V')}",
          f"{setting('kit_pin_layer_hor')} and {setting('kit_pin_layer_ver')}", failures, False)

    # tracks
    # A track pitch is judged against the tech LEF in the preferred direction and against
    # width plus spacing across it. The platform's track file is printed beside it but is
    # no rule, since its Metal2 and Metal4 pitch is finer than the tech LEF's.
    setup_tracks = tracks(setup / "tracks.tcl")
    platform_tracks = tracks(platform / "make_tracks.tcl")
    for name in signal:
        if name not in setup_tracks:
            table.add(f"tracks/{name}", "", "none", "FAIL no tracks")
            continue
        rule = layers[name]
        along, across = ("-y_pitch", "-x_pitch") if rule["direction"] == "HORIZONTAL" else ("-x_pitch", "-y_pitch")
        pitch = setup_tracks[name][along]
        other = setup_tracks[name][across]
        legal = rule["width"] + rule["spacing"]
        failures = []
        if pitch < rule["pitch"] - 1e-6:
            failures.append(f"preferred pitch {pitch:g} under the tech LEF's {rule['pitch']:g}")
        if other < legal - 1e-6:
            failures.append(f"other pitch {other:g} under width plus spacing {legal:g}")
        kit_value = f"{rule['pitch']:g} {rule['direction'].lower()}"
        setup_value = f"{pitch:g}, other {other:g}"
        if not failures and other < rule["pitch"] - 1e-6:
            table.add(f"tracks/{name}", kit_value, setup_value, "finer across")
        else:
            judge(f"tracks/{name}", kit_value, setup_value, failures, pitch > rule["pitch"] + 1e-6)
        if name in platform_tracks:
            kit_pitch = platform_tracks[name][along]
            kit_other = platform_tracks[name][across]
            if abs(kit_pitch - pitch) > 1e-6 or abs(kit_other - other) > 1e-6:
                table.notes.append(f"tracks/{name}: platform track file {kit_pitch:g}, other {kit_other:g}")
    for name, options in setup_tracks.items():
        if name not in signal:
            same = platform_tracks.get(name) == options
            table.add(f"tracks/{name}", "platform track file", "copied" if same else "changed",
                      "same" if same else "FAIL differs from the platform's track file")

    # cells kept out of logic
    dont_use = listed("kit_dont_use")
    kit_dont_use = config.get("DONT_USE_CELLS", "").split()
    failures = [f"{name} dropped" for name in kit_dont_use if name not in dont_use]
    failures += [f"{pattern} matches no kit cell" for pattern in dont_use if not matches(pattern, cells | io_cells)]
    judge("dont_use", f"{len(kit_dont_use)} cells", f"{len(dont_use)} entries", failures,
          len(dont_use) > len(kit_dont_use))
    barred = set().union(*(matches(pattern, cells | io_cells) for pattern in dont_use))

    clock_cells = listed("kit_clock_cells")
    failures = [f"{name} is no kit cell" for name in clock_cells if name not in cells]
    failures += [f"{name} is on the don't-use list" for name in clock_cells if name in barred]
    failures += [f"{name} is no buffer or inverter" for name in clock_cells
                 if not re.fullmatch(r"sg13g2_(buf|inv)_\d+", name)]
    judge("clock_cells", "any buffer or inverter", f"{len(clock_cells)} cells", failures, True)

    hold_cells = listed("kit_hold_cells")
    failures = [f"{name} is no kit cell" for name in hold_cells if name not in cells]
    failures += [f"{name} is on the don't-use list" for name in hold_cells if name in barred]
    failures += [f"{name} is no buffer" for name in hold_cells if not re.fullmatch(r"sg13g2_buf_\d+", name)]
    if not hold_cells:
        failures.append("no hold cell")
    judge("hold_cells", "any buffer", " ".join(hold_cells) or "none", failures, True)

    for role, variable in (("kit_tie_high", "TIEHI_CELL_AND_PORT"), ("kit_tie_low", "TIELO_CELL_AND_PORT")):
        value = " ".join(listed(role))
        judge(f"tie_cells/{role[8:]}", config.get(variable, "?"), value,
              [] if value == config.get(variable) else ["not the platform's tie cell"], False)

    fill = listed("kit_fill_cells")
    kit_fill = config.get("FILL_CELLS", "").split()
    fillers = set(kit_fill) | {name for name, kind in classes.items()
                               if kind == "CORE SPACER" and re.fullmatch(r"sg13g2_fill_\d+", name)}
    failures = [f"{name} is no filler of the kit" for name in fill if name not in fillers]
    removed = [name for name in kit_fill if name not in fill]
    judge("fill_cells", " ".join(kit_fill), " ".join(fill), failures, bool(removed))
    if removed:
        table.notes.append(f"fill_cells: removed {' '.join(removed)}")

    tapcell = read_text(platform / "tapcell.tcl")
    kit_taps = re.findall(r"-tapcell_master\s+(\S+)", tapcell)
    taps = listed("kit_tap_cells")
    judge("tap_cells", " ".join(kit_taps) or "none", " ".join(taps) or "none",
          [f"{name} is not the platform's tap cell" for name in taps if name not in kit_taps], False)

    buffer = setting("kit_buffer_cell")
    judge("buffer_cell", "any buffer", buffer,
          [f"{buffer} is no kit cell or is barred"] if buffer not in cells or buffer in barred else [], True)

    # copies
    kit_rc = [line.strip() for line in read_text(platform / "setRC.tcl").splitlines()
              if re.match(r"\s*set_(layer|wire)_rc\b", line)]
    setup_rc = read_text(setup / "rc.tcl").split("\n")
    setup_rc = [line for line in setup_rc if line.strip()]
    table.add("rc", f"{len(kit_rc)} lines", f"{len(setup_rc)} lines",
              "same" if setup_rc == kit_rc else "FAIL differs from the platform's setRC.tcl")

    abc = read_text(setup / "abc.constr")
    driver = re.search(r"set_driving_cell\s+(\S+)", abc)
    load = re.search(r"set_load\s+(\S+)", abc)
    kit_abc = f"{config.get('ABC_DRIVER_CELL')} {config.get('ABC_LOAD_IN_FF')}"
    setup_abc = f"{driver.group(1) if driver else '?'} {load.group(1) if load else '?'}"
    table.add("abc", kit_abc, setup_abc, "same" if kit_abc == setup_abc else "FAIL differs from the platform")

    # flow scripts
    scripts = {path.name: read_text(path) for path in sorted(flow.glob("*.tcl"))}
    if not scripts:
        fail(f"no flow scripts in {flow}")

    diodes = set()
    margins = set()
    for text in scripts.values():
        for found in re.finditer(r"repair_antennas\s+(\S+)(.*)", text):
            diodes.add(found.group(1))
            margin = re.search(r"-ratio_margin\s+(\S+)", found.group(2))
            margins.add(float(margin.group(1)) if margin else 0.0)
    kit_diodes = sorted(name for name, kind in classes.items() if kind == "CORE ANTENNACELL")
    failures = [f"{name} is not the kit's antenna cell" for name in diodes if name not in kit_diodes]
    failures += [f"{name} is not on the don't-use list" for name in diodes if name not in barred]
    failures += [f"ratio margin {value:g} is negative" for value in margins if value < 0]
    if not diodes:
        failures.append("no repair_antennas in the flow")
    judge("antenna", " ".join(kit_diodes), f"{' '.join(sorted(diodes))}, margin {max(margins, default=0):g}%",
          failures, bool(margins) and min(margins) > 0)

    # the tree stage with the scripts that it sources, which set some of its cell names
    tree = scripts.get("cts.tcl", "")
    tree += "".join(scripts.get(name, "") for name in re.findall(r"^\s*source\s+flow/(\w+\.tcl)", tree, re.M))
    names = dict(re.findall(r"^\s*set\s+(\w+)\s+(sg13g2_\w+)\s*$", tree, re.M))
    # cts.tcl runs at global level, so $::name inside a proc is the same variable
    tree = re.sub(r"\$(?:::)?(\w+)", lambda found: names.get(found.group(1), found.group(0)), tree)
    tree_cells = set(re.findall(r"-root_buf\s+(\S+)", tree)) | set(re.findall(r"-buffer_cell\s+(\S+)", tree))
    for found in re.findall(r"-buf_list\s+\{([^}]*)\}", tree):
        tree_cells |= set(found.split())
    failures = [f"{name} is not in kit_clock_cells" for name in tree_cells if name not in clock_cells]
    if not tree_cells:
        failures.append("no clock buffers found in cts.tcl")
    judge("clock_tree", "kit_clock_cells", " ".join(sorted(tree_cells)), failures, True)

    kit_adjust = re.search(r"set_global_routing_layer_adjustment\s+\S+\s+([\d.]+)", read_text(platform / "fastroute.tcl"))
    if not kit_adjust:
        fail(f"{platform / 'fastroute.tcl'} sets no layer adjustment")
    kit_adjust = float(kit_adjust.group(1))
    for script in ("global_place.tcl", "global_route.tcl"):
        adjust = {}
        for span, value in re.findall(r"set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)", scripts.get(script, "")):
            span = re.sub(r"\$(\w+)", lambda found: kit.get(found.group(1), found.group(0)), span)
            first, _, last = span.partition("-")
            for name in layer_range(first, last or first, order):
                adjust[name] = float(value)
        failures = [f"{name} has no adjustment" for name in layer_range(low, high, order) if name not in adjust]
        failures += [f"{name} {value:g} under {kit_adjust:g}" for name, value in adjust.items() if value < kit_adjust]
        judge(f"route_adjustment/{script[:-4]}", f"{kit_adjust:g} on every layer",
              " ".join(f"{name} {value:g}" for name, value in adjust.items()), failures, True)

    table.show()
    failed = [row for row in table.rows if row[3].startswith("FAIL")]
    print(f"tech_setup_check: {len(table.rows)} items, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
