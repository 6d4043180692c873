#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import simulation  # noqa: E402

PERIOD = 50.0
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_GATE = re.compile(r"sg13g2_and2_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp_1)$")


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 4 or not fields[0].isdigit() or not fields[2].isdigit():
            simulation.fail(f"{path}:{number}: expected index, clock, length and flops, found {line[:80]!r}")
        index, clock, length, flops = int(fields[0]), fields[1], int(fields[2]), fields[3:]
        if length != len(flops):
            simulation.fail(f"{path}:{number}: chain {index} states length {length} but lists {len(flops)} flops")
        if index != len(chains):
            simulation.fail(f"{path}:{number}: chain {index} out of order")
        chains.append({"index": index, "clock": clock, "flops": [name.replace("\\", "") for name in flops]})
    if not chains:
        simulation.fail(f"{path} lists no chains")
    return chains


# back through buffers, delay cells and inverters to the flop, port or cell that drives the net
def trace_back(design, net):
    inverted = False
    path = []
    while True:
        driver = design.driver(net)
        if driver is None:
            return None, path, inverted
        instance_name, pin = driver
        if instance_name == "port":
            return driver, path, inverted
        cell = design.instances[instance_name].cell
        if BUFFER.match(cell) or INVERTER.match(cell):
            inverted ^= bool(INVERTER.match(cell))
            path.append(instance_name)
            net = design.connections[(instance_name, "A")]
            continue
        return driver, path, inverted


def clock_source(design, instance_name, cache):
    net = design.connections.get((instance_name, "CLK"))
    seen = []
    while net is not None:
        if net in cache:
            result = cache[net]
            break
        seen.append(net)
        driver = design.driver(net)
        if driver is None:
            result = None
            break
        if driver[0] == "port":
            result = driver[1]
            break
        cell = design.instances[driver[0]].cell
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = design.connections[(driver[0], "A")]
        elif CLOCK_GATE.match(cell):
            net = design.connections[(driver[0], "CLK")]
        else:
            result = f"{cell} {driver[0]}"
            break
    else:
        result = None
    for visited in seen:
        cache[visited] = result
    return result


def trace_chains(design, flops, scan_in, scan_out, errors):
    previous = {}
    for name in flops:
        net = design.connections.get((name, "SCD"))
        if net is None:
            errors.append(f"{name} has no SCD connection")
            continue
        driver, _, inverted = trace_back(design, net)
        if inverted:
            errors.append(f"the scan input of {name} is inverted")
        previous[name] = driver

    chains = []
    on_chain = set()
    for index, (input_bit, output_bit) in enumerate(zip(scan_in, scan_out)):
        # scan_out is the last flop gated by scan_en
        driver, _, inverted = trace_back(design, design.net(output_bit))
        if driver is None or driver[0] == "port" or not OUTPUT_GATE.match(design.instances[driver[0]].cell):
            errors.append(f"{output_bit} is fed from {driver}, not from an AND gate with scan_en")
        else:
            gate = driver[0]
            enable, _, enable_inverted = trace_back(design, design.connections[(gate, "B")])
            if enable != ("port", "scan_en") or enable_inverted:
                errors.append(f"{output_bit}: {gate}/B is fed from {enable}, not from scan_en")
            driver, _, gate_inverted = trace_back(design, design.connections[(gate, "A")])
            inverted ^= gate_inverted
        order = []
        while driver is not None and driver[0] != "port" and driver[0] in previous and driver[1] in ("Q",):
            if driver[0] in on_chain or driver[0] in order:
                errors.append(f"chain {index} meets {driver[0]} a second time")
                break
            order.append(driver[0])
            driver = previous[driver[0]]
        if driver != ("port", input_bit):
            errors.append(f"chain {index} from {output_bit} back does not reach {input_bit}, "
                          f"it stops at {driver} after {len(order)} flops")
        if inverted:
            errors.append(f"chain {index} is inverted before {output_bit}")
        order.reverse()
        on_chain.update(order)
        chains.append(order)
    off_chain = [name for name in flops if name not in on_chain]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    return chains


