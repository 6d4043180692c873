Run 05: closure on the frozen RTL
=================================

Built with ``make signoff`` from an empty build folder at commit 7769006, on 4
threads for every stage and 8 for the router. The stage inputs did not change
after that commit, so the sign-off and the own checks ran again on the same
database at commit 720428c, with the bench that checks every output in every
cycle, and the sign-off once more at commit e29a5aa with the final pending
list. The RTL is the frozen RTL of run 04.

.. image:: 05_closure.png
   :width: 100%

Changes against run 04
----------------------

- RC table refitted on run 04's routed database. Its fit had counted coupling
  capacitance twice and left out the wires that the global-route estimate
  draws from each pin to its gcell centre, so the estimate read 0.78 ns
  pessimistic while the per-layer check agreed with the same wrong figures.
  Layers are now fitted over the nets longer than 100 um, via resistance per
  estimated via, and capacitance is scaled per corner as sign-off reads it.
  The placement wire RC comes from every signal net per routed micron, and the
  clock wire RC from the registers' mean clock arrival.
- The clock tree aims the SRAM clocks at 1.0 to 1.1 ns ahead of the registers'
  mean, and gives the few registers that hang on branch nets a buffer of their
  own to reach leaf level.
- Global route repairs setup to a margin of 0.15 ns.
- Stage reports before placement repair time their high-fanout nets (resets,
  ``scan_en`` and about 150 logic nets) as ideal, and every stage states a
  two-sided margin with its cause.
- The targets check now times the clock tree with the flow's own extraction.
  In run 04 it had timed it without wires, so its SRAM leads (0.692 ns at
  ``ileave``) and its skew (81 ps) were wrong. Measured properly, run 04 had
  leads of 0.842 to 1.116 ns and a ``clk`` skew of 175 ps at typ.
- Lane fences were tried at global placement and rejected (Lane placement
  regions at global placement).

Timing by stage
---------------

============= =========== =========== ================= ===============================
stage         setup WNS   margin      hold WNS          parasitics
============= =========== =========== ================= ===============================
synthesis     -0.732      1.0         ideal clocks      none, high-fanout nets ideal
floorplan     +0.064      0.5         ideal clocks      none, high-fanout nets ideal
power grid    +0.064      0.5         ideal clocks      none, high-fanout nets ideal
global place  -0.184      0.5         ideal clocks      placement
placement     +0.097      0.3         ideal clocks      placement
scan          +0.081      0.3         ideal clocks      placement
clock tree    +0.105      0.3         +0.039 (fast)     placement
global route  -0.001      0.5         +0.049 (fast)     global route
detail route  -0.203      0.05        +0.026 (fast)     extracted
ECO           +0.255      0.05        +0.025 (fast)     extracted
sign-off      +0.255                  +0.040 (fast)     extracted, own
============= =========== =========== ================= ===============================

Figures in ns, ``func`` at slow unless marked. ``shift`` met setup (+6.033
ns) and hold at the ECO stage.

The global-route estimate now reads within 0.26 ns of the final figure,
against 0.78 ns in run 04. Its worst path was in the tracker's despreader
(-0.001 ns). Extraction then found one path that the estimate had read
optimistic: ``sample_count[0]`` to the ``cap_b1`` memory enable, -0.203 ns
at detail route, across 600 um to the east capture macro. The ECO stage sized
its driver and swapped a pin in its first round and cleared the slew and
capacitance misses in the next two (18 cells changed, 17 buffers at SRAM pins
and ports), ending at +0.255 ns::

    eco round 1: setup WNS -0.205 ns, hold WNS 0.025 ns, 13 pins over their limits, 0 output ports without a buffer
    eco round 2: setup WNS 0.255 ns, hold WNS 0.025 ns, 3 pins over their limits, 0 output ports without a buffer
    eco round 3: setup WNS 0.255 ns, hold WNS 0.025 ns, 1 pins over their limits, 0 output ports without a buffer

The worst setup paths after the ECO are in the tracker's loop filter and the
peak detector's status copy::

    0.255 ns  u_tracker.u_loop_filter.early_minor[2]$_DFFE_PN0P_/Q -> u_tracker.u_loop_filter.early_major[24]$_DFF_PN0_/D
    0.259 ns  u_search.u_peak.read_slot$_DFFE_PN0P_/Q -> status[171]$_DFFE_PN0P_/D
    0.262 ns  u_search.lane_wrap[16]$_DFF_PN0_/Q -> u_search.gen_lane[22].u_lane/sign_i$_DFF_PN0_/D

Every stage margin held except detail route's. Its 0.05 ns allowed for the
sign-off extraction of the same wires, but the ECO stage that follows changed
the one failing path, so the detail route figure read 0.458 ns pessimistic.

Clock tree
----------

From ``build/dbb/reports/6_final.clock.txt`` (extracted)::

    clock arrival at slow, extracted parasitics (ns)
    group                   sinks      min     mean      max     skew
    clk registers            7014    2.285    2.360    2.446    0.161
    ring_clk registers        811    1.845    1.912    2.189    0.344
    clock arrival at typ, extracted parasitics (ns)
    clk registers            7014    1.446    1.494    1.558    0.112
    ring_clk registers        811    1.172    1.229    1.431    0.259

