Top placement
=============

``make place-top`` placed the top on the lane's abstract: die 1032.480 x
225.720 um, band from y 64.80 to 160.92 um, lanes at a 128.976 um pitch with
8.016 um channels.

.. code-block:: text

   setup_wns_ps 59.5   setup_tns_ps 0.0   hold_wns_ps 39.4   hold_tns_ps 0.0
   no faults: pins, lanes, memories, band, port registers and layers as planned

The lanes have no timing view yet, so paths into and out of them are not timed
in this run, and the 183 slew reports on nets driven by lane pins have no drive
model behind them. The routing estimate showed no overflow, with the peak at the
pin edge of the second segment-list bank.

The die is 128 um wider than the plan's 904 um because the lane grew to
120.96 um. At the plan's 36 ps per 100 um of trunk, the farthest lane clock pin
moves the insertion estimate to about 600 to 620 ps against the 595 ps limit.
The trunk therefore has to run faster than the plan assumed. This stays open
until the tree is built.

.. image:: rast_top_placed.png

An earlier placement failed the project's floorplan check with 178 faults,
mostly pixel-data registers about 210 um from their pins. Fencing the port
registers into 40 um strips along their edge cleared them.
