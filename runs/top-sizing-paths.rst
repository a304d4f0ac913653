Top sizing stage on the short paths
===================================

This record covers the top's last repair stage (``5_5_size``) in commits
3ee24d6, b6cfe29 and the one that adds this record. Every trial started
from the database of the second repair round of commit 2207a73
(runs/top-clock-offsets.rst), which none of them changed, and ran with 4
threads. Stage figures are the flow's own reports on its own extraction,
slow corner for setup and fast for hold.

Cause
-----

After the second round two endpoints still missed setup, each behind
drivers that the router's detours had left with slow edges:

.. code-block:: text

   4.89 ^ u_merge.out_index[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   cap 0.14  slew 0.88
   ...                                   (five placement buffers, four buf_1)
   9.79 v _12147_/Y (sg13g2_nand2b_1)                         cap 0.07  slew 0.69
  10.29 v u_gain.lookup_gain[13]$_DFF_P_/D
  -0.06   slack (VIOLATED)

  10.33 ^ _10279_/X (sg13g2_xor2_1)                           cap 0.09  slew 1.11
  10.35 ^ u_gain.i_high[19]$_DFF_P_/D                         setup 0.58
  -0.02   slack (VIOLATED)

The stage as it stood sized every driver of the design with an edge slower
than 0.4 ns, 820 cells, and routed their 1,955 nets again. Its detailed
route had not converged after an hour. It now takes only the paths with
less than 0.1 ns of setup slack, in operation and on the partition
budgets, and sizes each of their drivers slower than 0.3 ns by one step.
A cell with no stronger version in the kit (``xor2``, ``xnor2``, ``o21ai``,
``a22oi`` and others) gets a ``buf_4`` beside it that takes its loads. Both
lists are read before any change, because a new buffer's nets have no
parasitics until they are routed.

The first version opened the router's incremental mode after the buffers
went in, so their eight new nets stayed unrouted. signoff found them
(routing, lvs and parasitics checks), and the incremental mode now opens
ahead of every change.

The partition outputs
---------------------

With that stage the top passed its whole sign-off run, but flat timing
missed two partition budgets:

.. code-block:: text

   flat-timing: FAIL func setup u_part1/scan_out[0]: budget missed by 0.025 ns
   flat-timing: FAIL func setup u_part2/scan_out[1]: budget missed by 0.155 ns

The south partitions' scan outputs run about 2 mm to the scan ports on the
north edge. ``u_part2/scan_out[1]`` drove 0.41 pF of wire to the port's
``buf_2``. The partition was signed off for the budget's load of 20 fF at
its ports, so its own driver was slower here than its budget allows. The
top's budget timing replaces the partition's arcs by load-free budget
arcs, so it read -0.052 ns where flat timing read -0.155 ns. A partition
output whose net spans more than 200 um and whose budget path has less
than 0.3 ns of slack now gets a ``buf_8`` beside its pin, and the
partition's diodes on that net move beside the buffer.

A trial that buffered every partition output longer than 200 um (99 nets)
put about 300 cells, with the diodes, beside the pin clusters. The router
started at 11,497 violations and still had 9,708 after its first
iteration, so it was stopped. The committed rule picks the four scan
outputs of ``u_part1`` and ``u_part2``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Version of the stage
     - Nets routed again
     - Router violations after each pass
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - before the stage (second round)
     -
     -
     - -0.061 (TNS -0.079)
     - +0.016
   * - every slow driver (820 sized)
     - 1,955
     - 17,487 at the start, 130 after 50 min
     - stopped
     -
   * - short paths only, commit 3ee24d6
     - 77 (and 8 left open)
     - 520, 142, 152, 9, 0
     - +0.100
     - +0.020
   * - short paths, commit b6cfe29
     - 77
     - 520, 142, 152, 9, 0
     - +0.100
     - +0.020
   * - with every long partition output buffered
     - 99 buffers, 197 diodes moved
     - 11,497, then 9,708
     - stopped
     -
   * - with the four short partition outputs buffered
     - 81
     - 1,075, 158, 138, 17, 0
     - +0.098
     - +0.022

Sign-off
--------

The whole sign-off run of the top and the project's own scripts, on the
database of the last row, in the build folder:

.. code-block:: text

   SIGNOFF PASS fcg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   setup/func/slow_1p08V_125C: 0.098224 ns, u_gain.lookup_gain[3]$_DFF_P_/Q to u_gain.q_low[19]$_DFF_P_/D
   hold/func/fast_1p32V_m40C: 0.021707 ns, u_gain.lookup_gain[7]$_DFF_P_/Q to g_rx[3].u_rx_fifo.g_entry[7].stored[6]$_DFF_P_/SCD
   flat-timing: pass, reports in build/checks/flat_timing/final
   scan-shift: pass fcg_top, 10 chains intact (84 s)
   check_targets: all passed

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before the stage (clean checkout of fa937c8)
     - After
   * - top setup, signoff (ns)
     - -0.201, 9 endpoints
     - +0.098
   * - top hold, signoff (ns)
     - +0.031
     - +0.022
   * - antenna nets
     - 1
     - 0
   * - flat setup, func slow (ns)
     - -0.201
     - +0.066
   * - flat hold, fast (ns)
     - +0.031
     - +0.022
   * - worst scan output budget, func setup (ns)
     - -0.033 (``u_part0``)
     - +0.100 (``u_part1``)
   * - static IR drop, top (VSS)
     - 0.24%
     - 0.21%

The stage on the short paths without the partition outputs (commit
b6cfe29) had also passed the whole sign-off run, at +0.0998 ns of setup
and +0.0205 ns of hold, before flat timing showed the two budgets.

Other notes
-----------

One scan-shift run in the build folder failed on the top's chain order,
because the chain file there had been written by the placement of an
earlier trial while the placement database was restored from the committed
flow's. The committed flow's chain file was copied back from a clean
checkout of the same placement (equal stage stamps and an equal database),
and the scan shift then passed. A clean checkout is not affected.

The kit's antenna deck, made stricter so that a driver joined only through
a higher metal does not count as a diode, was run once on the top's GDS of
the last row (12 minutes). It marked four gates, at two places inside
``u_part2``'s area, with a cumulative Metal2 ratio of 200.3 and 200.4
against 200. signoff's own antenna check passes at both levels, and its
notes on this kit let such ratios stand up to 220. The deck has not been
run on the partition's GDS alone.