The SRAM clocks lead the registers' mean by 0.965 to 1.119 ns at slow, inside
the planned 0.8 to 1.2 ns. ``clk`` skew is 112 ps at typ against 175 ps in
run 04, once the nine registers on branch nets had their own buffers.
``ring_clk`` misses the planned 150 ps at typ with 259 ps: 85 ring registers
(``config_register``, ``config_hold`` and ``shift_register`` bits 114 to 127)
sit on a branch that arrives 0.2 ns after the other 726. The tree stage
balances ``clk`` only.

Sign-off
--------

The whole run at commit 720428c, with the new bench::

    FAIL  electrical   15 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_search.cap_a0.u_macro/A_DOUT[42] 73.84 fF (at most 64)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_search.cap_a0.u_macro/A_DOUT[42] 66.39 fF (at most 64)
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL dbb (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.255 ns at slow, hold +0.040 ns at fast, shift +6.033 ns, routing 0
markers, antenna, DRC 0 markers (main rules), LVS 12 of 12, IR drop 0.125%
(1.50 mV), power 68.8 mW, gatesim 24 of 24, bench 16 of 16, coverage 98.6% of
lines and 98.1% of branches, mutants 25 of 30 (control 17 of 20).

``A_DOUT[42]`` of ``cap_a0`` drives its read register at x = 1,380 um, east of
the macro, over a long wire. The ECO stage's third round still found one pin
over its limit, buffered it and routed the SRAM pin nets again, and then
stopped without checking the result, so the new route of this net went
unseen. The next run's ECO must check once more after its last round. The
pin stands in ``signoff/pending``, and the whole run at commit e29a5aa, with
``--record``::

    OPEN  electrical   15 of 19 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN dbb (not signed off): 26 passed; open: mutants, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run signoff/dbb.toml --release`` on the same database at commit
720428c, where the SRAM pin was not yet listed::

    FAIL  electrical   15 of 19 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF FAIL dbb (not signed off): 27 passed; failed: mutants, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Views
-----

``make views`` wrote the eleven views (sizes in the README) and read each of
them back in OpenROAD, from ``build/dbb/reports/views_readback.txt``::

    readback dbb.lef: 58 signal pins, supplies VDD VSS
    readback abstract: no errors, no warnings, every object matched
    readback dbb.v: 68943 instances, 58 ports
    readback dbb_slow.spef: 0 unannotated drivers (0 without loads), 0 partially annotated
    readback func: no errors, no warnings, every object matched
    readback shift: no errors, no warnings, every object matched

Own checks
----------

=========================== ================================================================
check                       result
=========================== ================================================================
technology set-up           28 items, 0 failed (only tightens or removes)
scan flush                  9 chains, 7,825 flops, 2,667 shift cycles, 0 failures
known outputs after reset   0 unknown samples in 400 cycles, synthesized and final netlists
layer RC correlation        Metal2 +0.8%, Metal3 -1.0%, Metal4 +0.1%, Metal5 +1.7% (8,232
                            nets over 100 um), all within 8%
stage margins               10 stages, 1 outside its margin (detail route)
targets                     25 rows, 1 missed: ``ring_clk`` register skew 259 ps at typ
=========================== ================================================================

Before and after
----------------

=============================== ======================= =======================
figure                          run 04                  run 05
=============================== ======================= =======================
setup WNS at slow, sign-off     +0.143 ns               +0.255 ns
hold WNS at fast, sign-off      +0.046 ns               +0.040 ns
shift setup WNS                 +5.384 ns               +6.033 ns
global-route estimate           -0.637 ns               -0.001 ns
distance to sign-off            0.780 ns                0.256 ns
placed cells                    69,471                  68,936
utilization after routing       61.2%                   60.7%
wire length                     3.19 m                  3.18 m
``clk`` skew at typ             175 ps (measured again) 112 ps
``ring_clk`` skew at typ        not measured            259 ps
SRAM clock lead at slow         0.842 to 1.116 ns       0.965 to 1.119 ns
                                (measured again)
layer RC, nets over 100 um      see below               Metal2 +0.8%, Metal3 -1.0%,
                                                        Metal4 +0.1%, Metal5 +1.7%
stage margins held              10 of 10 one-sided      9 of 10 two-sided
IR drop                         0.110% (1.32 mV)        0.125% (1.50 mV)
power at typical                68.9 mW                 68.8 mW
mutants                         25 of 30                25 of 30
bench time                      76 s                    45 s
electrical                      passes                  one SRAM output over
=============================== ======================= =======================

Run 04's layer correlation was judged on figures that counted coupling twice,
so its 0.1 to 4.2% do not compare.

Not run or not met
------------------

- Mutants: 25 of 30 caught against 26. The bench now checks every output and
  every status read in every cycle, which caught none of the five survivors
  (``signoff/pending`` gives each one's reason).
- ``ring_clk`` skew and the detail route margin, as above.
- The bench takes 45 s against the 40 s guide, 18 s of it in ``sf8192``.
- The kit's extra DRC rules and the density rules were not run.
