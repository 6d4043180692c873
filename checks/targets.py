#!/usr/bin/env python3
import argparse
import os
import statistics
import subprocess
import sys
from pathlib import Path

START_UTILIZATION = (52.0, 1.0)
SRAM_EARLY_NS = (0.8, 1.2)
REGISTER_SKEW_NS = 0.150
CORNERS = ["slow", "typ"]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
RCX_RULES = FLOW_HOME / "platforms/ihp-sg13g2/IHP_rcx_patterns.rules"


def fail(message):
    print(f"targets: {message}")
    sys.exit(1)


def openroad(step, odb, out, log, **extra):
    environment = dict(os.environ, STEP=step, ODB=str(odb), OUT=str(out), RCX_RULES=str(RCX_RULES), **extra)
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(Path(__file__).parent / "targets.tcl")]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not Path(out).exists():
        fail(f"openroad {step} on {odb} failed, log in {log}")
    return Path(out).read_text().splitlines()


def clock_database(folder):
    final = folder / "6_final.odb"
    if final.exists():
        return final
    staged = sorted(folder.glob("5_*.odb"), key=lambda path: path.stat().st_mtime)
    if not staged:
        fail(f"no database after the clock tree in {folder} (6_final.odb or 5_*.odb)")
    return staged[-1]


def measure(args, work):
    lines = []
    for line in openroad("floorplan", args.floorplan, work / "floorplan.txt", work / "floorplan.log"):
        lines.append(f"floorplan {line}")
    for corner in CORNERS:
        for line in openroad("clock", args.clock_odb, work / f"clock_{corner}.txt", work / f"clock_{corner}.log",
                             CORNER=corner):
            lines.append(f"{corner} {line}")
    return lines


