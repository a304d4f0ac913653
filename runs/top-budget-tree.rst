Top with the budgets repaired before routing
============================================

The partition and the top were rebuilt in an empty build folder, the
partition on 8 threads and the top on 4. The partition came out as before
and passed its whole sign-off run again. This record covers the top's flow
changes of commit 4437ba9 and the trials that led to them. Every figure in
the trial tables was read at the stage named, with the flow's own reports
(``build/fcg_top/reports``).

Causes
------

Three things kept the top from closing in the clean-checkout run
(runs/top-route-merge.rst):

- The repair after the tree put chains of up to 26 ``sg13g2_buf_1``, each
  with one load and all at one spot, into the gain's multipliers and then
  reported those paths as the ones it could not repair. On one path the
  chain alone was 2.6 ns:

  .. code-block:: text

     7.40 ^ _09030_/Y (sg13g2_nor2b_1)
     7.56 ^ rebuffer8424/X (sg13g2_buf_1)
     ...                                     (24 more, 0.10 ns each)
    10.04 ^ rebuffer8394/X (sg13g2_buf_1)
    10.47 ^ u_gain.i_low[9]$_DFF_P_/D
    -0.27   slack (VIOLATED)

- The top's repairs time the partitions through their views, which carry
  the partition's real clock-to-output, so nothing before flat timing saw
  the partition outputs miss their hold share or ``scan_out`` miss its setup
  share.

- One receive-FIFO register (``g_rx[1].u_rx_fifo.arrived_word[18]``) sat
  900 um from the driver of its clock leaf, which gave it 181 ps of clock
  slew at the typical corner.

Fixes
-----

- After each first setup pass (tree, global route, repair rounds), every
  ``rebuffer`` cell within 5 um of another one that drives it or that it
  drives is removed, and a second pass may only resize
  (``remove_rebuffer_chains`` in flow/fcg_top/setup.tcl). Repeaters along a
  long wire stand farther apart and stay.
- The tree stage and the global-route stage time every partition port by the
  budget (flow/fcg_top/budget.tcl), so the hold buffers on the partition
  outputs go in before any wire is routed. The repair rounds after detailed
  routing do the same, after their own hold pass, for what is left.
- The repair rounds give a register more than 500 um from its clock driver a
  ``sg13g2_buf_8`` of its own (three leaves in this run).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage (this run)
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - after the tree, budgets timed, before repair
     - -0.349 (TNS -2.3)
     - -0.353 (TNS -57.4)
   * - after the tree, repaired
     - -0.029
     - +0.020
   * - global route, repaired, budgets timed
     - -0.190 (TNS -0.9)
     - -0.141
   * - detailed route, extracted (0 violations)
     - -0.744 (TNS -10.3)
     - -0.005
   * - first repair round, extracted again
     - -0.320 (TNS -1.4)
     - +0.024
   * - second repair round, final database
     - -0.996 (TNS -7.2)
     - +0.033

Against the clean-checkout run, the detailed route read about the same
(-0.755 ns there), and the first repair round no longer loses setup on
the reroute (-1.597 ns there). The second round did. Its fanout repair put
a ``sg13g2_buf_1`` behind a merge index bit, and after the reroute that
buffer drives 0.18 pF with 1.15 ns of slew into the gain lookup
multiplexer:

.. code-block:: text

   4.12 ^ u_merge.out_index[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   5.07 ^ u_merge.out_index[4]$_DFF_P_/Q    cap 0.15  slew 0.92
   6.18 ^ fanout9819/X (sg13g2_buf_1)       cap 0.18  slew 1.15
  11.56 v u_gain.lookup_gain[13]$_DFF_P_/D
  -1.00   slack (VIOLATED)

A third round on extracted parasitics stopped at its first setup pass, with
and without buffering, on a net that the second round had added:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'fanout9754/X' and net 'net9751' at grid (1112400, 2127600): found route
   to 2 pins, expected 7

It was taken out again, so the flow keeps two rounds and the final
database is the second round's.


Sizing stage after the second round
-----------------------------------

After that sign-off run, a last stage was added (flow/fcg_top/eco_size.tcl,
``5_5_size``). On the second round's database with its extracted
parasitics, every signal driver whose output edge is slower than 0.4 ns at
the slow corner takes the next drive strength of its cell (784 drivers,
among them the merge index fanout buffer). Only the sized cells may move,
and their 1,881 nets are routed again, which the detailed router brought
from 18,099 violations to 0 in its own iterations. The resizer's passes are
not used there, because they stop on RSZ-0074.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - second repair round, extracted
     - -0.996 (TNS -7.2)
     - +0.033
   * - sizing stage, extracted
     - -0.201 (TNS -1.0)
     - +0.031

The rows come from the flow's own extraction (flow/fcg_top/extract.tcl).
``make top-final`` then built the final database and GDS from this stage
(final setup -0.201 ns, hold +0.031 ns), and ``make signoff-top
SIGNOFF_RECORD=--record`` and ``make flat-timing`` ran on it:

.. code-block:: text

   OPEN  slack       setup/func/slow_1p08V_125C: -0.20147 ns,
                     u_gain.lookup_gain[2]$_DFF_P_/Q to u_gain.q_low[21]$_DFF_P_/D;
                     9 of 6200 endpoints miss, by 1.036 ns in all
   OPEN  antenna     part_cfg_rdata[93] on Metal4 at hold9366/A (ratio 1226.43)
   FAIL  electrical  nothing fails under the pending row fcg_top:electrical: remove the row

The capacitance pin is gone and its pending row removed. Flat timing: func
setup -0.201 ns, hold +0.031 ns, shift setup +5.861 ns, output hold budgets
+0.150 ns at least, and ``u_part0`` ``scan_out[1]`` 0.033 ns short of its
func setup budget. Scan shift, four-state and targets were not run again on
this database.

.. code-block:: text

   SIGNOFF FAIL fcg_top (not signed off): 27 passed; failed: electrical;
                open: antenna, slack

DRC (636 s), LVS, IR drop, clocks and hold pass. ``electrical`` fails only
on its stale pending row.
