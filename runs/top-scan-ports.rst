Top: partition scan outputs on the block's ports (stage 5_6_ports)
==================================================================

The 1.1 top with spares (runs/release-1.1-spares.rst) passed its sign-off,
but the flat timing script missed two partition budgets in mode ``func``:
``u_part0/scan_out[0]`` by 0.090 ns and ``u_part2/scan_out[1]`` by
0.052 ns. This record covers the cause, the stage that repairs it
(``flow/fcg_top/eco_ports.tcl``, ``5_6_ports``, between ``5_5_size`` and
the final stage) and the runs on the repaired top, all in the build folder
at 4 threads for the flow and 8 jobs for signoff.

Cause
-----

Read from the flat timing's paths (both netlists, the sign-off runs'
parasitics, a session of ``scripts/flat_timing.tcl`` with
``report_checks -through`` each partition scan output) and from the top's
own timing with the partition budgets (``time_partitions_by_budget`` on
the top's final database).

- The top's SDC times every output port from the register at the mean clock
  arrival of the netlist that it is read with (``at_mean_arrival``). In the
  top's own runs the partitions are macros, and that register is
  ``u_merge.out_i[2]``, whose clock arrives at 3.916 ns at slow. In flat
  timing the partitions' registers, most of the block's, are in the
  netlist, and the register chosen is one of ``u_part2``'s, at 3.642 ns.
  A path from a partition output to a block port thus has 0.27 ns less in
  flat timing than in the top's own timing.
- ``u_part0/scan_out[0]`` to the block's ``scan_out[0]``: partition output
  buffer (``partition_output8795``), a hold delay cell ``hold8580``
  (``sg13g2_dlygate4sd3_1``, 0.92 ns at slow) and ``output6803``. Its
  slack in the top's budget timing was +0.047 ns; its hold slack at fast
  was +0.397 ns, of which the delay cell gave 0.337 ns.
- ``u_part2/scan_out[1]`` to the block's ``scan_out[5]`` (not through a
  delay cell, as the earlier record had it): ``partition_output8798``
  (``buf_8``) drives 1.4 mm of wire (0.318 pF, 0.81 ns), two repeaters, and
  ``output6808``, a ``buf_1`` with a 0.443 ns edge into the port's load.
  Slack +0.073 ns in the top's budget timing. ``u_part2/scan_out[0]`` to
  ``scan_out[4]`` is built the same way (+0.099 ns).

The repair stage before it (``5_5_size``) takes paths under 0.1 ns of slack
in the top's own timing, so none of these was short there.

The stage
---------

``5_6_ports`` reads ``5_5_size`` with its own extraction and times the
partition ports by their budgets, as the repairs before it do. For each
path from a partition output to a block output port it asks a slack of
``shift - uncertainty + 0.05 ns``, where ``shift`` is the SDC's reference
register's arrival less the partition's reference arrival (its ``clk`` pin
plus the latency in ``partition_clock.txt``), the most that flat timing can
move the reference by, and the uncertainty (0.21 ns) is added back because
the flat budgets leave it out on both sides. A short path gets its delay
cells swapped for the fastest of ``buf_2``, ``dlygate4sd1_1`` and
``dlygate4sd2_1`` that keeps 0.1 ns of hold slack at fast with scan free,
then each top cell with an output edge over 0.2 ns at slow taken to the
next drive strength while the path keeps 0.1 ns of hold. Every other cell
is locked for the legalisation, and only the changed cells' nets are routed
again. The thresholds are the ones written in the script; none was tried
at another value.

From ``build/fcg_top/5_6_ports.log``:

.. code-block:: text

   reference register u_merge.out_i[2]$_DFF_P_/CLK at 3.916 ns (max, slow); partition latency 2.087 ns; uncertainty 0.210 ns
   port scan_out[0] from u_part0: slack 0.047 ns, asked 0.211 ns, cells partition_output8795/X hold8580/X output6803/X
   port scan_out[5] from u_part2: slack 0.073 ns, asked 0.174 ns, cells partition_output8798/X place6600/X wire3216/X output6808/X
   port scan_out[4] from u_part2: slack 0.099 ns, asked 0.174 ns, cells partition_output8797/X place6601/X wire3217/X output6807/X
   port scan_out[1] from u_part0: slack 0.221 ns, asked 0.211 ns, cells partition_output8796/X hold8561/X size_buffer8794/X output6804/X
   port scan_out[7] from u_part3: slack 0.318 ns, asked 0.214 ns, cells hold8598/X output6810/X
   port scan_out[6] from u_part3: slack 0.503 ns, asked 0.214 ns, cells output6809/X hold8558/X
   port scan_out[2] from u_part1: slack 0.505 ns, asked 0.175 ns, cells place6603/X wire3219/X output6805/X
   port scan_out[3] from u_part1: slack 0.596 ns, asked 0.175 ns, cells place6602/X wire3218/X output6806/X
   port paths from partitions: 8, short of the slack asked: 3
   delay cell hold8580: sg13g2_dlygate4sd3_1 to sg13g2_buf_2, hold 0.397 to 0.134 ns
   sizing hold8580: sg13g2_buf_2 to sg13g2_buf_4 (edge 0.216 ns, hold 0.107 ns)
   sizing partition_output8798: sg13g2_buf_8 to sg13g2_buf_16 (edge 0.232 ns, hold 0.461 ns)
   sizing output6808: sg13g2_buf_1 to sg13g2_buf_2 (edge 0.443 ns, hold 0.428 ns)
   sizing output6808: sg13g2_buf_2 to sg13g2_buf_4 (edge 0.230 ns, hold 0.407 ns)
   sizing partition_output8797: sg13g2_buf_8 to sg13g2_buf_16 (edge 0.213 ns, hold 0.469 ns)
   sizing output6807: sg13g2_buf_1 to sg13g2_buf_2 (edge 0.397 ns, hold 0.441 ns)
   sizing output6807: sg13g2_buf_2 to sg13g2_buf_4 (edge 0.205 ns, hold 0.421 ns)
   cells changed: 5
   port scan_out[4] after the changes, on the old wires: slack 0.341 ns, asked 0.174 ns
   port scan_out[5] after the changes, on the old wires: slack 0.347 ns, asked 0.174 ns
   port scan_out[0] after the changes, on the old wires: slack 0.842 ns, asked 0.211 ns
   nets to route again: 10

