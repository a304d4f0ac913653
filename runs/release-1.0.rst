Release 1.0
===========

Release 1.0 was built from commit 39aafb9 in a clean clone, with an empty
build folder and the locked limits in a folder beside the clone, so that
signoff's lock check applied to the frozen levels. One command made it::

    make signoff SIGNOFF_RELEASE=--release; make handoff

That is both levels synthesized and routed to GDS (the partition on 8
threads, the top on 4), the partition's views, the whole ``signoff run`` of
both levels with the release bars (``-j 8``), the four-state, scan shift,
flat timing and target scripts (4 threads), then the ECO from the frozen
databases: the patched copy, its resynthesis, the partition ECO, the
reassembled top, both ECO sign-off runs with the release bars and the own
scripts on the ECO'd design, and last the hand-off views of both designs.

Commit 39aafb9 differs from the commit of the release-bar runs
(runs/release-bars.rst) by the target script, which now also runs on the
ECO'd design and reads a report by the level that it judged. No flow stage
changed.

Timeline
--------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Ended (UTC)
     - Elapsed
   * - start
     - 17:31
     -
   * - partition GDS and views
     - 18:24
     - 0 h 53 min
   * - top global routing
     - 18:29
     -
   * - top detailed routing
     - 19:22
     -
   * - top ECO rounds on extracted parasitics
     - 21:18
     -
   * - top GDS
     - 21:26
     - 3 h 55 min
   * - frozen sign-off runs and own scripts
     - 21:49
     - 4 h 18 min
   * - ECO, its sign-off runs and own scripts
     - 22:20
     - 4 h 48 min
   * - hand-off views
     - 22:22
     - 4 h 50 min

The top's second ECO round (``5_4_eco``) alone took 1 h 17 min, of which
45 min went to the detailed router's iterations.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fcg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fcg_top: 31 passed; not applicable: frozen, rebuilt, faults
   four-state: pass fcg_partition (0.2 s)
   four-state: pass fcg_top (0.8 s)
   scan-shift: pass fcg_partition, 2 chains intact (38 s)
   scan-shift: pass fcg_top, 10 chains intact (87 s)
   flat-timing: pass, reports in build/checks/flat_timing/final
   check_targets: all passed
   SIGNOFF PASS fcg_partition_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS fcg_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   four-state: pass fcg_partition (0.2 s)
   four-state: pass fcg_top (1.1 s)
   scan-shift: pass fcg_partition, 2 chains intact (44 s)
   scan-shift: pass fcg_top, 10 chains intact (99 s)
   flat-timing: pass, reports in build/eco/checks/flat_timing/final
   check_targets: all passed

``make signoff`` exited 0 after 288 min (``real 288m15.659s``), and
``make handoff`` exited 0 after 2 min.

Both frozen runs have ``release: true`` in their reports and passed the
lock check ("0 of 2 locked files are missing or changed"). The ECO runs start in the patched copy (``build/eco/source``), which
has no lock beside it, so signoff lists ``lock`` as not applicable there.
The copy's limit files are the project's own, which the patch does not
touch, and the frozen runs compared those files with the lock.

Flat timing on the frozen design:

.. code-block:: text

   mode   corner  check   worst (ns)  TNS (ns)  failing endpoints  session (s)
   func   slow    setup        0.066     0.000                  0           95
   func   fast    hold         0.022     0.000                  0           98
   shift  slow    setup        5.938     0.000                  0           93
   shift  fast    hold         0.022     0.000                  0           97

The least budget margin is +0.100 ns (``u_part1`` scan output, func setup).
On the ECO'd design the four rows are the same to the picosecond (0.066,
0.022, 5.938, 0.022, all with no failing endpoint), and the least budget
margin is again +0.100 ns at the same pin. The target script ran on the
ECO'd databases and the ECO runs' reports for the first time::

    fcg_partition report: .../eco/signoff/fcg_partition_eco/report.json, run fcg_partition_eco, verdict PASS
    fcg_top report: .../eco/signoff/fcg_top_eco/report.json, run fcg_top_eco, verdict PASS
    ok    IR drop 0.06% + 0.21% = 0.27% (at most 3.0%)
    check_targets: all passed

The top ECO's levels check read the ECO partition's run of this same
release, since both wrote to ``build/eco/signoff``.

The target script used to accept a report only under the level's own run
name, so the ECO runs' reports (``fcg_partition_eco``, ``fcg_top_eco``)
were refused. It now reads the judged top module from the report. Given the
partition's report in place of the top's, it fails as it should::

    FAIL  check_reports could not run: build/release/fcg_partition/report.json is not a signoff report of fcg_top
    check_targets: 1 failed

