# Tormentil-DBB

Tormentil-DBB is the receive baseband of an LPWAN end-node chip, one flat
block (`dbb`) on IHP SG13G2 at 137.5 MHz. It captures 6-bit I/Q samples at
2 MS/s into ping-pong SRAM buffers, searches them with a bank of 24 correlator
lanes that finish in successive cycles and share one threshold and top-four
stage, tracks the strongest transmission with a code DLL and a Costas loop,
deinterleaves and Viterbi-decodes its frames, and delivers bytes on an 8-bit
valid/ready stream. A daisy-chained register ring on its own 20 MHz clock
configures it. The block holds seven SRAM macros and about 71,000 placed
cells, and 17 clock gates hold three quarters of its registers.

![routed layout by unit, run 08](runs/08_release_1_2.png)

Routed layout of run 08, each cell coloured by the unit that its instance name
carries, as the legend under the picture shows: lanes blue, search green,
tracking orange, decoder magenta, ring yellow, light grey for cells whose name
carries no unit (most of the synthesized logic, the repair buffers and the
clock tree), SRAM macros dark grey, and hatched where no cell is placed.

## Status

**The block is not signed off.** Release 1.2 closes release 1.1 at the causes
of its misses. Sign-off now fails nothing. Its one open item is the mutant bar
(25 of 30 caught against 26), which rests on the `signoff` command's fixed
proof time limits and has a `tool:` row in `signoff/pending`. Every SRAM
output is now at most 74.5% of its capacitance limit, the `ring_clk` register
skew meets the plan's 150 ps, and hold repair needs 57 buffers against 1,372
in release 1.1. The `clk` register skew (191 ps against 150 ps) and the
detail-route stage margin (0.516 ns against 0.4 ns) are still missed, and the
workload takes 35.1 mW at typical, within the 40 mW goal. Every other own
check passed, the technology set-up check once it read the scripts that the
tree stage sources (commit 7031e08, run on run 08's kit).

Run 08 built every stage, the views, the sign-off and the own checks in one
`make signoff SIGNOFF_ARGS=--record` from an empty build folder at commit
1bb23de (`runs/08_release_1_2.rst`). Sign-off with `--record`
(`runs/signoff.csv`) ends in
`SIGNOFF OPEN dbb (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record`.
The figures below come from that run, and release 1.1's from run 07.

| target | specification | release 1.1 (run 07) | release 1.2 (run 08) | state |
|---|---|---|---|---|
| power | goal at most 40 mW (release 1.1) | 31.4 mW | 35.1 mW on the workload at typical (estimate); clock tree 20.1 mW against 16.4 | met |
| clock `clk` | 137.5 MHz (7.272 ns) | setup +0.041 ns | setup WNS +0.060 ns at slow, extracted, sign-off | met |
| scan shift | 20 MHz | setup +4.847 ns | setup +5.063 ns, hold +0.031 ns (fast) | met |
| hold | slow and fast | +0.020 ns (fast) | +0.031 ns (fast), +0.148 ns (slow) | met |
| uncertainty | 0.22 ns setup, 50 ps hold | in the SDC | in the SDC of both modes; sign-off sdc passes | met |
| port budgets | 2.9, 3.3, 3.6 ns; ring 20 ns; scan 40% | met | sign-off sdc, constrained and clocks pass; port skew 125 ps | met |
| slew, capacitance | kit and SDC limits | 1 pin over (64.91 fF of 64 fF) | 0 pins over; worst SRAM output 74.5% of its limit (`cap_b0` `A_DOUT[34]`) | met |
| placed cells | 66,000 (corrected plan) | 71,188 | 70,365 at LANES = 24 | met (size 2 of 2) |
| LANES | 24 to 40 | 24 | 24 | met |
| pass time | at most 2,048 + LANES + 8 cycles | 2,079 edges | 2,079 edges (2,048 + 24 + 7), bench | met |
| outline | fixed at RTL freeze, 2,762,000 to 2,763,000 um2 | 2,762,513 um2 | die 3,672.48 x 752.22 um (2,762,513 um2), utilization 62.0% | met |
| layers | signals Metal1 to Metal5 | Metal2 to Metal5 | routed on Metal2 to Metal5, 3.26 m; sign-off routing passes | met |
| static IR drop | at most 3% per rail | 0.173% | 0.218% (2.62 mV), fed where the chip's TopMetal2 would cross | met (block's share only) |
| layer RC correlation | within 8% per layer, nets over 100 um | within 2.8% | Metal2 -0.5%, Metal3 -0.8%, Metal4 -1.4%, Metal5 -0.7% (8,242 nets), table fitted on run 04 | met |
| stage margins | sign-off WNS within each stage's margin, both sides | 10 of 10 | 9 of 10 held; detail route moved 0.516 ns against its restated 0.4 ns | open (detail route) |
| register skew | 150 ps at typical (plan) | 295 ps, 280 ps | `clk` 191 ps (missed), `ring_clk` 127 ps | open (`clk`) |
| SRAM clock lead | 0.8 to 1.2 ns at slow (plan) | 0.970 to 1.128 ns | 1.012 to 1.097 ns, all seven | met |
| hold buffers | fewest (release 1.2) | 1,281 tree, 42 global route, 49 ECO | 57 tree, 0 global route, 0 ECO | met |
| DRC, LVS | kit decks, no waiver | 0 markers, 12 of 12 | DRC main rules 0 markers, extra rules not run (as at a release); LVS 12 of 12 | met, extra rules not run |
| bench, gate level | self-checking, sustained workload | 12 runs, 62 s; gatesim 24 of 24 | 12 runs (16 items) pass, 48 s against a 40 s guide; gatesim 24 of 24 | met |
| coverage | 90% lines and branches | 98.6%, 96.3% | 98.6% lines, 96.3% branches | met |
| equivalence | netlist to RTL | 6 of 6, 6 of 6 | equiv 6 of 6, rtl 6 of 6 | met |
| mutants | 26 of 30 over all, 14 of 20 in control | 25 of 30, 16 of 20 | 25 of 30 (83%), control 16 of 20; check 23 min at `patience = 4` | open (`tool:`) |
| scan flush | every chain | 9 chains, 7,829 flops, 0 wrong | 9 chains, 7,829 flops, 0 wrong bits | met |
| known outputs after reset | none unknown | 0 unknown | 0 unknown samples in 400 cycles, synthesized and final netlists | met |
| gated RTL against release 1.0's | every output in every cycle | 5 of 5 tops | 5 of 5 tops equal over 4 seeds each | met |

