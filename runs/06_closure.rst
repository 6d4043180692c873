Run 06: clock balance, ECO checks and margins
=============================================

Built with ``make signoff`` from an empty build folder at commit e65b0c9, on 4
threads for every stage and 8 for the router. Every stage up to detail route
ran at that commit. The ECO stage was stopped twice and ran again on the same
detail-route database, first at commit 8ab22e0 and then at commit 412e34a,
where it finished. Only ``flow/eco.tcl`` and ``flow/views.tcl`` changed
between e65b0c9 and 412e34a, and every stage is rebuilt only when the content
of its inputs changes, so the database is the one that ``make signoff``
builds from empty at 412e34a (run 05 and run 06 gave the same figures, stage
by stage, up to the clock tree). The RTL is the frozen RTL of run 04.

.. image:: 06_closure.png
   :width: 100%

Changes against run 05
----------------------

- The ``ring_clk`` tree is balanced by depth. The tree builder had put a
  repeater on three of its longest branches (``wire25933`` to ``wire25935``),
  and the 88 registers behind them sat one buffer deeper and arrived 0.2 ns
  after the rest. Every group of branches without a register at the deepest
  level now gets a buffer ahead of it, five in all. The placement estimate
  reads those long nets about 0.3 ns slower than extraction, so the tree is
  balanced by depth and not by estimated arrival.
- Global route repairs slew and capacitance with a fifth of each limit held
  back. It inserted 31 buffers in 34 nets, against 2 in run 05, and detail
  route then left 2 pins over their limits, against 13.
- The ECO stage checks slew, capacitance and setup again after its last
  routed round, for up to five rounds, and stops when a round changes
  nothing. Setup is repaired by sizing without pin swaps (see below), with
  buffering where sizing leaves a path short.
- The detail route stage states a margin of 0.5 ns, which covers the ECO
  stage's repair (0.46 ns in run 05).
- The views' SDC files carry each timing exception's reason.

The ECO stage
-------------

Detail route read -0.017 ns on the ``cap_b1`` memory enable, the path that
failed in run 05 too. Its first ECO attempt swapped two pins of one gate. The
timer read the swapped nets from the global-route estimate and took the path
as mended, but the extraction after the reroute read -0.020 ns again, and the
next round swapped the pins back. The path has three ``buf_1`` and ``nor2``
drivers of 120 to 170 fF, which that repair never sized::

    2    0.167    0.858    0.735    3.678 v place23102/X (sg13g2_buf_1)
    3    0.128    0.836    0.820    5.711 ^ _49884_/Y (sg13g2_nor2_2)
    2    0.123    0.637    0.628    6.638 v place20045/X (sg13g2_buf_1)
                                    -0.017   slack (VIOLATED)

Without pin swaps the stage sized one driver, and the path met once
extracted::

    eco round 1: setup WNS -0.020 ns, hold WNS 0.033 ns, 2 pins over their limits, 0 output ports without a buffer
    eco round 1: 5 cells changed or new, 1949 nets to route again
    eco round 2: setup WNS 0.151 ns, hold WNS 0.033 ns, 0 pins over their limits, 0 output ports without a buffer

The worst setup paths after the ECO are in the lanes and the tracker's loop
filter::

    0.151 ns  u_search.lane_wrap[16]$_DFF_PN0_/Q -> u_search.gen_lane[22].u_lane/sign_i$_DFF_PN0_/D
    0.203 ns  u_tracker.u_loop_filter.early_major[0]$_DFF_PN0_/Q -> u_tracker.u_loop_filter.early_major[24]$_DFF_PN0_/D
    0.256 ns  u_tracker.u_loop_filter.early_major[0]$_DFF_PN0_/Q -> u_tracker.u_loop_filter.early_major[23]$_DFF_PN0_/D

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
detail route  -0.017      0.5         +0.033 (fast)     extracted
ECO           +0.151      0.05        +0.033 (fast)     extracted
sign-off      +0.151                  +0.043 (fast)     extracted, own
============= =========== =========== ================= ===============================

Figures in ns, ``func`` at slow unless marked. ``shift`` met setup (+6.065
ns) and hold at the ECO stage.

Clock tree
----------

From ``build/dbb/reports/6_final.clock.txt`` (extracted)::

    clock arrival at slow, extracted parasitics (ns)
    group                   sinks      min     mean      max     skew
    clk registers            7014    2.289    2.354    2.459    0.170
    ring_clk registers        811    2.003    2.080    2.241    0.238
    clock arrival at typ, extracted parasitics (ns)
    clk registers            7014    1.450    1.491    1.557    0.107
    ring_clk registers        811    1.277    1.326    1.421    0.144

