Top with seated diodes to its final stage
=========================================

The top whose diodes are seated beside their gates (runs/top-seated-diodes.rst)
passed the strict antenna deck at stages 5_2 and 5_3, but each repair round
on the routed top legalized the whole design again and seated diodes by
moving their neighbours. Stage 5_3 then routed 1,468 nets again in two
hours, and stage 5_4 read 0.240 ns of setup short on extracted parasitics.
That layout never reached its final stage. This record covers the change to
the routed stages and the top built with it, from an empty build folder,
through its final stage, GDS and sign-off.

Change
------

- The routed stages (``eco.tcl``, ``eco_size.tcl``, ``eco_ports.tcl``) now
  lock every cell that the stage did not add or resize before they
  legalize. The changed cells go into free sites, then the partition diodes
  and the ``repair_antennas`` diodes left far from their gates are seated
  on free sites beside their gates (``place_changed`` in
  ``eco_common.tcl``). Only the nets whose pins changed or moved are routed
  again. ``eco_size.tcl`` and ``eco_ports.tcl`` did not seat diodes at all
  before.
- Where no site within 10 sites on the gate's row or the rows beside it is
  free, ``seat_diode`` goes on to three rows on each side and 40 sites out,
  before it leaves the diode to the legalizer.
- The top's stages run at eight threads (``setup.tcl`` and the make rules),
  against four before. A second run of the detailed-route stage from the
  same ``5_1_grt.odb``, in a scratch folder, gave a ``5_2_route.odb``
  byte for byte the first (MD5 5e98334f...). The later stages were run
  once.

The first run of the port stage routed all 18,661 nets again. Its delay-cell
loop reused the variable ``before``, which held the net pins taken before
the changes, for a hold slack, so every net compared as changed. That run
ended at setup +0.127 ns and hold +0.034 ns in the final stage. The variable
got its own name (commit cb17add), and the port stage and the final stage
ran again from stage 5_5's database, which the stamps kept.

The global-route stage ran before one last edit of ``antennas.tcl``, which
only sets a diode PLACED before it moves it, because a diode of a routed
stage may be locked. Nothing is locked in that stage, so its stamp was
rewritten for the edited file rather than running it again. The old file's
hash equals the stamp's, checked by undoing the edit.

Partition
---------

The session's build folder was empty, so both partitions were built again
first (``make partition-final partition-views``, 8 threads, 74 minutes).
``final.def`` and ``final.v`` came out byte for byte as recorded in
runs/partition-clean-clone-1.1.rst (MD5 b384b94b..., c392009e...), and the
ECO'd partition's too (6b510d7f..., 86bf737e...).

.. code-block:: text

   SIGNOFF PASS fcg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN fcg_partition_eco (not signed off): 29 passed; open: rtl; not applicable: lock, rebuilt, levels, faults
   ANTENNA STRICT PASS                       (build/fcg_partition/final.gds, 427 s at 4 threads)

The partition's run read setup +0.033925 ns and hold +0.033092 ns, as in
runs/signoff.csv.

Top stages
----------