Open:

- The mutant bar, 25 of 30 caught against 26, with the same survivors as
  release 1.1 (3, 5, 15, 21, 22). The command replaces a mutant that its proof
  shows changes no output, and sets aside one that only changes idle RAM reads
  or a clock gate's test pin, but its proof runs under a fixed 20 s CPU limit
  and the set-aside analysis under 23 s, which `patience` does not raise
  (checked at 4 and 16, and again with signoff 1.6d). None of the four
  undecided survivors is decided within them, and by hand with 900 s each only
  15 and 22 were proved to change a pin that the set-aside rule covers. The
  row in `signoff/pending` starts with `tool:` and gives each survivor's
  reason.
- The `clk` register skew, 191 ps at typical against the plan's 150 ps.
  Global route read it at 122 ps after balancing the groups on its own
  parasitics, and the extraction moves the groups' means by up to 0.12 ns.
  Balancing on the extraction in the ECO stage is the next step
  (`signoff/pending`, `register_skew`).
- The detail-route stage margin, restated at 0.4 ns before run 08, was missed
  by 0.116 ns. The ECO stage moved setup from -0.456 to +0.060 ns with one
  resize of a gate that drives 8 loads over long wires
  (`runs/08_release_1_2.rst`), so the margin needs restating at 0.6 ns.

Known weaknesses:

- Power rests on the typical corner and a zero-delay workload run, so it is an
  estimate. The clock tree takes 20.1 mW against 16.4 mW in release 1.1,
  because the repeaters, the stretch roots and the 262 delay buffers ahead of
  early groups toggle in every cycle.
- Scan chains are stitched before the tree and cross the gate copies and the
  free stretches (51 and 35 links on a trial database), where shift hold at
  fast has less slack than inside one tree. Some copies hold only two or three
  registers (design review, C6 to C9).
- The bench takes 48 s against sign-off's 40 s guide.
- The lanes are not in index order (`runs/lane_regions.rst`).
- The kit's extra DRC rules and the density rules were not run, and scan
  capture with the gates on their functional enables was not simulated.

Closed: specification with its clock gating and hazards, interface, review
tables of the plan, of the gating and of the clock tree, reference model, the
gated RTL with all seven macros, the testbench and the frame_sync unit bench
with its gating case, the lock-step comparison of the gated RTL, constraints
for both modes, the flow from synthesis to GDS with its ECO stage, the RC fit
and its correlation, the power split, the hand-off views with their read-back,
and sign-off's electrical, slack and every other check but mutants.

The block is one flat level, so flat timing across a hierarchy does not
apply, and the IR drop limit is not shared out between levels inside the
block. The chip's own drop adds to the block's.

## Release 1.2

Release 1.2 is declared on run 08, and the block is **not signed off**. It
keeps release 1.1's RTL (commit 59d3ad9) and closes the electrical failure,
the `ring_clk` skew and the hold repair at their causes. `signoff run
signoff/dbb.toml --release` on run 08, with the lock compared, ends in
`SIGNOFF FAIL dbb (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults`,
since a release takes no pending row and the mutant bar is the one open item.

