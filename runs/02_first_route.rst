Run 02: first routed layout and whole sign-off
==============================================

Commit 12a1fb9 (flow), RTL as in run 01. Scan, clock tree, global and detailed
routing, antenna repair and GDS were built from the placed database of run 01,
and ``signoff run signoff/dbb.toml`` ran whole on the routed database, with the
nets that shared an instance's name renamed apart (the step that the ECO stage
now does). This run lists every miss that is left.

.. image:: 02_first_route.png
   :width: 100%

Flow
----

============= ======== =============================================================
stage         time (s) result
============= ======== =============================================================
scan          about 60 8 chains of 725 or 726 flops on ``clk``, 811 on ``ring_clk``
clock tree    488      SRAM clock pins 0.96 to 1.08 ns ahead of the register mean
                       (2.453 ns) at slow
global route  321      overflow 0, usage 27.1%
detail route  1,675    0 router markers, antenna violations on 6 nets, repaired
GDS           20       from the DEF with the kit's cell and SRAM GDS
============= ======== =============================================================

Clock arrivals at slow, placement parasitics::

    group                   sinks      min     mean      max     skew
    clk registers            5807    2.234    2.453    2.580    0.346
    clk behind bank gate     1576    2.478    2.515    2.580    0.103
    ring_clk registers        811    2.418    2.774    3.183    0.765

At typical the register skew is 267 ps, against the 150 ps planned.

Timing by stage
---------------

=============== ================ ================ ============== ====================
stage           setup WNS (ns)   setup TNS (ns)   hold WNS (ns)  parasitics
=============== ================ ================ ============== ====================
placement       +0.087           0                -0.605         placement, ideal
clock tree      +0.107           0                +0.035 (fast)  placement
global route    -0.388           -1.179           +0.054 (fast)  global route
detail route    -0.333           -1.354           +0.011 (fast)  extracted
sign-off        -0.331           -1.357           met            extracted, own
=============== ================ ================ ============== ====================

All figures are ``func`` at slow unless marked. ``shift`` meets setup and hold
at every stage. No stated margin held. Placement expected -0.2 ns (so -0.11
ns), the clock tree -0.3 ns (so -0.19 ns) and global route +0.3 ns (so -0.09
ns), against -0.331 ns at sign-off. The difference is the sample_valid path
below, which the clock tree's early SRAM branches shortened by 1 ns and which
repair did not rebuffer.

Sign-off
--------

Passed: lock, design, size, structure, placement, grid, bench (16 of 16),
antenna, equiv, crossings, coverage, parasitics, corners, macros, constrained,
clocks, exceptions, sdc, power, routing, gatesim (24 of 24), ir, rtl and lvs
(12 of 12). Failed, each listed in ``signoff/pending``::

    FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.33136 ns (at least 0), sample_valid$_DFF_PN0_/Q
        to u_search.cap_a0.u_macro/A_MEN; 8 of 13698 endpoints miss, by 1.357 ns in all
    FAIL  electrical   15 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst u_decode.u_deinterleaver.ileave.
        u_macro/A_ADDR[7] 0.6804 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ring.config_hold[12]$_DFFE_PP_/Q
        330.6 fF (at most 300)
    OPEN  mutants      1 of 2 items passed

The worst setup path runs from ``sample_valid`` to the capture SRAMs' memory
enable through three sg13g2_buf_1 repeaters that drive 140 to 200 fF each and
take about 0.9 ns apiece. The SRAM's enable has 0.55 ns of setup, and its
clock leads the registers by 1 ns, so this path has the least room of any
register-to-SRAM path. Resizing those repeaters is the next ECO, and
registering the memory enable next to the macro is the RTL fix if it is not
enough. The slew misses are at SRAM inputs, whose limit of 0.595 ns is tighter
than the cells'.

Own checks
----------

The scan flush traced and shifted all nine chains with no wrong bit on the
stitched netlist before the clock tree. On that netlist the four-state check
found ``scan_out`` bits 2, 4, 5, 6 and 8 unknown after reset in ``func``,
because those chains end on flops without reset or on SRAM read registers.
The RC correlation, the RC fit and the stage margin comparison were not run on
this database.

Not checked
-----------

DRC had not finished when this record was written, 110 minutes into the run.
Of the deck's parts, the report databases of the front end, the back end,
the wells and five of the six parts of the extra rules had been written, each
with no marker. The sixth part of the extra rules was still running, so DRC
has no verdict from this run. The clock tree is the
project's own trunk and spine, but the lanes still sit in the west half of the
band, as in run 01.

After the ECO
-------------

The ECO stage then sized 6 cells and swapped pins on 3, which cleared the
``sample_valid`` paths, and rerouted every signal net from its guides (0
markers, 2 antenna nets mended by diodes). A second sign-off run on that
database had reported, when this record was last written: setup -0.107 ns at
one endpoint (``u_tracker.symbol_log2[2]`` to ``u_tracker.chip_late``), slew
0.618 and 0.600 ns at two ``cap_a1`` data inputs, and 65.1 fF of 64 fF at
``surv0`` ``A_DOUT[1]``. Its DRC, LVS, power, IR, routing, gate-level,
mutant and RTL checks had not reported, so run 02's figures above stand as
the whole run. The full reroute takes about 40 minutes and moves small misses,
so the next ECO should reroute only the nets it touches.
