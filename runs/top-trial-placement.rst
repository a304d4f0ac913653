Top trial placement
===================

First placement of ``fcg_top`` with the four partitions as hard macros, from
the abstract and Liberty views of the placed partition (``make top-place``).
The views carry no clock tree, so the slack is an estimate.

The floorplan puts ``u_part0`` and ``u_part1`` east in R0 and ``u_part2`` and
``u_part3`` west in MY, around a 180 um spine:

.. code-block:: text

   die 2113.44 x 3001.32 um, core 2109.60 x 2993.76 um
   channels 37.80 um in both columns

The die is 3.0 mm tall, not the 2.8 mm first estimated, because the partition
came out 1478 um tall. The top's own logic synthesized to 11,380 cells
(estimate 13,000) and grew by about 3,000 in placement, mostly by tie cells on
the reset pins of flip-flops without a reset. After repair, on a clean clone of
commit ce9a96f:

.. code-block:: text

   timing slow max: worst slack 0.681 ns, total negative slack 0.000 ns
   timing fast min: worst slack 0.069 ns, total negative slack 0.000 ns

The nearest setup path is ``coef_ready`` (3.6 ns input delay) to the output
registers. The receive FIFOs were placed 50 to 190 um from their partitions'
pin bands, the merge and gain at the centre of the spine and the output stage
along the east channel. ``scripts/check_top_floorplan.tcl`` passes on this
database and fails on a copy with ``u_part2`` in R0.

.. image:: fcg_top_place.png

Not run: hold repair (it follows the clock tree), routing, scan stitching of
the top's chains, IR drop.
