Top: diodes seated beside their gates
======================================

The earlier record (runs/top-partition-diodes.rst) gave every gate that a
partition output drives, and every partition input, a diode of its own, but
the legalizer moved most of those diodes 15 to 100 um away where the rows
beside the pin clusters are full. The router then joined a diode to its
gate's wire only through a higher metal, and the kit's antenna deck, made
stricter so that a diode or driver counts only from the metal that joins
it, still marked gates on partition nets. This record covers the change
that seats each diode on a free site beside its gate and the top built with
it, in the build folder at 4 threads, from the same partition as before
(``fcg_partition`` SIGNOFF PASS, 30 passed).

The final top of the earlier flow
---------------------------------

The strict check of the earlier flow's final top, which had not finished in
the earlier record, ended here (``make antenna-strict-top``, 8 threads,
1332 s). One gate is above 220 and one may stand:

.. code-block:: text

   Ant.b_Metal3  ratio 278.4 (limit 200)  component hold8168 (sg13g2_dlygate4sd3_1)
   Ant.b_Metal5  ratio 200.6 (limit 200)  component u_cfg_master.g_part\[2\].wdata\[18\]$_DFF_P_ (sg13g2_sdfrbpq_1)

``hold8168`` drives from ``part_cfg_rdata[106]`` (``u_part3``). The only
diode of that net, ``partition_antenna_426``, stood 72 um away from it.
The three gates above 220 at stage 5_2 were gone by then, because the
repair rounds routed their nets again, and this one came in their place.
So the cause is where the diodes stand, not which nets they are on.

Change
------

``flow/fcg_top/antennas.tcl`` now holds the diode steps, which moved out
of ``setup.tcl``. Only the stages from global routing on read it.

- ``seat_diode`` puts a diode on the free site nearest its gate, on the
  gate's row or the rows above and below, within 10 sites. A partition
  input's diode goes on the site nearest its point in the spine. The diode
  and its gate are set FIRM, the legalizer moves the cells that sat there,
  and both are set PLACED again afterwards. A site counts as taken where a
  fixed or firm cell stands, where another diode was seated, or where
  another gate that is to get a diode stands.
- ``seat_repair_diodes`` does the same for each ``repair_antennas`` diode
  that has no gate of its net within 5 um. It goes beside the gate of its
  net that has no diode near it and lies farthest from the driver.
- ``place_partition_diodes`` legalizes the repairs' cells first, so that
  each gate stands where it stays, then seats both kinds of diode and
  legalizes again. It runs before global routing, after the global-route
  antenna repair, after the repair on global routes, and after each repair
  round on extracted parasitics.
- A gate that a seated cell already overlaps is not held itself, and a
  held cell that would still overlap another held cell is let go before
  the legalizer runs. The first try without that check stopped on
  ``DPL-0033``. Two seated pin diodes stood over a fanout buffer that the
  second step then held as a repair diode's gate.

Trial on the tree stage's database (scratch scripts outside the project,
no routing):

.. list-table::
   :header-rows: 1

   * - Step
     - Gates without a diode within 5 um
     - Other cells moved
   * - diodes only set beside their gates (earlier flow)
     - 445 of 544 gates and pins
     - none
   * - seated on the gate's row, right or left
     - 259 of 544 gates and pins
     - 685, 9.2 um on average, 57 um at most
   * - seated on the gate's row and the rows above and below
     - 5 of 320 gates (at most 15.2 um), 14 of 224 pins past 10 um
     - 1,056, 10.3 um on average, 49 um at most

The tree stage's inputs list ``setup.tcl``, which lost only the moved
procs. The tree stage calls none of them, so its stamp was rewritten for
the new file instead of building the tree again.

Runs
----

From ``build/fcg_top/5_1_grt.log``:

