# Tormentil-DBB

Tormentil-DBB is the receive baseband of an LPWAN end-node chip, one flat
block (`dbb`) on IHP SG13G2 at 137.5 MHz. It captures 6-bit I/Q samples at
2 MS/s into ping-pong SRAM buffers, searches them with a bank of 24 correlator
lanes that finish in successive cycles and share one threshold and top-four
stage, tracks the strongest transmission with a code DLL and a Costas loop,
deinterleaves and Viterbi-decodes its frames, and delivers bytes on an 8-bit
valid/ready stream. A daisy-chained register ring on its own 20 MHz clock
configures it. The block holds seven SRAM macros and places about 66,400
cells.

![placement by unit, run 01](runs/01_first_placement.png)

Placement of run 01 (lanes blue, search green, tracking orange, decoder
magenta, ring yellow, macros dark grey).

## Status

Figures are from commit 4c568c0 (run 01) unless a row says otherwise. The
design is not signed off: it has been placed but not yet routed.

| target | specification | measured | state |
|---|---|---|---|
| clock `clk` | 137.5 MHz (7.272 ns) | setup WNS +0.087 ns at slow after placement, `func` | placed only |
| scan shift | 20 MHz | setup WNS +5.898 ns at slow after placement, `shift` | placed only |
| setup, hold | slow with 5% OCV; hold at slow and fast | hold -0.605 ns at SRAM inputs, ideal clocks | open: clock tree |
| uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of both modes | met |
| port budgets | 2.9, 3.3, 3.6 ns; ring 20 ns; scan 40% | early sign-off: sdc, constrained, exceptions pass | met before routing |
| placed cells | about 31,000 | 66,375 at LANES = 24 (smallest allowed) | size corrected in the specification |
| LANES | 24 to 40 | 24 | met |
| pass time | at most 2,048 + LANES + 8 cycles | 2,079 edges (2,048 + 24 + 7), bench | met |
| starting utilization | 52% | 52.0% at the floorplan | met |
| outline | about 5:1 | die 3,595.68 x 737.10 um, core 3,575.52 x 714.42 um | estimate until RTL freeze |
| layers | signals Metal1 to Metal5 | routing Metal2 to Metal5 set in the flow | not routed |
| static IR drop | at most 3% per rail | not run | open |
| layer RC correlation | within 8% per layer | not run | open |
| stage margins | post-route WNS within each stage's margin | margins written by each stage | open |
| bench | self-checking, sustained workload | 11 runs pass (signoff bench 15 of 15) | met |
| coverage | 90% lines and branches | passes (signoff coverage 3 of 3) | met |
| mutants | 26 of 30, 14 of 20 | 17 of 30, 11 of 20 | open, in signoff/pending |

Closed: specification and interface, review table, reference model, full RTL
with all seven macros, testbench, constraints for both modes, the flow through
placement, and the early sign-off of the placed database. Open: mutant
survivors, scan stitching, clock tree, routing, GDS, the whole sign-off run,
IR drop, RC correlation and RTL freeze.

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
| `signoff run signoff/dbb.toml` | the whole sign-off (needs a routed database, not yet built) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: function, formats, floorplan, clocking and budgets
- `doc/interface.rst`: ports, ring fields, request ordering and resets
- `doc/design_review.rst`: the plan review and the test or run for each finding
- `tb/README.rst`: the bench's runs
- `model/README.rst`: the reference model
- `runs/`: the table of runs and a record of each
