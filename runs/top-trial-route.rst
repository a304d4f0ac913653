Top trial route
===============

The top's clock tree and routing stages ran once on the views of the placed
partition (no clock tree inside the partition yet), so the figures show the
top's own paths and will move once the routed partition's views exist.

The tree roots ``clk`` at the spine centre and balances the top's flip-flops
against each partition's clock pin plus its latency from the view:

.. code-block:: text

   cts u_part2 clk slow: pin 2.419 ns, with its own 0.887 ns latency 3.307 ns, +0.002 ns against the flops' mean
   cts clk fast: 2843 flops, insertion delay 1.316 to 1.780 ns, mean 1.512 ns, skew 0.464 ns
   cts ring_clk fast: 119 flops, insertion delay 0.338 to 0.375 ns, mean 0.364 ns, skew 0.037 ns

Global routing finished without overflow, and repair after it brought setup
and hold back to positive slack:

.. code-block:: text

   Total           518661        178409           34.40%             0 /  0 /  0
   timing 5_1_grt_initial slow max: worst slack -0.656 ns, total negative slack -5.120 ns
   timing 5_1_grt slow max: worst slack 0.002 ns, total negative slack 0.000 ns
   timing 5_1_grt fast min: worst slack 0.024 ns, total negative slack 0.000 ns

Detailed routing ended its last iteration with 0 violations.

The clock's skew at the fast corner (0.464 ns over 2,843 flip-flops) is too
large for signoff's port-register window and is the next thing to look at,
together with the 2.4 ns of tree from the east edge to the partitions' pins.

Not run: antenna repair with the partition's real pins, fill, GDS merge with a
routed partition, and the whole signoff run.
