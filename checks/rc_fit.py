#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

LIMIT_PCT = 8.0
MIN_NET_UM = 100.0


def fail(message):
    print(f"rc_fit: {message}")
    sys.exit(1)


def read_table(path):
    if not Path(path).exists():
        fail(f"missing RC table {path}")
    layers = {}
    other = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        found = re.fullmatch(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
        if found:
            layers[found.group(1)] = (float(found.group(2)), float(found.group(3)))
        elif re.match(r"set_(layer|wire)_rc\s", text):
            other.append(text)
        else:
            fail(f"{path}:{number}: cannot read {text!r}")
    if not layers:
        fail(f"{path} sets no layer RC")
    return layers, other


def read_layers(path, min_length):
    if not Path(path).exists():
        fail(f"missing layer data {path}, run checks/rc_layers.tcl on a routed database")
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        wanted = {"net", "layer", "global_um", "routed_um", "cap_ff", "res_ohm"}
        if set(reader.fieldnames or []) != wanted:
            fail(f"{path} has columns {reader.fieldnames}, expected {sorted(wanted)}")
        for row in reader:
            try:
                values = [float(row[key]) for key in ("global_um", "routed_um", "cap_ff", "res_ohm")]
            except (TypeError, ValueError):
                fail(f"{path}: cannot read row {row}")
            rows.setdefault(row["net"], {})[row["layer"]] = values
    nets = {net: layers for net, layers in rows.items()
            if sum(values[1] for layer, values in layers.items() if layer != "via") > min_length}
    totals = {}
    for layers in nets.values():
        for layer, values in layers.items():
            if layer == "via":
                continue
            total = totals.setdefault(layer, [0.0, 0.0, 0.0, 0.0])
            for index, value in enumerate(values):
                total[index] += value
    return len(rows), len(nets), totals


def compare(totals, table):
    result = {}
    for layer, (global_um, routed_um, cap_ff, res_ohm) in totals.items():
        if cap_ff <= 0 or layer not in table:
            continue
        estimate = global_um * table[layer][1] * 1000.0
        result[layer] = (estimate, cap_ff, 100.0 * (estimate - cap_ff) / cap_ff)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", default="build/dbb/checks/rc_layers.tsv")
    parser.add_argument("--rc", default="build/kit/rc.tcl", help="the RC table that the flow reads")
    parser.add_argument("--write", help="write the fitted table here, and judge it in place of the given one")
    parser.add_argument("--source", default="", help="routed database named in the written table")
    parser.add_argument("--min-length", type=float, default=MIN_NET_UM)
    args = parser.parse_args()

    table, other = read_table(args.rc)
    all_nets, long_nets, totals = read_layers(args.layers, args.min_length)
    if not long_nets:
        fail(f"no net in {args.layers} is longer than {args.min_length:g} um")
    before = compare(totals, table)
    if not before:
        fail(f"no layer of {args.layers} has both extracted capacitance and an entry in {args.rc}")

    # Fit: extracted per micron of global route, in the table's units (kohm/um,
    # pF/um), since the flow multiplies the table by global-route lengths. The
    # placement estimate's single wire RC is the same ratio over all layers.
    fitted = dict(table)
    for layer, (global_um, routed_um, cap_ff, res_ohm) in totals.items():
        if global_um > 0 and cap_ff > 0:
            fitted[layer] = (res_ohm / global_um / 1000.0, cap_ff / global_um / 1000.0)
    after = compare(totals, fitted)
    all_global = sum(values[0] for values in totals.values())
    signal_rc = (sum(values[3] for values in totals.values()) / all_global / 1000.0,
                 sum(values[2] for values in totals.values()) / all_global / 1000.0)

    print(f"rc_fit: {long_nets} of {all_nets} routed nets longer than {args.min_length:g} um, table {args.rc}")
    print(f"{'layer':<8} {'global um':>11} {'routed um':>11} {'estimate fF':>12} {'extracted fF':>13} "
          f"{'before %':>9} {'after %':>8}  {'C pF/um table':>13} {'fit':>11}  {'R kohm/um table':>15} {'fit':>11}")
    failures = []
    for layer in sorted(before):
        global_um, routed_um, cap_ff, res_ohm = totals[layer]
        estimate, extracted, error = before[layer]
        print(f"{layer:<8} {global_um:11.1f} {routed_um:11.1f} {estimate:12.1f} {extracted:13.1f} "
              f"{error:+9.1f} {after[layer][2]:+8.1f}  {table[layer][1]:13.4e} {fitted[layer][1]:11.4e}  "
              f"{table[layer][0]:15.4e} {fitted[layer][0]:11.4e}")
        judged = after[layer][2] if args.write else error
        if abs(judged) > LIMIT_PCT:
            failures.append(f"{layer}: estimate {judged:+.1f}% off extraction with the "
                            f"{'fitted' if args.write else 'given'} table, limit {LIMIT_PCT:g}%")

    if args.write:
        lines = [f"# generated by checks/rc_fit.py from the extraction of {args.source or args.layers}, do not edit"]
        for layer in sorted(fitted):
            resistance, capacitance = fitted[layer]
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
        lines.append(f"set_wire_rc -signal -resistance {signal_rc[0]:.5E} -capacitance {signal_rc[1]:.5E}")
        lines += [line for line in other if not line.startswith("set_wire_rc -signal")]
        Path(args.write).write_text("\n".join(lines) + "\n")
        print(f"rc_fit: fitted table written to {args.write}")

    for failure in failures:
        print(f"rc_fit: {failure}")
    print(f"rc_fit: {len(before)} layers judged, {len(failures)} outside {LIMIT_PCT:g}%")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