The release is the commit tagged `release-1.2` (74170bc). Its flow is that
of commit 1bb23de, which built run 08, and later commits change only
documents, records, the pending list and the technology set-up check. The
views of run 08, in `build/dbb/views`:

| view | size (bytes) |
|---|---|
| `dbb.gds` | 80,524,412 |
| `dbb.lef` | 13,840 |
| `dbb.v` | 11,699,708 |
| `dbb_slow.lib` | 36,674 |
| `dbb_typ.lib` | 36,672 |
| `dbb_fast.lib` | 36,674 |
| `dbb_slow.spef` | 69,270,182 |
| `dbb_typ.spef` | 69,270,179 |
| `dbb_fast.spef` | 69,270,182 |
| `dbb_func.sdc` | 25,464 |
| `dbb_shift.sdc` | 25,211 |

`make views` read each of them back in OpenROAD without an error, a warning
or an unmatched object. To rebuild them from a fresh checkout, run
`make signoff SIGNOFF_ARGS=--record`, which builds every stage, the views, the
sign-off and the own checks in about 2 h 40 min on this machine (or `make views`
once the flow has routed). The integration notes (`doc/integration.rst`)
describe what the views contain and how the chip takes them in.

## Release 1.1

Release 1.1 is declared on run 07, and the block is **not signed off**. It
recovers 37.4 mW of the workload's 68.8 mW by clock gating and keeps every
figure of release 1.0 but three: the capacitance of one SRAM output pin, the
register skew, and the mutant draw of the changed RTL, which misses the bar by
one as release 1.0 did. `signoff run signoff/dbb.toml --release` on run 07,
with the lock compared, ends in
`SIGNOFF FAIL dbb (not signed off): 28 passed; failed: mutants, electrical; not applicable: frozen, rebuilt, levels, faults`.

The release is the commit tagged `release-1.1` (b8c1928). Its RTL is that of commit
59d3ad9 and its flow that of commit 4cda283, which built the views, and later
commits change only documents, own checks, records and the pending list. The
views of run 07, in `build/dbb/views`:

| view | size (bytes) |
|---|---|
| `dbb.gds` | 80,673,174 |
| `dbb.lef` | 13,840 |
| `dbb.v` | 11,699,138 |
| `dbb_slow.lib` | 36,674 |
| `dbb_typ.lib` | 36,672 |
| `dbb_fast.lib` | 36,674 |
| `dbb_slow.spef` | 69,449,866 |
| `dbb_typ.spef` | 69,449,863 |
| `dbb_fast.spef` | 69,449,866 |
| `dbb_func.sdc` | 24,024 |
| `dbb_shift.sdc` | 23,771 |

`make views` read each of them back in OpenROAD without an error, a warning
or an unmatched object. A clean `make signoff` at that commit from an empty build folder reproduced run
07's figures and views exactly in 106 minutes.

## Release 1.0

Release 1.0 is the commit tagged `release-1.0` (84380e8), declared on run 06
and not signed off (the mutant bar, 25 of 30). Its `.ci/run` still passes from
that tag on this machine (7 of 7 steps), and `make signoff` at the tag rebuilds
its views. That whole rebuild was not repeated for this release.

## Tools

The flow needs the machine's EDA tools (Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, the
flow platform in `$FLOW_HOME`, Python 3 with numpy and pytest, and the
`signoff` command, which is the project's sign-off.

## Use

From a fresh checkout:

| command | does | time |
|---|---|---|
| `make ci` | the test command: model checks, the frame_sync unit bench, the lock-step comparison of the gated RTL, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan check, the own checks' tests, the views read-back test, and `signoff run --early` on the placed database | about 25 min |
| `make signoff` | every stage with its reports, the GDS, the ECO stage and the views, then `signoff run signoff/dbb.toml`, then the own checks | about 3 h |
| `make views` | the hand-off views from the final database, each read back in OpenROAD | about 9 min once routed |
| `make checks` | the own checks: technology set-up, scan flush, known outputs after reset, targets, layer RC, stage margins, gated RTL against release 1.0's | about 15 min |
| `make power-split` | power by kind, clock branch, unit and clock gate from the sign-off's power table | 1 min |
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
- `doc/rc_table.rst`, `doc/margins.rst`: the RC table with its correlation, and the margin table, of run 08
- `doc/design_review.rst`: the plan review, the reviews of the clock gating and of the clock tree, and the test or run for each finding
- `tb/README.rst`, `model/README.rst`, `checks/README.rst`: the bench, the reference model and the own checks
- `runs/`: the table of runs and a record of each
