Verification
============

The reference model (``model/fcg_model.py``) follows the specification's
arithmetic exactly, and ``model/make_vectors.py`` writes the configuration and
the expected words of every case to ``tests/cases/``. Both testbenches compare
the design's words with those vectors bit for bit, and each checks that every
index appears once per update. The model has its own self-tests
(``model/test_model.py``), among them a 20 Hz Doppler resonance whose 24-bit
section-2 feedback stays within 0.22% of a floating-point filter.

Partition testbench
-------------------

``tb/fcg_partition_tb.sv`` drives the partition's ports as the top would, with
the top's credits.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - ten updates at a 1024-cycle period, all four step phases, bit-exact; prints ``lane_products_per_cycle``
   * - ``overflow``
     - full-scale factors: wrapped output slice and the sticky overflow bit, write-1-to-clear
   * - ``hold``
     - ``FILTER_HOLD`` on one tap while the others run
   * - ``registers``
     - ``ID``, ``STATUS``, unmapped addresses, read-back, init timing, overrun
   * - ``credits``
     - credits returned late and in bursts
   * - ``reset``
     - core reset in mid-update, then an access and a start in the first cycle after it
   * - ``traffic``
     - configuration reads during updates
   * - ``collide``
     - factor and coefficient writes during an update, each outcome that the Interface document allows
   * - ``rounding``
     - filter sums that sit exactly on a rounding tie or one unit below it
   * - ``reload``
     - a coefficient write while the filter may be stepping its tap, either whole outcome accepted

Top testbench
-------------

``tb/fcg_top_tb.sv`` models the board controller on the ring and the
convolution engine on the coefficient bus, and tests the four partitions in
place.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - ten updates at a 1024-cycle period with ``coef_ready`` high; prints ``coefficients_per_update``, ``update_period_cycles``, ``lanes`` and ``last_coefficient_cycles``
   * - ``backpressure``
     - ``coef_ready`` low for long random stretches, and a pattern that leaves one partition ahead of the others
   * - ``core_reset``
     - core reset alone in mid-traffic, in both bridge windows, then an access and an update request in the first cycle after it
   * - ``ring_reset``
     - ring reset alone in both windows, including a write that waits behind the RAM init while the next read is sent
   * - ``overrun``
     - an update request while busy is ignored for all four partitions and counted
   * - ``factors``
     - Cholesky and Kronecker factors
   * - ``collide``
     - configuration writes during an update, back-to-back accesses to all four partitions
   * - ``ring``
     - forwarding, short frames, unknown commands and addresses, top registers
   * - ``rounding``
     - the filter rounding ties through the whole top

Mutants
-------

signoff draws mutants from the RTL and runs both benches against them in CI.
With the default draw the partition bench catches 30 of 30 mutants overall and
17 of 20 in control logic, and the top bench 29 of 30 and 20 of 20. The
survivors that are left change nothing that the ports can show:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no test catches it
   * - ``fcg_lane.sv`` line 188, ``fetch_valid[0]`` stuck at 1 in the load of ``high_column``
     - the register is read only in the cycle after a read, when it was loaded anyway
   * - ``fcg_lane.sv`` line 109, ``fetch_valid`` never reset
     - one clock edge in reset clears it, and the reset synchronizer always gives two
   * - ``fcg_interp.sv`` line 86, filter request stuck at 1 in ``ss_read``
     - it only slows the first update after reset, which has no tighter bound than the latency goal, and still meets it
   * - ``fcg_interp.sv`` line 71, ``age[0]`` inverted in the hazard branch (top draw)
     - in that branch no read is issued, so the weight never reaches a valid stage

Coverage
--------