``ring_clk`` skew at typ fell from 259 ps to 144 ps, inside the planned 150
ps, and ``clk`` skew is 107 ps. The SRAM clocks lead the registers' mean by
0.977 to 1.128 ns at slow.

Before and after
----------------

=========================== ===================== =====================
figure                      run 05                run 06
=========================== ===================== =====================
setup WNS, detail route     -0.203 ns             -0.017 ns
pins over limits, DRT       13                    2
ECO rounds routed           3, no check after     1, checked after
setup WNS, sign-off         +0.255 ns             +0.151 ns
hold WNS, sign-off          +0.040 ns             +0.043 ns
SRAM output load            73.84 fF of 64        0 pins over
``clk`` skew, typ           112 ps                107 ps
``ring_clk`` skew, typ      259 ps                144 ps
SRAM clock lead, slow       0.965 to 1.119 ns     0.977 to 1.128 ns
placed cells                68,936                68,961
power, typ (estimate)       68.8 mW               68.8 mW
IR drop                     0.125%                0.125%
=========================== ===================== =====================

Sign-off
--------

The run inside ``make signoff`` began at commit 412e34a with the SRAM output
row still on the pending list, and failed only on that row, since nothing
failed under it any more::

    FAIL  electrical   19 of 20 items passed, 242 s
            fail pending/capacitance/*: nothing fails under the pending row dbb:electrical:capacitance/*: remove the row
    SIGNOFF FAIL dbb (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

With the row removed, the whole run at commit 364b916, with ``--record``::

    PASS  electrical   19 of 19 items passed, 354 s
    OPEN  mutants      1 of 2 items passed, 2945 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF OPEN dbb (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.151 ns at slow, hold +0.043 ns at fast, shift +6.065 ns, routing 0
markers, antenna, DRC 0 markers (main rules), LVS 12 of 12, IR drop 0.125%
(VDD 1.50 mV, VSS 1.13 mV), power 68.8 mW at typical (estimate), gatesim 24 of
24, bench 16 of 16, coverage 98.6% of lines and 98.1% of branches, mutants 25
of 30 (control 17 of 20). The five survivors and the reason why no
port-level run sees each are on the pending list. Mutant 30, the lost reset of
``track_en``, was new in this draw's list of reasons. A run that ends inside a
long ring reset with a core reset and release now checks that no pass runs
and that the configuration lands at its reset values, but the mutant changes
``track_en`` only while ``search_en`` is 0, so no handover reads it.

``signoff run signoff/dbb.toml --release`` on the same database, started at
commit 364b916 and compared with the new record::

    FAIL  mutants      1 of 2 items passed, 2464 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL dbb (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Own checks
----------

``make -k checks`` after the sign-off run, and ``make check-tech-setup`` again
at commit 8142fd9::

    tech_setup_check: 28 items, 0 failed
    scan_flush: 9 chains, 7825 flops, 2667 shift cycles, 0 failures
    reset_known: 400 cycles after release, 0 unknown samples (build/dbb/6_final.v)
    targets: 25 rows, 0 missed
    rc_fit: 4 layers and 4 net groups judged, 0 outside their limit
    stage_margins: 10 stages, 0 outside their margin

The first technology set-up check failed on one item, because the new
``ring_clk`` step names its delay cell ``$::delay_cell`` and the check read
only ``$name``. The check now resolves both forms.

Layer RC on run 06 (nets over 100 um)::

    layer     estimate fF  extracted fF  before %
    Metal2        35994.7       35716.4      +0.8
    Metal3        98397.7       99187.6      -0.8
    Metal4        22642.8       22647.6      -0.0
    Metal5       112718.3      111374.7      +1.2

Views
-----

``make views`` wrote the eleven views (sizes in the README) and read each back
in OpenROAD with no error, warning or unmatched object. The two SDC files now
open with the reasons of their timing exceptions.

Not run or left open
--------------------

- The mutant bar (above).
- The kit's extra DRC rules and the density rules.
- The ECO stage still routes every SRAM and port net again in each round
  (about 19 minutes), and its two stopped attempts are recorded above rather
  than hidden: the first repeated rounds that changed nothing, and the second
  swapped pins back and forth.
