Top on the current partition, stopped in global routing
=======================================================

This run took the top from its synthesized netlist towards a routed GDS on
the views of the partition in runs/partition-route.rst, with the top stages
of commit 1a57e67. It was stopped in the global-route stage and produced no
routed database.

Placement dependency
--------------------

The first start reused a placement from an earlier session, made against
the placed partition's views: placement reads the partitions' Liberty views
for its timing repair, but the stage did not list them as inputs, and its
database was newer than the new views. Commit 1a57e67 adds them. The views'
dates were then renewed so that make ran the placement again.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup at slow (ns)
     - Hold at fast (ns)
     - Clock skew, slow / fast (ns)
   * - placement, after repair, ideal clocks
     - +0.025
     - -0.783
     -
   * - clock tree, after repair
     - +0.064
     - +0.015
     - 0.309 / 0.321
   * - global route, before repair
     - -0.706
     - -0.204
     - 0.614 / 0.353
   * - global route, after leveling
     -
     -
     - 0.218 / 0.252
   * - global route, second setup pass
     - -0.029 (3 endpoints)
     - -0.028 (15 endpoints)
     -

After leveling the partitions' clock pins plus their view latency sat within
0.031 ns of the top's flip-flops at slow and 0.029 ns at fast.

Why it was stopped
------------------

The last hold pass of the global-route stage (``repair_timing -hold
-hold_margin 0.05 -setup_margin 0.05``) started on 15 endpoints at -0.028 ns
while three setup endpoints were still 0.029 ns short, and printed nothing
more in 45 minutes at full load on one core:

.. code-block:: text

   [INFO RSZ-0046] Found 15 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.028 |  -0.049 | u_cfg_master.rdata_seen[46]$_DFF_P_/D

With setup already negative, the pass's setup margin leaves it no move that
it may keep. The trial on the first routed partition went through the same
pass because its setup was positive there. Both misses are small and the
routed repair rounds that follow repair hold and setup on extracted
parasitics anyway, so the next run drops that margin from the pass or
bounds it, and leaves the rest to those rounds.

Not reached: detailed routing, the repair rounds on extracted parasitics,
the GDS and the top's whole sign-off run on the current partition.
