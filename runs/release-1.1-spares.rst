Release 1.1: spare cells in both levels
=======================================

Both levels were built again with spare gates created after global
placement and before timing repair (``flow/spare_cells.tcl``,
``flow/fcg_partition/spares.tcl``, ``flow/fcg_top/spares.tcl``). The RTL,
constraints, outlines, pins and SRAM places are those of 1.0. The figures
below come from the build folder's runs named in each section, not from a
release run.

Spares by type and cluster
--------------------------

Counted from the instances named ``spare_*`` in ``fcg_partition/final.def``
and in the top's placement log.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - Clusters
     - nand2_2
     - nor2_2
     - inv_2
     - xnor2_1
     - a21oi_2
     - o21ai_1
     - mux2_2
     - buf_4
   * - partition, 9 lane clusters
     - 99
     - 90
     - 54
     - 36
     - 45
     - 9
     - 9
     - 27
   * - partition, 106 field clusters
     - 106
     - 106
     - 106
     - 106
     - 106
     - 106
     - 106
     - 106
   * - top, 16 clusters
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32

The partition holds 1,217 gates, 408 ``sg13g2_tielo`` and 115 unconnected
``sg13g2_antennanp`` (one a cluster), 3.76% of its 32,382 synthesized cells
and 18,636 um2 of cells (1.31% of the core). The lane clusters stand on a
3 x 3 grid over the box of the lane's accumulator and word registers
(x 713 to 949 um, y 415 to 601 um); a first version on a 40 um grid around
the registers' centroid left the imaginary half, which lies west, without
close spares and was dropped. The field clusters stand about every 88 um
over the rest of the standard-cell area, each moved up to 25 um to free
rows. The top holds 256 gates, 80 tie cells and 16 diodes in four clusters
beside each of the sequencer, the merge, the gain and the ring node, about
2% of its 11,376 synthesized cells.

The mix of the lane clusters comes from the patch synthesized with only the
spare types: 138 cells a part, 276 for the lane (76 nand2, 70 nor2, 44 inv,
30 xnor2, 36 a21oi, 6 o21ai, 4 mux2, 10 buf_4). Lane and field clusters
together hold at least that count of each type within 250 um of the word
registers. There are no spare flip-flops.

runs/fcg_partition_spares.png is the spared partition's placement with the
spare cells in red (``make build/fcg_partition/place.png``, drawn by
``flow/fcg_partition/picture.py``): the nine lane clusters show as dense
spots at the east edge below the third SRAM from the top, the field
clusters as rows of small marks over the rest.
runs/fcg_top_final_1.1.png is the routed top of this record
(``flow/fcg_top/picture.tcl``).

Partition
---------

``make partition-final`` at 8 threads, then ``signoff run`` with
``--record`` (SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt,
levels, faults, record).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0 (runs/release-1.0.rst)
     - 1.1 with spares
   * - Setup at slow, sign-off (ns)
     - +0.066
     - +0.034
   * - Hold at fast, sign-off (ns)
     - +0.029
     - +0.033
   * - Utilization, routed (flow)
     - 64%
     - 66% (sign-off 65.9%)
   * - Cell area, sign-off (um2)
     - 568,823
     - 588,849
   * - Cells placed, sign-off
     - 40,331
     - 42,179
   * - Clock insertion delay, skew, port skew (ns)
     - 2.194, 0.496, 0.245
     - 2.176, 0.541, 0.282
   * - Scan chains
     - 1,810 and 1,809 flops
     - 1,810 and 1,809 flops
   * - Power (mW)
     - 31.876
     - 31.917 (SRAMs 6.049, clock 7.115)
   * - Static IR drop
     - 0.063%
     - 0.063%

The first sign-off run of the spared partition failed slack by 0.021 ns on
one path, ``r2_factor[28]`` to ``bd_low[21]``, where an ``xnor2_1`` drove
137 fF over about 600 um. The fix stage then buffered long nets on paths
within 0.05 ns of failing, not only on failing ones, and collected the path
pins before any slack query, since OpenSTA had crashed in
``PathExpanded::expand`` with two failing endpoints. The run above is the
one after that change.

Top
---