.. code-block:: text

   partition antennas placed: 320 gates, 4 without a diode within 5 um, farthest 12.42 um; 224 pins, 16 without a diode within 10 um, farthest 53.16 um
   repair antennas: 79 diodes, 8 without a gate within 5 um seated again
   partition antennas placed: 320 gates, 4 without a diode within 5 um, farthest 18.90 um; 224 pins, 19 without a diode within 10 um, farthest 35.52 um
   timing 5_1_grt slow max: worst slack -0.012 ns, total negative slack -0.021 ns
   timing 5_1_grt fast min: worst slack -0.130 ns, total negative slack -0.255 ns

The strict check of stage 5_2's GDS (streamed by a scratch script with the
flow's ``def2stream.py`` command, checked with ``make antenna-strict``, 8
threads) passed, with one gate that may stand:

.. code-block:: text

   Ant.b_Metal4  ratio 200.2 (limit 200)  component u_cfg_master.g_part\[2\].addr\[4\]$_DFF_P_ (sg13g2_sdfrbpq_1)
   ANTENNA STRICT PASS (8 items may stand)

The same check gave three gates above 220 at stage 5_2 of the earlier flow.

Seating costs routing time in the repair rounds. Stage 5_3 seated 88 of
217 ``repair_antennas`` diodes again, and routed 1,468 nets again against
731 in the earlier flow. Its first detailed route needed 17 iterations.

From ``build/fcg_top/5_3_eco.log`` and ``5_3_extract.log``:

.. code-block:: text

   repair antennas: 217 diodes, 88 without a gate within 5 um seated again
   partition antennas placed: 320 gates, 4 without a diode within 5 um, farthest 18.90 um; 224 pins, 18 without a diode within 10 um, farthest 46.08 um
   nets to route again: 1468
   [INFO ANT-0002] Found 39 net violations.
   [INFO ANT-0002] Found 5 net violations.
   [INFO ANT-0002] Found 0 net violations.
   timing 5_3_eco_extracted slow max: worst slack -0.222 ns, total negative slack -2.023 ns
   timing 5_3_eco_extracted fast min: worst slack 0.009 ns, total negative slack 0.000 ns

The strict check of stage 5_3's GDS, made the same way, passed with the
same single gate at 200.2 (1067 s, 8 threads).

.. list-table::
   :header-rows: 1

   * - Top
     - Stage
     - Gates above 220 in the strict deck
     - Gates from 200 to 220
   * - c5f08d3 (clean checkout)
     - final
     - 2 (405, 353)
     -
   * - diodes set beside their gates, not seated
     - 5_2
     - 3 (816.9, 739.9, 349.3)
     - 1
   * - diodes set beside their gates, not seated
     - final
     - 1 (278.4)
     - 1
   * - diodes seated
     - 5_2
     - 0
     - 1 (200.2)
   * - diodes seated
     - 5_3
     - 0
     - 1 (200.2)

What is left
------------

- Stage 5_4 seated 43 of 277 ``repair_antennas`` diodes again, routed 820
  nets again, and ended with no routing violation and no ``check_antennas``
  net. On extracted parasitics it reads setup -0.240 ns at slow (TNS
  -0.745 ns) and hold +0.042 ns at fast, where the earlier flow read
  -0.098 ns at the same stage. Its paths have not been read yet. Stage 5_5
  (sizing 23 drivers and buffering 17) was routing when the runs were
  stopped. Stage 5_6, the final stage, the GDS, the top's ``signoff run``,
  the strict check of the final ``fcg_top`` and ``fcg_top_eco``, flat
  timing and the scan and four-state scripts on this top have not run.
- The seated diodes cost routing time in the repair rounds on the routed
  top: 5_3 took two hours, against 53 minutes in the earlier flow. Seating
  only at global routing, or on free sites alone once the top is routed,
  would keep the routed cells where they are.
- The last final top, of the flow without seating, missed setup by
  0.005316 ns at slow in its ``signoff run`` (``u_gain.lookup_gain[7]`` to
  ``u_gain.q_low[22]``). It stands in signoff/pending until a final top of
  the current flow is judged.
- The local CI run in a clean clone of the flow change (``.ci/run``, empty
  ``HOME``) passed in 19 minutes. CI does not route the
  top, so it does not reach the diode steps.
