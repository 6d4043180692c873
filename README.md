# Tormentil-DBB

Tormentil-DBB is the receive baseband of an LPWAN end-node chip, one flat
block (`dbb`) on IHP SG13G2 at 137.5 MHz. It captures 6-bit I/Q samples at
2 MS/s into ping-pong SRAM buffers, searches them with a bank of 24 correlator
lanes that finish in successive cycles and share one threshold and top-four
stage, tracks the strongest transmission with a code DLL and a Costas loop,
deinterleaves and Viterbi-decodes its frames, and delivers bytes on an 8-bit
valid/ready stream. A daisy-chained register ring on its own 20 MHz clock
configures it. The block holds seven SRAM macros and about 69,000 placed
cells.

![routed layout by unit, run 05](runs/05_closure.png)

Routed layout of run 05, cells coloured by unit (lanes blue, search green,
tracking orange, decoder magenta, ring yellow, macros dark grey).

## Status

**The block is not signed off.** Run 05 built the frozen RTL (commit dd920a0)
from an empty build folder with `make signoff` at commit 7769006, and its
sign-off and own checks ran again on the same database at commits 720428c and
e29a5aa. The figures below come from that run (`runs/05_closure.rst`,
`runs/signoff.csv`). The last whole sign-off run (commit e29a5aa, with
`--record`) ends in
`SIGNOFF OPEN dbb (not signed off): 26 passed; open: mutants, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record`,
and the own checks miss the `ring_clk` skew and one stage margin.

| target | specification | measured (run 05) | state |
|---|---|---|---|
| clock `clk` | 137.5 MHz (7.272 ns) | setup WNS +0.255 ns at slow, extracted, sign-off | met |
| scan shift | 20 MHz | setup +6.033 ns, hold met | met |
| hold | slow and fast | +0.040 ns (fast), +0.221 ns (slow) | met |
| uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of both modes; sign-off sdc passes | met |
| port budgets | 2.9, 3.3, 3.6 ns; ring 20 ns; scan 40% | sign-off sdc, constrained and clocks pass | met |
| slew, capacitance | kit and SDC limits | one SRAM output over: `cap_a0` A_DOUT[42] 73.84 fF of 64 fF at slow | open |
| placed cells | 66,000 (corrected plan) | 68,936 at LANES = 24, the smallest allowed | met (size 2 of 2) |
| LANES | 24 to 40 | 24 | met |
| pass time | at most 2,048 + LANES + 8 cycles | 2,079 edges (2,048 + 24 + 7), bench | met |
| outline | fixed at RTL freeze, 2,762,000 to 2,763,000 um2 | die 3,672.48 x 752.22 um (2,762,513 um2), starting utilization 52.1% | met |
| layers | signals Metal1 to Metal5 | routed on Metal2 to Metal5; sign-off routing passes | met |
| static IR drop | at most 3% per rail | 0.125% (1.50 mV), fed where the chip's TopMetal2 would cross | met (block's share only) |
| layer RC correlation | within 8% per layer, nets over 100 um | Metal2 +0.8%, Metal3 -1.0%, Metal4 +0.1%, Metal5 +1.7% (8,232 nets), table fitted on run 04 | met |
| stage margins | sign-off WNS within each stage's margin, both sides | 9 of 10 held; detail route -0.203 ns against +0.255 ns with a 0.05 ns margin | open |
| register skew | 150 ps at typical (plan) | `clk` 112 ps; `ring_clk` 259 ps | open (`ring_clk`) |
| SRAM clock lead | 0.8 to 1.2 ns at slow (plan) | 0.965 to 1.119 ns, all seven | met |
| DRC, LVS | kit decks, no waiver | DRC main rules 0 markers, extra rules not run (as at a release); LVS 12 of 12 | met, extra rules not run |
| bench, gate level | self-checking, sustained workload | 12 runs (16 items) pass, 45 s against a 40 s guide; gatesim 24 of 24 | met |
| coverage | 90% lines and branches | 98.6% lines, 98.1% branches | met |
| equivalence | netlist to RTL | equiv 6 of 6, rtl 6 of 6 | met |
| mutants | 26 of 30 over all, 14 of 20 in control | 25 of 30 (83%), control 17 of 20 | open |
| scan flush | every chain | 9 chains, 7,825 flops, 0 wrong bits | met |
| known outputs after reset | none unknown | 0 unknown samples in 400 cycles, synthesized and final netlists | met |
| power | reported | 68.8 mW on the workload at typical (estimate) | reported |

Open, each with its figure and cause in `signoff/pending`:

- the mutant bar, 25 of 30 caught against 26. Three rounds of bench work (the
  reset and threshold runs, the second review's cases, and checks of every
  output and status read in every cycle) caught none of the last five, and no
  port-level run within the bench's budget can see them;
- one SRAM output over its load limit, `cap_a0` A_DOUT[42] at 73.84 fF of
  64 fF at slow, which the ECO stage's last reroute left without a check after
  it;