From the stage logs (``build/fcg_top/*.log``):

.. code-block:: text

   5_1_grt    partition antennas placed: 320 gates, 6 without a diode within 5 um, farthest 7.56 um; 224 pins, 3 without a diode within 10 um, farthest 10.68 um
   5_1_grt    timing 5_1_grt slow max: worst slack -0.006 ns, total negative slack -0.006 ns
   5_2        timing 5_2_route_extracted slow max: worst slack -0.805 ns, total negative slack -7.866 ns
   5_3_eco    cells kept in place: 19300
   5_3_eco    repair antennas: 237 diodes, 94 without a gate within 5 um seated again
   5_3_eco    nets to route again: 132
   5_3_eco    timing 5_3_eco_extracted slow max: worst slack -0.035 ns, total negative slack -0.052 ns
   5_4_eco    nets to route again: 55
   5_4_eco    timing 5_4_eco_extracted slow max: worst slack -0.048 ns, total negative slack -0.048 ns
   5_5_size   drivers sized: 16, buffered: 16
   5_5_size   partition outputs buffered at their pins: 2
   5_5_size   nets to route again: 78
   5_5_size   timing 5_5_size_extracted slow max: worst slack 0.086 ns, total negative slack 0.000 ns
   5_6_ports  cells changed: 4
   5_6_ports  nets to route again: 31
   final      partition antennas placed: 320 gates, 7 without a diode within 5 um, farthest 24.84 um; 224 pins, 1 without a diode within 10 um, farthest 10.26 um
   final      timing final slow max: worst slack 0.085 ns, total negative slack 0.000 ns
   final      timing final fast min: worst slack 0.031 ns, total negative slack 0.000 ns

Global routing had no overflow, and every detailed route ended with no
violation and no ``check_antennas`` net. The worst paths at stage 5_2 ran
from the merge's output index into the gain lookup (-0.805 ns) and from the
bridge's access address into its response data (-0.59 ns). After the first
round two paths were left at -0.03 and -0.02 ns, one of each gain path, and
after stage 5_4 one, ``u_gain.q_low[9]`` to
``u_gain.product_q[30]`` at -0.048 ns, where an ``xor2_1`` drove 0.07 pF
with a 0.88 ns edge. The sizing stage buffered that gate among its 32
changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow before (4 threads, runs/top-seated-diodes.rst)
     - This flow (8 threads)
   * - 5_3_eco, nets routed again
     - 1,468
     - 132
   * - 5_3_eco, run time
     - about 2 h
     - 6 min
   * - 5_3_eco, setup and hold extracted
     - -0.222 ns (TNS -2.023), +0.009 ns
     - -0.035 ns (TNS -0.052), +0.003 ns
   * - 5_4_eco, setup and hold extracted
     - -0.240 ns (TNS -0.745), +0.042 ns
     - -0.048 ns (TNS -0.048), +0.032 ns
   * - final stage, setup and hold extracted
     - not reached
     - +0.085 ns, +0.031 ns
   * - gates without a diode within 5 um, final stage
     - not reached (4 of 320 at stage 5_3, 18.90 um at most)
     - 7 of 320, 24.84 um at most

The tree stage ended at 07:29 and stage 5_5 at 08:10, 25 minutes of that in
the first detailed route. The second run of the port stage, the final stage
and the GDS took three minutes.

Sign-off and own checks
-----------------------

The first sign-off run of the new top failed on two rows that its own
figures had made stale, and nothing else:

.. code-block:: text

   FAIL  slack   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
                 fcg_top:slack:setup/func/slow_1p08V_125C: remove the row
   FAIL  record  fail excepted_endpoints: 356, recorded as 354 (within 0.02)
   SIGNOFF FAIL fcg_top (not signed off): 30 passed; failed: slack, record; not applicable: frozen, rebuilt

The setup row and the two strict-deck rows of the top were taken out of
signoff/pending, and the runs were made again with
``SIGNOFF_RECORD=--record``, which renewed the top's and the ECO'd top's
rows in runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS fcg_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF OPEN fcg_top_eco (not signed off): 29 passed; open: levels; not applicable: lock, rebuilt, faults, record

``levels`` of ``fcg_top_eco`` is open only because the ECO'd partition's
run is OPEN on its rtl row, which its pending row says. The top read setup
+0.084768 ns and hold +0.031139 ns (before: +0.070856 and +0.027863 ns in
the top of runs/top-scan-ports.rst), 360,721 um2 of cells and 140.02 mW.
The ECO'd top read the same slacks and 140.47 mW.

The strict antenna deck (``make antenna-strict-top`` and ``-top-eco``, 4
threads, 766 s and 862 s) found no item on either final GDS, not even one
from 200 to 220:

.. code-block:: text

   Items (0)
   ANTENNA STRICT PASS

.. list-table::
   :header-rows: 1

   * - Top
     - Gates above 220 in the strict deck
     - Gates from 200 to 220
   * - c5f08d3, final
     - 2 (405, 353)
     -
   * - diodes set beside their gates, not seated, final
     - 1 (278.4)
     - 1
   * - diodes seated, stages 5_2 and 5_3 (runs/top-seated-diodes.rst)
     - 0
     - 1 (200.2)
   * - this flow, final ``fcg_top``
     - 0
     - 0
   * - this flow, final ``fcg_top_eco``
     - 0
     - 0

The project's scripts on the frozen design and on the ECO'd design:

.. code-block:: text

   flat-timing: pass, reports in build/checks/flat_timing/final
   check_targets: all passed
   four-state: pass fcg_partition (0.1 s)
   four-state: pass fcg_top (0.7 s)
   scan-shift: pass fcg_partition, 2 chains intact (32 s)
   scan-shift: pass fcg_top, 10 chains intact (72 s)
   compare: pass                                 (eco-before-top: insertion delay +0.001 ns, flat hold unchanged)
   flat-timing: pass, reports in build/eco/checks/flat_timing/final
   share: 382 of the patched RTL's 32835 synthesized cells, 1.16% (at most 2.00%)
   delta: pass

``make handoff`` then wrote both sets of hand-off views from these
databases and sign-off runs and exited 0.

Flat timing across both levels read func setup +0.034 ns and hold
+0.031 ns, shift setup +5.879 ns and hold +0.031 ns, on the frozen and on
the ECO'd design. Every budget in the four placements was met, the least
by 0.111 ns (hold of ``u_part2``'s configuration outputs); in func setup the
scan outputs have the least, 0.173 to 0.229 ns.

Not checked or not traced
-------------------------

- Each flat timing session prints 5,124 lines of ``Warning 101: flat_timing.tcl
  line 1, object 'NULL' not found.``, the same in every session. Reading
  the Liberty, the netlists, the parasitics and the SDC and taking the
  worst slack in a session of their own printed none, so they come from the
  budget part of the session. Where exactly was not traced, and the
  figures above were taken as printed.
- In the final top 7 of the 320 gates on partition nets have no diode
  within 5 um (24.84 um at most), where no nearer site was free. The
  strict deck passes them on this layout, but a later route could join such
  a diode through a higher metal.
- The diodes that ``repair_antennas`` adds in a stage's antenna rounds are
  seated only by the next stage, so a diode from the port stage's rounds
  would stay where ``repair_antennas`` put it. On this layout those rounds
  found no antenna net and added none.
- The release run from a clean clone has not been made with this flow.
  The CI script passed in a clean clone of commit 3c19948 (1059 s).

runs/fcg_top_final_seated.png is the routed top of this record.
