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

All 27 overflowing edges lie in one spot of about 70 x 40 um at the east end
of the spine, near x = 1095 to 1166 um and y = 1541 to 1577 um, where the
output stage (``u_out``) meets the channel mouth. Some of its global-route
cells have no horizontal capacity at all, and the nets there are the output
stage's own clock (``clknet_0_u_out.first_clk``) and data words. The run
before it on the same floorplan (runs/top-route-attempt.rst) routed this spot
without overflow, so the cells of the output stage probably landed slightly
differently this time, onto a blocked strip. The next run looks at what
blocks those cells (the spine's clock buffers or the power straps) and
keeps placement off it.

Not reached: detailed routing, the repair rounds and the top's sign-off run.
