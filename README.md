# Tormentil-DBB

Tormentil-DBB is the receive baseband of an LPWAN end-node chip, one flat
block (`dbb`) on IHP SG13G2 at 137.5 MHz. It captures 6-bit I/Q samples at
2 MS/s into ping-pong SRAM buffers, searches them with a bank of 24 correlator
lanes that finish in successive cycles and share one threshold and top-four
stage, tracks the strongest transmission with a code DLL and a Costas loop,
deinterleaves and Viterbi-decodes its frames, and delivers bytes on an 8-bit
valid/ready stream. A daisy-chained register ring on its own 20 MHz clock
configures it. The block holds seven SRAM macros and about 69,500 placed
cells.

![routed layout by unit, run 04](runs/04_rtl_freeze.png)

Routed layout of run 04, cells coloured by unit (lanes blue, search green,
tracking orange, decoder magenta, ring yellow, macros dark grey).

## Status

The RTL is frozen (commit dd920a0), and the outline is fixed from it. The
design is not signed off. Run 04 routed the frozen RTL (flow commit 2668a44),
and its ECO stage added the nine `scan_out` port buffers (commit 4a81ccf).
The whole sign-off run on that streamed layout passed 26 checks, setup and
hold among them. Electrical failed only on the pending row of the port
buffers, which the ECO had fixed, and passes without that row. The mutant bar
is the one open sign-off item, and one own target is missed. Both stand in
`signoff/pending`. The figures below come from run 04 and its ECO, and
`runs/signoff.csv` records them.

| target | specification | measured | state |
|---|---|---|---|
| clock `clk` | 137.5 MHz (7.272 ns) | setup WNS +0.143 ns at slow, extracted, sign-off | met |
| scan shift | 20 MHz | setup +5.384 ns, hold met | met |
| hold | slow and fast | +0.046 ns (fast), +0.236 ns (slow) | met |
| uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of both modes; sign-off sdc passes | met |
| port budgets | 2.9, 3.3, 3.6 ns; ring 20 ns; scan 40% | sign-off sdc, constrained and clocks pass | met |
| slew, capacitance | kit and SDC limits | no pin over its limit | met |
| port buffers | a buffer between each port and logic | every port buffered after the ECO | met |
| placed cells | about 31,000 | 69,471 at LANES = 24, the smallest allowed | size corrected in the specification |
| LANES | 24 to 40 | 24 | met |
| pass time | at most 2,048 + LANES + 8 cycles | 2,079 edges (2,048 + 24 + 7), bench | met |
| starting utilization | 52% | 52.1% on the site grid | met |
| outline | about 5:1, fixed at RTL freeze | die 3,672.48 x 752.22 um (2,762,513 um2), core 3,652.32 x 729.54 um | fixed |
| layers | signals Metal1 to Metal5 | routed on Metal2 to Metal5; sign-off routing passes | met |
| static IR drop | at most 3% per rail | 0.110% (1.32 mV), fed where the chip's TopMetal2 would cross | met (block's share only) |
| layer RC correlation | within 8% per layer | Metal2 +0.1%, Metal3 +2.2%, Metal4 +4.2%, Metal5 +2.8% with the table fitted in run 03 | met |
| stage margins | post-route WNS within each stage's margin | 10 stages, all held | met |
| register skew | 150 ps at typical (plan) | 81 ps at typical, 128 ps at slow | met |
| SRAM clock lead | 0.8 to 1.2 ns at slow | 0.95 ns at five macros; `ileave` 0.692 ns, `surv0` 0.696 ns | open |
| DRC, LVS | kit decks, no waiver | DRC main rules 0 markers, extra rules not run (as at a release); LVS 12 of 12 | met, extra rules not run |
| bench, gate level | self-checking, sustained workload | 12 runs (16 items) pass; gatesim 24 of 24 | met |
| coverage | 90% lines and branches | passes (3 of 3) | met |
| equivalence | netlist to RTL | equiv 6 of 6, rtl 6 of 6 | met |
| mutants | 85% of all, 70% of control | 25 of 30 (83%), control passes | open |
| scan flush | every chain | 9 chains, 7,825 flops, 0 wrong bits | met |
| known outputs after reset | none unknown | 0 unknown samples in 400 cycles | met |
| power | reported | 68.9 mW on the workload at typical | reported |

Closed: specification and interface, review table with the second review's
cases, reference model, the full RTL with all seven macros, testbench and the
frame_sync unit bench, constraints for both modes, the flow from synthesis to
GDS, ECO and hand-off views, the RC fit, the own checks, and RTL freeze. Open:
two SRAM clocks that lead by less than planned, and the mutant bar.

The block is one flat level, so flat timing across a hierarchy does not
apply, and the IR drop limit is not shared out between levels inside the
block. The chip's own drop adds to the block's 0.110%.

## Tools

The flow needs the machine's EDA tools (Yosys with read_slang, OpenROAD,
Verilator, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with numpy
and pytest, and the `signoff` command, which is the project's sign-off.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model checks, the frame_sync unit bench, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid and placement into `build/dbb/` |
| `python3 model/make_cases.py --lanes 24 --out tests/cases` | regenerates the bench's cases from the reference model |
| `make signoff` | builds every stage with its reports, GDS, the ECO and the views, runs `signoff run signoff/dbb.toml`, then the own checks |
| `make checks` | the project's own checks (scan flush, known outputs after reset, targets, layer RC, stage margins) |
| `make rc-fit` | fits `flow/rc_table.tcl` to the extraction of the routed database |
| `make power-sources` | writes the IR feed points of `signoff/dbb.power.toml` from the power grid |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: function, formats, floorplan, clocking and budgets
- `doc/interface.rst`: ports, ring fields, request ordering and resets
- `doc/design_review.rst`: the plan review and the test or run for each finding
- `tb/README.rst`: the bench's runs
- `model/README.rst`: the reference model
- `runs/`: the table of runs and a record of each
