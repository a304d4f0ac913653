The lane rounding ECO in metal only
===================================

The ECO of release 1.0 (``eco/lane_rounding.patch``, unchanged, SHA-256
6b7235d2d083b5a502e76f71c2654a168cb8a5d0e9cd669493bb45d8fda1405d) made again
on the routed partition of release 1.1 with its spares, by the stages of
``flow/fcg_partition_eco.mk`` at 4 threads: synthesis of the rounding cones
onto the spare types, a placed guide and a scripted binding, an estimate of
the slack, routing of the ECO's nets alone with every other net held, and
the final database. The frozen database is the partition whose sign-off run
is in runs/release-1.1-spares.rst.

Synthesis and binding
---------------------

``fcg_round_saturate`` maps onto the spare types in 138 cells a part, 276
for the lane. The binding (``bind.tcl``, its report
``reports/binding.rpt`` and log ``logs/bind.log`` in the ECO's build folder)
gave:

.. code-block:: text

   setup at slow, before binding: worst slack 0.086 ns
   hold at fast, before binding: worst slack 0.054 ns
   accumulate loop, before binding: setup slack at slow 2.721 ns
   guide: cells between 743.9 and 949.7 um in x, 423.5 and 579.8 um in y
   fanout buffers: 7
   repeaters: 5 (on nets that spanned 209.0 to 230.3 um)
   tie cells left without loads: 60
   changed nets: 388, span 60.9 um on average, 198.6 um at most
   accumulate loop, after binding: setup slack at slow 2.601 ns
   rounding logic: setup slack at slow 2.738 ns, hold slack at fast 0.422 ns (placement parasitics)
   cells added, removed, moved or resized: 0
   spares used: 288 (7 fanout buffers, 5 repeaters)
   other cells with changed connections: 92 (slice cells and freed tie cells)

The 276 cells lie 40.1 um from their guide places on average and 201.9 um
at most; 15 are more than 120 um away and 1 more than 200 um. The bound is
250 um: with 120, 160 and 200 um the clusters east of the word registers ran
out of some types, so binding stopped. The slack estimate on placement
parasitics left 2.738 ns on the rounding paths (1.0's placed ECO left
2.77 ns) and 2.601 ns on the accumulate loop, whose accumulator outputs gain
the new loads.

Routing
-------

Only the ECO's nets are routed, on Metal2 to Metal4, in a scratch session
read from the bound DEF, where every other net's wiring is held as special
wiring. A held net that stays in a router fault after 16 iterations is
released: it is routed with the ECO's nets in the next round, which starts
again from the DEF. Clock nets are never released. The new wiring is spliced
into the bound DEF, and the spliced layout is read into a database of its
own and checked over the ECO's cells with a margin of 20 um.

Attempt 1, on an earlier partition with 1,249 spares (lane clusters on a
40 um grid around the registers' centroid): the first round released 35 held nets, two of them clock
leaves, before clock nets were kept from release. It was stopped, and the
partition was rebuilt with the lane clusters over the registers' box.

Attempt 2, on the partition of this release, 8 rounds:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Round
     - Router faults left
     - Held nets released
     - Spliced layout
   * - 1
     - 59
     - 35
     - not reached
   * - 2
     - 5
     - 5
     - not reached
   * - 3
     - 1
     - 1
     - not reached
   * - 4
     - 0
     - 35 from the check
     - 35 Metal2 spacing faults
   * - 5
     - 3
     - 3
     - not reached
   * - 6
     - 0
     - 21 from the check
     - 21 Metal2 spacing faults
   * - 7
     - 1
     - 1
     - not reached
   * - 8
     - 0
     - 17 from the check
     - 20 Metal2 spacing faults

The router cleared its faults three times, and each time the check of the
spliced layout found 20 to 35 Metal2 spacing faults between a routed net and
a held one, so the rounds did not converge. The cause was read from one
fault, between ``m2_imag[16]`` (routed) and ``m2_imag[18]`` (held) at
759.31, 530.98 um: the held net's DEF wiring has a patch,
``NEW Metal2 ( 759360 531720 ) RECT ( -100 -570 100 0 )``, which ends 0.17 um
from the new wire, and OpenDB's wire path iterator, from which the held
special wiring was built, does not return RECT patches. The router never saw
them. ``patches.py`` now lists the bound DEF's 57,118 patch rectangles on
26,673 nets, and the held wiring includes them.

Attempt 3, with the patches: rounds 1 to 3 ended with 57, 7 and 1 router
faults and released 40, 7 and 1 held nets, and round 4 routed with no
fault. Its antenna step then found the released
net ``net4629`` (a buffer to an SRAM's ``A_BM[61]``) over the antenna rule;
the diode went to the spare nearest to the SRAM's origin, which is far from
its pin, the net still violated, and the second diode's wiring shorted a
held net, which stopped the stage. Diodes now go beside each load pin of a
violating net, measured from the pin, and a held net in a fault after the
diodes is released like one after routing.

Attempt 4, with both changes (the run of this record), two runs side by
side from the same frozen database, in ``build/fcg_partition_eco`` and
``build/fcg_partition_eco_repeat``:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Round
     - Held nets (patches)
     - Nets routed
     - Router faults left
     - Result
   * - 1
     - 40,684 (57,118)
     - 388
     - 57
     - 40 held nets released
   * - 2
     - 40,644 (57,006)
     - 428
     - 7
     - 7 released
   * - 3
     - 40,637 (56,994)
     - 435
     - 1
     - 1 released (``m2_imag[17]``)
   * - 4
     - 40,636 (56,994)
     - 436
     - 0
     - 2 spare diodes, 0 antenna nets, 0 faults in the spliced layout

.. code-block:: text

   antenna: net4629 gets spare_lane5_diode, 22.5 um from u_factor_ram0/wire4631/A
   antenna: net4629 gets spare_lane8_diode, 53.8 um from u_factor_ram1/u_macro/A_BM[61]
   spare diodes joined: 2, nets of the ECO breaking the antenna rule: 0
   splice: 436 routed nets taken into build/fcg_partition_eco/3_route.def
   checked box: 103.4 361.8 to 985.3 777.6 um
   faults in the spliced layout: 0

No clock net was released. The 48 released nets, all in the lane or its
factor buffers, are listed in ``3_1_released.txt`` of the build folder. The
spliced DEFs of the two runs are byte for byte equal
(MD5 deb35661cd386a206fde7d0074b6fd5a), as are the routed ECO nets'
(f8ce425eb6f4abc97dd74a90f0d7ff9f).

Final database
--------------

The first final stage read the database made from the spliced DEF, which
has no hierarchy. The SPEF written from it named instances that the same
session's timing could not find (over 1,000 warnings), and that stage's
report read hold at fast -0.186 ns (``u_filter/hold_result[1]`` to
``u_fs_ram``'s ``A_DIN[33]``) where the frozen partition has +0.039 ns;
signoff's own extraction of that database passed slack. ``transfer.py``
now takes the 436 routed nets' wiring and the two diode pins from the
spliced database into the bound one, a copy of the frozen database, and
stops unless the DEF written from the result equals the spliced DEF net for
net (41,072 nets equal). With it the final stage reports the frozen
figures:

.. code-block:: text

   setup at slow: worst slack 0.034 ns     hold at fast: worst slack 0.039 ns
   hold at slow: worst slack 0.153 ns      setup at fast: worst slack 1.682 ns
   rounding logic: setup slack at slow 2.301 ns, hold slack at fast 0.422 ns

The rounding paths keep 2.301 ns at the slow corner on extracted wires,
against 2.738 ns estimated on placement parasitics before routing and
2.77 ns in 1.0's placed ECO.

The two runs' final DEFs and netlists are byte for byte equal:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - MD5, both runs
   * - ``final.def``
     - 6b510d7f996b522dde2f499de2e1eb42
   * - ``final.v``
     - 86bf737e6b16f122d74587a95de82040

Spare use and changed instances
-------------------------------

Counted from the frozen and the ECO'd ``final.def`` (instances whose pins
changed nets):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Spare type
     - Used
     - in lane clusters
     - in field clusters
     - Provided
     - Left
   * - ``nand2_2``
     - 76
     - 75
     - 1
     - 205
     - 129
   * - ``nor2_2``
     - 70
     - 68
     - 2
     - 196
     - 126
   * - ``inv_2``
     - 44
     - 43
     - 1
     - 160
     - 116
   * - ``xnor2_1``
     - 30
     - 28
     - 2
     - 142
     - 112
   * - ``a21oi_2``
     - 36
     - 35
     - 1
     - 151
     - 115
   * - ``o21ai_1``
     - 6
     - 5
     - 1
     - 115
     - 109
   * - ``mux2_2``
     - 4
     - 4
     - 0
     - 115
     - 111
   * - ``buf_4`` (7 fanout buffers, 5 repeaters, 10 mapped buffers)
     - 22
     - 20
     - 2
     - 133
     - 111
   * - ``antennanp``
     - 2
     - 2
     - 0
     - 115
     - 113

``make eco-share`` (``share.py``):

.. code-block:: text

   cells added 0, removed 0, resized 0, moved or turned 0
   instances with changed connections: 382 (350 spares, 32 frozen cells)
   nets with changed wiring: 496, on Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   share: 382 of the patched RTL's 32835 synthesized cells, 1.16% (at most 2.00%)
   share: pass

The 350 spares are 288 gates, 2 diodes and 60 tie cells that lost their
loads. The script was seen to fail on bad inputs: the frozen DEF against a
copy with one spare moved by one site (``FAIL 1 cells moved``), against a
copy with one spare given another master (``FAIL 1 cells resized``), and the
real ECO against a limit of 1% (``FAIL share over 1.00%``).

Masks that changed
------------------

The ECO's wiring is on Metal1 to Metal4 with Via1 to Via3, and three
rewired nets (``acc_imag[30]``, ``acc_real[16]``, ``word_i[11]``) lost a
Via4 and a piece of Metal5 of their frozen wiring. signoff's frozen check
with Via4 to TopMetal2 listed as unchanged failed on exactly those three
(``layer/Via4: 3 changes``, ``layer/Metal5: 3 changes``), and passed ports,
clock tree, placement, base layers, pins, pin order and outline. The masks
that change are therefore Metal1 to Metal5 and Via1 to Via4; TopVia1,
TopMetal1, TopVia2 and TopMetal2 and every base layer stay as frozen. A
route that kept the frozen trees of the rewired nets and only added
branches would have left Via4 and Metal5 alone; it was not tried.

Sign-off of the ECO'd partition
-------------------------------

``make eco-signoff-partition SIGNOFF_RECORD=--record``, in the patched copy,
8 jobs, 17 minutes:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  antenna      1 of 1 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 965 s
   FAIL  rtl          4 of 6 items passed, 325 s
         fail registers: 427 of 3592 registers' next states differ from the RTL: g_lane[0].u_lane.fetch_tap[0][0], ...
         fail macros: 32 of 1064 macro inputs differ from the RTL: u_ss_ram.u_macro/A_ADDR[0], ...
         note: 40 registers of the RTL have no partner: g_lane[0].u_lane.fetch_valid[0], g_lane[0].u_lane.read_last, u_interp.fetch_valid[0], ...
         note: 20 registers of the final netlist have no partner: g_lane[0].u_lane.column[0], ...
   SIGNOFF FAIL fcg_partition_eco (not signed off): 28 passed; failed: rtl; not applicable: lock, rebuilt, levels, faults, record

Setup +0.034 ns at slow, hold +0.033 ns at fast, power 32.030 mW, as in
runs/signoff.csv. The rtl check was run four more times with ``--only rtl``
and its own ``--out``: again as configured (the same result), with
``patience = 4`` (the same), with the frozen synthesis as ``files.synth``
(the same), and on the frozen netlist against the patched RTL, which gives
the same 40 and 20 registers without partner and the expected differences
of the 32 word registers. The frozen netlist passed the same check against
the RTL without the patch (the partition's sign-off run), and the ECO'd
netlist has the frozen netlist's 3,619 flip-flops with every pin on the same
net. The check therefore stands open in signoff/pending as a 'tool:' row,
and the project's ``make eco-delta`` stands in for it.

In a later session the row was tried again with signoff 1.6d
(``signoff run signoff/fcg_partition_eco.toml --only rtl -j 4`` in the
patched copy, its own ``--out``, 77 s), on the same ECO'd database. The
result was the same: 427 of 3,592 registers and 32 of 1,064 macro inputs
differ, and the same 40 RTL and 20 netlist registers have no partner. The
row stands. ``make eco-delta``:

.. code-block:: text

   delta: 42183 frozen instances compared, 42183 in the ECO'd netlist; 32 frozen pins moved onto nets that spares drive
   delta: pass

It was seen to fail on a copy of the ECO'd netlist with one flip-flop's D
moved (``FAIL \u_interp/fetch_valid[0]$_DFF_PN0_/D moved ...``) and on one
with a mux input moved onto a frozen net (``FAIL ... which no spare
drives``). The 32 moved pins are the A1 inputs of the word registers' muxes,
from ``acc_*[15..30]`` to the rounding outputs, and equiv proves the new
logic against the patched RTL's synthesis.

Before the top
--------------

``make eco-before-top``: flat timing of the ECO'd partition in the frozen
top, both modes and both corners, and ``compare.py`` against the frozen
design's sign-off reports and flat timing:

.. code-block:: text

   figure                     frozen      ECO   change (ns)
   clock_latency_ns            2.176    2.177     +0.001
   clock_skew_ns               0.541    0.543     +0.001
   hold_slack_ns               0.033    0.033     -0.000
   setup_slack_ns              0.034    0.034     -0.000
   flat_hold_func_fast_ns      0.028    0.028     +0.000
   compare: pass

The insertion delay moved by 0.001 ns against a flat hold margin of
0.028 ns. The script was seen to fail on a copy of the ECO's report with the
insertion delay raised by 0.05 ns (``FAIL insertion delay moved by 0.051 ns,
as much as the flat hold margin of 0.028 ns``). The flat timing's own
verdict is not taken there: it misses two scan-output budgets, for the
frozen design as for the ECO'd one (runs/release-1.1-spares.rst), and
``make eco-flat-timing`` judges it.

The top reassembled
-------------------

``make eco-signoff-top SIGNOFF_RECORD=--record``: the frozen top's routed
layout read onto the ECO'd partition's abstract (equal to the frozen one in
outline and 138 pins), the GDS streamed with the ECO'd partition, then
signoff, 8 jobs, 15 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 884 s
   FAIL  levels       0 of 1 items passed
         fail fcg_partition: ../signoff/fcg_partition_eco/report.json says FAIL
   SIGNOFF FAIL fcg_top_eco (not signed off): 29 passed; failed: levels; not applicable: lock, rebuilt, faults, record

Setup +0.069 ns, hold +0.028 ns, power 140.844 mW. The one failure follows
the partition's rtl check, and stands in signoff/pending as
``fcg_top_eco:levels``. The rows of both ECO levels in runs/signoff.csv were
taken from the patched copy with ``scripts/take_record.py`` by hand, since
make stops at a failed sign-off run before its own step.

Own scripts on the ECO'd design
-------------------------------

.. code-block:: text

   four-state: pass fcg_partition (0.2 s)
   four-state: pass fcg_top (1.1 s)
   scan-shift: pass fcg_partition, 2 chains intact (37 s)
   scan-shift: pass fcg_top, 10 chains intact (76 s)
   share: pass (1.16%)
   delta: pass (32 frozen pins moved onto nets that spares drive)
   slack func slow setup worst 0.034, func fast hold worst 0.028
   slack shift slow setup worst 5.913, shift fast hold worst 0.028
   flat-timing: FAIL func setup u_part0/scan_out[0]: budget missed by 0.090 ns
   flat-timing: FAIL func setup u_part2/scan_out[1]: budget missed by 0.052 ns
   check_targets: all passed (IR drop 0.06% + 0.20% = 0.26%)

The two budget misses are the frozen top's (runs/release-1.1-spares.rst);
the ECO moves no figure of the flat timing.

Stricter antenna deck
---------------------

The kit's antenna deck with a driver joined only through a higher metal not
counted as a diode (``signoff help closing``), at two threads, on the 1.1
partition's GDS, frozen and ECO'd: no item in either report (7 and 8
minutes). 1.0's partition had two gates at 200.3 and 200.4. So that an
empty report is not taken for a deck that read nothing, the same deck with
the Metal limit set to 20 instead of 200 was run on the ECO's GDS and gave
48,091 items.

Verdicts with the pending rows
------------------------------

With the two rows in signoff/pending, ``make eco-signoff-partition`` and
``make eco-signoff-top`` were run again (without ``--record``):

.. code-block:: text

   SIGNOFF OPEN fcg_partition_eco (not signed off): 29 passed; open: rtl; not applicable: lock, rebuilt, levels, faults
   compare: pass
   SIGNOFF OPEN fcg_top_eco (not signed off): 30 passed; open: levels; not applicable: lock, rebuilt, faults

What failed or went unchecked
-----------------------------

- signoff's rtl check of the ECO, above (open, 'tool:' row).
- The ECO changes Via4 and Metal5 on three nets, because rewired nets are
  routed anew; keeping their frozen trees was not tried.
- The route released 48 held nets, which are rerouted on Metal2 to Metal4;
  their new wiring is checked by the router, the spliced check and signoff's
  routing and DRC checks, and their timing by signoff's slack check.
- The binding's bound of 250 um is over the plan's 200 um for a net; one
  cell lies 201.9 um from its guide place, and no changed net spans more
  than 198.6 um.