signoff measures line and branch coverage over all runs of each bench, and CI
holds both to 90%. In the run of commit d3e0c8a the partition bench reached
every one of its 697 lines and 282 branches. The top bench, which runs the
partitions in place, reached 1013 of 1019 lines (99.4%) and 405 of 410
branches (98.8%). The partition bench reaches all that it leaves inside the
partition, since it covers every partition line and branch. The test-mode arm
of the top's reset synchronizer is reached by no bench, only by the scan shift
simulation on the netlists:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Branch not reached by the top bench
     - Reached by
   * - ``fcg_filter.sv`` line 554, write data of a held tap
     - partition bench
   * - ``fcg_part_cfg.sv`` line 174, clearing a lane's overflow flag
     - partition bench
   * - ``fcg_part_ctrl.sv`` lines 76 and 78, a start while busy, and the overrun clear
     - partition bench
   * - ``fcg_reset_sync.sv`` line 23, ``test_mode`` high
     - the scan shift simulation, on the netlists

Not covered yet: the saturation of ``OVERRUN_COUNT`` at 65535, and a
write-1-to-clear in the same cycle as the event that sets the bit.

Two lanes
---------

signoff's bench, mutants and coverage run the design as it stands, with one
lane, so the ``LANES == 2`` branches of the RTL are switched off there and
no mutant or line of them is counted. ``make lanes2`` covers them, in CI. It
copies the RTL, sets both the partition's ``LANES`` default and the top's
``LANES`` to 2 in the copy, builds both benches with Verilator and runs
every run of each, judged as signoff judges a run. The top's workload must
then print 2 lanes and a 512-cycle period and meet the same goals as one
lane, and the partition's workload at least 0.99 products per cycle.

A fault inside a two-lane branch is planted by
``tests/faults/filter_lanes2_product.patch``: in slot 0 of the filter's
issue case the second multiplier no longer gets product 2 (``b1a * x``).
Every run at one lane still passes. ``make lanes2`` fails on it, with
wrong coefficients in 10 of its 19 runs (the top's workload and rounding
runs among them), and the patch stands as a ``[[fault]]`` of ``fcg_top``,
so signoff's faults check plants it in every whole run of the top
(runs/lanes2-bench.rst).

Lane rounding ECO
-----------------

The ECO's patch (specification, Lane rounding ECO) changes the model and
adds the partition bench run ``lane_rounding``. Its factor entries are
solved so that rows end on chosen accumulator values while every x holds at
plus or minus a fixed value: ties with ``acc[15]`` at 0 and at 1, one LSB
either side of a tie, negative values, both saturation limits and the ties
at 32767.5 and -32768.5 LSB. The vector generator asserts each of these
words, and ``part_overflow`` now checks outputs saturated at both limits.
The model's unit tests cover the same values.

``make eco-function`` runs signoff's design, bench, mutant and coverage
checks on the patched copy. In the run behind runs/eco-lane-rounding.rst
both levels passed, with 100% line and branch coverage at the partition and
99.41% and 98.79% at the top. The drawn mutants caught included one inside
``fcg_round_saturate`` at each level. With the patched benches and vectors
but the frozen RTL, 10 of the partition's 14 bench items and 8 of the top's
13 failed, so the benches see the change.

A sweep of 234 stuck-at and inverted mutants of ``fcg_round_saturate``
alone, run by hand with ``lane_rounding``, left 8 alive: bits 20 to 23 of
the rounded sum inside the range check. No accumulator value can reach
them, because the magnitude of a 16-term sum of Q1.15 products stays below
2^35, so they can't be caught by any test.

Release 1.0
-----------

At 1.0 the benches, their cases in ``tests/cases/``, the reference model and
the own scripts (scan shift, four-state, flat timing and targets) are
frozen with the design. The release is signed off by one ``make signoff
SIGNOFF_RELEASE=--release`` from a clean clone with an empty build folder,
which runs all four sign-off configurations with the release bars and every
own script on the frozen and the ECO'd design. That run was made at commit
39aafb9 and passed (runs/release-1.0.rst). The bench and mutant weaknesses
listed above stay as they are at 1.0.
