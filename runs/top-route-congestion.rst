Top on the signed-off partition, stopped by congestion
======================================================

Right after the partition passed sign-off, make took the top from commit
9c3fe3d onto the partition's new views. Synthesis and the floorplan came out
unchanged, placement and the clock tree ran again, and global routing
stopped on overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           77313         45900           59.37%             0 /  1 / 18
   Metal3          121629         51605           42.43%             1 /  0 /  5
   Metal4          133167         73312           55.05%             0 /  1 /  4
   Total           518661        191517           36.93%             1 /  2 / 27
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - placement, after repair, ideal clocks
     - +0.161
     - -0.784
   * - clock tree, partitions against the flops' mean at fast
     - +0.072 to +0.084 ns
     -

Most of the 27 edges are vertical ones, one track over, on a single row of
global-route cells at y = 1541 to 1548 um, which crosses the whole 180 um
of the spine just north of the channels. The rest sit over the corners of
``u_part0`` and ``u_part3`` beside it, where the partitions leave no
capacity and the router pushed single nets that found no room in the spine.

Diagnosis
---------

We routed the same clock-tree database again with ``-allow_congestion`` and
listed the nets whose routes pass the window x = 960 to 1160 um, y = 1530
to 1580 um. Of 812 signal nets there, 247 span more than 400 um in y, most
of them from one pin band to the other (the configuration buses and read
data, the FIFO words on their way to the merge). North of the channels the
spine is the only way between the two halves of the top, so this row is the
narrowest cut that every such wire must cross, and at 50% of Metal2 held
back it had about one track too few in each cell.

Two ideas were tried on the same database and judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Change
     - Overflow
     - Wire (m)
   * - none (the run above)
     - 27
     - 1.81
   * - Metal3 adjustment 0.40 to 0.25 (horizontal)
     - 26
     - 1.81
   * - Metal2 adjustment 0.50 to 0.35 (vertical)
     - 0
     - 1.70

The Metal3 trial confirmed that the cut is vertical. Before that, a
placement with regions was tried: each receive FIFO held within 300 um of
its partition's pin band, and the merge and gain at the spine's middle, with
the gates that only their own registers reach. It cut the wire length by
6% and 700 buffers, but the global placer treats every region as blocked
for all other cells, so the 1,800 um of spine that the regions covered was
closed to the rest. The gain table went to the far south end of the spine,
and the configuration write path into its clock gates missed setup by
0.53 ns after the clock tree. Its global route was stopped with overflow
still present after 40 extra iterations. The regions were dropped, since
the cut is crossed by the same words wherever the FIFOs sit.

Fix
---

flow/fcg_top/global_route.tcl holds back 35% of Metal2 instead of half.
Metal3 stays at 40%. The detailed router's pin access on Metal2 is what the
reserve protects, and the spine's cells are at the same density as before.
