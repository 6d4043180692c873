#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MARGIN = re.compile(r"^setup margin: (\d+(?:\.\d+)?) ns, from (.+)$")
WNS = re.compile(r"^(slow|typ|fast)\s+setup WNS\s+([-+]?\d+(?:\.\d+)?) ns")
STAGES = ["1_synth", "2_floorplan", "3_pdn", "4_1_place_gp", "4_place", "5_1_scan", "5_2_cts", "6_1_grt", "6_2_drt",
          "6_4_eco"]
STAGE = re.compile(r"^(\d+(?:_\d+)?_[a-z_]+)\.notes\.txt$")


def fail(message):
    print(f"stage_margins: {message}")
    sys.exit(1)


def stage_figures(reports, stage):
    notes = (reports / f"{stage}.notes.txt").read_text().splitlines()
    margins = [MARGIN.match(line.strip()) for line in notes if line.startswith("setup margin")]
    if len(margins) != 1 or margins[0] is None:
        fail(f"{stage}.notes.txt needs exactly one line 'setup margin: X ns, from ...'")
    report = reports / f"{stage}.txt"
    if not report.exists():
        fail(f"missing {report}")
    slacks = [float(found.group(2)) for found in map(WNS.match, report.read_text().splitlines()) if found]
    if not slacks:
        fail(f"{report} gives no setup WNS")
    return float(margins[0].group(1)), margins[0].group(2), min(slacks)


def extracted_slack(path):
    if not path.exists():
        fail(f"missing sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    value = figures.get("setup_slack_ns")
    if not isinstance(value, (int, float)):
        fail(f"{path} gives no setup_slack_ns (run the sign-off with the timing group on the routed database)")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/dbb/reports")
    parser.add_argument("--signoff", default="build/signoff/dbb/report.json")
    parser.add_argument("--stages", nargs="+", default=STAGES, help="stages that must carry a margin")
    parser.add_argument("--slack", type=float, help="extracted post-route setup WNS in ns, in place of the sign-off report")
    args = parser.parse_args()

    reports = Path(args.reports)
    if not reports.is_dir():
        fail(f"missing {reports}")
    stages = sorted(found.group(1) for found in (STAGE.match(path.name) for path in reports.iterdir()) if found)
    missing = sorted(set(args.stages) - set(stages))
    if missing:
        fail(f"no notes in {reports} for {' '.join(missing)}")
    final = args.slack if args.slack is not None else extracted_slack(Path(args.signoff))
    source = "given" if args.slack is not None else args.signoff

    # A margin is a prediction, so the extracted figure must fall within it on either side.
    # Stage reports give slack to 1 ps, so the sign-off figure is taken to the same step.
    print(f"stage_margins: extracted setup WNS {final:+.3f} ns ({source})")
    print(f"{'stage':<14} {'WNS ns':>9} {'margin ns':>10} {'change ns':>10} {'state':<7} margin from")
    misses = 0
    for stage in stages:
        margin, reason, wns = stage_figures(reports, stage)
        change = round(final, 3) - wns
        held = abs(change) <= margin + 1e-9
        misses += not held
        side = "" if held else (" (pessimistic)" if change > 0 else " (optimistic)")
        print(f"{stage:<14} {wns:+9.3f} {margin:10.3f} {change:+10.3f} {('held' if held else 'MISSED'):<7} {reason}{side}")
    print(f"stage_margins: {len(stages)} stages, {misses} outside their margin")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
