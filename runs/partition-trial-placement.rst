Partition trial placement
=========================

First placement of ``fcg_partition`` at full size with ``LANES = 1``, from
``make partition-place`` on a clean clone of commit ce9a96f. Clocks are ideal and
parasitics come from placement, so the slack is an estimate.

The outline stage sizes the core from the synthesized area at 56%:

.. code-block:: text

   synthesized: 34663 standard cells, 447248 um2; SRAMs 350391 um2
   core: 964.80 x 1477.98 um, 1425955 um2, aspect 1.532, utilization 55.9%; die 965.76 x 1485.54 um

The SRAM stack follows the floorplan of the specification, with 20 um halos
and 30 um on the pin edges and a west column of 140.3 um. After placement and
repair at both corners:

.. code-block:: text

   setup at slow: worst slack 0.033 ns, WNS 0.000 ns, TNS 0.000 ns
   hold at fast: worst slack 0.050 ns, WNS 0.000 ns, TNS 0.000 ns
   Design area 869502 um^2 61% utilization.

The nearest setup path runs inside the filter's multiplier
(``u_filter/g_multiplier[0].op_data`` to ``ma_low``, +0.033 ns). The lane's
factor path (``r2_factor`` into the product stage) has +0.076 ns. Both will
lose margin to the clock tree and to wires.

.. image:: fcg_partition_place.png

What this run does not settle
-----------------------------

A trial global route of this placement, outside the flow, finished with
congestion, and setup with its wires fell to -2.33 ns:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.
   worst slack max -2.33

The congestion report shows vertical overflow with zero capacity over
``u_ss_ram`` (y 877 to 996 um), on nets of ``u_filter``. Over an SRAM only
Metal5 is free, and it runs horizontally, so every vertical route between
bands must use the west column or the margin east of the strips. The placer
put part of the filter below ``u_ss_ram``, which makes its internal nets cross
the strip. The fix belongs to the floorplan (keeping each unit in its band, or
a wider column) and is the first job before clock tree and routing. About
3,500 tie cells, one per flip-flop without a reset, also take 6% of the cell
area.

Second run, units kept in their bands
-------------------------------------

The placement stages now keep each unit in its band, and the clean-clone CI
run of commit 088e266 placed the partition with:

.. code-block:: text

   setup at slow: worst slack 0.082 ns, WNS 0.000 ns, TNS 0.000 ns
   hold at fast: worst slack 0.057 ns, WNS 0.000 ns, TNS 0.000 ns
   Design area 880828 um^2 62% utilization.

In trial runs of this placement with a clock tree, global routing finished
with and without overflow depending on the band settings, and setup after
repair ranged from -0.32 ns to +0.05 ns. Detailed routing of the partition
had not finished when this record was written.

Not run: sign-off timing, and a finished detailed route.