Figures
-------

Every figure of the README's targets table that the sign-off runs and the
own scripts measure came out as the README had it from the build folder.
Of the 88 figures in the partition's report and the 98 in the top's, the
only ones that differ from the release-bar runs' are the RTL simulation
times.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - ``fcg_partition``
     - ``fcg_top``
     - ``fcg_partition_eco``
     - ``fcg_top_eco``
   * - Setup slack, func, slow (ns)
     - +0.066
     - +0.098
     - +0.066
     - +0.098
   * - Hold slack, fast (ns)
     - +0.029
     - +0.022
     - +0.028
     - +0.022
   * - Setup slack, shift, slow (ns)
     - +17.242
     - +5.938
     - +17.242
     - +5.938
   * - Die area (um2)
     - 1,434,675
     - 6,380,857
     - 1,434,675
     - 6,380,857
   * - Static IR drop (%)
     - 0.063
     - 0.211
     - 0.063
     - 0.212
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Clock insertion delay, skew, port skew (ns)
     - 2.194, 0.496, 0.245
     - 3.708, 0.738, 0.337
     - 2.193, 0.496, 0.245
     - 3.708, 0.738, 0.337
   * - Cells after synthesis, placed
     - 32,382, 40,331
     - 11,376, 19,757
     - 32,835, 40,699
     - 11,376, 19,757
   * - Bench
     - 1.0 products per cycle per lane
     - 384 coefficients per update, last after 841 cycles
     - 1.0 products per cycle per lane
     - 384 coefficients per update, last after 841 cycles
   * - Line, branch, mutant coverage (%)
     - 100, 100, 100
     - 99.4, 98.8, 96.7
     - 100, 100, 100
     - 99.4, 98.8, 96.7

The ECO's own figures, from its ``frozen`` and ``goals`` checks: 368 cells
added, none removed, resized or moved, 763 nets rerouted, ports, pins, pin
order, outline, placement and clock tree with 0 changes, and a changed
share of 1.12% against a goal of at most 2%.

Results against the build folder
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - File
     - Against the build folder
     - MD5
   * - ``fcg_partition/final.def``
     - equal
     - 8e95ee27bd6dc0b3e1c8f849a9dd0e9a
   * - ``fcg_partition/final.v``
     - equal
     - b7f6810646af02a96a0e323361295af3
   * - ``fcg_partition/fcg_partition.lef``
     - equal
     - ab581925c6958fb5af98ec02f62dca06
   * - ``fcg_top/final.def``
     - equal
     - f4d4ecb7409e143d093749eba33c59ef
   * - ``fcg_top/final.v``
     - equal
     - e4ce44a20907dffd9d4d073f2270abda
   * - ``fcg_partition_eco/final.def``
     - equal
     - af4a1b8c241e529741e7e9d58610ff11
   * - ``fcg_partition_eco/final.v``
     - equal
     - b1380b53157d946877313f99f0167338
   * - ``fcg_partition_eco/fcg_partition.lef``
     - equal, and equal to the frozen abstract
     - ab581925c6958fb5af98ec02f62dca06
   * - ``fcg_top_eco/final.def``
     - equal, and equal to the frozen top's
     - f4d4ecb7409e143d093749eba33c59ef

The ECO's DEF is now the same in three runs: the two of
runs/eco-repeatability.rst and this one from an empty build folder.

Both pictures came out equal to runs/fcg_partition_final.png and
runs/fcg_top_final.png. The feed files
that the flow writes into ``signoff/`` came out equal to the committed ones,
so the clone's tree stayed clean.

Hand-off
--------

``make handoff`` wrote 56 files in ``build/handoff/frozen`` and
``build/handoff/eco``: for each design the top's GDS, netlist, abstract,
three Liberty models, three SPEFs and two SDCs, the partition's abstract,
three Liberty models, netlist, three SPEFs, two SDCs and budget SDC, and in
the ECO's set its patch and scripts. Against the build folder's hand-off,
41 files are byte for byte equal. The SPEFs differ only in their ``*DATE``
line, the two top GDS files only in their time stamps (``strmcmp`` finds no
difference, and finds the frozen and ECO'd GDS different), and
``eco/eco.mk`` by the target step added in 39aafb9.

CI
--

``.ci/run`` with an empty ``HOME`` in a clean clone of 783cbe1 passed in
817 s.
