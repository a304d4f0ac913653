Partition pin antennas
======================

Until this run the partition's abstract had no antenna areas, so the top's
antenna check could not judge the nets into the partitions. The sign-off run
of the top said so in a note::

    PASS  antenna      1 of 1 items passed
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of fcg_partition

As a stand-in the top placed 544 diodes (``sg13g2_antennanp``), one beside
each partition input and one beside each top gate that a partition output
drives.

Abstract
--------

``flow/fcg_partition/pin_antennas.py`` now runs after ``write_abstract_lef``
on the routed partition (and on the ECO's). For each of the 136 signal pins
it queries the pin's net in the database and writes:

- ``ANTENNAGATEAREA`` on the pin layer, the sum of the gate areas of the
  inputs on the net (56 pins reach a gate),
- ``ANTENNADIFFAREA``, the diffusion of the net's driver and of every diode
  on it (the partition has its own diode on each input),
- ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` per layer, from the
  net's routed wires and vias inside the partition,
- ``ANTENNAMAXAREACAR`` on the pin layer, the net's metal at and below the pin
  layer over its gate area, because the kit's metal rule is cumulative.

For example::

    PIN cfg_valid
      DIRECTION INPUT ;
      USE SIGNAL ;
      ANTENNAPARTIALMETALAREA 0.1218 LAYER Metal1 ;
      ANTENNAPARTIALMETALAREA 3.6716 LAYER Metal2 ;
      ANTENNAPARTIALMETALAREA 1.7320 LAYER Metal3 ;
      ANTENNAPARTIALCUTAREA 0.0722 LAYER Via1 ;
      ANTENNAPARTIALCUTAREA 0.1444 LAYER Via2 ;
      ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
      ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 LAYER Metal3 ;
      ANTENNAMAXAREACAR 50.5989 LAYER Metal3 ;

Metal areas add up the wire rectangles and via pads, so overlaps at bends
are counted twice, which errs toward a higher ratio.

Whether OpenROAD's checker reads these fields was probed later on the
signed-off top (``build/fcg_top/final.odb``), on the net into
``u_part0/cfg_valid``. In one OpenROAD session the pin's master was given
5000 um2 more partial metal on Metal2 and Metal3, then a cumulative limit of
5000 on Metal3, then, as a control, 100 um2 more gate area, with
``check_antennas -net ... -verbose`` after each step:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change to the pin's data
     - Metal3 ratio at ``u_part0/cfg_valid``
   * - none
     - 82.77
   * - partial metal 5000 um2 on Metal2 and Metal3
     - 82.77
   * - ``ANTENNAMAXAREACAR`` 5000 on Metal3
     - 82.77
   * - gate area 100 um2 more (control)
     - 0.28

So this OpenROAD counts only the top's own metal over the pin's gate area,
with the pin's diffusion area setting the limit, and ignores the partial
metal and cumulative fields. The wires inside the partition are judged by
the partition's own run, and the fields stay in the abstract for tools that
read them.

The top reads this abstract, the one that ``make handoff`` hands over.

Diodes
------

``check_antennas`` on the signed-off top's DEF, read onto the new abstract:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Top diodes at the partitions
     - Nets that break a rule
   * - all 544
     - 0
   * - none
     - 60, every one driven by a partition output (53 ending on hold buffers), no input net

A top gate on a partition output joins the driver's diffusion only at the
pin layer, often Metal5, so its Metal4 wire charges it alone (Metal4 CAR
204.7 against 200 on ``g_rx[0].u_rx_fifo.part_i[11]``). These diodes stay.
The inputs have the partition's own diode behind them, so their 224 diodes
looked redundant.

A top run with only the 320 output diodes (commit 7f3edc9) stopped in global
routing, in the incremental route after the hold repair::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: global_route.tcl, 98 GRT-0116

No congestion report was written. The stage run again by hand with
``-allow_congestion`` on that route ended with ``GRT-0115`` and again wrote
no report, so the cause was not found, and with one
top rebuild left in the session the 224 input diodes were put back. The
script is back to its earlier code, with only its comment changed, and the
stamp of its stage was rewritten after checking that the diff holds comment
lines only. The same run at 4 threads, with all diodes and the new abstract,
was started beside it and went through to GDS.

Without input diodes, again
---------------------------

The run without input diodes was repeated later in a folder of its own,
from the same ``4_cts.odb``, with the stage's script changed in a copy only:
the incremental route after the hold repair was allowed to end congested,
and the database was then routed again in full with the same layer
adjustments. The stage gave the same counts as the earlier run (320 diodes, 141
diodes moved to their gates, 141.8 um largest displacement)::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    DIAG incremental done
    ...
    Total           541895        194902           35.97%             0 /  0 /  0

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Route of the placement after hold repair, no input diodes
     - Overflow
   * - incremental (``-end_incremental``), as the stage does it
     - congested, no region written
   * - full reroute of the same placement
     - 0 on every layer, 35.97% of resources used

So the placement has room for its routes, and the congestion came from the
incremental router, which reroutes only the nets that moved over the usage
of the others. It writes no congestion report in incremental mode, which
OpenROAD does on purpose (pull request 4641 of its repository, "avoiding
generating congestion reports in the incremental GRT stage"). A full reroute
in place of the incremental one would let the 224 input diodes go. That is
a change to the top's route stage and to every later stage, so it was not
made for release 1.0, and the diodes stay.

Result
------

The top rebuilt on the new abstract gave a final DEF byte for byte equal to
that of the clean checkout of fa1d767, so the antenna data changed no
placement or route. Top timing at the final stage: setup +0.098 ns, hold
+0.022 ns. Its sign-off run with the release bars now judges the partition
inputs (runs/release-bars.rst).

Not done: the top without input diodes was not routed in detail, and the
stricter antenna deck was run again on the partition only
(runs/partition-strict-antenna.rst).
