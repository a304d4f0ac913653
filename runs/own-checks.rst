Own checks, first runs
======================

The project's own checks (``scripts/checks.mk``, ``scripts/lanes.mk`` and
``scripts/antenna.mk``) were each run once on a good input and once on a bad
one, to see that they can fail. The first table is from runs on placed or
scratch data, before any netlist was routed, except its last two rows, which
were added with 1.1's builds. The runs on routed data follow it.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Check
     - Good input
     - Bad input and what it printed
   * - ``four-state``
     - RTL of both levels: ``fcg_partition: 430 samples, 0 unknown values``, ``fcg_top: 1030 core and 184 ring samples, 0 unknown values``
     - reset of ``overrun`` removed in a copy of ``fcg_part_ctrl.sv``: ``FAIL upd_overrun is X or Z at 228.48 ns``; reset of the ring outputs removed in ``fcg_ring_node.sv``: ``FAIL ring_out_frame is X or Z at 19.73 ns``
   * - ``scan-shift``
     - scratch stitch of the placed partition: 3619 of 3619 scan flops on the traced chains, chains of 1810 and 1809 intact
     - one SCD tied low: ``broken: no 1 came out in 10905 cycles``; one SCE tied low: ``the first 1 came out 2440 cycles after it went in``; two partition scan inputs swapped at the top: chains 2 and 3 fail the trace
   * - ``flat-timing``
     - placed databases with placement parasitics, ideal clocks: func setup +0.033 ns, func hold +0.052 ns, shift setup +5.910 ns, smallest budget margin +2.630 ns (``u_part1`` reset)
     - top SDC with the period cut to 3.57 ns: ``FAIL func slow setup: worst slack -3.537 ns, 9891 endpoints failing``
   * - ``targets``
     - placed databases: start utilization 55.94%, aspect 1.532, rectangular, both channels 37.80 um
     - ``u_part0`` moved 10 um north: ``FAIL east column: 47.80 um between u_part1 and u_part0``; without signoff's reports the IR-drop and clock items fail as not measured
   * - ``check_floorplan``
     - ``build/fcg_partition/3_place.odb``: all passed
     - a copy with ``u_ss_ram`` turned to R0: ``FAIL u_ss_ram is R0, planned MX`` and a halo failure
   * - ``check_top_floorplan``
     - ``build/fcg_top/3_place.odb``: all passed
     - a copy with ``u_part2`` in R0: ``u_part2 is R0, expected MY``
   * - ``lanes2``
     - the RTL at two lanes: ``LANES2 PASS, 108.0 s``, 19 of 19 runs (runs/lanes2-bench.rst)
     - ``tests/faults/filter_lanes2_product.patch``: ``LANES2 FAIL: 10 failures``, first ``fcg_top test=workload ... BENCH FAIL 1330 errors``
   * - ``antenna-strict``
     - ``build/fcg_partition/final.gds`` and the ECO'd partition's: ``ANTENNA STRICT PASS``; an inverter with a diode joined by Metal1 (self-test ``good``)
     - self-test ``bad`` (Metal2 plate, no diode): ``ANTENNA STRICT FAIL: 12 items``; ``late`` (diode joined only through Metal2): 14 items, Ant.b_Metal1 among them; the top of c5f08d3 at stage 5_2: ``ANTENNA STRICT FAIL: 34 items`` (runs/top-partition-diodes.rst)

Those first flat-timing runs read each level's SPEF on its own. The timer
keys a net's parasitics on the top-level net, and the top's SPEF has no leaf
driver on a net that crosses a partition edge, so those nets (537 drivers)
were timed with no wire at all. The check now joins each partition's port net
into the top net first (``scripts/stitch_spef.py``), and fails on any driver
with parasitics on none or part of its net.

Runs on routed data
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Input and result
   * - ``scan-shift``
     - the routed partition netlist of runs/partition-route.rst, with the stitch's own order: 3619 of 3619 scan flops on the traced chains, chains of 1810 and 1809 intact with 0011 and 0101, both equal to the listed order
   * - ``four-state``
     - RTL of both levels again: ``fcg_partition: 430 samples, 0 unknown values``, ``fcg_top: 1030 core and 184 ring samples, 0 unknown values``
   * - ``flat-timing``
     - a trial top routed on the first routed partition's views, with the routed partition's netlist and sign-off SPEF: it ran through both modes and both corners and failed on func setup (-0.090 ns), func hold (-0.164 ns) and the shift hold budgets of the partition outputs (about 0.2 ns), so the top's tree is not yet balanced to the routed partition
   * - ``scan-shift``
     - the routed top netlist of runs/top-route.rst with the routed partition netlist in all four places: ``pass fcg_top, 10 chains intact``, 17438 of 17438 scan flops on the traced chains, the top's core chain of 2843 and ring chain of 119 equal to the stitch's order
   * - ``targets``
     - the routed partition and the routed top of runs/top-route.rst, with both levels' sign-off reports: all passed. Start utilization 55.94%, aspect 1.532, both channels 37.80 um, IR drop 0.06% + 0.24% = 0.30%, port-register skew 0.245 ns (partition) and 0.414 ns (top)
   * - ``flat-timing``
     - the same two netlists with signoff's extraction of each level: func setup -1.514 ns (60 endpoints, the merge loop of runs/top-route.rst), func and shift hold -0.056 ns at fast on ``u_part1`` ``cfg_rdata[6]`` into ``u_cfg_master.rdata_seen[38]`` and -0.031 ns on ``u_part2`` ``out_q[2]``, and the partition output hold budgets short by 0.086 to 0.178 ns in every placement. The top's own sign-off run, which sees the partition through its fast timing view, reads hold +0.033 ns. Part of that gap can be the partition-side stub that this check leaves off the crossing nets (note above), which makes its hold figures pessimistic, so the gap is not yet explained
   * - ``flat-timing``
     - the same inputs with the crossing nets joined: func and shift hold +0.033 ns at fast, equal to the top's own sign-off run, so the earlier gap was the missing wire of the crossing nets (``u_part1`` ``cfg_rdata[6]`` carries 0.28 pF of top wire). Func setup -1.514 ns as before. Budgets: partition output hold short by 0.039 to 0.089 ns in every placement (``cfg_done``, ``out_*``), and ``u_part1`` ``scan_out[0]`` short of its func setup budget by 0.444 ns, a 2.3 mm top route to the north edge that the unjoined run had timed without wire. Bad inputs: a partition SPEF without the net of ``cfg_rdata[6]`` stops the join with ``no net on port cfg_rdata[6] of u_part3``, and a session on the unjoined top SPEF prints ``partial 537``, which the script fails
   * - ``feed_points.tcl``
     - the generator of the IR feed lists: 551 vias a rail onto ``u_part1``, and 120 and 118 strap ends on the top. An unknown kind, a missing instance and a database without supply nets each stop it with exit code 1
   * - ``flat-timing``
     - the routed top of runs/top-budget-tree.rst, whose repairs before routing time the partition ports by their budget, with signoff's extraction of each level, joined: func setup -0.996 ns (21 endpoints, the gain lookup), func and shift hold +0.033 ns, shift setup +5.855 ns. Every partition budget is met in all four placements (output hold +0.168 ns at least) except ``u_part0`` ``scan_out[1]``, 0.027 ns short of its func setup budget
   * - ``scan-shift``, ``four-state``, ``targets``
     - the same build: ``pass fcg_top, 10 chains intact``, ``pass fcg_partition, 2 chains intact``, 0 unknown values at both levels, and all targets passed with port-register skew 0.245 ns (partition) and 0.195 ns (top)
