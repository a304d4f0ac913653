Top: a diode for every gate that a partition output drives
===========================================================

The kit's antenna deck, made stricter so that a diode or a driver counts
only from the metal that joins it, was run on the GDS of the top built from
commit c5f08d3 in a clean checkout, outside this build folder. It marked two
gates that signoff's antenna check passes, both hold buffers on nets that a
partition output drives:

.. code-block:: text

   hold8234/A (net g_rx[3].u_rx_fifo.part_i[12]):     405 on Metal3, against 200
   hold8236/A (net g_rx[3].u_rx_fifo.part_index[6]):  353 on Metal3, against 200

signoff's antenna check runs ``check_antennas`` on the top, which sees a
partition only through its abstract, so it can't find these. The
partition's driver joins such a net only on the pin layer, Metal3 or
Metal5, and only inside the partition, so the top's wires below that layer
charge the gate alone unless a diode joins them there.

Cause
-----

The flow put a diode beside each gate that a partition output drives before
global routing. After the hold repair it moved a diode only when it was
farther than 20 um from every gate of its net, so a gate that the repair
added, such as a hold buffer ahead of a receive FIFO's register, got no
diode of its own. The runs below show a second cause, which the change does
not remove: the rows beside the partitions' pin clusters are full, so the
legalizer moves a diode set beside its gate up to about 100 um away, and
the router then joins it to the gate's wire only through a higher metal.

Change
------

``partition_diodes`` (``flow/fcg_top/setup.tcl``) replaces the old step. It
lists every gate that a partition output drives and every partition input
pin, and gives each one a diode of its own: a diode of the net within 5 um
serves it, else a diode of the net that serves nothing moves beside it,
else a new one is added, and a diode that serves nothing, or whose net no
longer reaches a partition, is removed. It runs before global routing, after
the repair on global routes and after each repair round on extracted
parasitics, each time ahead of the legalizer. ``report_partition_diodes``
prints, once the cells are legal, how far each gate's or pin's nearest diode
is. No RTL, limit or check was changed.

The strict check is now a project script (``scripts/antenna_strict.py``,
``make antenna-strict-*``), which ``make signoff`` runs on all four
layouts. Its self-test (``make antenna-strict-selftest``, in CI) fails on
two small layouts made from the kit's cells, an inverter input with a
Metal2 plate and no diode, and one whose diode joins only through Metal2,
and passes on the same inverter with a diode joined by Metal1 (about 20 s).
It lets a ratio of up to 220 against the limit of 200 stand, as signoff's
notes on this kit allow, and lists such items.

Runs
----

Both tops below are built in this build folder at 4 threads from the same
partition (``fcg_partition`` SIGNOFF PASS, 30 passed, setup +0.034 ns, hold
+0.033 ns): the committed flow, and the flow of c5f08d3 in a separate
checkout. Neither reached its final stage before the runs were stopped,
so the strict check was run on the GDS of stage 5_2 (detailed routing with
its antenna rounds). That GDS was streamed from the stage's database with
the flow's own ``def2stream.py`` command by a scratch script outside the
project, into a folder beside each build, and checked with ``make
antenna-strict`` and ``ANTENNA_GDS`` (4 threads, 1458 and 1443 s).

From ``build/fcg_top/5_1_grt.log``:

.. code-block:: text

   partition antennas: 544 gates and pins, 0 served in place, 0 diodes moved, 544 added, 0 removed
   partition antennas placed: 544 gates and pins, 445 without a diode within 5 um, farthest 91.68 um
   partition antennas: 544 gates and pins, 86 served in place, 427 diodes moved, 31 added, 32 removed
   partition antennas placed: 544 gates and pins, 455 without a diode within 5 um, farthest 97.62 um

Gates above 200 at stage 5_2 (each gate is reported for two gate polygons
and again under every higher metal):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Flow
     - Gate
     - Ratio
     - Net
   * - c5f08d3
     - ``hold7994/A``
     - 817.1 on Metal4
     - ``g_rx[1].u_rx_fifo.part_q[1]`` (``u_part1``), 1 diode
   * - c5f08d3
     - ``hold8168/A``
     - 234.4 on Metal3
     - ``part_cfg_rdata[106]`` (``u_part3``), 1 diode
   * - c5f08d3
     - ``_15027_`` (a221oi)
     - 579.9 on Metal4
     - a top net with no diode
   * - c5f08d3
     - ``_15104_`` (nand2b)
     - 231.5 on Metal4
     - a top net with no diode
   * - committed
     - ``hold7994/A``
     - 816.9 on Metal4
     - ``g_rx[1].u_rx_fifo.part_q[1]``, its diode 22 um away
   * - committed
     - ``hold7998/A``
     - 739.9 on Metal4
     - ``g_rx[1].u_rx_fifo.part_q[15]``, its diode 15 um away
   * - committed
     - ``_15163_/A2`` (a22oi)
     - 349.3 on Metal4
     - ``u_cfg_master.rdata_seen[81]``, a top net whose two diodes from ``repair_antennas`` are 90 um away
   * - committed
     - ``u_cfg_master.g_part[2].wdata[18]`` register
     - 200.6 on Metal5
     - may stand (up to 220)

So at this stage the change leaves three gates above 220 against four, and
both hold buffers on partition nets whose diode the legalizer moved away
still fail. The partition and the ECO'd partition pass the strict check
(``make antenna-strict-partition``, ``-partition-eco``: ``ANTENNA STRICT
PASS``, 845 s and 889 s), so their SRAM inputs need no further diode.

What is left
------------

- The committed flow's top reached its final stage last (flow timing:
  setup -0.005 ns at slow, hold +0.041 ns at fast). Its ``signoff run``
  had not ended when the runs were stopped. The ``slack`` check had
  already failed: ``setup/func/slow_1p08V_125C: -0.005316 ns``, one of 6,199
  endpoints, ``u_gain.lookup_gain[7]`` to ``u_gain.q_low[22]``, a top path
  away from the partitions. The 26 other checks that had finished passed.
  The strict check of the final ``fcg_top`` and ``fcg_top_eco`` GDS, flat
  timing and the scan and four-state scripts on it did not finish.
- A diode beside its gate needs a free site there. A trial on the tree
  stage's database, from a scratch script outside the project, put each
  diode left farther than 5 um from its gate on the row site right or left
  of that gate, FIRM, and legalized again, which moved the cells that sat
  there: 228 gates then had their diode
  beside them, and 916 other cells moved, 11.3 um on average and 67.4 um at
  most. That is not part of the flow yet, and it was not routed. Room
  beside the pin clusters at placement would be the other way.
- ``partition_diodes`` moves about 450 diodes back beside their gates in
  every repair stage, and the legalizer moves them away again, so their
  nets are routed again each time. Stage 5_3 still routed fewer nets again
  than the old flow's (731 against 860), whose step moved 127 diodes.
- Top nets that only ``repair_antennas`` protects have the same weakness
  when its diodes land far from the gate (``_15163_``).