A first top trial, on the views of an earlier spared partition (1,249
gates in 119 clusters), stopped in global routing: the incremental route
after the clock levelling ended with GRT-0232, one track over on 20 edges
across the spine at y = 2,326 to 2,340 um, although the first global route
of the same database had no overflow. The top's incremental routes now
allow congestion and route again in full where their report shows overflow
(``end_incremental_route`` in ``flow/fcg_top/setup.tcl``). On the views of
the signed-off partition none of the three incremental routes overflowed, so
the full route did not run.

``make top-final`` at 4 threads (115 minutes from the partition's views),
then ``make signoff-top SIGNOFF_RECORD=--record`` (SIGNOFF PASS, 30 passed;
not applicable: frozen, rebuilt, faults, record; 14 minutes).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage (flow's own timing)
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - placement, ideal clocks
     - +0.033
     - -0.790
   * - clock tree
     - -0.246
     - +0.025
   * - global route, after repair
     - +0.039
     - -0.033
   * - detailed route, extracted
     - -1.000
     - +0.011
   * - first repair round, extracted
     - -0.358
     - +0.023
   * - second repair round, extracted
     - -0.223
     - +0.029
   * - final, after sizing
     - +0.069
     - +0.028

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (top sign-off run)
     - 1.0 (runs/release-1.0.rst)
     - 1.1 with spares
   * - Setup at slow (ns)
     - +0.098
     - +0.069
   * - Hold at fast (ns)
     - +0.022
     - +0.028
   * - Setup in mode shift, slow (ns)
     - +5.938
     - +5.913
   * - Cells placed
     - 19,757
     - 19,392
   * - Cell area (um2)
     - 365,192
     - 361,109
   * - Clock insertion delay, skew, port skew (ns)
     - 3.708, 0.738, 0.337
     - 3.708, 0.509, 0.241
   * - Scan chains of the top
     - 2,843 flops on ``clk``, 119 on ``ring_clk``
     - 2,843 flops on ``clk``, 119 on ``ring_clk``
   * - Power (mW)
     - 141.957
     - 140.394, of which 127.670 the four partitions as macros
   * - Static IR drop, worst rail
     - 0.21%
     - 0.196%
   * - Wire length (m)
     - 1.458
     - 1.443

Own scripts on the frozen design
--------------------------------

In the build folder after the two sign-off runs:

.. code-block:: text

   four-state: pass fcg_partition (0.4 s)
   four-state: pass fcg_top (1.9 s)
   scan-shift: pass fcg_partition, 2 chains intact (34 s)
   scan-shift: pass fcg_top, 10 chains intact (94 s)

``make flat-timing targets`` on the signed-off 1.1 databases (both
netlists with the sign-off runs' parasitics):

.. code-block:: text

   slack func slow setup worst 0.034 tns 0.000 failing 0
   slack func fast hold worst 0.028 tns 0.000 failing 0
   slack shift slow setup worst 5.913 tns 0.000 failing 0
   slack shift fast hold worst 0.028 tns 0.000 failing 0
   flat-timing: FAIL func setup u_part0/scan_out[0]: budget missed by 0.090 ns
   flat-timing: FAIL func setup u_part2/scan_out[1]: budget missed by 0.052 ns
   check_targets: all passed (IR drop 0.06% + 0.20% = 0.26%; aspect 1.532; channels 37.80 um)

Every flat path meets its timing, but two partition outputs miss their
boundary budget in mode ``func``: the top side of ``u_part0/scan_out[0]``
and ``u_part2/scan_out[1]`` takes more than its 60% of the period. Both run
through a partition output buffer, a hold delay cell
(``sg13g2_dlygate4sd3_1``, ``hold8580`` and ``hold8561``) that the top's
hold repair inserted, and an output buffer to the block's ``scan_out[0]``
and ``scan_out[1]`` ports. In 1.0 every budget was met, the least by
+0.100 ns. This is a miss of release 1.1's frozen top, listed in the
README; it was not repaired in this run, since a repair needs another
round of the top's timing ECO on these two paths (a smaller delay cell that
still holds at the fast corner), which was not tried.

Later, in runs/top-scan-ports.rst: the second path runs to the block's
``scan_out[5]`` through 1.4 mm of wire and a ``buf_1`` output buffer, not
through ``hold8561``; the cause of both misses is the reference register
that the top's SDC chooses, which lies 0.27 ns later in the top's own timing
than in flat timing. A stage after ``5_5_size`` (``5_6_ports``) now repairs
such paths, and flat timing passes on the top rebuilt with it.