def parse(lines, source):
    figures = {"floorplan": {}, "registers": {}, "sram": {}, "guides": {}, "top_level": {}, "notes": [],
               "unclocked": []}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "floorplan" and len(fields) == 3:
                figures["floorplan"][fields[1]] = float(fields[2])
            elif fields[0] in CORNERS and fields[1] == "register" and len(fields) == 5:
                figures["registers"].setdefault((fields[0], fields[2]), []).append(float(fields[4]))
            elif fields[0] in CORNERS and fields[1] == "register_clocks":
                figures["unclocked"].append(fields[2])
            elif fields[0] in CORNERS and fields[1] == "sram" and len(fields) == 4:
                figures["sram"][(fields[0], fields[2].rsplit("/", 1)[0])] = float(fields[3])
            elif fields[0] in CORNERS and fields[1] == "guides" and len(fields) == 5:
                figures["guides"][fields[2]] = (int(fields[3]), int(fields[4]))
            elif fields[0] in CORNERS and fields[1] == "max_routing_level" and len(fields) == 4:
                figures["top_level"] = (int(fields[2]), fields[3])
            elif fields[0] in CORNERS and fields[1] == "parasitics":
                figures["notes"].append(f"{fields[0]}: {' '.join(fields[1:])}")
            else:
                raise ValueError
        except ValueError:
            fail(f"{source}:{number}: cannot read {line!r}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/dbb/2_floorplan.odb")
    parser.add_argument("--clock-odb", help="default: build/dbb/6_final.odb, else the newest build/dbb/5_*.odb")
    parser.add_argument("--figures", help="judge this figures file instead of measuring")
    parser.add_argument("--work", default="build/dbb/checks/targets")
    parser.add_argument("--kit", default="build/kit/kit.tcl")
    parser.add_argument("--floorplan-report", default="build/dbb/reports/2_floorplan.txt")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.figures:
        if not Path(args.figures).exists():
            fail(f"missing {args.figures}")
        source = args.figures
        lines = Path(source).read_text().splitlines()
    else:
        args.clock_odb = Path(args.clock_odb) if args.clock_odb else clock_database(Path("build/dbb"))
        source = work / "figures.txt"
        lines = measure(args, work)
        source.write_text("\n".join(lines) + "\n")
    figures = parse(lines, source)

    rows = []

    def row(target, plan, measured, met):
        rows.append((target, plan, measured, "info" if plan == "reported" else "met" if met else "MISSED"))

    # floorplan
    start = figures["floorplan"].get("start_utilization_pct")
    if start is None:
        row("starting utilization", "52 +- 1 %", "not measured", False)
    else:
        row("starting utilization", "52 +- 1 %", f"{start:.1f} % (scan flops at plain size)",
            abs(start - START_UTILIZATION[0]) <= START_UTILIZATION[1])

    # clock tree
    for corner in CORNERS:
        clocks = sorted(clock for each, clock in figures["registers"] if each == corner)
        if not clocks:
            row(f"clock tree at {corner}", "registers clocked", "no register clock pins", False)
        for clock in clocks:
            arrivals = figures["registers"][(corner, clock)]
            mean = statistics.fmean(arrivals)
            skew = max(arrivals) - min(arrivals)
            measured = f"{mean:.3f} ns mean, {min(arrivals):.3f} to {max(arrivals):.3f} ns, {len(arrivals)} registers"
            row(f"{clock} insertion at {corner}", "reported", measured, True)
            if corner == "typ":
                row(f"{clock} register skew at typ", f"at most {REGISTER_SKEW_NS * 1000:.0f} ps",
                    f"{skew * 1000:.0f} ps", skew <= REGISTER_SKEW_NS)
            else:
                row(f"{clock} register skew at {corner}", "reported", f"{skew * 1000:.0f} ps", True)
    if figures["unclocked"]:
        row("register clocks", "one clock a register", f"{len(figures['unclocked'])} registers, first "
            f"{figures['unclocked'][0]}", False)

    srams = sorted(name for corner, name in figures["sram"] if corner == "slow")
    if not srams:
        row("SRAM clock pins at slow", "0.8 to 1.2 ns early", "no SRAM clock pins", False)
    for corner in CORNERS:
        arrivals = figures["registers"].get((corner, "clk"))
        for name in srams:
            arrival = figures["sram"].get((corner, name))
            if arrival is None or not arrivals:
                row(f"{name} clock at {corner}", "measured", "missing", False)
                continue
            early = statistics.fmean(arrivals) - arrival
            if corner == "slow":
                row(f"{name} clock at slow", "0.8 to 1.2 ns before register mean", f"{early:.3f} ns early",
                    SRAM_EARLY_NS[0] <= early <= SRAM_EARLY_NS[1])
            else:
                row(f"{name} clock at {corner}", "reported", f"{early:.3f} ns early", True)

    # layers
    if not figures["top_level"]:
        row("signal routing layers", "no guide above the top layer", "not measured", False)
    elif not figures["guides"]:
        row("signal routing layers", f"no guide above {figures['top_level'][1]}", "no global route in the database",
            False)
    else:
        top_level, top_layer = figures["top_level"]
        above = {layer: count for layer, (level, count) in figures["guides"].items() if level > top_level}
        used = ", ".join(f"{layer} {count}" for layer, (level, count) in sorted(figures["guides"].items(),
                                                                                  key=lambda item: item[1][0]))
        row("signal routing layers", f"no guide above {top_layer}", f"guides by layer: {used}", not above)

    # pins and macros, by the floorplan check on the clock tree's database
    if not args.figures:
        definition = args.clock_odb.with_suffix(".def")
        if not definition.exists():
            definition = work / f"{args.clock_odb.stem}.def"
            openroad("def", args.clock_odb, work / "def.txt", work / "def.log", DEF=str(definition))
        result = subprocess.run([sys.executable, "flow/check_floorplan.py", "--def", str(definition),
                                 "--report", args.floorplan_report, "--kit", args.kit], capture_output=True, text=True)
        (work / "check_floorplan.log").write_text(result.stdout + result.stderr)
        summary = [line for line in result.stdout.splitlines() if line.startswith("check_floorplan:")]
        row("pin sides and macro orientation", "flow/check_floorplan.py passes",
            summary[-1].split(": ", 1)[1] if summary else "no output", result.returncode == 0)
        if result.returncode != 0:
            print(result.stdout.strip())

    width = max(len(item[0]) for item in rows)
    plan_width = max(len(item[1]) for item in rows)
    print(f"targets: {source}")
    for note in figures["notes"]:
        print(f"targets: {note}")
    print(f"{'target':<{width}}  {'plan':<{plan_width}}  {'state':<6}  measured")
    for target, plan, measured, state in rows:
        print(f"{target:<{width}}  {plan:<{plan_width}}  {state:<6}  {measured}")
    missed = [item for item in rows if item[3] == "MISSED"]
    print(f"targets: {len(rows)} rows, {len(missed)} missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
