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

![routed layout by unit, run 06](runs/06_closure.png)

Routed layout of run 06, cells coloured by unit (lanes blue, search green,
tracking orange, decoder magenta, ring yellow, macros dark grey).

## Status

**The block is not signed off.** One sign-off item stays open: the mutant bar,
25 of 30 caught against 26, after three rounds of bench work. Everything else
that sign-off judges passed on run 06, and every own check passed.

Run 06 built the frozen RTL (commit dd920a0) from an empty build folder with
`make signoff` at commit e65b0c9. Its ECO stage was stopped twice and ran again
on the same detail-route database at commit 412e34a, where the flow finished;
no other stage input changed in between (`runs/06_closure.rst`). Sign-off ran
on that database at commit 364b916, with `--record` (`runs/signoff.csv`), and
ends in
`SIGNOFF OPEN dbb (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record`.
The own checks ran after it, the technology set-up check again at commit
8142fd9 once its reading of the clock tree script was fixed. The figures below
come from that run.

| target | specification | measured (run 06) | state |
|---|---|---|---|
| clock `clk` | 137.5 MHz (7.272 ns) | setup WNS +0.151 ns at slow, extracted, sign-off | met |
| scan shift | 20 MHz | setup +6.065 ns, hold met | met |
| hold | slow and fast | +0.043 ns (fast), +0.208 ns (slow) | met |
| uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of both modes; sign-off sdc passes | met |
| port budgets | 2.9, 3.3, 3.6 ns; ring 20 ns; scan 40% | sign-off sdc, constrained and clocks pass | met |
| slew, capacitance | kit and SDC limits | sign-off electrical passes, 0 pins over | met |
| placed cells | 66,000 (corrected plan) | 68,961 at LANES = 24, the smallest allowed | met (size 2 of 2) |
| LANES | 24 to 40 | 24 | met |
| pass time | at most 2,048 + LANES + 8 cycles | 2,079 edges (2,048 + 24 + 7), bench | met |
| outline | fixed at RTL freeze, 2,762,000 to 2,763,000 um2 | die 3,672.48 x 752.22 um (2,762,513 um2), starting utilization 52.1% | met |
| layers | signals Metal1 to Metal5 | routed on Metal2 to Metal5; sign-off routing passes | met |
| static IR drop | at most 3% per rail | 0.125% (VDD 1.50 mV, VSS 1.13 mV), fed where the chip's TopMetal2 would cross | met (block's share only) |
| layer RC correlation | within 8% per layer, nets over 100 um | Metal2 +0.8%, Metal3 -0.8%, Metal4 -0.0%, Metal5 +1.2% (8,249 nets), table fitted on run 04 | met |
| stage margins | sign-off WNS within each stage's margin, both sides | 10 of 10 held | met |
| register skew | 150 ps at typical (plan) | `clk` 107 ps, `ring_clk` 144 ps | met |
| SRAM clock lead | 0.8 to 1.2 ns at slow (plan) | 0.977 to 1.128 ns, all seven | met |
| DRC, LVS | kit decks, no waiver | DRC main rules 0 markers, extra rules not run (as at a release); LVS 12 of 12 | met, extra rules not run |
| bench, gate level | self-checking, sustained workload | 12 runs (16 items) pass, 45 s against a 40 s guide; gatesim 24 of 24 | met |
| coverage | 90% lines and branches | 98.6% lines, 98.1% branches | met |
| equivalence | netlist to RTL | equiv 6 of 6, rtl 6 of 6 | met |
| mutants | 26 of 30 over all, 14 of 20 in control | 25 of 30 (83%), control 17 of 20 | open |
| scan flush | every chain | 9 chains, 7,825 flops, 0 wrong bits | met |
| known outputs after reset | none unknown | 0 unknown samples in 400 cycles, synthesized and final netlists | met |
| power | reported | 68.8 mW on the workload at typical (estimate) | reported |

Open, with its figure and cause in `signoff/pending`:

