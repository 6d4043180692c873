#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import simulation  # noqa: E402

CORE_PERIOD = 7.272
RING_PERIOD = 50.0
WATCHED = ["byte_valid", "ring_out", "agc_gain", "scan_out"]


def write_bench(path, module, cycles, seed):
    inputs = [name for name in module.ports if module.directions[name] == "input"]
    outputs = [name for name in module.ports if module.directions[name] != "input"]
    for name in ["clk", "ring_clk", "rst_n", "ring_rst_n", "rx_valid", "rx_i", "rx_q", "byte_ready",
                 "ring_capture", "ring_shift"] + WATCHED:
        if name not in module.ports:
            simulation.fail(f"{module.name} has no port {name}")

    lines = ["`timescale 1ns/1ps", "module reset_known_tb;"]
    for name in inputs + outputs:
        bounds = module.ranges.get(name)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        lines.append(f"  {'reg' if name in inputs else 'wire'} {width}{netlist.verilog_name(name)};")
    watched = ", ".join(WATCHED)
    lines += [
        "  integer cycle;",
        "  integer ring_cycle;",
        "  integer failures;",
        "  reg released;",
        "  reg [31:0] noise;",
        f"  dbb dut ({', '.join(f'.{netlist.verilog_name(name)}({netlist.verilog_name(name)})' for name in inputs + outputs)});",
        "",
        f"  always #{CORE_PERIOD / 2:.3f} clk = ~clk;",
        "",
        "  initial begin",
        "    #3.1;",
        f"    forever #{RING_PERIOD / 2:.3f} ring_clk = ~ring_clk;",
        "  end",
        "",
        "  initial begin",
    ]
    for name in inputs:
        lines.append(f"    {netlist.verilog_name(name)} = '0;")
    lines += [
        "    released = 1'b0;",
        "    failures = 0;",
        f"    noise = 32'd{seed};",
        "    repeat (3) @(negedge ring_clk);",
        "    ring_rst_n = 1'b1;",
        "    @(negedge clk);",
        "    rst_n = 1'b1;",
        "    released = 1'b1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        "      noise = noise * 32'd1664525 + 32'd1013904223;",
        "      rx_valid = (cycle % 8) == 0;",
        "      rx_i = noise[29:24];",
        "      rx_q = noise[21:16];",
        "      byte_ready = noise[8];",
        "    end",
        "    $display(\"reset_known: %0d cycles after release, %0d unknown samples\", cycle, failures);",
        "    $finish;",
        "  end",
        "",
        "  // ring: capture once, then shift the captured word out",
        "  initial begin",
        "    ring_cycle = 0;",
        "    wait (released);",
        "    forever begin",
        "      @(negedge ring_clk);",
        "      ring_capture = ring_cycle == 3;",
        "      ring_shift = ring_cycle > 4;",
        "      ring_cycle = ring_cycle + 1;",
        "    end",
        "  end",
        "",
        "  always @(negedge clk or negedge ring_clk) begin",
        f"    if (released && ^{{{watched}}} === 1'bx) begin",
        "      failures = failures + 1;",
        "      if (failures <= 10)",
        f"        $display(\"reset_known: unknown at %0t ps, cycle %0d: byte_valid %b ring_out %b agc_gain %b scan_out %b\", "
        f"$time, cycle, {watched});",
        "    end",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", help="default: build/dbb/1_synth.v and build/dbb/6_final.v if it exists")
    parser.add_argument("--top", default="dbb")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--seed", type=int, default=12345)
    parser.add_argument("--work", default="build/dbb/checks/reset_known")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    paths = [Path(path) for path in args.netlist] if args.netlist else \
        [Path("build/dbb/1_synth.v")] + [path for path in [Path("build/dbb/6_final.v")] if path.exists()]
    failed = False
    for path in paths:
        if not path.exists():
            simulation.fail(f"missing netlist {path}")
        work = Path(args.work) / path.stem
        try:
            modules = netlist.read(path)
        except netlist.NetlistError as error:
            simulation.fail(f"{path}: {error}")
        module = modules.get(args.top)
        if module is None:
            simulation.fail(f"{path} has no module {args.top}")
        macros = {instance.cell for each in modules.values() for instance in each.instances
                  if instance.cell.startswith("RM_IHPSG13_")}
        unknown = {instance.cell for each in modules.values() for instance in each.instances
                   if instance.cell not in modules and not instance.cell.startswith(netlist.CELL_PREFIXES)}
        if unknown:
            simulation.fail(f"{path} instantiates cells without a model: {' '.join(sorted(unknown))}")

        models = simulation.delayed_cell_models(work)
        bench = work / "reset_known_tb.v"
        write_bench(bench, module, args.cycles, args.seed)
        output = simulation.run_icarus(work, "reset_known_tb", models + simulation.sram_models(macros) +
                                       [path.resolve(), bench], "reset_known", args.timeout)
        summary = [line for line in output.splitlines() if line.startswith("reset_known:")]
        print("\n".join(f"{line} ({path})" for line in summary))
        final = [line for line in summary if "unknown samples" in line]
        if len(final) != 1:
            simulation.fail(f"the bench on {path} did not finish, log in {work}")
        if not final[0].endswith(" 0 unknown samples"):
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
