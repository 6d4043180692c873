Run 01: first synthesis and placement
=====================================

Commit 4c568c0, ``make place`` from an empty build folder on 4 threads, LANES
= 24. This run sets LANES, fixes the outline estimate and checks that the
placed design is within the timing bound of the trial netlist.

.. image:: 01_first_placement.png
   :width: 100%

Placement by unit: lanes blue, the rest of the search green, tracker and frame
sync orange, decoder magenta, ring yellow, macros dark grey. Gates that ABC
creates carry no unit name and are grey.

Cell count and LANES
--------------------

Synthesis gave 58,250 cells at LANES = 24 without ABC's buffers and ties
(68,695 with them), and the placed design holds 66,375 cells. The lanes are
about 22,600 of the placed cells (940 each), and the other units about
43,800. The units came out near twice the plan's estimates (tracker 8,000
against 3,400, Viterbi decoder 10,000 against 4,200, control ring 3,400
against 1,500, lane 920 against 520), because this kit has no full adder cell
and every register has a reset pin. Since the smallest value of the range
already places twice the required 31,000 cells, LANES is set to 24, and the
planned size is corrected in the specification (Sizing). The design was
neither padded nor cut.

===================================== =============== =============== ===============
figure                                LANES = 24      LANES = 32      plan at 32
===================================== =============== =============== ===============
synthesized cells, no buffers or ties 58,250          65,022          32,300 (units)
synthesized cell area (um2)           799,599         888,223
placed cells                          66,375          not placed      about 37,000
placed cell area (um2)                960,162         not placed
===================================== =============== =============== ===============

The LANES = 32 synthesis was run with ``LANES=32 make synth`` on the same
commit, to measure the cost of a lane (about 850 synthesized cells).

Outline
-------

The core is sized from the synthesized cell area without buffers (799,599
um2) and the macro area (519,249 um2) at the starting utilization of 52%, at
an aspect ratio of 5:1. This gives a die of 3,595.68 x 737.10 um
(die_area_um2 2,650,376) and a core of 3,575.52 x 714.42 um. It is larger
than the plan's 3,280 x 656 to 3,470 x 694 um, for the cell count above.
Scan replacement raises the utilization to 55.8% and placement with repair to
57.9%. The lane region has a density of 51.8%, under the 60% limit.

Timing
------

============ ====== ================= ================= =============
mode         corner setup WNS (ns)    setup TNS (ns)    hold WNS (ns)
============ ====== ================= ================= =============
func         slow   +0.087            0                 -0.605
func         fast   +3.082            0                 -0.247
shift        slow   +5.898            0                 +0.300
shift        fast   +6.724            0                 +0.094
============ ====== ================= ================= =============

Worst setup paths at slow in ``func``::

    0.087 ns  u_tracker.symbol_log2[2]$_DFFE_PN1P_/Q -> u_tracker.chip_late$_DFFE_PN0P_/D
    0.127 ns  u_tracker.derotated_i[0]$_DFFE_PN0P_/Q -> u_tracker.late_i[23]$_DFFE_PN0P_/D
    0.183 ns  u_search.u_nco.step_bin$_DFF_PN0_/Q -> u_search.u_nco.setup_sum[23]$_DFFE_PN0P_/D

The placed design meets setup at slow in both modes, inside the trial bound of
-0.36 ns. The stage report expects about -0.2 ns more from clock skew and hold
buffers. Every hold miss is at an SRAM input (``cap_a0``, ``cap_a1``, ``surv0``,
``surv1`` data pins and ``ileave`` write masks), which the early SRAM clock
branches of the clock tree are planned to cover.

Not run or not checked
----------------------

No clock tree, routing, IR drop or antenna check was run. The placer put the
lanes in the west half of the middle band rather than in index order along the
whole band, and ``ring_station`` near the centre rather than at the north-east
corner, because no placement region holds them yet.