- `ring_clk` register skew, 259 ps at typical against the 150 ps planned;
- the detail route stage's margin, whose 0.05 ns did not allow for the ECO's
  repair (-0.203 ns at detail route, +0.255 ns at sign-off).

Known weaknesses:

- Power at typical is 68.9 mW in run 04 and 68.8 mW in run 05, against
  51.6 mW in run 03. The frame synchronizer's 256-value history and its unit
  ring turn in every cycle, even while the tracker is idle. The RTL is frozen
  and this is not changed. Power rests on the typical corner only, so it is an
  estimate.
- The bench takes 45 s against sign-off's 40 s guide, 18 s of it in
  `sf8192`, whose sync word alone is 655,000 samples.
- The global-route estimate reads nets under 25 um 22 to 70% high, and it
  read the one path that failed at detail route (the `cap_b1` memory enable)
  at least 0.36 ns optimistic.
- The lanes are not in index order. The placer's own arrangement is kept,
  because lane fences cost more than 3 ns of setup at global placement
  (`runs/lane_regions.rst`).
- The kit's extra DRC rules and the density rules were not run.

Closed: specification, interface, review table, reference model, the frozen
RTL with all seven macros, testbench and the frame_sync unit bench,
constraints for both modes, the flow from synthesis to GDS with its ECO stage,
the RC fit and its correlation, the hand-off views with their read-back, and
the hand-off documents.

The block is one flat level, so flat timing across a hierarchy does not
apply, and the IR drop limit is not shared out between levels inside the
block. The chip's own drop adds to the block's.

## Release 1.0

Release 1.0 is not declared. Its views are built and read back from run 05,
but items are still open, so `signoff run signoff/dbb.toml --release` on run
05 (commit 720428c) ends in
`SIGNOFF FAIL dbb (not signed off): 27 passed; failed: mutants, electrical`.
The mutant bar has had three rounds of bench work. The SRAM output load, the
`ring_clk` skew and the detail route margin have had one attempt each, not the
three after which a release goes on with a miss.

The views of run 05 (commit 720428c), in `build/dbb/views`:

| view | size (bytes) |
|---|---|
| `dbb.gds` | 78,860,558 |
| `dbb.lef` | 13,840 |
| `dbb.v` | 11,368,616 |
| `dbb_slow.lib` | 36,671 |
| `dbb_typ.lib` | 36,671 |
| `dbb_fast.lib` | 36,674 |
| `dbb_slow.spef` | 67,808,465 |
| `dbb_typ.spef` | 67,808,462 |
| `dbb_fast.spef` | 67,808,465 |
| `dbb_func.sdc` | 24,096 |
| `dbb_shift.sdc` | 24,013 |

`make views` read each of them back in OpenROAD without an error, a warning
or an unmatched object (`build/dbb/reports/views_readback.txt`). To rebuild
them from a fresh checkout, run `make signoff` (or `make views` once the
flow has routed).

## Tools

The flow needs the machine's EDA tools (Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, the
flow platform in `$FLOW_HOME`, Python 3 with numpy and pytest, and the
`signoff` command, which is the project's sign-off.

## Use

From a fresh checkout:

| command | does | time |
|---|---|---|
| `make ci` | the test command: model checks, the frame_sync unit bench, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan check, the own checks' tests, the views read-back test, and `signoff run --early` on the placed database | about 25 min |
| `make signoff` | every stage with its reports, the GDS, the ECO stage and the views, then `signoff run signoff/dbb.toml`, then the own checks | about 2 h 40 min |
| `make views` | the hand-off views from the final database, each read back in OpenROAD | about 9 min once routed |
| `make checks` | the own checks: technology set-up, scan flush, known outputs after reset, targets, layer RC, stage margins | about 10 min |
| `make doc-tables RUN="run NN (commit ...)"` | the RC and margin tables of `doc/` from the run in the build folder | about 3 min |
| `make rc-fit` | fits `flow/rc_table.tcl` to the extraction of the routed database | about 3 min |
| `make power-sources` | writes the IR feed points of `signoff/dbb.power.toml` from the power grid | 1 min |

Every stage saves its database in `build/dbb` and is redone only when the
content of its inputs changes. `build/` may be a link to a cache folder; every
result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: function, formats, floorplan, clocking, budgets and stage margins
- `doc/interface.rst`: ports, ring fields, outputs cycle by cycle, resets
- `doc/integration.rst`: outline, pins, supplies, clocks, port budgets, views, scan and what was not checked
- `doc/technology.rst`: what the flow takes from the kit and what it tightens
- `doc/rc_table.rst`, `doc/margins.rst`: the RC table with its correlation, and the margin table, of run 05
- `doc/design_review.rst`: the plan review and the test or run for each finding
- `tb/README.rst`, `model/README.rst`, `checks/README.rst`: the bench, the reference model and the own checks
- `runs/`: the table of runs and a record of each
