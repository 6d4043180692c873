Run 08: sign-off closure, release 1.2
======================================

Built with ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at
commit 1bb23de, in one pass from synthesis to the own checks, on 4 threads for
every stage and 12 for the router and the ECO stage. The RTL is release 1.1's
(commit 59d3ad9), unchanged. The run took 2 h 40 min on the 15-core machine, the tree stage 26 min of it
with other work beside it.

.. image:: 08_release_1_2.png
   :width: 100%

Clock trees
-----------

Run 07 balanced each gated group's mean arrival against the free registers'
on the placement estimate, with one tree for all 1,973 free ``clk`` registers
and one tree for each gate across the core. Three causes were read from its
clock report and placement. The free tree hung leaves up to 1.1 mm from their
parents, so the free registers alone spread over 0.19 ns at typical on
global-route parasitics (a build of the flow at commit 0190fbd, stopped after
global route). ``u_frame_sync.u_turn_gate`` (1,224 registers over 2,992 um)
and ``u_ring.u_shift_gate`` (336 over 2,983 um) had one tree each across the
core. And global-route parasitics put the groups' means up to 0.20 ns apart at
slow in run 08 (0.27 ns in a trial of the same tree stage), where the tree
stage had balanced them on the placement estimate.

The tree stage now cuts the free ``clk`` registers into seven 600 um stretches
with a root buffer each, copies the seven gates whose registers spread over
more than 700 um (21 copies, one for each further 600 um stretch), puts a
repeater every 250 um on the wires out to gates and stretch roots (82), and
judges every group again at each balance step (220 delay buffers). Global
route balances the groups again on its own parasitics: 42 delay buffers (4 of
them at SRAM clock pins) brought the ``clk`` group means
at slow from 2.859 to 3.058 ns into 2.995 to 3.125 ns, and the ``ring_clk``
means from 2.096 to 2.354 ns into 2.310 to 2.424 ns.

=========================================== ============ ============ ============
item                                        run 07       run 08       plan
=========================================== ============ ============ ============
``clk`` register skew, typical, extracted   295 ps       191 ps       150 ps
``ring_clk`` register skew, typical         280 ps       127 ps       150 ps
``clk`` skew at slow, extracted             347 ps       314 ps       reported
``ring_clk`` skew at slow, extracted        481 ps       132 ps       reported
``clk`` skew at typical, global route       not read     122 ps       reported
SRAM clock lead at slow                     0.970 to     1.012 to     0.8 to 1.2
                                            1.128 ns     1.097 ns     ns
hold buffers, tree stage                    1,281        57           fewest
hold buffers, global route                  42           0
hold buffers, ECO stage                     49           0
=========================================== ============ ============ ============

By group at typical, extracted (``6_final.clock.typ.txt``; a gate's copies
count with it)::

    group                                           sinks      min     mean      max     skew
    clk registers                                    7018    1.752    1.841    1.943    0.191
    clk free                                         1973    1.796    1.846    1.916    0.120
    clk u_frame_sync.u_turn_gate                     1224    1.757    1.795    1.897    0.140
    clk u_ring.u_config_gate                          130    1.752    1.831    1.906    0.153
    clk u_search.u_bank_gate                         1576    1.830    1.871    1.903    0.073
    clk u_search.u_ctrl.u_pass_gate                    63    1.835    1.895    1.943    0.108
    clk u_decode.u_viterbi.u_step_gate                649    1.769    1.784    1.801    0.032
    clk u_decode.u_deinterleaver.u_fifo_gate          256    1.903    1.913    1.922    0.019
    ring_clk registers                                811    1.441    1.499    1.568    0.127
    ring_clk u_ring.u_shift_gate                      336    1.467    1.505    1.559    0.092
    ring_clk u_ring.u_status_copy_gate                204    1.441    1.461    1.477    0.035

