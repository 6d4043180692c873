Lane placement regions at global placement
==========================================

In run 04 the placer arranged the middle band on its own. The lanes form
clusters by broadcast group in the west half (lanes 8 to 15 at the west end,
then 16 to 23, then 0 to 7), and ``ring_station`` sits east of the middle.
The specification (Floorplan) asks for the lanes in index order along the band
and ``ring_station`` at the north-east corner. Two fenced arrangements were
placed against run 04 to decide between the two.

Both start from run 04's power-grid database (``3_pdn.odb``, same outline and
netlist). One region and one group for each lane were added to a copy of it,
and ``flow/global_place.tcl`` then ran unchanged with the run 04 kit. Nothing
else in the floorplan changed.

Arrangements
------------

=== ==================================================================================
run arrangement
=== ==================================================================================
04  no regions, the placer's own arrangement
A   24 exclusive fences of 73.44 x 328.86 um, lane 0 at the west, y 200.34 to 529.20 um,
    9.6 um channels, a 240 um pocket between lanes 11 and 12 at the middle for the
    search units, band from x 729.12 to 2,942.88 um
B   24 inclusive regions of 69.60 x 347.76 um, lane 0 at the west, y 200.34 to 548.10 um,
    4.8 um channels, no pocket, band from x 230.40 to 2,011.20 um, search units free
    to sit east of the band over ``cap_b0`` and ``cap_b1``
=== ==================================================================================

Each fence holds its lane at about 50% density, close to the 51.2% of run 04's
lane region. Both leave a strip of about 60 um above the capture row for the
SRAM output registers and one of about 64 to 83 um under the north row for the
decoder.

Results at global placement
---------------------------

Net lengths are half-perimeters from pin positions. Timing is at slow in
``func`` with the flow's RC table and placement parasitics, read the same way
as the stage report (run 04's slack and lane density agree with its report).

========================================== ================= ================= =================
figure                                     run 04            A                 B
========================================== ================= ================= =================
lanes out of index order (steps of 23)     11                0                 0
broadcast, NCO to group (17 nets), um      8,323 / 695       4,902 / 909       9,736 / 884
broadcast, group to lanes (51 nets), um    12,591 / 595      10,275 / 674      18,101 / 707
``code_gen`` to code line (3 nets), um     262 / 156         117 / 67          892 / 832
code line to lanes (72 nets), um           9,313 / 469       9,138 / 438       7,639 / 391
lane dumps and metrics (480 nets), um      80,169 / 509      64,048 / 516      47,698 / 400
group reduction (71 nets), um              15,983 / 729      4,529 / 571       9,063 / 881
lane region density                        51.2%             51.6%             50.8%
fence density, lowest to highest           none              51.9 to 55.9%     51.2 to 53.7%
60 um bins over the lanes, median, highest 51.1%, 65.1%      52.4%, 69.0%      50.3%, 67.7%
setup WNS / TNS at slow, ns                -0.222 / -7.557   -3.362 / -84.055  -3.470 / -322.934
same after ``flow/place.tcl``, ns          +0.049 / 0        -0.461 / -0.900   -2.004 / -5.062
worst lane path slack (broadcast, code     +0.614, +0.633,   +0.759, +0.663,   +0.487, +0.993,
line, metric), ns                          +0.893            +1.170            +1.204
total HPWL from the placer, um             2.481e6           2.774e6           2.736e6
routability weighted congestion            1.128             1.175             1.203
placer iterations (routability)            1,641 (1,222)     540 (151)         546 (145)
========================================== ================= ================= =================

Net lengths are total / longest. The lane region density is the stage
report's measure (cell area in the box around the lane cells over the free
area of the box, limit 60% before the clock tree).

