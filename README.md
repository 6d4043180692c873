# Tormentil-DBB

Tormentil-DBB is the receive baseband of an LPWAN end-node chip, one flat
block (`dbb`) on IHP SG13G2 at 137.5 MHz. It captures 6-bit I/Q samples at
2 MS/s into ping-pong SRAM buffers, searches them with a bank of 24 correlator
lanes that finish in successive cycles and share one threshold and top-four
stage, tracks the strongest transmission with a code DLL and a Costas loop,
deinterleaves and Viterbi-decodes its frames, and delivers bytes on an 8-bit
valid/ready stream. A daisy-chained register ring on its own 20 MHz clock
configures it. The block holds seven SRAM macros and about 68,000 placed
cells.

![routed layout by unit, run 02](runs/02_first_route.png)

Routed layout of run 02, cells coloured by unit (lanes blue, search green,
tracking orange, decoder magenta, ring yellow, macros dark grey).

## Status

The design is not signed off. It has been routed and streamed, and one whole
sign-off run has been made on that layout (run 02, flow commit 12a1fb9, RTL
as in run 01). Every miss of that run stands in `signoff/pending`. Figures
come from run 01 (placement) and run 02 (routed layout) as the rows say.

| target | specification | measured | state |
|---|---|---|---|
| clock `clk` | 137.5 MHz (7.272 ns) | setup WNS -0.331 ns at slow, extracted, 8 endpoints (run 02) | open: ECO on the capture SRAM enables |
| scan shift | 20 MHz | setup and hold met in `shift` at every stage (run 02) | met |
| hold | slow and fast | met at sign-off, fast-corner stage WNS +0.011 ns (run 02) | met |
| uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of both modes; sign-off sdc passes | met |
| port budgets | 2.9, 3.3, 3.6 ns; ring 20 ns; scan 40% | sign-off sdc, constrained, clocks pass (run 02) | met |
| slew, capacitance | kit and SDC limits | 3 SRAM inputs over 0.595 ns slew, 1 net at 330.6 fF of 300 (run 02) | open |
| placed cells | about 31,000 | 67,945 at LANES = 24, the smallest allowed (run 02) | size corrected in the specification |
| LANES | 24 to 40 | 24 | met |
| pass time | at most 2,048 + LANES + 8 cycles | 2,079 edges (2,048 + 24 + 7), bench | met |
| starting utilization | 52% | 52.0% at the floorplan (run 01) | met |
| outline | about 5:1 | die 3,595.68 x 737.10 um, core 3,575.52 x 714.42 um (run 01) | estimate until RTL freeze |
| layers | signals Metal1 to Metal5 | routed on Metal2 to Metal5; sign-off routing passes (run 02) | met |
| static IR drop | at most 3% per rail | 0.09% on VDD, 0.10% on VSS, fed over every TopMetal1 pin shape (run 02) | open: feed points where the chip's TopMetal2 crosses are not yet given |
| layer RC correlation | within 8% per layer | not run on the routed database | open |
| stage margins | post-route WNS within each stage's margin | no stated margin held (run 02) | open |
| register skew | 150 ps at typical (plan) | 267 ps (run 02) | open |
| SRAM clock lead | 0.8 to 1.2 ns at slow | 0.96 to 1.08 ns (run 02) | met |
| DRC, LVS | kit decks, no waiver | LVS passes (12 of 12); DRC not finished in run 02 (8 of its 9 parts written with no marker) | open |
| bench, gate level | self-checking, sustained workload | 12 runs pass; gatesim 24 of 24 (run 02) | met |
| coverage | 90% lines and branches | passes (3 of 3) | met |
| equivalence | netlist to RTL | equiv 6 of 6, rtl 6 of 6 (run 02) | met |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 | open (all) |

Closed: specification and interface, review table, reference model, the full
RTL with all seven macros, testbench, constraints for both modes, the flow from
synthesis to GDS and hand-off views, and the own checks. Open: the setup and
electrical misses above, one mutant short of the bar, scan chains that end on
flops without reset (their `scan_out` is unknown after reset in simulation),
the RC fit, register skew, DRC, and RTL freeze.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The flow needs the machine's EDA tools (Yosys with read_slang, OpenROAD,
Verilator, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with numpy
and pytest, and the `signoff` command, which is the project's sign-off.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid and placement into `build/dbb/` |
| `python3 model/make_cases.py --lanes 24 --out tests/cases` | regenerates the bench's cases from the reference model |
| `make signoff` | builds everything to GDS and views, then runs `signoff run signoff/dbb.toml` |
| `make checks` | the project's own checks (scan flush, known outputs after reset, targets, layer RC, stage margins) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: function, formats, floorplan, clocking and budgets
- `doc/interface.rst`: ports, ring fields, request ordering and resets
- `doc/design_review.rst`: the plan review and the test or run for each finding
- `tb/README.rst`: the bench's runs
- `model/README.rst`: the reference model
- `runs/`: the table of runs and a record of each