No cell was added or removed; the final DEF holds two filler cells fewer
(41,268 components against 41,270). The incremental global route had no
congestion, detailed routing ended with 0 violations and ``check_antennas``
found no net. The flow's final timing: setup +0.071 ns at slow, hold
+0.028 ns at fast (before: +0.069 and +0.028). The stage took about five
minutes, its extraction one more.

The first run of the stage stopped with a segmentation fault in
``get_property`` on a path end: a timing query between reading two path
ends freed them. The script now reads every path end before any other
query. A second run was stopped by hand before routing, because the
sizing after a delay cell's swap did not check hold again; it now does
(``hold8580``'s ``buf_4`` keeps 0.107 ns).

Sign-off and own scripts
------------------------

``make signoff-top SIGNOFF_RECORD=--record`` (8 jobs, 12 minutes 51 s):

.. code-block:: text

   SIGNOFF PASS fcg_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.071 ns, hold +0.028 ns, power 140.393 mW, cell area 361,165 um2
(+56 um2), clock insertion delay 3.708 ns, skew 0.509 ns, port skew 0.241 ns
(``make targets``). The partition's feed points, written again from the new
top database, did not change, so the partition's sign-off run was not
repeated.

.. code-block:: text

   mode   corner  check   worst (ns)  TNS (ns)  failing endpoints  session (s)
   func   slow    setup        0.034     0.000                  0           87
   func   fast    hold         0.028     0.000                  0           91
   shift  slow    setup        5.913     0.000                  0           88
   shift  fast    hold         0.028     0.000                  0           90
   flat-timing: pass, reports in build/checks/flat_timing/final

Budget margins of the partitions' scan outputs (the least of each
partition's two), before and after:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Partition
     - func setup, before (ns)
     - func setup, after (ns)
     - func hold, after (ns)
   * - ``u_part0``
     - -0.090
     - +0.095
     - +0.250
   * - ``u_part1``
     - +0.257
     - +0.257
     - +0.421
   * - ``u_part2``
     - -0.052
     - +0.253
     - +0.497
   * - ``u_part3``
     - +0.155
     - +0.176
     - +0.450

.. code-block:: text

   four-state: pass fcg_partition (0.2 s)
   four-state: pass fcg_top (0.8 s)
   scan-shift: pass fcg_top, 10 chains intact (79 s)
   check_targets: all passed

The top's scan-shift check was run again since the top's netlist changed;
the partition's was not, its netlist being unchanged.

The top reassembled on the ECO'd partition
------------------------------------------

``make top-eco`` read the new top DEF onto the ECO'd partition's abstract
(the ECO'd partition itself was not rebuilt: every stage's inputs were
unchanged), then ``make eco-signoff-top SIGNOFF_RECORD=--record`` (8 jobs,
14 minutes, ``eco-before-top`` included) and ``make eco-checks``:

.. code-block:: text

   figure                     frozen      ECO   change (ns)
   clock_latency_ns            2.176    2.177     +0.001
   clock_skew_ns               0.541    0.543     +0.001
   hold_slack_ns               0.033    0.033     -0.000
   setup_slack_ns              0.034    0.034     -0.000
   flat_hold_func_fast_ns      0.028    0.028     +0.000
   compare: pass
   SIGNOFF OPEN fcg_top_eco (not signed off): 29 passed; open: levels; not applicable: lock, rebuilt, faults, record

   four-state: pass fcg_partition (0.1 s)
   four-state: pass fcg_top (0.8 s)
   scan-shift: pass fcg_partition, 2 chains intact (2 s)
   scan-shift: pass fcg_top, 10 chains intact (72 s)
   func   slow    setup        0.034     0.000                  0           98
   func   fast    hold         0.028     0.000                  0          100
   shift  slow    setup        5.913     0.000                  0           96
   shift  fast    hold         0.028     0.000                  0           90
   flat-timing: pass, reports in build/eco/checks/flat_timing/final
   check_targets: all passed
   share: 382 of the patched RTL's 32835 synthesized cells, 1.16% (at most 2.00%)
   share: pass
   delta: pass

``levels`` stays open only because the ECO'd partition's run is SIGNOFF OPEN
on its rtl row (signoff/pending), as before; every other check of
``fcg_top_eco`` passed (``record`` is not applicable in a run that writes
the record). The changed sign-off rows of both top levels are in
runs/signoff.csv: setup 0.069392 to 0.070856 ns, hold 0.027885 to
0.027863 ns, cell area 361,109 to 361,165 um2.

What was not run
----------------

The partition's sign-off run and its own scripts were not repeated, since
its databases and feed points did not change. No release run was made; the
figures are the build folder's.

Afterwards the procedures that ``5_5_size`` and ``5_6_ports`` share (the
next drive strength, locking and legalising, destroying the changed nets'
wires) were moved into ``flow/fcg_top/eco_common.tcl``, and both stages were
run again: ``5_5_size.odb`` and ``5_6_ports.odb`` came out byte for byte as
before (MD5 b51fb674... and 1796121b...), so the final database and the runs
above stand. ``make handoff`` then built the hand-off views of the frozen and
the ECO'd design from these runs in 90 s (build folder, not a release run).
