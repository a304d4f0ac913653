1.1 partition and its ECO from a clean clone (not the release run)
=================================================================

Release 1.1's run (``make signoff SIGNOFF_RELEASE=--release; make handoff``
from a clean clone) takes about five hours, longer than was left in the
session after the top's stage ``5_6_ports`` (runs/top-scan-ports.rst), so it
was not started. This record covers a smaller run of the same kind: a clean
clone of commit ed9d712, an empty build folder, the locked limits in a
folder beside the clone, the frozen partition built to GDS and its views,
the partition's sign-off run with the release bars, and then the metal-only
ECO of the partition with its sign-off run with the release bars. The top
was not built in it.

Commands, in the clone, on this machine (15 cores), while the CI script ran
in another clean clone:

.. code-block:: text

   make partition-final partition-views                     # 8 threads
   signoff run signoff/fcg_partition.toml -j 8 --release --out build/signoff/fcg_partition
   make eco-signoff-partition SIGNOFF_RELEASE=--release     # ECO on 4 threads, signoff -j 8

The partition's sign-off was called directly, because ``make
signoff-partition`` writes the partition's feed points from the top's final
database first, and the top was not built; the committed feed file, which
the build folder's top gave unchanged, was read instead.

Frozen partition
----------------

Started 21:31 UTC, 89 minutes to the end of the sign-off run (user time
519 minutes).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report has ``release: true``. Setup +0.034 ns, hold +0.033 ns, power
31.917 mW, cell area 588,849 um2, as in runs/signoff.csv (the record check
compared 18 figures).

Compared with the build folder's files (MD5):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Clone against build folder
   * - ``3_place.odb``, ``4_cts.odb``, ``5_3_route.odb``, ``5_4_eco.odb``, ``5_5_eco.odb``
     - equal
   * - ``final.def``, ``final.v``
     - equal (b384b94b..., c392009e...)
   * - ``fcg_partition.lef`` and the slow, typical and fast Liberty views
     - equal
   * - ``final.spef``
     - differs only in its ``*DATE`` line
   * - ``final.gds``
     - differs in 1,560 bytes; read record by record with the dates of
       BGNLIB and BGNSTR left out, the two files are equal (4,647,600
       records; a comparison script written for this check and not kept in
       the project)

ECO of the partition
--------------------

Started 23:12 UTC in the same clone, after the frozen partition:
``make eco-signoff-partition SIGNOFF_RELEASE=--release``, 52 minutes
(resynthesis of the patched copy, binding, four routing rounds, transfer,
final stage, GDS and views, then the sign-off run).

The ECO's layout came out as in the build folder (MD5):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Clone against build folder
   * - ``4_transfer.odb``
     - equal (94ae3dbf...)
   * - ``final.def``, ``final.v``
     - equal (6b510d7f..., 86bf737e...)
   * - ``fcg_partition.lef``, slow Liberty view
     - equal
   * - ``resynth.v`` (the patched RTL's synthesis)
     - differs only in the source paths of its ``src`` attributes

Its sign-off run failed, and not only on the rtl row:

.. code-block:: text

   FAIL  bench        4 of 14 items passed, 32 s
         fail run/test=lane_rounding: BENCH FAIL 1 errors, first: vectors missing in tests/cases/part_lane_rounding/ ...
   SIGNOFF FAIL fcg_partition_eco (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, rtl, power, ir, goals, record; not applicable: lock, rebuilt, levels, faults

Cause: before the run, ``make -n eco-signoff-partition`` had been run in
the clone to list its steps. make -n still runs a recipe line that names
``$(MAKE)``, and the patched copy's recipe was one such line: it copied and
patched the project, ran ``make vectors`` in the copy with -n passed on (so
no vectors were made), and wrote the copy's stamp. The real run then took
the copy as current, and the benches ran the patched RTL against the
unpatched cases, so bench, gatesim, coverage and mutants failed, and power,
IR drop and goals, which read the bench's activity, with them. The layout
checks (design, size, structure, placement, crossings, antenna, equiv,
grid, parasitics, corners, slack, electrical, exceptions, clocks,
constrained, sdc, macros, frozen, routing, drc, lvs) passed. Under
``--release`` the rtl row fails, since nothing may stand open.

eco/eco.mk now runs the copy's vector generator directly instead of a
recursive make. In the clone, with that change, ``make -n eco-source`` left
the stamp as it was, and ``make eco-source`` then made the copy again with
``tests/cases/part_lane_rounding`` (3.6 s).

With the copy made again, ``make eco-signoff-partition
SIGNOFF_RELEASE=--release`` ran once more in the clone (7 minutes; the
resynthesis ran again since the copy's stamp had changed, and every ECO
stage found its inputs unchanged):

.. code-block:: text

   PASS  bench        14 of 14 items passed, 33 s
   PASS  gatesim      22 of 22 items passed, 203 s
   PASS  frozen       11 of 11 items passed, 156 s
   PASS  power        3 of 3 items passed, 269 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fcg_partition_eco (not signed off): 29 passed; failed: rtl; not applicable: lock, rebuilt, levels, faults

So under the release bars only the rtl row, which stands open as a 'tool:'
row (signoff/pending), keeps the ECO'd partition from passing, and with it
``fcg_top_eco``, whose levels check reads this run. The CI script then
passed on a clean clone of b14af4c (12 minutes).

Not run here
------------

The top, the reassembled top, the own scripts, the sign-off runs of the
top levels and ``make handoff`` were not run in the clone; they remain for
the release run.
