Run 03: RC fit, ECO and whole sign-off before RTL freeze
========================================================

Flow at commit faece27 to 704948e, RTL as in runs 01 and 02 (before the
changes to the tracker and the frame synchronizer). The flow was run again
from synthesis with ``scan_out`` gated by ``scan_en``. This run gave the
first RC fit, tried the ECO with a targeted reroute, and ran
``signoff run signoff/dbb.toml`` whole on the ECO's database with the new
IR feed points and without the kit's extra DRC rules.

.. image:: 03_fitted_rc.png
   :width: 100%

Timing by stage
---------------

=============== ================ ================ ============== ======================
stage           setup WNS (ns)   setup TNS (ns)   hold WNS (ns)  parasitics
=============== ================ ================ ============== ======================
placement       +0.087           0                -0.605         placement, ideal
clock tree      +0.107           0                +0.036 (fast)  placement
global route    -0.388           -1.179           +0.03 (fast)   global route, kit RC
detail route    -0.397           -1.455           +0.045 (fast)  extracted
ECO             +0.091           0                +0.046 (fast)  extracted
sign-off        +0.091           0                +0.053         extracted, own
=============== ================ ================ ============== ======================

``func`` at slow unless marked. ``shift`` met setup and hold at every stage
(+5.185 ns and +0.054 ns at sign-off).

The worst paths after routing were ``sample_valid`` to the capture SRAMs'
``A_MEN`` (-0.397 ns) and ``u_search.round_buffer`` to
``u_search.stream_sample[5]`` (-0.395 ns). Both ran through cells far too
small for their wires: on the second path ``round_buffer``'s flop drove
0.149 pF at 0.77 ns slew, an ``inv_1`` 0.171 pF at 1.13 ns and a ``nand3_1``
0.139 pF at 1.87 ns. The ECO resized 8 cells and met setup.

RC fit
------

``checks/rc_layers.tcl`` extracted the detail-routed database and
``checks/rc_fit.py`` compared the global-route estimate with it, over the
7,971 nets longer than 100 um::

    layer      global um   routed um  estimate fF  extracted fF  before %  after %
    Metal2      276435.9    313318.2      46751.1       50937.9      -8.2     +0.0
    Metal3      723264.5    742776.2     132235.9      172397.3     -23.3     +0.0
    Metal4      218806.2    219176.7      36421.2       31189.5     +16.8     +0.0
    Metal5      696895.2    695265.0      59754.0      187486.0     -68.1     +0.0

The platform's Metal5 capacitance is a third of the extracted one, and
Metal3's is 23% low. The fit, per micron of global route, is now
``flow/rc_table.tcl``, which every later stage reads. Its correlation on
this database is 0% by construction, so the figure that counts is the one on
the next routed database.

ECO
---

The ECO resized 8 cells and took up the wires of the 20 nets on them. The
router then stopped with DRT-1010 (non-orthogonal wires on Metal2 at SRAM
pins, ``y = 129.99``, and at the ``agc_gain[1]`` port), which is its own
off-grid pin access read back as diagonal segments. The fallback rerouted
every net in 22 minutes. The ECO now also takes up every net on an SRAM pin
or a port.

Sign-off
--------

``SIGNOFF FAIL``: 23 checks passed, among them bench (16 of 16), gatesim (24
of 24), equiv, crossings, grid, antenna, power (51.6 mW), ir and lvs (12 of
12). IR drop is 0.106% (1.27 mV) with VDD fed at 235 and VSS at 241 points
where the chip's TopMetal2 straps would cross the block's TopMetal1 pins.
Failed::

    FAIL  routing      5 of 9 items passed
        fail rules/Min_Area/Metal2: 8946 in build/signoff/dbb/routing/violations.txt
        fail rules/Min_Area/Metal3: 644 ...
        fail rules/Min_Area/Metal4: 151 ...
        fail rules/Metal_Spacing/Metal2: 3 ...
    FAIL  drc          3 of 4 items passed
        fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
    FAIL  electrical   14 of 19 items passed
        surv0 A_DOUT[1] 65.13 fF (at most 64); surv1 A_DIN[49] 0.646 ns (at most 0.5952)
    OPEN  mutants      24 of 30 caught (at least 26)

The minimum-area markers come from the ECO, which extracted the parasitics in
its own session and wrote the database afterwards: ``extract_parasitics``
drops the router's patches. Extraction now runs in a session of its own on a
copy of the database. The two spacing markers (at 80.94, 134.19 and 1200.10,
617.59 um) are Metal2 notches left by the same reroute. The SRAM pin misses
moved with the reroute, so the ECO now works in rounds and buffers an SRAM
pin that is over its limit.

Not checked: the kit's extra DRC rules (left out, as a release of over 10,000
cells does), density.
