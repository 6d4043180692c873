#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

LIMIT_PCT = 8.0
BIN_LIMIT_PCT = 10.0
BIN_EDGES = (0.0, 10.0, 25.0, 50.0, 100.0, 200.0, 500.0, float("inf"))
JUDGED_FROM_UM = 10.0
COLUMNS = ("net", "kind", "layer", "global_um", "pin_um", "routed_um", "vias", "cap_ff", "res_ohm")
NUMBER = r"([-+0-9.Ee]+)"
SCALED = r"(?:\[expr\s*\{\s*" + NUMBER + r"\s*\*\s*\$scale\s*\}\]|" + NUMBER + r")"


def fail(message):
    print(f"rc_fit: {message}")
    sys.exit(1)


def value(groups):
    return float(next(group for group in groups if group is not None))


def read_table(path):
    if not Path(path).exists():
        fail(f"missing RC table {path}")
    layers = {}
    vias = {}
    wires = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#") or text == "}":
            continue
        if re.fullmatch(r"foreach corner \$::corners \{|set scale \[dict get \{[^}]*\} \$corner\]", text):
            continue
        corner = r"(?:-corner\s+\$corner\s+)?"
        found = re.fullmatch(r"set_layer_rc\s+" + corner + r"-layer\s+(\S+)\s+-resistance\s+" + NUMBER
                             + r"\s+-capacitance\s+" + SCALED, text)
        if found:
            layers[found.group(1)] = (float(found.group(2)), value(found.groups()[2:]))
            continue
        found = re.fullmatch(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+" + NUMBER, text)
        if found:
            vias[found.group(1)] = float(found.group(2))
            continue
        found = re.fullmatch(r"set_wire_rc\s+" + corner + r"-(signal|clock)\s+-resistance\s+" + NUMBER
                             + r"\s+-capacitance\s+" + SCALED, text)
        if found:
            wires[found.group(1)] = (float(found.group(2)), value(found.groups()[2:]))
            continue
        fail(f"{path}:{number}: cannot read {text!r}")
    if not layers:
        fail(f"{path} sets no layer RC")
    return layers, vias, wires


def length_bin(routed_um):
    for low, high in zip(BIN_EDGES, BIN_EDGES[1:]):
        if routed_um < high:
            return low, high
    return BIN_EDGES[-2], BIN_EDGES[-1]


def bin_name(low, high):
    return f"{low:g}-{high:g} um" if high != float("inf") else f"over {low:g} um"


def read_layers(path, min_length):
    if not Path(path).exists():
        fail(f"missing layer data {path}, run checks/rc_layers.tcl on a routed database")
    nets = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if tuple(reader.fieldnames or ()) != COLUMNS:
            fail(f"{path} has columns {reader.fieldnames}, expected {list(COLUMNS)}")
        for row in reader:
            try:
                values = {key: float(row[key]) for key in COLUMNS[3:]}
            except (TypeError, ValueError):
                fail(f"{path}: cannot read row {row}")
            if row["kind"] not in ("signal", "clock"):
                fail(f"{path}: net {row['net']} is of unknown kind {row['kind']!r}")
            net = nets.setdefault(row["net"], {"kind": row["kind"], "layers": {}})
            net["layers"][row["layer"]] = values
    for net in nets.values():
        net["routed_um"] = sum(values["routed_um"] for values in net["layers"].values())
    kept = {name: net for name, net in nets.items() if net["routed_um"] >= min_length}
    return len(nets), kept


def totals(nets, kind):
    # per layer: estimated um (guides and pin wires), routed um, vias, fF, ohm
    result = {}
    for net in nets.values():
        if net["kind"] != kind:
            continue
        for layer, values in net["layers"].items():
            total = result.setdefault(layer, [0.0, 0.0, 0.0, 0.0, 0.0])
            total[0] += values["global_um"] + values["pin_um"]
            total[1] += values["routed_um"]
            total[2] += values["vias"]
            total[3] += values["cap_ff"]
            total[4] += values["res_ohm"]
    return result


def net_estimate(net, layers):
    return sum((values["global_um"] + values["pin_um"]) * layers[layer][1] * 1000.0
               for layer, values in net["layers"].items() if layer in layers)


def compare_layers(signal, layers):
    result = {}
    for layer, (estimated_um, routed_um, vias, cap_ff, res_ohm) in signal.items():
        if cap_ff <= 0 or layer not in layers:
            continue
        estimate = estimated_um * layers[layer][1] * 1000.0
        result[layer] = (estimate, cap_ff, 100.0 * (estimate - cap_ff) / cap_ff)
    return result


def compare_bins(nets, layers):
    bins = {}
    for net in nets.values():
        key = ("clock", 0.0) if net["kind"] == "clock" else ("signal",) + length_bin(net["routed_um"])[:1]
        entry = bins.setdefault(key, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += net_estimate(net, layers)
        entry[2] += sum(values["cap_ff"] for values in net["layers"].values())
    return bins


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in list(rows) + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", default="build/dbb/checks/rc_layers.tsv")
    parser.add_argument("--rc", default="flow/rc_table.tcl", help="the RC table that the flow reads")
    parser.add_argument("--write", help="write the fitted table here, and judge it in place of the given one")
    parser.add_argument("--source", default="", help="routed database named in the written table")
    parser.add_argument("--min-length", type=float, default=0.0)
    parser.add_argument("--rst", help="also write the table in use and its correlation here, as reStructuredText")
    parser.add_argument("--run", default="", help="run named in the written correlation")
    parser.add_argument("--clock-wire", type=lambda text: tuple(float(value) for value in text.split(",")),
                        metavar="R,C", help="clock wire RC of the placement estimate, kohm/um and pF/um")
    parser.add_argument("--corner-scale", action="append", default=[], metavar="CORNER=FACTOR",
                        help="capacitance factor of a corner, as the extracted parasitics are read")
    args = parser.parse_args()

    scales = {}
    for item in args.corner_scale:
        found = re.fullmatch(r"(\w+)=([0-9.]+)", item)
        if not found:
            fail(f"cannot read corner scale {item!r}")
        scales[found.group(1)] = float(found.group(2))

    layers, vias, wires = read_table(args.rc)
    all_nets, nets = read_layers(args.layers, args.min_length)
    if not any(net["kind"] == "signal" for net in nets.values()):
        fail(f"no signal net in {args.layers} is {args.min_length:g} um or longer")
    signal = totals(nets, "signal")
    clock = totals(nets, "clock")
    before = compare_layers(signal, layers)
    if not before:
        fail(f"no layer of {args.layers} has both extracted capacitance and an entry in {args.rc}")

    # Fit per micron of what the global-route estimate lays down, the guides and
    # the wire from each pin to its gcell centre, and per via that it places.
    fitted = dict(layers)
    fitted_vias = dict(vias)
    for layer, (estimated_um, routed_um, count, cap_ff, res_ohm) in signal.items():
        if layer in vias or count > 0:
            if count > 0:
                fitted_vias[layer] = res_ohm / count / 1000.0
        elif estimated_um > 0 and cap_ff > 0:
            fitted[layer] = (res_ohm / estimated_um / 1000.0, cap_ff / estimated_um / 1000.0)

    # The placement estimate has no vias and no pin wires and measures a Steiner
    # tree, so its signal wire RC is fitted per routed micron, vias included. Its
    # clock wire RC is given, fitted to the registers' mean clock arrival.
    # It covers every net, whatever the length that the layers are judged from.
    fitted_wires = dict(wires)
    every_signal = totals(read_layers(args.layers, 0.0)[1], "signal")
    routed_um = sum(total[1] for total in every_signal.values())
    if routed_um > 0:
        fitted_wires["signal"] = (sum(total[4] for total in every_signal.values()) / routed_um / 1000.0,
                                  sum(total[3] for total in every_signal.values()) / routed_um / 1000.0)
    if args.clock_wire:
        fitted_wires["clock"] = args.clock_wire
    after = compare_layers(signal, fitted)

    print(f"rc_fit: {len(nets)} of {all_nets} routed nets from {args.min_length:g} um, table {args.rc}")
    print(f"{'layer':<8} {'estimate um':>12} {'routed um':>11} {'estimate fF':>12} {'extracted fF':>13} "
          f"{'before %':>9} {'after %':>8}  {'C pF/um table':>13} {'fit':>11}  {'R kohm/um table':>15} {'fit':>11}")
    failures = []
    for layer in sorted(before):
        estimated_um, routed_um, count, cap_ff, res_ohm = signal[layer]
        estimate, extracted, error = before[layer]
        print(f"{layer:<8} {estimated_um:12.1f} {routed_um:11.1f} {estimate:12.1f} {extracted:13.1f} "
              f"{error:+9.1f} {after[layer][2]:+8.1f}  {layers[layer][1]:13.4e} {fitted[layer][1]:11.4e}  "
              f"{layers[layer][0]:15.4e} {fitted[layer][0]:11.4e}")
        judged = after[layer][2] if args.write else error
        if abs(judged) > LIMIT_PCT:
            failures.append(f"{layer}: estimate {judged:+.1f}% off extraction with the "
                            f"{'fitted' if args.write else 'given'} table, limit {LIMIT_PCT:g}%")

    print(f"{'via':<8} {'vias':>12} {'extracted ohm':>14} {'ohm/via table':>14} {'fit':>8}")
    for layer in sorted(name for name in fitted_vias if name in signal):
        count, res_ohm = signal[layer][2], signal[layer][4]
        table_ohm = vias[layer] * 1000.0 if layer in vias else float("nan")
        print(f"{layer:<8} {count:12.0f} {res_ohm:14.0f} {table_ohm:14.2f} {fitted_vias[layer] * 1000.0:8.2f}")

    # Signal nets shorter than the first judged bin sit mostly inside one gcell,
    # where the estimate's wire to the gcell centre is longer than the routed wire,
    # and no layer value can correct that. They are shown but not judged.
    judged_table = fitted if args.write else layers
    bins = compare_bins(nets, judged_table)
    print(f"{'nets':<14} {'count':>7} {'estimate fF':>12} {'extracted fF':>13} {'error %':>8}")
    for key in sorted(bins, key=lambda key: (key[0] == "clock", key[1])):
        count, estimate, extracted = bins[key]
        if extracted <= 0:
            continue
        error = 100.0 * (estimate - extracted) / extracted
        name = "clock" if key[0] == "clock" else bin_name(*length_bin(key[1]))
        print(f"{name:<14} {count:7d} {estimate:12.1f} {extracted:13.1f} {error:+8.1f}")
        if (key[0] == "clock" or key[1] >= JUDGED_FROM_UM) and abs(error) > BIN_LIMIT_PCT:
            failures.append(f"{'clock nets' if key[0] == 'clock' else 'signal nets ' + name}: estimate {error:+.1f}% off extraction with the "
                            f"{'fitted' if args.write else 'given'} table, limit {BIN_LIMIT_PCT:g}%")

    if args.write:
        lines = [f"# generated by checks/rc_fit.py from the extraction of {args.source or args.layers}, do not edit"]
        metal = [layer for layer in sorted(fitted) if layer not in fitted_vias]
        for layer in sorted(fitted_vias):
            lines.append(f"set_layer_rc -via {layer} -resistance {fitted_vias[layer]:.5E}")
        if scales:
            lines.append("# capacitance per corner, scaled as the extracted parasitics are read for sign-off")
            lines.append("foreach corner $::corners {")
            table = " ".join(f"{corner} {scale:g}" for corner, scale in scales.items())
            lines.append(f"  set scale [dict get {{{table}}} $corner]")
            for layer in metal:
                resistance, capacitance = fitted[layer]
                lines.append(f"  set_layer_rc -corner $corner -layer {layer} -resistance {resistance:.5E} "
                             f"-capacitance [expr {{{capacitance:.5E} * $scale}}]")
            for kind in sorted(fitted_wires):
                resistance, capacitance = fitted_wires[kind]
                lines.append(f"  set_wire_rc -corner $corner -{kind} -resistance {resistance:.5E} "
                             f"-capacitance [expr {{{capacitance:.5E} * $scale}}]")
            lines.append("}")
        else:
            for layer in metal:
                resistance, capacitance = fitted[layer]
                lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
            for kind in sorted(fitted_wires):
                resistance, capacitance = fitted_wires[kind]
                lines.append(f"set_wire_rc -{kind} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
        Path(args.write).write_text("\n".join(lines) + "\n")
        print(f"rc_fit: fitted table written to {args.write}")

    if args.rst:
        source = Path(args.rc).read_text().splitlines()[0].lstrip("# ")
        source = re.sub(r"^generated by checks/rc_fit.py from (the extraction of )?", "", source)
        source = re.sub(r", do not edit$", "", source)
        rows = [(layer, f"{layers[layer][0] * 1000.0:.3f}", f"{layers[layer][1] * 1000.0:.4f}", f"{before[layer][0]:.0f}",
                 f"{before[layer][1]:.0f}", f"{before[layer][2]:+.1f}") for layer in sorted(before)]
        via_rows = [(layer, f"{vias[layer] * 1000.0:.2f}") for layer in sorted(vias)]
        wire_rows = [(kind, f"{wires[kind][0] * 1000.0:.3f}", f"{wires[kind][1] * 1000.0:.4f}") for kind in sorted(wires)]
        bin_rows = []
        for key in sorted(bins, key=lambda key: (key[0] == "clock", key[1])):
            count, estimate, extracted = bins[key]
            if extracted > 0:
                name = "clock" if key[0] == "clock" else bin_name(*length_bin(key[1]))
                bin_rows.append((name, str(count), f"{estimate:.0f}", f"{extracted:.0f}",
                                 f"{100.0 * (estimate - extracted) / extracted:+.1f}"))
        text = [f".. generated by checks/rc_fit.py from {args.layers} ({args.run}), do not edit", "",
                f"The table in use was fitted on {source}. Estimate against extraction on {args.run}, nominal "
                f"capacitance, signal nets of {args.min_length:g} um and longer.", ""]
        text += rst_table(("layer", "R (ohm/um)", "C (fF/um)", "estimate (fF)", "extracted (fF)", "error (%)"), rows)
        text += rst_table(("via", "R (ohm a via)"), via_rows)
        text += rst_table(("placement wire", "R (ohm/um)", "C (fF/um)"), wire_rows)
        text += rst_table(("nets", "count", "estimate (fF)", "extracted (fF)", "error (%)"), bin_rows)
        Path(args.rst).write_text("\n".join(text))

    for failure in failures:
        print(f"rc_fit: {failure}")
    judged_bins = sum(1 for key in bins if key[0] == "clock" or key[1] >= JUDGED_FROM_UM)
    print(f"rc_fit: {len(before)} layers and {judged_bins} net groups judged, {len(failures)} outside their limit")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
