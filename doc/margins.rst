Tormentil-DBB margin table
==========================

Every stage of the flow states a setup margin with its cause, and the
extracted post-route WNS at sign-off must fall within that margin of the
stage's own WNS, on either side (Tormentil-DBB specification, Stage margins).
A stage's WNS is its worst setup slack over both modes at the slow and fast
corners, read from its stage report. Stages before placement repair have no
wires and time their high-fanout nets as ideal.

``make check-stage-margins`` judges the margins of the run in the build
folder, and the table below comes from the final run.

.. include:: generated/margins.rst
