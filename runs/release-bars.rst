Release bars
============

``signoff run --release`` applies the release bars: nothing may be open, and
the figures are compared with runs/signoff.csv. It was run on the four
configurations in the build folder, each with its own ``--out``, on the
databases of this session (the top rebuilt on the partition's new abstract,
the ECO made again with its fixed net order). The top's DEF is byte for byte
that of the clean checkout of fa1d767, and the partition's database is the
same one.

signoff does not take ``--record`` together with ``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the ECO's two rows were renewed first by ordinary runs with ``--record``
(``make eco-signoff-partition eco-signoff-top SIGNOFF_RECORD=--record``), and
the release runs then compared against them. The frozen levels' figures had
not moved. ``make signoff SIGNOFF_RELEASE=--release`` now passes the bars to
all four runs.

Verdicts
--------

::

    SIGNOFF PASS fcg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fcg_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS fcg_partition_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS fcg_top_eco: 31 passed; not applicable: lock, rebuilt, faults

The ECO runs start in the patched copy (build/eco/source) and wrote to
build/eco/release. The top ECO's levels check read the ECO partition's
record run (build/eco/signoff/fcg_partition_eco, PASS on the same database),
not its release run. The partition's release run was made before its
abstract gained the antenna areas. The partition's own run reads its database, not its abstract, so that
change does not touch it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``fcg_partition``
     - ``fcg_top``
     - ``fcg_partition_eco``
     - ``fcg_top_eco``
   * - Setup slack, slow (ns)
     - +0.066
     - +0.098
     - +0.066
     - +0.098
   * - Hold slack, fast (ns)
     - +0.029
     - +0.022
     - +0.028
     - +0.022
   * - Die area (um2), goal
     - 1,434,675 (at most 1,434,676)
     - 6,380,857 (at most 6,380,857)
     - same
     - same
   * - Antenna check
     - 0 nets
     - 0 nets, partition inputs judged
     - 0 nets
     - 0 nets, partition inputs judged
   * - ECO changed share
     -
     -
     - 1.12% (at most 2%)
     -

The top's antenna check no longer notes that it can't judge the partition
inputs. Its only notes on the partition are that it is a black box in LVS
and DRC, and that the kit's extra DRC rules are not run on a release of over
10,000 cells::

    PASS  antenna      1 of 1 items passed, 44 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Own scripts
-----------

On the frozen design, with the release runs' parasitics
(``make four-state scan-shift-partition scan-shift-top flat-timing targets
SIGNOFF_OUT=build/release``)::

    four-state: pass fcg_partition (0.2 s)
    four-state: pass fcg_top (0.8 s)
    scan-shift: pass fcg_partition, 2 chains intact (2 s)
    scan-shift: pass fcg_top, 10 chains intact (11 s)
    func   slow    setup        0.066     0.000                  0           75
    func   fast    hold         0.022     0.000                  0           73
    shift  slow    setup        5.938     0.000                  0           72
    shift  fast    hold         0.022     0.000                  0           81
    flat-timing: pass, reports in build/checks/flat_timing/final
    check_targets: all passed

The least budget margin in flat timing is +0.100 ns (``u_part1`` scan
output, func setup). On the ECO'd design (``make eco-checks``)::

    four-state: pass fcg_partition (0.2 s)
    four-state: pass fcg_top (1.0 s)
    scan-shift: pass fcg_partition, 2 chains intact (38 s)
    scan-shift: pass fcg_top, 10 chains intact (84 s)
    func   slow    setup        0.066     0.000                  0           80
    func   fast    hold         0.022     0.000                  0           84
    shift  slow    setup        5.938     0.000                  0           79
    shift  fast    hold         0.022     0.000                  0           81
    flat-timing: pass, reports in build/eco/checks/flat_timing/final

Its least budget margin is also +0.100 ns. The target script was not run on
the ECO'd design, whose outline, channels and grid are the frozen ones.

Hand-off
--------

``make handoff`` built both folders, each with its top GDS, netlist, abstract,
three Liberty models, three SPEFs and two resolved SDCs, and the partition's
abstract, three Liberty models, netlist, three SPEFs, two SDCs and budget
SDC. The ECO folder adds the patch and the ECO's scripts. The frozen set
read the release runs' parasitics (``SIGNOFF_OUT=build/release``), the ECO
set those of the ECO's record runs, on the same databases.

CI
--

``.ci/run`` with an empty ``HOME`` in a clean clone of 596fc77 passed in
783 s.

Not done
--------

The release run from an empty build folder, which would make release 1.0,
did not finish. A clean clone of 83eb84c with an empty build folder and the
lock beside it started ``make signoff SIGNOFF_RELEASE=--release`` at 16:14.
By 17:07 it had built the partition to GDS and its views (final DEF and
abstract byte for byte the build folder's, ``antenna areas written for 136
pins``) and the top through global routing (``5_1_grt.odb`` byte for byte
the build folder's), and it was in the top's detailed routing when the
session ended, which stopped it. No run from an empty build folder has yet
made the ECO.
