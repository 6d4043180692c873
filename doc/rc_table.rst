Tormentil-DBB RC table
======================

Every stage of the flow estimates wire parasitics from ``flow/rc_table.tcl``
until the wires are routed and extracted. The placement estimate multiplies a
Steiner tree by one wire RC for signal nets and one for clock nets. The
global-route estimate multiplies each net's guides by the RC of their layer,
adds a wire from every pin to the centre of its gcell on the layer above the
pin, and adds a resistance for every via that it places. Sign-off and the flow
extract the routed wires with OpenRCX and the kit's nominal rules, and read the
result with 12% more capacitance at slow and 12% less at fast. The table
scales its capacitance by the same factors, corner by corner.

Fit
---

``make rc-fit`` extracts a routed database, and ``checks/rc_fit.py`` divides
each layer's extracted capacitance and resistance, summed over the nets longer
than 100 um, by the length that the global-route estimate lays down for them.
Each cut layer's resistance is its extracted via resistance over the vias that
the estimate places. The signal wire RC of the placement estimate is the
extracted RC of every signal net per routed micron, vias included. The clock
wire RC is set so that the placement estimate of the routed database gives the
registers' mean clock arrival at slow of the extraction. The capacitance per
routed micron of the clock nets put that mean 0.14 ns late on run 04.

The fit covers nets longer than 100 um because the correlation figure is taken
over them. Shorter nets mostly sit inside a few gcells, where the estimate's
wire to the gcell centre is longer than the routed wire, so the table reads
them high (22% from 10 to 25 um and 70% below 10 um on run 04). A table fitted
to all nets read those better but put Metal2 20% low on the long nets.

The split between wire and via resistance is not physical, because OpenRCX
lumps most vias into the resistor of the wire beside them. Only the total
resistance of a class of nets is matched.

Correlation
-----------

The correlation figure is the global-route estimate against extracted wire
capacitance, per layer, summed over nets longer than 100 um, and it must lie
within 8% on every layer. ``make check-rc`` measures it on the final routed
database, and ``checks/rc_fit.py`` also holds every length bin from 100 um up,
and the clock nets, to 10%. The tables below are the table in use and its
correlation on the final run.

.. include:: generated/rc_correlation.rst
