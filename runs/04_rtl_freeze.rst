Run 04: frozen RTL, routed and signed off whole
================================================

RTL frozen at commit dd920a0 (the tracker's loop intervals and units, the
frame synchronizer's symbol grid), flow at commit 2668a44 up to detailed
routing, with the RC table fitted in run 03 and the outline fixed in the
floorplan (die 3,672.48 x 752.22 um, 52.1% starting utilization). Sign-off
ran whole at commit 320ccbd on the database of the ECO stage, which changed
nothing (setup met, no pin over a limit). After that run the ECO stage added
the port buffers that it asked for, and sign-off ran whole again at commit
4a81ccf.

.. image:: 04_rtl_freeze.png
   :width: 100%

Timing by stage
---------------

=============== ================ ============ ================ =========================
stage           setup WNS (ns)   margin (ns)  hold WNS (ns)    parasitics
=============== ================ ============ ================ =========================
global place    -0.222           -0.4         ideal clocks     placement, fitted RC
placement       +0.049           -0.2         -0.563 (ideal)   placement, fitted RC
scan            -0.095           -0.2         ideal clocks     placement, fitted RC
clock tree      -0.362           -0.3         +0.034 (fast)    placement, fitted RC
global route    -0.637           +0.3         +0.034 (fast)    global route, fitted RC
detail route    +0.143           0.0          +0.034 (fast)    extracted
sign-off        +0.143                        +0.046 (fast)    extracted, own
=============== ================ ============ ================ =========================

``func`` at slow unless marked; ``shift`` met setup (+5.384 ns) and hold at
sign-off. Every stated margin held (``checks/stage_margins.py``, 10 stages).
Synthesis, floorplan and power grid read -172 to -250 ns, because their
netlists still drive the reset and scan enable nets from single cells, so
their rows are met without saying anything.

With the fitted table the global-route estimate reads 0.78 ns worse than
extraction, against 0.01 ns in run 03 with the platform's table. The worst
global-route paths were ripple adders in the tracker (-0.637 ns from
``u_tracker.span[2]`` to ``code_phase[31]``) and a chain of 25 ``rebuffer``
cells that the clock tree stage's repair strung on a frame_sync path
(-0.624 ns). Both met after extraction (+0.286 and +0.143 ns). The placement
and clock tree stages now take such chains out again.

Sign-off
--------

``SIGNOFF FAIL``: 25 checks passed, among them bench (16 of 16), gatesim (24
of 24), equiv, rtl, crossings, routing (0 markers), antenna, grid, power
(68.9 mW), ir (0.110%, 1.32 mV), lvs (12 of 12) and drc (main rules, 0
markers)::

    FAIL  electrical   18 of 21 items passed
        fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[0] ...
        fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
        fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    FAIL  slack        36 of 37 items passed
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for dbb

Setup, hold, slew and capacitance are met, so their pending rows go. The
``scan_out`` ports were driven by the AND gates that hold them at 0 in
``func``. The scan stage now puts a buffer after each gate, and the ECO stage
adds one on a routed database. The mutant survivors are listed in
``signoff/pending``.

Own checks
----------

=========================== ================================================================
check                       result
=========================== ================================================================
scan flush                  9 chains, 7,825 flops, 2,667 shift cycles, 0 failures
known outputs after reset   0 unknown samples in 400 cycles, synthesized and final netlists
layer RC correlation        Metal2 +0.1%, Metal3 +2.2%, Metal4 +4.2%, Metal5 +2.8% (8,094
                            nets over 100 um), all within 8%
stage margins               10 stages, 0 outside their margin
targets                     25 rows, 2 missed: the ``ileave`` and ``surv0`` clocks lead the
                            registers by 0.692 and 0.696 ns at slow (plan 0.8 to 1.2 ns)
register skew               81 ps at typical (plan 150 ps), 128 ps at slow
=========================== ================================================================

After the ECO
-------------

The ECO stage found the nine ``scan_out`` ports without a buffer, placed one
beside each port, and routed again the 1,927 nets on changed cells, SRAM pins
and ports (no DRT-1010, one antenna round). Setup stayed at +0.143 ns and the
second round found nothing to mend. The whole sign-off run on this database,
with ``--record``::

    SIGNOFF FAIL dbb (not signed off): 26 passed; failed: electrical; open: mutants
        fail pending/port_buffers: nothing fails under the pending row dbb:electrical:port_buffers: remove the row
        fail all: 83.333 % (at least 85), 25 of 30 caught

Setup +0.143 ns, hold +0.046 ns, routing 0 markers, DRC 0 markers (main
rules), LVS 12 of 12, IR drop 0.110%. With the stale row taken out,
``signoff run --only electrical`` passes. The scan flush and the reset check
pass on the new netlist too (0 wrong bits, 0 unknown samples).

Not checked: the kit's extra DRC rules (left out, as a release of over 10,000
cells does), density.