Against run 07's groups at typical, the free ``clk`` registers went from 155 to
120 ps, the turn gate's from 295 to 140 ps and the ring's shift register from
176 to 92 ps. ``ring_clk`` meets the plan. ``clk`` misses it by 41 ps: global
route read it at 122 ps, and the extraction moves the groups' means by
different amounts, up to 0.12 ns (the turn gate's copies and the ring's config
copies end earliest, ``u_ctrl.u_pass_gate``'s copy latest). Balancing on the
extraction, in the ECO stage, is the next step. The clock gating checks on the
38 gate cells keep at least 1.165 ns of setup and 0.859 ns of hold at slow.

SRAM output loads
-----------------

Run 07's ECO stage read ``surv0`` ``A_DOUT[41]`` under its 64 fF limit while
sign-off read 64.91 fF. Both read the same wires and pin capacitances, with the
same 1.12 corner factor (54.713 fF of wire at nominal). OpenROAD's
``report_check_types -violators``, which the stage read, leaves out SRAM
outputs over the ``A_DOUT`` bus's ``max_capacitance``. The stage now reads
each pin's value and limit at each corner itself, holds 3% of each limit back,
and global route buffers every SRAM output whose placement estimate is over half
its limit beside the pin (36 outputs). Worst output of each macro at slow,
extracted, after the ECO stage (``6_4_eco.notes.txt``):

========================== =============== ======================
macro                      worst pin       load of its 64 fF limit
========================== =============== ======================
``ileave``                 ``A_DOUT[4]``   21.98 fF, 34.3%
``surv0``                  ``A_DOUT[23]``  43.29 fF, 67.6%
``surv1``                  ``A_DOUT[41]``  26.29 fF, 41.1%
``cap_a0``                 ``A_DOUT[10]``  32.87 fF, 51.4%
``cap_a1``                 ``A_DOUT[2]``   31.28 fF, 48.9%
``cap_b0``                 ``A_DOUT[34]``  47.66 fF, 74.5%
``cap_b1``                 ``A_DOUT[30]``  31.94 fF, 49.9%
========================== =============== ======================

Sign-off's electrical check passes (19 of 19 items).

Detail-route report
-------------------

Run 07's detail-route report read -0.272 ns of setup where the ECO stage's
extraction of the same database read +0.035 ns. The tree stage named 16 clock
nets like their driving buffers (``clock_branch_7``). The SPEF reader takes the
inner nodes of such a net for pins of the buffer and drops them (STA-1652), so
the net kept little more than its pin capacitances and a gated branch arrived
0.31 ns early in the detail-route report. The ECO stage renamed the nets before
its own extraction, so its figure was right, and sign-off's agreed with it. The
tree stage now names every net apart from its driver, the routed reports rename
any such net before extraction as well, and every loaded driver's annotation is
checked after each read (FLW-0060, FLW-0061).

In run 08 the detail-route report and the ECO stage's first extraction agree
exactly (setup -0.456 ns at slow, hold +0.031 ns at fast). The worst path,
``sample_count[2]`` to ``u_search.cap_a0.wdata[6]``, runs through an
sg13g2_nand3_1 that drives 8 loads (1.43 ns, 1.30 ns slew), which global route
read at +0.056 ns. One resize in the ECO stage's first round brought setup to
+0.060 ns. The detail-route margin was restated at 0.4 ns from run 07's
annotated figures before this run. Run 08 moved 0.516 ns across the ECO stage,
so that margin was missed (see Timing).

Mutants
-------

Sign-off's draw is release 1.1's and catches 25 of 30 against the bar of 26
(83%), with mutant 28 replaced as proved to change no output, and 16 of 20 in
control logic (bar 14), with mutant 102 set aside. The check took 1,381 s (23
min) at ``patience = 4``, inside the sign-off run. The survivors and their
reasons:

======== =========================================================== ==========================================
survivor change                                                      why no run of the bench sees it
======== =========================================================== ==========================================
3        frame_sync's upper symbol-sum half, bit 5 stuck at 0        only soft symbols at M of 2 or more, seen
                                                                     at a port after at least 67 million
                                                                     cycles (the frame_sync unit bench
                                                                     catches it)
5        Viterbi ``metric_valid`` without reset                      it loads ``pair_valid``, 0 in reset, at
                                                                     an edge that every core reset covers
15       test enable of frame_sync's ring gate stuck at 1            the gate is open for good, which changes
                                                                     power and no output
21       code Doppler ``times_seven[0]`` stuck at 0                  no settled increment changes; one step
                                                                     after a change of increment can
22       ``cap_a0`` memory enable stuck on                           idle reads whose data no output uses
======== =========================================================== ==========================================

Each survivor's proof command (``mutants/proofs/proofN.log.cmd``) runs
``yosys-abc`` under ``prlimit --cpu=20`` and leaves an empty log, because the
limit ends it before its first line. The set-aside analysis runs under 23 s.
Neither limit follows ``patience`` (the same at 4 and 16, and again with
signoff 1.6d at 4, where a separate mutants run took 23 min), so no setting of
the configuration decides them, and the design, the draw and the bench stay as
they are. By hand with 900 s each, 15 and 22 were proved to change a clock
gate's output and a RAM's read pins, and the proofs of 5 and 21 and every
set-aside analysis were still undecided. The row in ``signoff/pending`` starts
with ``tool:``.

Timing and stages
-----------------

Sign-off's worst paths::

    setup, func, slow   +0.060 ns  sample_count[2]$_DFFE_PN0P_/Q -> u_search.cap_a0.wdata[6]$_DFFE_PN0P_/D
    hold, func, fast    +0.031 ns  cfg[75]$_DFFE_PN0P_/Q -> cfg[78]$_DFFE_PN0P_/SCD
    hold, func, slow    +0.148 ns  cfg[75]$_DFFE_PN0P_/Q -> cfg[78]$_DFFE_PN0P_/SCD
    setup, shift, slow  +5.063 ns  u_ring.config_hold[51]$_DFFE_PP_/Q -> cfg[51]$_DFFE_PN1P_/D
    hold, shift, fast   +0.031 ns  cfg[75]$_DFFE_PN0P_/Q -> cfg[78]$_DFFE_PN0P_/SCD

The worst hold path is a scan link between registers of the ring's
``core_cfg`` copy groups. The stage figures (``make check-stage-margins``):

============= =========== =========== =========== ================= ===========================
stage         setup WNS   margin      to sign-off  hold WNS         parasitics
============= =========== =========== =========== ================= ===========================
synthesis     -0.395      1.0         +0.455      ideal clocks      none, high-fanout nets ideal
floorplan     +0.183      0.5         -0.123      ideal clocks      none, high-fanout nets ideal
power grid    +0.183      0.5         -0.123      ideal clocks      none, high-fanout nets ideal
global place  +0.008      0.5         +0.052      ideal clocks      placement
placement     +0.057      0.3         +0.003      ideal clocks      placement
scan          +0.016      0.3         +0.044      ideal clocks      placement
clock tree    +0.072      0.3         -0.012      -0.009 (fast)     placement
global route  +0.056      0.5         +0.004      +0.045 (fast)     global route, overflow 0
detail route  -0.456      0.4         +0.516      +0.031 (fast)     extracted, 0 router markers
ECO           +0.060      0.05        +0.000      +0.031 (fast)     extracted
sign-off      +0.060                              +0.031 (fast)     extracted
============= =========== =========== =========== ================= ===========================

Nine of the ten margins held. Detail route missed its margin, restated at
0.4 ns before this run from run 07 (0.006 ns of ECO repair once every net was
annotated) and a trial that read 0.2 ns behind global route. Here the
extraction read the ``sample_count`` path 0.51 ns behind global route, and one
resize mended it. The detail-route report is now right, so the margin covers
only the ECO stage's repair, which run 08 shows to reach 0.52 ns; it needs
restating at 0.6 ns in the next job. The tree stage's hold of -0.009 ns at fast
on the placement estimate was met at global route without a hold buffer.

Power
-----

Sign-off's power is 35.10 mW on the workload at typical (estimate, typical
corner only, zero-delay activity), against 31.42 mW in run 07 and the goal of
40 mW. The clock tree rose from 16.40 to 20.08 mW and the registers stayed at
13.37 mW (13.35). The power split (``make power-split``) puts 17.60 mW on the
``clk`` tree ahead of the gates and on the free registers' trees, which now
holds the trunk and spine buffers, the seven stretch roots, 82 repeaters, 24
branch buffers and 262 delay buffers ahead of early groups, every one toggling
in every cycle. The gated trees behind their gates and copies take under
1.4 mW together. Moving the balance onto fewer, later delay cells is the way
back (design review, C7 and C8).