def write_bench(path, module, inputs, outputs, length, scan_in, scan_out, clocks, held_high, vectors):
    lines = ["`timescale 1ns/10ps", "module scan_flush_tb;"]
    for name in inputs + outputs:
        msb_lsb = module.ranges.get(name)
        width = f"[{msb_lsb[0]}:{msb_lsb[1]}] " if msb_lsb else ""
        lines.append(f"  {'reg' if name in inputs else 'wire'} {width}{netlist.verilog_name(name)};")
    lines.append(f"  reg [{len(scan_in) - 1}:0] pattern [0:{length - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer stream;")
    connections = ", ".join(f".{netlist.verilog_name(name)}({netlist.verilog_name(name)})" for name in inputs + outputs)
    lines.append(f"  {netlist.verilog_name(module.name)} dut ({connections});")
    lines.append("  initial begin")
    for name in inputs:
        value = "'1" if name in held_high else "'0"
        lines.append(f"    {netlist.verilog_name(name)} = {value};")
    lines.append(f"    $readmemb(\"{vectors}\", pattern);")
    lines.append("    stream = $fopen(\"scan_out.txt\", \"w\");")
    lines.append(f"    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin")
    for bit, name in enumerate(scan_in):
        lines.append(f"      {netlist.bit_reference(name)} = pattern[cycle][{bit}];")
    lines.append(f"      #{PERIOD / 2 - 1};")
    outputs_text = ", ".join(netlist.bit_reference(name) for name in reversed(scan_out))
    lines.append(f"      $fdisplay(stream, \"%b\", {{{outputs_text}}});")
    lines.append("      #1;")
    for name in clocks:
        lines.append(f"      {netlist.verilog_name(name)} = 1;")
    lines.append(f"      #{PERIOD / 2};")
    for name in clocks:
        lines.append(f"      {netlist.verilog_name(name)} = 0;")
    lines.append("    end")
    lines.append("    $fclose(stream);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="default: build/dbb/6_final.v, else the newest stitched netlist in build/dbb")
    parser.add_argument("--chains", default="build/dbb/reports/scan_chains.txt")
    parser.add_argument("--top", default="dbb")
    parser.add_argument("--work", default="build/dbb/checks/scan_flush")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--high", nargs="+", default=["rst_n", "ring_rst_n", "test_mode", "scan_en"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    path = Path(args.netlist) if args.netlist else newest_stitched(Path("build/dbb"))
    if not Path(args.chains).exists():
        simulation.fail(f"missing chain report {args.chains}")
    chains_expected = read_chains(args.chains)

    # netlist and cell pins
    models = simulation.delayed_cell_models(work)
    try:
        modules = netlist.read(path)
        module = modules.get(args.top)
        if module is None:
            simulation.fail(f"{path} has no module {args.top}")
        macros = {instance.cell for instance in module.instances if instance.cell.startswith("RM_IHPSG13_")}
        sram_files = simulation.sram_models(macros)
        pins = netlist.cell_pins([models[1]] + sram_files)
        design = netlist.Connectivity(module, pins)
    except netlist.NetlistError as error:
        simulation.fail(f"{path}: {error}")
    print(f"scan_flush: {path}, {len(module.instances)} instances, {len(chains_expected)} chains in {args.chains}")

    # chain order from the netlist
    errors = []
    scan_in = netlist.port_bits(module, "scan_in")
    scan_out = netlist.port_bits(module, "scan_out")
    scan_in.reverse()
    scan_out.reverse()
    if len(scan_in) != len(chains_expected) or len(scan_out) != len(chains_expected):
        simulation.fail(f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs for {len(chains_expected)} chains")
    flops = [instance.name for instance in module.instances if "SCD" in pins[instance.cell]]
    traced = trace_chains(design, flops, scan_in, scan_out, errors)
    cache = {}
    for expected, found in zip(chains_expected, traced):
        index = expected["index"]
        if len(found) != len(expected["flops"]):
            errors.append(f"chain {index}: {len(found)} flops in the netlist, {len(expected['flops'])} in the report")
        for position, (want, have) in enumerate(zip(expected["flops"], found)):
            if want != have:
                errors.append(f"chain {index} position {position}: report {want}, netlist {have}")
                break
        clocks = {clock_source(design, name, cache) for name in found}
        if clocks != {expected["clock"]}:
            errors.append(f"chain {index}: report says {expected['clock']}, flops are clocked by {sorted(map(str, clocks))}")

    # shift patterns: a walking one, then random bits, then a flush
    longest = max(len(chain) for chain in traced + [chain["flops"] for chain in chains_expected])
    segment = longest + 16
    cycles = 2 * segment + longest + 4
    generator = random.Random(args.seed)
    columns = []
    for index in range(len(traced)):
        walking = [1 if cycle == index + 1 else 0 for cycle in range(segment)]
        noise = [generator.randint(0, 1) for _ in range(segment)]
        columns.append(walking + noise + [0] * (cycles - 2 * segment))
    vectors = work / "scan_in.txt"
    vectors.write_text("".join("".join(str(columns[bit][cycle]) for bit in reversed(range(len(columns)))) + "\n"
                               for cycle in range(cycles)))

    # simulation
    inputs = [name for name in module.ports if module.directions[name] == "input"]
    outputs = [name for name in module.ports if module.directions[name] != "input"]
    for name in args.clocks + args.high:
        if name not in inputs:
            simulation.fail(f"{args.top} has no input {name}")
    bench = work / "scan_flush_tb.v"
    write_bench(bench, module, inputs, outputs, cycles, scan_in, scan_out, args.clocks, args.high, vectors.resolve())
    simulation.run_icarus(work, "scan_flush_tb", models + sram_files + [path.resolve(), bench], "scan_flush", args.timeout)
    observed = (work / "scan_out.txt").read_text().split()
    if len(observed) != cycles:
        simulation.fail(f"the bench wrote {len(observed)} cycles of {cycles}")

    # compare scan_out[k] at cycle c + L with scan_in[k] at cycle c, L from the chain report
    width = len(traced)
    for index, chain in enumerate(chains_expected):
        length = len(chain["flops"])
        mismatches = []
        for cycle in range(cycles - length):
            seen = observed[cycle + length][width - 1 - index]
            if seen != str(columns[index][cycle]):
                mismatches.append((cycle, columns[index][cycle], seen))
        if mismatches:
            cycle, sent, seen = mismatches[0]
            errors.append(f"chain {index}: {len(mismatches)} bits differ after {length} shifts, "
                          f"first bit {cycle} sent {sent} came out {seen}")
        print(f"scan_flush: chain {index} {chain['clock']} length {length}, "
              f"{cycles - length} bits compared, {len(mismatches)} wrong")

    for error in errors:
        print(f"scan_flush: {error}")
    print(f"scan_flush: {len(traced)} chains, {sum(map(len, traced))} flops, {cycles} shift cycles, "
          f"{len(errors)} failures")
    sys.exit(1 if errors else 0)


def newest_stitched(folder):
    final = folder / "6_final.v"
    if final.exists():
        return final
    candidates = []
    for path in folder.glob("*.v"):
        text = path.read_text()
        if re.search(r"\(\s*scan_in\[\d+\]\s*\)", text):
            candidates.append(path)
    if not candidates:
        simulation.fail(f"no netlist in {folder} has its scan ports connected")
    return max(candidates, key=lambda path: path.stat().st_mtime)


if __name__ == "__main__":
    main()
