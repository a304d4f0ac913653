Runs
====

One row per run that decided something. Slack is at the slow corner for
setup and at the fast corner for hold, with 5% derates and the specified
uncertainties. Before the clock tree all clocks are ideal, so these figures
are estimates of what routing and the tree will leave.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 9 9 9 9 8 14

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `lanes-choice`_
     - partition
     - synthesis
     -
     -
     -
     -
     -
     - 447,248 um2 of cells (LANES = 1)
   * - `partition-trial-placement`_
     - partition
     - placement
     - 0.000 (worst +0.033)
     - 0.000
     - +0.050
     - not routed
     - not run
     - 1,425,955 um2 core, 61% after repair
   * - `top-trial-placement`_
     - top
     - placement
     - 0.000 (worst +0.681)
     - 0.000
     - +0.069
     - not routed
     - not run
     - 2109.60 x 2993.76 um core

   * - `partition-trial-placement`_, banded
     - partition
     - placement
     - 0.000 (worst +0.082)
     - 0.000
     - +0.057
     - not routed
     - not run
     - 62% after repair
   * - `top-trial-placement`_, chains stitched
     - top
     - placement
     - 0.000 (worst +0.245)
     - 0.000
     - +0.158
     - not routed
     - not run
     - same core
   * - `top-trial-route`_
     - top
     - detailed route
     - 0.000 (worst +0.002, global route)
     - 0.000
     - +0.024
     - 0
     - 0 (router)
     - same core

   * - `partition-first-signoff`_
     - partition
     - GDS, whole sign-off run
     - -0.302 (sign-off)
     - -1.257
     - +0.015
     - 0
     - 0
     - 64% (not rebuildable)
   * - `partition-route`_
     - partition
     - GDS, whole sign-off run
     - -0.052 (sign-off)
     - -0.052
     - +0.029
     - 0
     - 0
     - 965.76 x 1485.54 um die, 64%
   * - `top-on-routed-partition`_
     - top
     - GDS, sign-off run without DRC
     - -0.480 (sign-off)
     - -4.042
     - -0.017
     - 0
     - not finished
     - 2115.36 x 3016.44 um die
   * - `partition-fix-trial`_
     - partition
     - fix stage on a copy, sign-off timing only
     - +0.066 (sign-off)
     - 0.000
     - +0.029
     - 0
     - 0 (router)
     - 2 cells added
   * - `top-route-attempt`_
     - top
     - global route, stopped
     - -0.029 (global route)
     -
     - -0.028
     - 0
     - not reached
     - 2115.36 x 3016.44 um die
   * - `partition-route`_, with the fix stage
     - partition
     - GDS, whole sign-off run, PASS
     - +0.066 (sign-off)
     - 0.000
     - +0.029
     - 0
     - 0
     - 965.76 x 1485.54 um die, 64%
   * - `top-route-congestion`_
     - top
     - global route, stopped on overflow
     - +0.161 (placement)
     -
     - -0.784 (placement)
     - 27
     - not reached
     - 2115.36 x 3016.44 um die
   * - `top-route`_
     - top
     - GDS, signoff run
     - -1.514 (flow, final)
     - -40.508
     - +0.033
     - 0
     - 0 routing
     - 2115.36 x 3016.44 um die

   * - `top-route-merge`_, clean checkout
     - top
     - GDS, whole sign-off run
     - -0.208 (flow, final)
     - -0.649
     - +0.033
     - 0
     - 0 routing
     - 2115.36 x 3016.44 um die
   * - `top-budget-tree`_, budgets before routing
     - top
     - GDS, whole sign-off run
     - -0.996 (flow, final)
     - -7.165
     - +0.033
     - 0
     - 0 routing, 1 antenna net
     - 2115.36 x 3016.44 um die
   * - `top-budget-tree`_, sizing stage
     - top
     - GDS, whole sign-off run
     - -0.201 (flow, final)
     - -1.036
     - +0.031
     - 0
     - 0 routing, 1 antenna net
     - 2115.36 x 3016.44 um die

   * - `clean-checkout-signoff`_, commit fa937c8
     - both
     - GDS, whole sign-off runs and own scripts
     - -0.201 (signoff, top)
     - -1.036
     - +0.032 (flat)
     - 0
     - 0 routing, 1 antenna net
     - 2115.36 x 3016.44 um die

   * - `top-clock-offsets`_, commit 2207a73
     - top
     - second repair round (sizing reroute unfinished)
     - -0.061 (flow, extracted)
     - -0.079
     - +0.016
     - 0
     - 0 routing, 0 antenna nets
     - 2115.36 x 3016.44 um die

   * - `top-sizing-paths`_, sizing stage on the short paths
     - top
     - GDS, whole sign-off run and own scripts
     - +0.098 (signoff, top)
     - 0.000
     - +0.022 (flat)
     - 0
     - 0 routing, 0 antenna nets
     - 2115.36 x 3016.44 um die

   * - `clean-checkout-signoff`_, commit fa1d767
     - both
     - GDS, whole sign-off runs and own scripts
     - +0.098 (signoff, top)
     - 0.000
     - +0.022 (flat)
     - 0
     - 0 routing, 0 antenna nets
     - 2115.36 x 3016.44 um die

   * - `eco-lane-rounding`_, partition
     - partition ECO
     - GDS, whole sign-off run
     - +0.066 (signoff)
     - 0.000
     - +0.028
     - 0
     - 0
     - 965.76 x 1485.54 um die, 64.7%, 368 cells added
   * - `eco-lane-rounding`_, top
     - top ECO
     - GDS, whole sign-off run
     - +0.098 (signoff)
     - 0.000
     - +0.022
     - 0
     - 0
     - 2115.36 x 3016.44 um die, unchanged
   * - `partition-antennas`_, no input diodes
     - top
     - global routing (stopped, GRT-0116)
     -
     -
     -
     - congestion in the incremental route
     - not run
     - 320 diodes at partition outputs only
   * - `partition-antennas`_
     - top
     - GDS, sign-off with release bars
     - +0.098 (signoff)
     - 0.000
     - +0.022
     - 0
     - 0
     - 2115.36 x 3016.44 um die, DEF equal to fa1d767's
   * - `eco-repeatability`_, two runs
     - partition ECO
     - GDS, views
     - +0.066 (signoff), rounding path +2.772
     - 0.000
     - +0.028
     - 0
     - 0
     - 368 cells added, 1.12%, DEFs equal
   * - `release-bars`_
     - all four
     - sign-off with release bars, own scripts, hand-off
     - +0.066 partition, +0.098 top
     - 0.000
     - +0.029 partition, +0.028 its ECO, +0.022 top
     - 0
     - 0
     - outlines at their goals
   * - `partition-strict-antenna`_
     - partition, its ECO
     - GDS, stricter kit antenna deck
     -
     -
     -
     -
     - 2 gates at 200.3 and 200.4 of 200 (signoff's check passes)
     -
   * - `release-1.0`_, clean clone of 39aafb9, empty build folder
     - all four
     - GDS at both levels, ECO, sign-off with release bars, own scripts, hand-off
     - +0.066 partition, +0.098 top
     - 0.000
     - +0.029 partition, +0.028 its ECO, +0.022 top
     - 0
     - 0
     - outlines at their goals, all DEFs equal to the build folder's
   * - `release-1.1-spares`_, partition with spares
     - partition
     - GDS, sign-off, own scripts
     - +0.034 (signoff)
     - 0.000
     - +0.033
     - 0
     - 0
     - 1,217 spare gates in 115 clusters, 66% routed, SIGNOFF PASS
   * - `release-1.1-spares`_, top with spares
     - top
     - GDS, sign-off, own scripts
     - +0.069 (signoff)
     - 0.000
     - +0.028
     - 0 (no full route needed)
     - 0
     - 256 spare gates, SIGNOFF PASS; flat timing misses 2 scan-output budgets
   * - `eco-metal-only`_, two runs
     - partition ECO, its top
     - metal-only ECO, GDS, views, sign-off
     - +0.034 (signoff), rounding paths +2.301
     - 0.000
     - +0.033
     - 0
     - 0
     - 288 spare gates, no cell added, 1.16%, DEFs equal; rtl check open (tool)
   * - `top-scan-ports`_
     - top
     - stage 5_6_ports, GDS, sign-off, own scripts
     - +0.071 (signoff)
     - 0.000
     - +0.028
     - 0
     - 0
     - 1 delay cell swapped, 4 buffers sized, none added; flat timing passes (least budget +0.095)
   * - `partition-clean-clone-1.1`_
     - partition, its ECO
     - clean clone: GDS, views, sign-off with release bars
     - +0.034 (signoff)
     - 0.000
     - +0.033
     - 0
     - 0
     - partition SIGNOFF PASS with ``--release``; its ECO equal to the build folder's, failing only on the rtl tool row under ``--release``; DEFs equal
   * - `lanes2-bench`_
     - both benches
     - ``make lanes2`` (RTL at two lanes)
     -
     -
     -
     -
     -
     - 19 of 19 runs pass; with the planted two-lane filter fault 10 fail
   * - `top-partition-diodes`_
     - partition, top
     - partition GDS and sign-off; top stage 5_2, strict antenna deck
     - +0.034 (partition signoff)
     - 0.000
     - +0.033
     - 0
     - 0
     - partition SIGNOFF PASS (30 passed), strict deck clean on both partitions; top at 5_2: 3 gates above 220 against 4 for the old flow

   * - `top-seated-diodes`_
     - top
     - stage 5_4 routed and extracted, 5_5 routing
     - -0.240 (5_4, extracted)
     - -0.745
     - +0.042
     - 0
     - 0
     - strict deck passes at 5_2 and 5_3 (one gate at 200.2 may stand); the earlier flow's final top: one gate at 278.4; 5_4 setup -0.240 against -0.098 before
   * - `top-final-seated`_
     - partition, top, ECO'd top
     - both levels from an empty build folder to GDS, sign-off, reassembled ECO top
     - +0.085 (top signoff)
     - 0.000
     - +0.031
     - 0
     - 0
     - fcg_top SIGNOFF PASS (31 passed), 360,721 um2 of cells; strict deck: no item on the final top or on fcg_top_eco; repair rounds route 31 to 132 nets again, against 1,468

.. _lanes-choice: lanes-choice.rst
.. _top-sizing-paths: top-sizing-paths.rst
.. _eco-lane-rounding: eco-lane-rounding.rst
.. _partition-trial-placement: partition-trial-placement.rst
.. _top-trial-placement: top-trial-placement.rst
.. _top-trial-route: top-trial-route.rst
.. _partition-first-signoff: partition-first-signoff.rst
.. _partition-route: partition-route.rst
.. _top-on-routed-partition: top-on-routed-partition.rst
.. _partition-fix-trial: partition-fix-trial.rst
.. _top-route-attempt: top-route-attempt.rst
.. _top-route-congestion: top-route-congestion.rst
.. _top-route: top-route.rst
.. _top-route-merge: top-route-merge.rst
.. _top-budget-tree: top-budget-tree.rst
.. _clean-checkout-signoff: clean-checkout-signoff.rst
.. _top-clock-offsets: top-clock-offsets.rst
.. _partition-antennas: partition-antennas.rst
.. _eco-repeatability: eco-repeatability.rst
.. _release-bars: release-bars.rst
.. _partition-strict-antenna: partition-strict-antenna.rst
.. _release-1.0: release-1.0.rst
.. _release-1.1-spares: release-1.1-spares.rst
.. _eco-metal-only: eco-metal-only.rst
.. _top-scan-ports: top-scan-ports.rst
.. _partition-clean-clone-1.1: partition-clean-clone-1.1.rst
.. _lanes2-bench: lanes2-bench.rst
.. _top-partition-diodes: top-partition-diodes.rst
.. _top-seated-diodes: top-seated-diodes.rst
.. _top-final-seated: top-final-seated.rst
