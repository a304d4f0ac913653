Both benches at two lanes (make lanes2)
========================================

signoff runs the benches, mutants and coverage on the design as it stands,
with ``LANES = 1``, so code inside a ``LANES == 2`` branch is never run
there. A one-line fault in such a branch, line 375 of
``rtl/fcg_filter.sv``, where slot 0 of the issue case gives the second
multiplier product 2 (``b1a * x``), passed every check that CI made, although
with two lanes it changes the coefficients at the top's ports.

``make lanes2`` now builds both benches with Verilator on a copy of the RTL
in which the partition's ``LANES`` default and the top's own ``LANES`` are 2,
runs every run that the design files list, and judges each as signoff
judges a run (last line ``BENCH PASS``, no ``BENCH FAIL``, error or crash).
The top's workload must print ``lanes 2`` and a period of 512 cycles and
meet the goals of one lane, and the partition's workload at least 0.99
products per cycle. It is part of ``make ci``. The fault is kept as
``tests/faults/filter_lanes2_product.patch`` and registered as a
``[[fault]]`` of ``fcg_top``.

Runs
----

All in the build folder, 4 Verilator threads and 4 runs side by side.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Run
     - Verdict
     - Figures
   * - ``make lanes2``, tree as committed
     - ``LANES2 PASS, 108.0 s``, 19 of 19 runs
     - top: 384 coefficients per update, period 512, 2 lanes, last coefficient
       437 cycles after ``update_sync`` (period + 16 is 528); partition: 1.0
       products per cycle
   * - ``signoff run signoff/fcg_top.toml --only faults``
     - ``PASS faults 1 of 1 items passed, 193 s``
     - clean copy ``LANES2 PASS, 90.5 s``; with the patch the command exited
       with 2 and printed ``LANES2 FAIL``

With the patch, 10 of the 19 runs fail on wrong coefficients::

    lanes2: fcg_top test=workload FAIL 2.9 s: BENCH FAIL 1330 errors, first: update 5 index 96: got fffd 0001, expected fffc 0001
    lanes2: fcg_top test=rounding FAIL 1.6 s: BENCH FAIL 4352 errors, first: update 5 index 16: got 0000 0000, expected ffd5 0000
    lanes2: fcg_partition test=workload FAIL 0.2 s: BENCH FAIL 1762 errors, first: update 5 index 240: got 0004 0001, expected 0005 0001

The others with the patch are the partition's ``hold``, ``credits``,
``reset``, ``traffic``, ``collide``, ``rounding`` and ``reload`` runs. The
top's ``backpressure``, ``core_reset``, ``ring_reset``, ``overrun``,
``factors``, ``collide`` and ``ring`` runs and the partition's ``overflow``
and ``registers`` runs still pass with the patch. Why each of them misses
it was not looked into, since the workload runs of both benches catch it.

Not done
--------

No mutant draw or coverage is measured at two lanes: signoff's mutants and
coverage take the design as it stands, and ``make lanes2`` runs only the
benches. Two lanes are still not a release setting (specification, Two
lanes), so no layout is built with them.
