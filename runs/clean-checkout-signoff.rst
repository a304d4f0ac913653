Sign-off from a clean checkout
==============================

Commit fa937c8 was cloned into an empty folder and ``make signoff`` ran
there once, with no build folder to start from: both levels to GDS (the
partition on 8 threads, the top on 4), the partition's views, both whole
``signoff run`` passes in both modes, then the four-state, scan-shift, flat
timing and target scripts. It took about four hours on this machine. The
databases and every figure came out as in the build folder of the session
before, so the stage guards and the committed scripts rebuild the results
that the records name.

.. code-block:: text

   SIGNOFF PASS fcg_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN fcg_top (not signed off): 28 passed; open: antenna, slack;
                not applicable: lock, frozen, rebuilt, faults
   four-state: pass fcg_partition (0.1 s)
   four-state: pass fcg_top (0.7 s)
   scan-shift: pass fcg_partition, 2 chains intact (26 s)
   scan-shift: pass fcg_top, 10 chains intact (63 s)
   flat-timing: FAIL func slow setup: worst slack -0.201 ns, 9 endpoints failing
   flat-timing: FAIL func setup u_part0/scan_out[1]: budget missed by 0.033 ns
   check_targets: all passed

``lock`` is not applicable because the clone has no lock folder beside it,
as in CI. Flat timing across both levels, on signoff's own parasitics:

.. code-block:: text

   mode   corner  check   worst (ns)  TNS (ns)  failing endpoints
   func   slow    setup       -0.201    -1.036                  9
   func   fast    hold         0.032     0.000                  0
   shift  slow    setup        5.861     0.000                  0
   shift  fast    hold         0.031     0.000                  0

The top's two open items and the flat-timing misses are the ones listed in
signoff/pending for that commit. The target script read a channel width of
37.80 um in both columns, starting utilization 55.94%, a core aspect of
1.532, static IR drop of 0.06% + 0.24% = 0.30%, and port skew of 0.245 ns
(partition) and 0.190 ns (top).

``make signoff`` exits with an error, as it must while flat timing fails.
The later flow commits (runs/top-clock-offsets.rst) change only the top's
stages from the clock tree on.
