Sign-off from a clean checkout
==============================

Commit 8d8f443, with the ECO
----------------------------

Commit 8d8f443 adds the ECO (runs/eco-lane-rounding.rst) and changes no
input of the frozen design's stages. It was cloned into a new folder, the
build folder of the fa1d767 run below was copied beside it, and
``make signoff`` ran there. Every stage of the frozen design said "inputs
unchanged", so the run made the sign-off runs and own scripts again, then
the whole ECO from the frozen databases: the patched copy, the
resynthesis, the partition ECO, the reassembled top, both ECO sign-off
runs and the own scripts on the ECO'd netlists. It took 66 minutes and
exited 0.

.. code-block:: text

   SIGNOFF PASS fcg_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fcg_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   flat-timing: pass, reports in build/checks/flat_timing/final
   check_targets: all passed
   SIGNOFF PASS fcg_partition_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS fcg_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   four-state: pass fcg_partition (0.1 s)
   four-state: pass fcg_top (0.6 s)
   scan-shift: pass fcg_partition, 2 chains intact (28 s)
   scan-shift: pass fcg_top, 10 chains intact (63 s)
   flat-timing: pass, reports in build/eco/checks/flat_timing/final

The ECO'd partition's DEF is byte for byte the build folder's. No run from
an empty build folder has made the ECO yet.

Commit fa1d767
--------------

Commit 3ee24d6 was cloned into an empty folder and ``make signoff`` ran
there with no build folder, on 8 threads for the partition and 4 for the
top. While the partition was still in its flow, and again while the top
was in detailed routing, the clone was moved forward to b6cfe29 and then
to fa1d767. Those two commits change only the top's sizing stage, the
records, the README, signoff/pending and runs/signoff.csv, and the sizing
stage ran after the second move, so every stage and check ran on the files
of fa1d767. The run took 4 hours 6 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS fcg_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fcg_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   four-state: pass fcg_partition (0.1 s)
   four-state: pass fcg_top (0.6 s)
   scan-shift: pass fcg_partition, 2 chains intact (27 s)
   scan-shift: pass fcg_top, 10 chains intact (60 s)
   flat-timing: pass, reports in build/checks/flat_timing/final
   check_targets: all passed

.. code-block:: text

   mode   corner  check   worst (ns)  TNS (ns)  failing endpoints
   func   slow    setup        0.066     0.000                  0
   func   fast    hold         0.022     0.000                  0
   shift  slow    setup        5.938     0.000                  0
   shift  fast    hold         0.022     0.000                  0

The top's sign-off read +0.098224 ns of setup and +0.021707 ns of hold,
the partition's +0.066331 and +0.028851 ns. The final DEFs of both levels
are byte for byte the build folder's, and the record check of both runs
passed against runs/signoff.csv. This run did not include the ECO, which
came later (runs/eco-lane-rounding.rst).

Commit fa937c8
--------------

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
