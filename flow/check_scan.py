#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"]
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp\w*")
FIRST_STAGE = re.compile(r"sync\.stage1\b")
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp\w*")
OUTPUT_GATE = re.compile(r"sg13g2_and2_\d+")


def read_def(path):
    text = Path(path).read_text()
    masters = {}
    places = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            name = fields[1].replace("\\", "")
            masters[name] = fields[2]
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if place:
                places[name] = (int(place.group(1)) / 1000.0, int(place.group(2)) / 1000.0)

    # pin to net, with ports as ("PIN", name)
    net_of = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        header = re.match(r"\s*-\s+(\S+)", entry)
        if not header:
            continue
        net = header.group(1).replace("\\", "")
        connections = entry.split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            net_of[(inst.replace("\\", ""), pin)] = net
    return masters, places, net_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    masters, places, net_of = read_def(args.def_file)
    loads = {}
    driver = {}
    for (inst, pin), net in net_of.items():
        if inst == "PIN":
            continue
        if pin in ("Q", "X", "L_LO", "L_HI", "Y", "GCLK"):
            driver[net] = (inst, pin)
        else:
            loads.setdefault(net, []).append((inst, pin))

    def source_of(net):
        # follows buffers and delay cells back to a flop output or a port
        while net in driver and PASS_THROUGH.fullmatch(masters[driver[net][0]]):
            net = net_of[(driver[net][0], "A")]
        return driver.get(net, ("PIN", net))

    def clock_of(net):
        # follows the clock tree, clock gates included, back to its port
        while net in driver:
            inst = driver[net][0]
            if PASS_THROUGH.fullmatch(masters[inst]):
                net = net_of[(inst, "A")]
            elif CLOCK_GATE.fullmatch(masters[inst]):
                net = net_of[(inst, "CLK")]
            else:
                return None
        return net

    errors = []
    chains = [line.split() for line in Path(args.chains).read_text().splitlines() if line.strip()]
    if [chain[1] for chain in chains] != CHAIN_CLOCKS:
        errors.append(f"chain clocks are {[chain[1] for chain in chains]}, expected {CHAIN_CLOCKS}")
    seen = {}
    wire = []
    for chain in chains:
        index, clock, length, order = int(chain[0]), chain[1], int(chain[2]), chain[3:]
        if length != len(order):
            errors.append(f"chain {index} states {length} flops and lists {len(order)}")
        for position in (0, -1):
            if order and FIRST_STAGE.search(order[position]):
                errors.append(f"chain {index} ends on the synchronizer stage {order[position]}")
        previous = ("PIN", f"scan_in[{index}]")
        distance = 0.0
        for inst in order:
            if inst in seen:
                errors.append(f"{inst} is in chains {seen[inst]} and {index}")
            seen[inst] = index
            if not SCAN_FLOP.fullmatch(masters.get(inst, "")):
                errors.append(f"chain {index}: {inst} is not a scan flop")
                continue
            domain = clock_of(net_of.get((inst, "CLK")))
            if domain != clock:
                errors.append(f"chain {index} ({clock}): {inst} is clocked from {domain}")
            source = source_of(net_of.get((inst, "SCD")))
            if source != previous:
                errors.append(f"chain {index}: {inst}/SCD is fed from {source}, expected {previous}")
            if previous[0] != "PIN":
                (x0, y0), (x1, y1) = places[previous[0]], places[inst]
                distance += abs(x1 - x0) + abs(y1 - y0)
            previous = (inst, "Q")
        # scan_out is the last flop gated by scan_en
        port_net = net_of.get(("PIN", f"scan_out[{index}]"))
        gate = source_of(port_net)
        if gate[0] == "PIN" or not OUTPUT_GATE.fullmatch(masters[gate[0]]):
            errors.append(f"scan_out[{index}] is fed from {gate}, expected an AND gate with scan_en")
        else:
            enable = source_of(net_of.get((gate[0], "B")))
            if enable != ("PIN", "scan_en"):
                errors.append(f"scan_out[{index}]: {gate[0]}/B is fed from {enable}, expected scan_en")
            if source_of(net_of.get((gate[0], "A"))) != previous:
                errors.append(f"scan_out[{index}] is fed from {source_of(net_of.get((gate[0], 'A')))}, expected {previous}")
        wire.append(distance)

    flops = {name for name, master in masters.items() if SCAN_FLOP.fullmatch(master)}
    missing = sorted(flops - set(seen))
    if missing:
        errors.append(f"{len(missing)} scan flops are in no chain, first {missing[0]}")
    lengths = [int(chain[2]) for chain in chains if chain[1] == "clk"]
    if lengths and max(lengths) - min(lengths) > 1:
        errors.append(f"clk chains are unbalanced: {lengths}")

    for error in errors[:20]:
        print(error)
    if errors:
        print(f"check_scan: {len(errors)} errors")
        sys.exit(1)
    print(f"check_scan: {len(chains)} chains, {len(seen)} flops, flop to flop distance "
          f"{sum(wire) / 1000:.1f} mm, longest chain {max(wire) / 1000:.1f} mm")


if __name__ == "__main__":
    main()