Worst setup paths with fences (A)::

    -3.362 ns  u_decode.u_viterbi.metric_valid$_DFFE_PN0P_/Q -> u_decode.pair_soft[6]$_DFFE_PN0P_/D
    -3.039 ns  sample_valid$_DFF_PN0_/Q -> u_search.cap_b0.u_macro/A_MEN
    -2.216 ns  u_search.u_peak.read_slot$_DFFE_PN0P_/Q -> status[196]$_DFFE_PN0P_/D
    -1.254 ns  u_search.u_nco.sin_value[3]$_DFF_PN0_/Q -> u_search.derotated_i[7]$_DFF_PN0_/D

and in B::

    -3.470 ns  u_tracker.spread_log2[3]$_DFFE_PN0P_/Q -> u_tracker.chip_early$_DFFE_PN0P_/D
    -1.639 ns  u_search.u_replay.pins_slot[1]$_DFF_PN0_/Q -> u_search.stream_sample[11]$_DFF_PN0_/D
    -1.618 ns  u_search.u_peak.judge_first$_DFF_PN0_/Q -> status[172]$_DFFE_PN0P_/D

To see whether repair recovers the loss, ``flow/place.tcl`` also ran on both.
Read the same way, A ends at -0.461 ns (TNS -0.900 ns) and B at -2.004 ns
(TNS -5.062 ns), against +0.049 ns and TNS 0 in run 04. The worst paths are
replay to NCO in A and the tracker's spreading factor in B::

    -0.461 ns  u_search.stream_sample[4]$_DFF_PN0_/Q -> u_search.derotated_i[7]$_DFF_PN0_/D
    -2.004 ns  u_tracker.spread_log2[3]$_DFFE_PN0P_/Q -> u_tracker.chip_early$_DFFE_PN0P_/D

Run 04 and arrangement A at global placement, even and odd lanes in two blues:

.. image:: lane_regions_run04.png
   :width: 100%

.. image:: lane_regions_fenced.png
   :width: 100%

Decision
--------

The placer's own arrangement stays, and the specification's Floorplan section
now describes it. No region goes into ``flow/floorplan.tcl``.

The fences do what they are meant to do for the lanes. Every lane sits in
index order, the dump reduction shortens by 20 to 40% and the group reduction
by 43 to 72%, and five of the six lane paths gain 0.03 to 0.36 ns (B's broadcast path
loses 0.13 ns). But the lane paths already had 0.6 ns or more in run 04, so
the gain buys nothing that the block needs. The cost falls on the logic around the band. In run 04 the five search
units lie within 430 um of each other east of the middle. In A the search
control and the code generator end up 1,100 to 1,400 um west of the NCO and
the peak detector in the pocket, and in B every search unit but the replay
moves to the west end next to lane 0, 1,000 um from the replay unit, while the
tracker and the frame synchronizer move east of the band. Setup at global
placement falls by more than 3 ns in both, and the repair of the placement
stage brings it back only to -0.461 ns in A and -2.004 ns in B. B also
lengthens the broadcast, which the fences were meant to shorten.

A fenced band would need regions for the search units, the decoder and the
ring station as well, which is a hand floorplan of the whole block and not a
change to the lane band alone.

Placer notes
------------

- The placer counts every placement blockage of the block against every
  region. The four gap blockages of the capture and north rows (9,870 um2 as
  the placer counts them) are taken from each 24,151 um2 fence, so the placer
  sees 92% utilization, warns ``GPL-0302`` and raises each region's target
  density to 0.93. The
  fences still came out at 51 to 56%, because each fence holds little more
  than its own lane.
- The placer gives the fenced runs about a third of the iterations of run 04
  (540 against 1,641, and 151 against 1,222 in routability mode). Part of the
  loss may come from this rather than from the arrangement.
- Cells that timing-driven repair inserts on lane nets belong to no group and
  cannot enter a region during global placement. In A there were 798 of them.
- An exclusive region is written to DEF as ``TYPE FENCE`` and an inclusive
  one with no type. ``flow/check_floorplan.py`` passes on a DEF with
  regions (0 failures).

Not checked
-----------

Only the ``func`` mode at slow was compared. Hold, ``shift``, the clock tree
and routing were not run with regions. A region for ``ring_station`` at the
north-east corner was not tried.
