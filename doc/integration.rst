Integration notes
=================

The fading-coefficient generator is handed to chip integration as one hard
macro, ``fcg_top``, with the four copies of ``fcg_partition`` merged into its
GDS. These notes are for the engineer who places it on the chip and times it
there. ``make handoff`` writes the views into ``build/handoff/frozen`` and,
for the design after the lane rounding ECO, into ``build/handoff/eco``. Both
sets have the same outline, pins and port timing. Figures below come from the
runs named beside them. The top's are from its sign-off run in the release
run of 1.0 (runs/release-1.0.rst), and they are the same for the ECO'd
design unless a row says otherwise.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``top/fcg_top.gds``
     - the routed top with the four partitions merged in
   * - ``top/fcg_top.lef``
     - abstract: outline, signal pins, TopMetal2 supply pins, obstructions
   * - ``top/fcg_top_{slow,typ,fast}.lib``
     - timing model of the whole block in mode ``func``, from its routed netlist and extracted parasitics
   * - ``top/fcg_top.v``
     - netlist, the partitions as cells
   * - ``top/fcg_top_{slow,typ,fast}.spef``
     - parasitics of the top's nets, as extracted by the sign-off run
   * - ``top/fcg_top_{func,shift}.sdc``
     - the block's constraints with every value resolved
   * - ``partition/fcg_partition.lef``
     - the partition's abstract, with antenna areas on every pin
   * - ``partition/fcg_partition_{slow,typ,fast}.lib``
     - the partition's timing models, one per corner, which the top was built and signed off with
   * - ``partition/fcg_partition.v``, ``partition/fcg_partition_{slow,typ,fast}.spef``
     - the partition's netlist and parasitics, for flat timing
   * - ``partition/fcg_partition_{func,shift}.sdc``
     - the partition's constraints, resolved
   * - ``partition/fcg_partition_budget.sdc``
     - the port budget that holds in all four placements
   * - ``eco/``
     - the ECO's patch and scripts as they are in the repository (ECO set only)

The SDC files are written by OpenROAD after the project's constraints were
read on the routed database. Port delays on ``clk`` ports count from the
register whose clock arrives nearest the tree's mean arrival, so each such
delay names that register's clock pin with ``-reference_pin``. Ring port
delays count from the ``ring_clk`` pin.

Outline, pins and layers
------------------------

The block is 2115.36 x 3016.44 um (6.381 mm2). The die allotment between the
partitions is met with channels of 37.8 um. The block has no pins on its
south and west edges.

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 34

   * - Edge
     - Ports
     - Layers
     - Notes
   * - east
     - ``clk``, ``rst_n``, ``update_sync``, ``coef_*`` (46 pins)
     - Metal3 (28), Metal5 (18)
     - at the mouth of the channel between ``u_part0`` and ``u_part1``, toward the convolution engine
   * - north
     - ``ring_*``, ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]`` (42 pins)
     - Metal2
     - at the spine's north end
   * - all
     - ``VDD``, ``VSS``
     - TopMetal2
     - horizontal straps across the whole die

The block uses every layer from Metal1 to TopMetal2. Its abstract obstructs
every layer from Metal1 to TopMetal2 over the outline, apart from the pins,
so nothing of the chip may be routed across it. The chip's signals must reach the pins from outside the
outline on the pin's own layer. The partitions keep four sites and one row
from their own edges, and the top keeps 5 um of halo around each of them.

Power
-----

The top's grid ends in TopMetal2 straps 5 um wide on a 50 um pitch, in VDD
and VSS pairs 12 um apart, running east to west over the whole die. They are
joined to the partitions' TopMetal1 straps and to the top's own TopMetal1
straps below them. The chip's supply must feed both ends of every strap, at
the west and east edges. The sign-off runs fed them at exactly those points.