- the mutant bar, 25 of 30 caught against 26. Three rounds of bench work (the
  reset and threshold runs with the second review's cases, checks of every
  output and status read in every cycle, and a core reset inside a ring
  reset) caught none of the last five. One needs a whole decoded block at
  SF 2,048 (67 million cycles), and the other four change no port: sign-off's
  proof decided none of them within its limit.

Known weaknesses:

- Power at typical is 68.8 mW in runs 05 and 06 (68.9 mW in run 04), against
  51.6 mW in run 03. The frame synchronizer's 256-value history and its unit
  ring turn in every cycle, even while the tracker is idle. The RTL is frozen
  and this is not changed. Power rests on the typical corner only, so it is an
  estimate.
- The bench takes 45 s against sign-off's 40 s guide, 18 s of it in
  `sf8192`, whose sync word alone is 655,000 samples.
- The global-route estimate reads nets under 25 um 22 to 70% high. The
  `cap_b1` memory enable path read optimistic at global route in runs 05 and
  06 and missed at detail route (-0.203 and -0.017 ns) until the ECO stage
  sized a driver.
- The ECO stage routes every net on an SRAM pin or a port again in each
  round, about 19 minutes a round.
- The lanes are not in index order. The placer's own arrangement is kept,
  because lane fences cost more than 3 ns of setup at global placement
  (`runs/lane_regions.rst`).
- The kit's extra DRC rules and the density rules were not run.

Closed: specification, interface, review table, reference model, the frozen
RTL with all seven macros, testbench and the frame_sync unit bench,
constraints for both modes, the flow from synthesis to GDS with its ECO stage,
the RC fit and its correlation, the clock trees, the stage margins, the
hand-off views with their read-back, and the hand-off documents.

The block is one flat level, so flat timing across a hierarchy does not
apply, and the IR drop limit is not shared out between levels inside the
block. The chip's own drop adds to the block's.

## Release 1.0

Release 1.0 is declared on run 06, and the block is **not signed off**. The
mutant bar is the one miss. It has had three different attempts, and the
requirements then let the release go on from the best routed database with
the miss listed. `signoff run signoff/dbb.toml --release` on run 06 ends in
`SIGNOFF FAIL dbb (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults`.

The release is this commit. Its RTL and flow are those of commit 412e34a,
which built the views, and later commits change only documents, own checks,
records and the pending list. The views of run 06, in `build/dbb/views`:

| view | size (bytes) |
|---|---|
| `dbb.gds` | 78,963,960 |
| `dbb.lef` | 13,840 |
| `dbb.v` | 11,370,194 |
| `dbb_slow.lib` | 36,673 |
| `dbb_typ.lib` | 36,672 |
| `dbb_fast.lib` | 36,674 |
| `dbb_slow.spef` | 67,894,793 |
| `dbb_typ.spef` | 67,894,790 |
| `dbb_fast.spef` | 67,894,793 |
| `dbb_func.sdc` | 25,596 |
| `dbb_shift.sdc` | 25,343 |

`make views` read each of them back in OpenROAD without an error, a warning
or an unmatched object (`build/dbb/reports/views_readback.txt`). To rebuild
them from a fresh checkout, run `make signoff`, which builds every stage, the
views and the sign-off in about 3 h on this machine (or `make views` once the
flow has routed). The integration notes (`doc/integration.rst`) describe what
the views contain and how the chip takes them in.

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
| `make signoff` | every stage with its reports, the GDS, the ECO stage and the views, then `signoff run signoff/dbb.toml`, then the own checks | about 3 h |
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
- `doc/rc_table.rst`, `doc/margins.rst`: the RC table with its correlation, and the margin table, of run 06
- `doc/design_review.rst`: the plan review and the test or run for each finding
- `tb/README.rst`, `model/README.rst`, `checks/README.rst`: the bench, the reference model and the own checks
- `runs/`: the table of runs and a record of each
