Lane rounding ECO
=================

The ECO replaces the lane's truncating, wrapping output slice by rounding
half to even with saturation (specification, Lane rounding ECO). It ran on
the frozen partition database of the build folder, the one that passes its
whole sign-off run, with 4 threads, and the top was then reassembled from
its frozen database. Figures come from the ECO's own sign-off runs, from
the patched copy of the project in ``build/eco/source``.

Function
--------

``make eco-function`` on the patched copy:

.. code-block:: text

   fcg_partition  design 14/14  bench 14/14  coverage 100% lines, 100% branches  mutants 100% (control 85%)
   fcg_top        design 14/14  bench 13/13  coverage 99.41% lines, 98.79% branches  mutants 96.7% (control 100%)

With the patched benches and vectors on the frozen RTL the partition bench
failed 10 of its 14 items and the top bench 8 of 13, for example
``run/test=lane_rounding: BENCH FAIL 2100 errors, first: update 5 index 112:
got ffff 0000, expected 0000 0000``.

Layout
------

``fcg_round_saturate`` maps to 176 cells with the partition's synthesis
settings. The script placed two copies beside the word registers and moved
the data input of the 32 word registers' load muxes to them. ABC's select
buffers inside the module drive 10 loads, so together with the new loads some
accumulator outputs came to 9 or 10 against the fanout limit of 8; 16 buf_2
take the extra loads, so every frozen cell keeps its own.

.. code-block:: text

   legalization moved the new cells by 11.4 um on average, 27.9 um at most
   [INFO DRT-0199]   Number of violations = 1271.   (then 1196, 1216, 14, 3, 3, 0)
   [INFO ANT-0002] Found 0 net violations.
   frozen cells moved: 0, resized: 0, removed: 0
   ECO cells added: 368 (352 rounding cells, 16 fanout buffers, 0 antenna diodes)
   abstract: outline (... SIZE 965.76 BY 1485.54 ;) and 138 pins equal the frozen LEF's

The rounding paths have 2.79 ns of setup slack at the slow corner, so the
sizing stage changed nothing. The new Liberty views differ from the frozen
ones by up to 16 ps (slow), 9 ps (typical) and 5 ps (fast).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fcg_partition_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   frozen: ports, clock_tree, placement, pins, pin_order, outline: 0 changes
   equiv registers: 3619 of 3619 registers' next states proved equal to the synthesised netlist
   rtl registers: 3623 of 3623 registers' next states proved equal to the RTL
   goals eco_changed_share: 0.011208 (at most 0.02)

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Frozen partition
     - After the ECO
   * - setup, func, slow (ns)
     - +0.066
     - +0.066
   * - hold, func, fast (ns)
     - +0.029
     - +0.028
   * - cells added, removed, resized
     -
     - 368, 0, 0
   * - nets routed again (signoff's count)
     -
     - 767
   * - utilization
     - 64%
     - 64.7%
   * - static IR drop (VSS)
     - 0.063%
     - 0.063%

The share of 1.12% counts the added cells against the 32,835 cells of the
patched RTL's synthesis. Against the 82,608 instances of the frozen layout,
fill included, it is 0.45%.

The top
-------

The partition's abstract came out equal to the frozen one, so the top's
database did not change. The frozen top's DEF is read again onto the ECO'd
abstract (``flow/fcg_top_eco``), and the GDS is streamed with the ECO'd
partition's layout. A plain copy of the frozen database was refused by the
frozen check (``frozen.start is the final layout itself``).

.. code-block:: text

   SIGNOFF PASS fcg_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   frozen: ports, netlist, clock_tree, logic, placement, base_layers, pins, pin_order, outline: 0 changes
   levels fcg_partition: ../signoff/fcg_partition_eco/report.json says PASS
   setup/func/slow_1p08V_125C: 0.098219 ns, u_gain.lookup_gain[3]$_DFF_P_/Q to u_gain.q_low[19]$_DFF_P_/D
   hold/func/fast_1p32V_m40C: 0.021707 ns, u_gain.lookup_gain[7]$_DFF_P_/Q to g_rx[3].u_rx_fifo.g_entry[7].stored[6]$_DFF_P_/SCD

The top's slack moved by less than 1 ps against the frozen top's sign-off
run (+0.098224 and +0.021707 ns).

The own scripts on the ECO'd netlists (``make eco-checks``):

.. code-block:: text

   four-state: pass fcg_partition (0.1 s)
   four-state: pass fcg_top (0.6 s)
   scan-shift: pass fcg_partition, 2 chains intact (27 s)
   scan-shift: pass fcg_top, 10 chains intact (60 s)
   mode   corner  check   worst (ns)  TNS (ns)  failing endpoints
   func   slow    setup        0.066     0.000                  0
   func   fast    hold         0.022     0.000                  0
   shift  slow    setup        5.938     0.000                  0
   shift  fast    hold         0.022     0.000                  0
   flat-timing: pass, reports in build/eco/checks/flat_timing/final

Every partition budget holds in all four placements, the least being
+0.100 ns (``u_part1`` scan output, func setup), as before the ECO.

Not checked
-----------

While the script was being written, two runs gave 2.771 and 2.787 ns of
slack on the rounding path and different violation counts per iteration.
The cause was an order of nets that followed their addresses, and it is
fixed (runs/eco-repeatability.rst). The sizing branch of the ECO was
run once on a scratch copy with its margin forced to 3.0 ns (4 cells sized,
13 nets routed again, clean), and not since ``-skip_pin_swap`` was added.
The kit's stricter antenna deck has not been run on the ECO's GDS. No
clean checkout has run the ECO yet; ``make signoff`` now includes it.
