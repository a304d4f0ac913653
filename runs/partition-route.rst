Partition route to GDS
======================

This is the partition database that ``make partition-final`` built from
commit f0081ff, and then again from commit 7dd2768 with the fix stage of
runs/partition-fix-trial.rst added ahead of the final database. It is the
first partition run with the SRAM output limit held from placement on and
with routed parasitics read at the sign-off corners' capacitance factors
(runs/partition-first-signoff.rst gives the reasons).

.. image:: fcg_partition_final.png
   :width: 320

Stages
------

Slack is at slow for setup and at fast for hold. Up to global routing the
parasitics are estimates. From the extraction on they are the routed SPEF
with capacitance times 1.12 at slow and 0.88 at fast.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - placement, after repair
     - +0.070
     - +0.058
     - 62% utilization
   * - clock tree, after repair
     - +0.051
     - +0.050
     -
   * - global route, after repair and diodes
     - -0.338
     - +0.052
     - 0 overflow, TNS -0.344 ns (two endpoints)
   * - detailed route, extracted
     - -0.377
     - +0.010
     - 0 violations after 5 iterations, 34 antenna nets cleared in one round
   * - first repair round, extracted
     - -0.048
     - +0.029
     - 222 nets routed again, 0 violations, 0 antenna nets
   * - second repair round, final
     - -0.052
     - +0.029
     - 15 nets routed again, 64% utilization

The detailed router started high (17,043 violations after the first pass,
6,259 after the second optimization pass, nearly all Metal2 shorts and
spacing) and then fell to 267, 4 and 0 within two more passes. It took about
40 minutes on 8 threads.

Whole sign-off run
------------------

``signoff run signoff/fcg_partition.toml --record`` on this database passed
DRC, LVS, antennas, routing, the grid and static IR drop at the 551 feed
points of each rail, equivalence, gate-level simulation and crossings. Three
items stay open:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.051554 ns (at least 0), g_lane[0].u_lane/r2_factor[4]$_DFF_P_/Q to g_lane[0].u_lane/ad_low[22]$_DFF_P_/D; 1 of 7711 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_factor_ram0/u_macro/A_DOUT[39] 66.72 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 155.53 ps (at most 150), u_out/out_index[3]$_DFFE_PN0P_/CLK; 1 of 3619 pins over

Each is a single object, and the causes are known:

- The setup miss ends on a flip-flop placed 520 um east of the ``xnor2_1``
  that drives it (201, 242 um against 720, 386 um). The last gate drives
  137 fF with a 1.75 ns slew, and both repair rounds failed to buffer the net
  (``RSZ-0075 makeBufferedNet failed``).
- The SRAM output goes to one ``buf_4`` 36 um past the pin edge, but the
  route to it carries 66.7 fF at slow. The repair rounds ran with a 20%
  capacitance margin and did not touch it.
- ``out_index[3]`` hangs on a level-6 net of the clock tree, 234 um from its
  ``buf_8``, next to three leaf buffers, so its clock pin is slower than every
  leaf's.

All three want a short scripted fix on the routed database ahead of the final
stage: a buffer at the driver of a long single-load net, one at the SRAM pin,
and a leaf buffer for the stray flip-flop.

Rebuilt with the fix stage
--------------------------

From commit 7dd2768 make reran the repair rounds (their shared procedures
had moved into ``reroute.tcl``, and the first round gave a byte-identical
database), then the new fix stage and the final stage. The fix stage took
the same decisions as on the copy: a ``buf_8`` at the driver of the 657 um
net, a ``buf_4`` at ``A_DOUT[39]``, and ``out_index[3]`` moved to a leaf
buffer, with six nets routed again and 0 router violations.

.. code-block:: text

   setup at slow: worst slack 0.066 ns, WNS 0.000 ns, TNS 0.000 ns
   hold at fast: worst slack 0.029 ns, WNS 0.000 ns, TNS 0.000 ns
   Design area 919215 um^2 64% utilization.

The whole sign-off run on this database, recorded in runs/signoff.csv, gave
the partition's first pass:

.. code-block:: text

   figures: ... setup_slack_ns=0.066331 hold_slack_ns=0.028851 ... power_mw=31.876 ...
   SIGNOFF PASS fcg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

signoff notes that the DRC run left out the layout density and the SRAMs'
insides, which are the kit's.

The new views give ``out_index[3]`` about 0.25 ns more clock-to-output at
slow, and the top has not been rebuilt on them yet.