The static IR-drop limit of 3% per rail is shared out as 2.0% inside a
partition and 1.0% in the top, so the chip's grid may add nothing beyond the
3% at the strap ends. Measured with ideal supplies at the strap ends:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Share
     - Drop
     - Run
   * - Partition (fed as in the south placements, the fewest feeds)
     - 2.0%
     - 0.063%
     - partition sign-off run, ``ir``
   * - Top, worst rail (VSS)
     - 1.0%
     - 0.21%
     - top sign-off run, ``ir``
   * - Top and partition together
     - 3.0%
     - 0.27%
     - ``make targets``

The block draws 142 mW in the sustained workload (top sign-off run,
``power``). Most of it is the four partitions, which the top's run reads as
macros at the power of the partition's own run; only a small part of a
partition's power is its SRAMs'. Earlier versions of these notes gave
128 mW as the SRAMs' share, which is wrong: about 128 mW is the four
partitions', of which 24 mW is SRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part (mW)
     - 1.0
     - 1.1
     - Run
   * - Block, top sign-off run
     - 141.957
     - 140.023
     - ``power`` of ``fcg_top``
   * - One partition, its own sign-off run
     - 31.876
     - 31.917
     - ``power`` of ``fcg_partition``
   * - of which its four SRAMs
     - not recorded
     - 6.049
     - ``power`` of ``fcg_partition`` (macro power)
   * - of which its clock tree
     - not recorded
     - 7.115
     - ``power`` of ``fcg_partition`` (clock power)
   * - Four partitions as macros in the top
     - 127.5 (4 x 31.876)
     - 127.670 (4 x 31.917)
     - top run's macro power (1.1); partition run, four times (1.0)
   * - The top's own logic and clock tree
     - 14.5 (141.957 - 127.5)
     - 12.353 (140.023 - 127.670)
     - difference of the two

The 1.0 runs recorded the totals only, so its split inside the partition and
the top's macro figure are not known from a run; the 1.1 top run's macro
power equals four times the 1.1 partition run's total; the SRAMs, their activity and the workload are the same
in 1.1. The 1.1 column is from the partition's sign-off run in
runs/partition-clean-clone-1.1.rst and the top's in
runs/top-final-seated.rst. The figures rest on the partitions' abstract and
on the kit's SRAM models, so they are estimates.

Clocks
------

``clk`` (140 MHz, 7.14 ns) enters on the east edge and runs along the channel
to a root at the spine centre, equidistant from the four partitions.
``ring_clk`` (25 MHz, 40 ns) enters on the north edge and reaches only the
ring node and the ring side of the configuration bridge. The two clocks are
asynchronous to each other. In mode ``shift`` both run at 50 ns (20 MHz).