Sign-off
--------

The ``--record`` run (``runs/signoff.csv``) ends in::

    SIGNOFF OPEN dbb (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same database, with the lock compared
(``signoff run signoff/dbb.toml --release``), ends in::

    SIGNOFF FAIL dbb (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

A release takes no pending row, so the mutant bar fails it.

Figures: setup +0.060 ns (slow), hold +0.031 ns (fast), shift setup +5.063 ns,
70,365 placed cells, utilization 62.0%, wire 3.26 m, DRC 0 markers (main
rules, extra rules not run), LVS 12 of 12, IR drop 0.218% (2.62 mV), gatesim
24 of 24, coverage 98.6% lines and 96.3% branches, bench 12 runs in 48 s,
mutants 25 of 30 (at least 26) and control 16 of 20, power 35.10 mW (goal at
most 40 mW, met), clock skew as sign-off reads it 299 ps at slow, port skew
125 ps.

Own checks
----------

========================= ==========================================================
check                     result
========================= ==========================================================
technology set-up         28 items, 1 failed in the run: the check read the tree
                          stage's ``$::delay_cell`` as a cell name, since the cell
                          is now set in a sourced script. With the check fixed to
                          read sourced scripts (commit 7031e08), 28 of 28 on the
                          same kit
scan flush                9 chains (8 of 877 or 878 flops on ``clk``, 811 on
                          ``ring_clk``), 7,829 flops, 0 wrong bits
known outputs after reset 0 unknown samples in 400 cycles, synthesized and final netlists
targets                   25 rows, 1 missed (``clk`` register skew, 191 ps)
layer RC                  4 layers and 4 net groups, 0 outside their limit (Metal2
                          -0.5%, Metal3 -0.8%, Metal4 -1.4%, Metal5 -0.7% over 8,242
                          nets, table fitted on run 04, not refitted)
stage margins             9 of 10 held, detail route missed
gating                    5 of 5 tops equal to the RTL before gating, 4 seeds each
========================= ==========================================================

``make signoff`` therefore ended with make's failure on the targets, stage
margins and technology set-up checks. Not run or not checked: the kit's extra
DRC rules and density, scan capture with the gates on their functional
enables, gate-level simulation with delays, and shift-mode hold repair (the
flow repairs hold in ``func``, and shift hold is judged by sign-off only).
