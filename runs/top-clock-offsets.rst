Top clock gates, gain skew and the repair rounds
===============================================

This record covers the top flow changes of commits 067f17a and 2207a73,
and the trials between them. Each trial started from the
placement of the previous flow (runs/top-budget-tree.rst), which none of
them changed except the first, and ran with 4 threads. Figures are the
flow's own reports (``build/fcg_top/reports``), slow corner for setup and
fast for hold.

Causes
------

The previous final database missed setup by 0.201 ns on nine endpoints, all
from the gain's lookup registers to its partial products, and kept one
antenna net. Reading the paths and the database gave three causes:

- The gain's configuration registers (``u_cfg_master.g_gain``) sat 900 um
  north of the merge, beside the configuration master, and the gain's
  lookup, multipliers and products spread over 1.1 mm between them.
  ``lookup_gain[2]`` drove 0.30 pF through a buf_16 into multipliers 700 um
  away.
- The partial-product clock gate stood beside its enable logic and drove
  540 um of wire to its registers with unit drive (0.83 ns of slew). The
  capture clock of those registers arrived 0.26 ns before the launch clock
  of the lookup registers.
- ``part_cfg_rdata[93]`` ran 650 um past its hold buffer to a partition
  diode that had gone in beside the register that the buffer now drives.
  The buffer's input kept a Metal4 ratio of 1226 through three rounds of
  repair_antennas. On that database 63 partition diodes stood more than
  100 um from every gate of their net.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Trial
     - Placement
     - Tree
     - Global route
     - Routed, extracted
     - First round, extracted
   * - previous flow
     - +0.043
     - -0.029
     - -0.190
     - -0.744
     - -0.320
   * - gain registers held in a 280 um band north of the merge
     - -2.821
     - stopped
     -
     -
     -
   * - clock gates at their registers, diodes follow their gates
     - (same)
     - -0.106
     - -0.313
     - -0.909
     - -0.663, stopped
   * - the same with the gain's useful skew (commit 067f17a)
     - (same)
     - -0.168
     - -0.218
     - -0.529
     - -1.862
   * - the same with long repair buffers made stronger
     - (same)
     - (same)
     - (same)
     - (same)
     - -0.122 (commit 2207a73)

The band kept every other cell out of 280 um of the spine, so the gain's
multipliers were placed on both sides of it. An ``xor2_1`` inside one of
them drove 0.09 pF with 1.21 ns of slew, and the trial was stopped at
placement.

With the gates beside their registers, the gain's gated clock nets are
0.02 pF, but the lookup and partial-product registers still saw 0.46 ns
between their late launch and early capture at global route. Most of that
is the 5% derate on the part of the two clock paths that they do not share,
about 2 ns each, which clock reconvergence pessimism removal does not give
back. The useful skew (partial products 0.25 ns late, products 0.125 ns
late) brought it to 0.18 ns, and the routed top read -0.529 ns, against
-0.744 ns before.

The first repair round then lost 1.3 ns on the configuration read path:

.. code-block:: text

   5.48 ^ place5813/X (sg13g2_buf_2)
   7.35 ^ fanout9346/X (sg13g2_buf_1)      cap 0.39  slew 2.46
   9.48 v _15176_/Y (sg13g2_a22oi_1)
  11.89 ^ u_cfg_bridge.response_rdata[15]$_DFF_P_/D
  -1.86   slack (VIOLATED)

After routing, the only electrical misses were fanouts that the diodes of
the antenna rounds had pushed past 8 (30 on one net). repair_design splits
those nets, and the new nets have no extracted parasitics until they are
routed, so the new buffer is sized for a wire of zero length.
``fanout9346`` took eight loads over 1,490 um. In a trial that barred buf_1
and buf_2 from the round, the hold pass turned the same buffer into a
``dlygate4sd3_1`` (2.25 ns, -2.21 ns after the round). The round now makes every buffer that
repair_design adds to a net longer than 150 um a buf_8 (a buf_16 beyond
600 um) and keeps it out of the later passes of that round.

Stages of the committed flow
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage (commit 2207a73)
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - after the tree, repaired
     - -0.168 (TNS -0.6)
     - +0.024
   * - global route, repaired, budgets timed
     - -0.218 (TNS -0.7)
     - -0.179
   * - detailed route, extracted
     - -0.529 (TNS -2.8)
     - +0.008
   * - first repair round, extracted
     - -0.122 (TNS -0.2)
     - -0.044
   * - second repair round, extracted
     - -0.061 (TNS -0.08)
     - +0.016

After the second round the two endpoints below zero are
``u_merge.out_index[4]`` to ``u_gain.lookup_gain[13]`` (-0.06 ns) and
``u_gain.lookup_gain[14]`` to ``u_gain.i_high[19]`` (-0.02 ns). No net
breaks an antenna rule and the electrical report is empty. Partition diodes
moved: 166 at global route and 137 in the first round. Most of those moves
are of diodes that legalization had left 20 to 50 um from their gate, so
each round moves them again and routes their nets once more. A threshold of
about 100 um would stop that, and has not been tried.

The sizing stage then sized 820 drivers up and routed their 1,955 nets
again. The detailed router started at 17,487 violations and was still in its
8th optimization iteration with 130 left after 50 minutes, when the session
ended, so this flow has no final database and no sign-off run yet. With the
second round already at -0.061 ns, the sizing stage may cost more than it
gains here; that is to be judged on its result.

A second clean checkout, of commit 2207a73 with the partition's build folder
copied from the first, gave the same figures at every stage up to the first
repair round (-0.122 ns, -0.044 ns). It was stopped there at the end of the
session. The stage figures of the trials come from the build folder in
which the trials ran.