The mean insertion delay from each clock pin to the block's registers, with
the partitions' registers in their own timing views, is:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - slow (1.08 V, 125 C)
     - typical (1.2 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk``
     - 3.708 ns
     - 2.307 ns
     - 1.540 ns
   * - ``ring_clk``
     - 0.826 ns
     - 0.515 ns
     - 0.339 ns

The skew among the registers behind the ``clk`` ports is at most 0.203 ns
at the slow corner, and 0.067 ns behind the ring ports (top sign-off run,
``clocks``). The Liberty models carry these delays in their arcs from the
clock pins, so the chip's tree should not balance the block's pin against its
own leaves.

Port timing
-----------

The constraints assume every input is driven by ``sg13g2_buf_4`` and every
output drives 20 fF. The Liberty models take their own input transitions and
loads from the chip. Budgets in mode ``func``, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay (max)
     - Output delay (max)
   * - ``update_sync``
     - 2.9 ns after ``clk``
     -
   * - ``coef_valid``, ``coef_i``, ``coef_q``, ``coef_index``
     -
     - 3.2 ns before ``clk``
   * - ``coef_ready``
     - 3.6 ns after ``clk``
     -
   * - ``ring_in_data``, ``ring_in_frame``
     - 16 ns after ``ring_clk``
     -
   * - ``ring_out_data``, ``ring_out_frame``
     -
     - 18 ns before ``ring_clk``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (chain 9 on ``ring_clk``, the others on ``clk``)
     - 40% of the period
     - 40% of the period
   * - ``rst_n``, ``ring_rst_n``
     - at most 7.14 ns to the synchronizers, no hold check
     -

Every minimum delay is 0. The setup uncertainty is 0.21 ns on ``clk`` and
1.0 ns on ``ring_clk``, the hold uncertainty 0.05 ns on both. ``coef_ready``
reaches only a register, through the two-entry skid buffer at the port.

Scan and test mode
------------------

Every flip-flop is a scan flip-flop. In mode ``shift`` hold ``scan_en`` and
``test_mode`` at 1. ``test_mode`` makes every clock gate transparent and
bypasses both reset synchronizers, so every reset pin follows ``rst_n`` or
``ring_rst_n`` directly. Keep both resets high while shifting. Chains never
cross a clock domain, so no lockup latches are used.

.. list-table::
   :header-rows: 1
   :widths: 18 30 18 34

   * - Chain
     - Registers
     - Length
     - Clock
   * - 2k, 2k + 1
     - ``u_part``\ k, k = 0 to 3
     - 1810, 1809
     - ``clk``
   * - 8
     - top core
     - 2843
     - ``clk``
   * - 9
     - ring node and ring side of the bridge
     - 119
     - ``ring_clk``

The longest chain takes 2843 cycles, 142 us at 20 MHz. The scan shift
simulation of the routed netlists passed through all ten chains with patterns
0011 and 0101 (``make scan-shift-top``).

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each must be held low for at least
160 ns.

- ``rst_n`` alone resets the top's core registers and all four partitions.
  ``coef_valid`` is 0, update requests are ignored and ring accesses are
  answered with status ``0x02``. Afterwards each partition clears its RAMs
  (256 cycles), and software must load factors and filter coefficients again.
- ``ring_rst_n`` alone resets the ring node and the ring side of the bridge. A
  frame that was being received or answered is lost. An access that the core
  has already taken completes without an answer.

After a core reset ``CONTROL.enable`` is 0 until software sets it. A ring reset
alone leaves it as it was. The interface document gives the exact behaviour in
its Resets section.

Budgets
-------

One set of port budgets serves the four placements of the partition. The top
side of every partition port has 60% of the period and the partition keeps
40% (4.284 ns and 2.856 ns of 7.14 ns), counted from the mean clock arrival
inside the partition. The project's flat timing of the routed netlists with
every partition's parasitics checks both modes and all four placements, and
every budget was met, with the least slack 0.100 ns in 1.0 and 0.111 ns in
1.1 (``make flat-timing``; runs/release-1.0.rst, runs/top-final-seated.rst).
The top's SDC counts its output ports' delays from the register at the mean
clock arrival of the netlist that it is read with. With the partitions'
netlists in place that register is one of a partition's, 0.27 ns earlier at
slow than the spine register that the top's own runs choose, so a path from
a partition output to a block port has that much less in flat timing. The
top's last stage (``5_6_ports``) leaves room for it on those paths, the
scan outputs of chains 0 to 8.
The budgets matter only if the partition is ever placed on its own, so
``partition/fcg_partition_budget.sdc`` is handed over with it.

Corners and derates
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Cells
     - Parasitics
     - Checks
   * - slow
     - 1.08 V, 125 C
     - nominal extraction, capacitance x 1.12
     - setup, hold
   * - typical
     - 1.2 V, 25 C
     - nominal
     - power, clock slew
   * - fast
     - 1.32 V, -40 C
     - nominal extraction, capacitance x 0.88
     - setup, hold

Every corner has an on-chip variation derate of 5% on cell and net delays,
late and early. The kit's extraction rules are nominal only, so the slow and
fast parasitics are scaled copies, which the sign-off tool notes. In the
sign-off run of release 1.0 the top met setup by 0.098 ns at the slow corner
and hold by 0.022 ns at the fast corner; in the 1.1 build folder's run, by
0.085 ns and 0.031 ns (runs/top-final-seated.rst).

What is estimated
-----------------

- The top's timing, IR drop and power use the partition as a black box: its
  abstract and its Liberty models. Flat timing of both levels confirms the
  timing, and the IR drop of the two levels is added, not solved as one.
- SRAM power comes from the kit's models, and the SRAMs are black boxes in
  DRC and LVS.
- The slow and fast parasitics are scaled from a nominal extraction.
- The top Liberty model is written in mode ``func`` with the scan controls at
  0. Mode ``shift`` is covered by ``top/fcg_top_shift.sdc`` on the netlist.

Spare cells and metal-only fixes
--------------------------------

From release 1.1 both levels hold spare gates for a change made after the
masks (specification, Spare cells and metal-only changes). Their inputs are
tied low, their outputs are open, they are dont-touch, and each cluster
holds one unconnected ``sg13g2_antennanp``. The types are
``sg13g2_nand2_2``, ``nor2_2``, ``inv_2``, ``xnor2_1``, ``a21oi_2``,
``o21ai_1``, ``mux2_2`` and ``buf_4``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Where
     - How many
   * - ``fcg_partition``
     - 9 clusters on a 3 x 3 grid over the lane's accumulator and word
       registers (x 713 to 949 um, y 415 to 601 um in the partition), and 106
       field clusters about every 88 um over the rest of the standard-cell
       area
     - 1,217 gates (369 in the lane clusters, 848 in the field), 408 tie
       cells, 115 diodes
   * - ``fcg_top``
     - 16 clusters, four beside each of the sequencer, the merge, the gain
       and the ring node on the spine
     - 256 gates, 80 tie cells, 16 diodes

A metal-only fix is made on the routed partition database as the lane
rounding ECO of 1.1 was (``flow/fcg_partition_eco.mk``): the changed logic is
synthesized onto the spare types, placed as a guide, bound to free spares by
script, its slack estimated, and only its nets routed while every other net
is held; an antenna violation takes a spare diode. The project's own
``make eco-share`` then counts the changed instances and fails on any cell
added, removed, resized or moved, and signoff's frozen check of
``fcg_partition_eco`` compares the layout with the frozen one, allowing
changes only on the listed masks. Since the partition's abstract does not
change, the top is read again onto the ECO'd partition, after the
partition's insertion delay and the flat hold have been compared with the
frozen design's (``make eco-before-top``).

The 1.1 lane rounding ECO used 288 spare gates and 2 spare diodes, 278 of
the gates from the lane clusters, and changed the connections of 382
instances (1.16% of the patched RTL's 32,835 cells). Its wiring changed
Metal1 to Metal4 with Via1 to Via3, and three rewired nets lost a Via4 and a
piece of Metal5 of their frozen wiring, so the masks that changed are
Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1, TopVia2, TopMetal2
and every base layer are unchanged (signoff's frozen check of
``fcg_partition_eco``; runs/eco-metal-only.rst). The partition's abstract,
outline and pins are unchanged, so the top is the frozen top with the ECO'd
partition in its four places.

Known weaknesses
----------------

- signoff's antenna check sees a partition only through its abstract, so
  it can't judge a top net below the layer where a partition's driver joins
  it. The project's strict antenna check (``make antenna-strict-*``) runs
  the kit's deck on each whole GDS, made stricter so that a diode or driver
  counts only from the metal that joins it. It runs in ``make signoff``,
  not in CI. The frozen and the ECO'd partition and the 1.1 top, frozen and
  ECO'd, pass it with no item (runs/top-final-seated.rst).
- The top gives every gate that a partition output drives, and every
  partition input, a diode of its own (544 in all), because the driver
  inside the partition joins such a net only on the pin layer. Each diode
  is seated on a free site beside its gate. Before detailed routing the
  legalizer moves the cells that stood there; on the routed top every
  unchanged cell stays locked and only free sites are taken. The same is
  done for each ``repair_antennas`` diode left far from its gate. In the
  final top 7 of the 320 gates have no diode within 5 um (24.8 um at most),
  where no nearer site was free, and the strict deck passes them. The
  input diodes were kept although the partition's own input diodes protect
  these nets, because without them the top's incremental route after hold
  repair ended congested (runs/partition-antennas.rst).
- The ECO's rounding module has eight mutants (``rounded[20..23]``) that no
  input can kill.
