Tormentil-DBB integration notes
===============================

Tormentil-DBB is delivered as one flat hard block, ``dbb``, for the chip's
top level. It sits between the radio to the south and the MCU subsystem to the
north, with its long axis east-west. The function and the port behaviour are in
the Tormentil-DBB specification and the Tormentil-DBB interface.

Outline and pins
----------------

The outline is an estimate until RTL freeze. Run 01 gives a die of
3,595.68 x 737.10 um and a core of 3,575.52 x 714.42 um.

================================ ======================= =========================
pins                             edge                    use
================================ ======================= =========================
``rx_i``, ``rx_q``, ``rx_valid`` south, west half        samples from the radio
``agc_gain``                     south, west half        gain to the radio
``clk``, ``rst_n``               south, centre           core clock and reset
``byte_*``                       north, east end         decoded bytes to the MAC
``ring_*``                       north, east end         control ring
``scan_*``, ``test_mode``        east                    scan
================================ ======================= =========================

Signal pins are on Metal2 and Metal3. Every pin is placed by the flow from its
name, so a renamed port moves with its interface.

Clocks and resets
-----------------

``clk`` (137.5 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each other
and need no phase relation at the top. Neither is generated or divided inside
the block. Both resets may be asserted at any time and are released inside the
block through two-stage synchronizers. A reset of one domain alone is allowed
and its outcome is given in the interface document.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Every
input is taken as driven by sg13g2_buf_2 and every output as loaded by 20 fF.

================================== ====================== =================
ports                              func                   shift (50 ns)
================================== ====================== =================
``rx_*``                           input 2.9 ns           40% of the period
``agc_*``                          output 2.9 ns          40% of the period
``byte_ready``                     input 3.3 ns           40% of the period
``byte_data``, ``byte_valid``      output 3.6 ns          40% of the period
``ring_*``                         20 ns of ``ring_clk``  40% of the period
``scan_*``, ``test_mode``          40% of the period      40% of the period
================================== ====================== =================

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, bounded at one ``clk``
period inside the block.

Power
-----

VDD and VSS are the block's TopMetal1 straps, which run north-south over the
whole block, macros included. The chip's TopMetal2 straps must cross them, and
the block's pins are where they cross. TopMetal2 is free for the chip over the
whole block. The specification allows a static drop of 3% per rail for the
block and the chip grid together, so the block's own share must be agreed
with the chip's grid owner. The block's own figure is recorded with the
sign-off run that measures it.

Layers
------

Signals use Metal1 to Metal5. Metal5 also carries straps over the SRAMs, and
TopMetal1 carries the supply straps. Nothing of the block uses TopMetal2.

Scan and test
-------------

There are nine scan chains, eight on ``clk`` (``scan_in[7:0]``,
``scan_out[7:0]``) and one on ``ring_clk`` (``scan_in[8]``, ``scan_out[8]``).
In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 20 MHz,
both resets are held released, and the clock gates are open. ``test_mode``
also holds every SRAM's memory enable low. The SRAMs' BIST ports are tied
off. Until scan insertion, ``scan_out`` is driven low.

Control ring
------------

The block's ring station adds 336 bits to the chip's daisy chain between
``ring_in`` and ``ring_out``. The chip's ring master must shift the whole chain
and issue ``ring_capture`` and ``ring_update`` to every station at once.

Timing views and hierarchy
--------------------------

The block is one flat level, so no flat timing across a hierarchy applies
inside it. The chip reads the block by its Liberty views, written one corner
at a time.
