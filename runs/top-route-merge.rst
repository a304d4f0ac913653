Top with the merge held to the middle, from a clean checkout
============================================================

``make signoff`` ran from a fresh clone of commit 95bf57b, in an empty build
folder, on 8 threads for the partition and 4 for the top. It rebuilt the
partition to GDS and the top to GDS with the merge and the receive FIFOs'
counts and read pointers held within 60 um of the spine's middle during
global placement (flow/fcg_top/place.tcl). The top's detailed-route
database came out identical, byte for byte, to the one that make built from
the same commit in the working build folder.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - global route, after repair (0 overflow, 1.75 m)
     - -0.262 (TNS -0.5)
     - -0.056
   * - detailed route, extracted
     - -0.755 (TNS -6.8)
     - -0.025
   * - first repair round, extracted again
     - -1.597 (TNS -13.7)
     - +0.026
   * - second repair round, final database
     - -0.208 (TNS -0.65)
     - +0.033

Routing ended with 0 violations and no antenna net. Against the run with the
merge left free (runs/top-route.rst), the final setup went from -1.514 ns on
60 endpoints to -0.208 ns on 7. What is left lies inside the path gain's
multipliers, from the looked-up gain to the upper product bits, and one merge
path:

.. code-block:: text

   -0.21 u_gain.lookup_gain[9]$_DFF_P_ -> u_gain.i_high[19]$_DFF_P_
   -0.19 u_gain.lookup_gain[15]$_DFF_P_ -> u_gain.i_high[18]$_DFF_P_
   -0.12 u_gain.lookup_gain[9]$_DFF_P_ -> u_gain.i_high[17]$_DFF_P_
   -0.06 g_rx[0].u_rx_fifo.read_pointer[0]$_DFFE_PN0P_ -> u_merge.out_index[7]$_DFF_P_

As before, the first round's reroute of the nets it touched read 0.8 ns
worse than the round itself had left them, and the second round recovered
it.

Sign-off and own checks
-----------------------

The same ``make signoff`` then ran each level's whole sign-off and the
project's scripts:

.. code-block:: text

   SIGNOFF PASS fcg_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.2078 ns, u_gain.lookup_gain[9]$_DFF_P_/Q
                 to u_gain.i_high[19]$_DFF_P_/D; 7 of 6200 endpoints miss, by 0.6488 ns in all
   FAIL  clocks  fail slew/func/typ_1p20V_25C: 181.4 ps (at most 150),
                 g_rx[1].u_rx_fifo.arrived_word[18]$_DFF_P_/CLK; 1 of 2962 pins over
   FAIL  record  fail setup_slack_ns: -0.2078, recorded as -1.5144
   SIGNOFF FAIL fcg_top (not signed off): 27 passed; failed: clocks, record; open: slack

DRC (1601 s), LVS and IR drop passed at the top. ``record`` fails because
the run's figures moved from those in runs/signoff.csv, which this run did
not renew. One clock pin of a receive FIFO is over the slew limit at the
typical corner; the earlier placement had none.

The scripts: four-state passed at both levels, scan shift passed at both
levels (2 chains, then 10 chains intact with 0011 and 0101), targets passed
(port-register skew 0.365 ns at the top). Flat timing failed: func setup
-0.208 ns on the same gain paths, and hold -0.184 ns with output hold
budgets short by up to 0.227 ns. This clone was of commit 95bf57b, before
the check joined the crossing nets' parasitics, so its hold figures leave
out the top wire of those nets and are pessimistic (runs/own-checks.rst).

Partition budgets in the repair rounds
--------------------------------------

The joined flat timing (runs/own-checks.rst) showed that the top side of the
partition outputs misses its hold share by up to 0.089 ns, and that the
route from ``u_part1`` ``scan_out[0]`` to the north edge misses its func
setup share by 0.444 ns. The top's own runs time the partitions through
their views, which carry the partition's own clock-to-output, so no repair
saw either miss.

A trial timed every partition port by its budget in the repair rounds
(commit 8cd4d41, taken out again after this run). The clock-to-output arcs and the input checks of
the four instances are assigned the budget's values, counted from the clock
arrival at the partition's reference register, which
a separate session measured on the routed partition (2.109 ns
late at slow, 0.811 ns early at fast, from its clk pin). The repair then
holds the top to its own share, as flat timing does. The working build ran
that flow on the same detailed-route database:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - First repair round
     - Budgets not timed (clean run)
     - Budgets timed
   * - hold at fast with budgets, before the round (ns)
     - not measured
     - -0.176 (TNS -19.0)
   * - hold buffers inserted
     - not counted
     - 238
   * - nets rerouted
     - not counted
     - 2,450
   * - extracted after the round, setup / hold on the views (ns)
     - -1.597 / +0.026
     - -1.407 / -0.015
   * - hold with budgets after the round (ns)
     - not measured
     - -0.017

One round brought the budget hold from -0.176 to -0.017 ns, but its
detailed route took 2 h 20 min on 4 threads, against about 35 minutes
without the budgets. The second round ran to the final database in the
working build: hold at fast +0.000 ns on the views, but setup at slow
-1.428 ns (TNS -6.9), on the configuration bridge's read-data select and
the gain's multipliers, against -0.208 ns without the budgets:

.. code-block:: text

   -1.43 u_cfg_bridge.access_addr[13]$_DFF_P_ -> u_cfg_bridge.response_rdata[20]$_DFF_P_
   -0.77 u_gain.lookup_gain[14]$_DFF_P_ -> u_gain.i_high[18]$_DFF_P_
   -0.57 u_gain.lookup_gain[2]$_DFF_P_ -> u_gain.q_low[19]$_DFF_P_

The hold buffers and the 2,450 rerouted nets crowd the spine, and the
rerouted setup paths came back longer. The budget timing was therefore
taken out of the repair rounds again, so that make gives the clean run's
result. Meeting the output hold budgets needs the buffers placed before
detailed routing, in the tree stage's repair, which was not tried. Flat
timing and sign-off were not run on this database.
