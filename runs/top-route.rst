Top routed on the signed-off partition
=======================================

With Metal2 held back by 35% in global routing
(runs/top-route-congestion.rst), make took the top from its clock-tree
database to a merged GDS on the views of the signed-off partition, with the
flow of commit 59ff99e. Routing is clean, and the top misses setup on the
merge's round-robin loop.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage
     - Setup at slow (ns)
     - Hold at fast (ns)
     - Routing
   * - global route, after repair
     - -0.200
     - +0.048
     - 0 overflow, 1.70 m
   * - detailed route, extracted
     - -0.700 (TNS -8.3)
     - -0.012
     - 0 violations, 0 antenna nets
   * - first repair round, extracted again
     - -1.586 (TNS -56.1)
     - +0.032
     - 0 violations
   * - second repair round, final database
     - -1.514 (TNS -40.5)
     - +0.033
     - 0 violations, 0 antenna nets

Each repair round reported its own result on the extracted wires before it
rerouted: +0.031 ns after the first and -0.527 ns after the second. The
extraction after the first round's reroute read 1.6 ns worse.

Sign-off
--------

``make signoff-top SIGNOFF_RECORD=--record`` on this database, both modes,
took 29 minutes, most of it in DRC:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 133 s
         fail setup/func/slow_1p08V_125C: -1.5144 ns (at least 0), u_merge.last[1]$_DFFE_PN1P_/Q
         to u_merge.out_i[4]$_DFF_P_/D; 60 of 6199 endpoints miss, by 40.51 ns in all
   PASS  lvs          10 of 10 items passed, 853 s
   FAIL  drc          3 of 4 items passed, 1723 s
         fail pending/*: nothing fails under the pending row fcg_top:drc: remove the row
   PASS  ir           2 of 2 items passed, 679 s
   SIGNOFF FAIL fcg_top (not signed off): 25 passed; failed: drc, clocks, electrical, levels, record; open: slack

Every check but slack passed. The five that failed did so only because their
pending rows, written for the trial, no longer had anything to cover
(``nothing fails under the pending row``), so those rows are removed. DRC
found nothing, with the partitions as black boxes that their own run passed
and the layout density not checked. Hold is +0.033 ns at fast, the IR drop
0.24% of the supply, power 144.25 mW, and the top's clock-pin slew and
port-register skew are within their limits. The run's figures are in
runs/signoff.csv.

With those rows removed, ``signoff run signoff/fcg_top.toml`` on the same
database compared its figures with the recorded ones and ended:

.. code-block:: text

   SIGNOFF OPEN fcg_top (not signed off): 30 passed; open: slack; not applicable: frozen, rebuilt, faults

Setup
-----

Every failing path runs through the merge's choice among the four receive
FIFOs, from a FIFO's count or the merge's last grant to the merge's output
register or to a FIFO's count, in one cycle:

.. code-block:: text

   Startpoint: u_merge.last[0]$_DFFE_PN1P_
   Endpoint: g_rx[2].u_rx_fifo.count[3]$_DFF_PN0_
     6    0.11    0.57    0.76    5.05 v u_merge.last[0]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1)
     5    0.09    1.85    1.42    8.46 ^ _09111_/Y (sg13g2_a221oi_1)
                                 12.17   data arrival time
                                 -1.59   slack (VIOLATED)

A word's presence (count not zero) selects the grant, the grant pops one
FIFO, and the pop moves that FIFO's count. The placer put the merge's logic
near y = 750 to 900 um, beside the south pin band, while the north FIFOs'
counts sit near y = 2,000 um, so the loop crosses the spine twice, about
1,100 um each way, on top of some 20 gates of logic. The repair rounds size
the gates on it, and each reroute of the touched nets comes back with
different wire.

A placement that held the merge, the gain and the FIFOs' counts and read
pointers within 300 um of the spine's middle was tried on the same
floorplan. It met setup after the clock tree (+0.067 ns against +0.013 ns)
and needed 1,000 fewer cells, but the region closed the middle 600 um of
the spine to every other cell, the output stage was pushed south of the
channel, and global routing ended with 761 edges of overflow, over the
corners of ``u_part1`` and ``u_part2``. It was not taken further.

Merge held to the middle
------------------------

The next placement holds only the merge and the FIFOs' counts and read
pointers, 200 cells and 5,600 um2, within 60 um of the spine's middle, and
drops the region before the first repair (flow/fcg_top/place.tcl). The
FIFOs' storage and read multiplexers stay free. Judged at global route on
the same floorplan, in a folder of its own, against this run:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - This run
     - Merge held
   * - setup after the clock tree (ns)
     - +0.013
     - +0.030
   * - overflow at global route
     - 0
     - 0
   * - setup at global route, after repair (ns)
     - -0.200, on the merge loop
     - -0.262, inside the gain's multipliers
   * - worst merge output register at global route (ns)
     - -0.16
     - +0.14
   * - hold at global route, after repair (ns)
     - +0.048
     - -0.056, partition read data into ``rdata_seen``

The gain's multiplier paths lie within one module, with 0.05 ns or so of
repair left on them in this run too, and hold is repaired by the rounds
after detailed routing. The merge held in place was not routed further in
this session.

Clean checkout
--------------

``make signoff`` was started from a clean clone of commit b9a8de6 in a
folder of its own, and the clone was moved on to 59ff99e, which changes only
flow/fcg_top/global_route.tcl, before its top stages began. It rebuilt the
partition to GDS with a netlist, DEF, LEF and Liberty views identical byte
for byte to those of build/fcg_partition, whose whole sign-off run passed,
and its top detailed-route database was identical to this run's. It was
stopped in the top's first repair round, to free the cores for this run's
sign-off, so it gave no sign-off result of its own.

What was not run
----------------

No scripted fix stage like the partition's follows the repair rounds at the
top yet. The top with the merge held in place has not been routed, so its
sign-off figures are still those above.
