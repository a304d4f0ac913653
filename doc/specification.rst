Fading-coefficient generator
============================

The fading-coefficient generator (FCG) makes the 384 complex channel
coefficients of the 4x4 MIMO channel emulator, 24 delay taps by 16 links, and
hands them to the convolution engine once per update period. Each coefficient is
a Gaussian process with a Jakes-like Doppler spectrum, correlated across links
by a software-loaded factor. The FCG is built in IHP SG13G2 at 140 MHz as four
placements of one hardened partition, ``fcg_partition``, around a spine of top
logic in ``fcg_top``.

Partition k owns taps 6k to 6k+5 and all 16 links of them: 96 complex
processes, or 192 real streams (I and Q). For each stream a Gaussian noise
source drives two biquad sections, stepped at a quarter of the update rate and
interpolated up. Per tap a correlator then forms ``y = L x`` with a 16x16
lower-triangular complex factor ``L``. The top holds the register-ring node, the
update sequencer, one receive FIFO per partition, the merge and the per-tap path
gain.

Ports, registers, word formats and reset behaviour are defined in the
Interface document. This page covers the function in enough detail for the
reference model (``model/fcg_model.py``) and the RTL to agree bit for bit, and
the structure, clocking and floorplan.

Update cycle
------------

An update period is ``1024 / LANES`` cycles of ``clk``. ``LANES`` is the number
of correlator lanes per partition (1 or 2). At each accepted update the
sequencer pulses ``upd_start`` to all four partitions. In each partition:

1. The lanes run through the six taps. For each tap they read the 16 complex
   inputs ``x`` from an x buffer and the 136 factor entries from a factor RAM,
   one complex multiply-accumulate per cycle, and send one output per row.
2. The filter steps a quarter of the streams (48 of 192), in parallel with the
   lanes.
3. The interpolator fills the x buffers from the filter outputs, one tap ahead
   of the lanes. The first tap of the next update is filled during the last tap
   of this one.

The partitions' outputs pass through the receive FIFOs, the merge and the gain
to the coefficient bus.

Noise source
------------

Each partition has one uniform generator, a 32-bit xorshift register ``w``
that is set to its seed by reset. One step is::

    w = w ^ (w << 13)      (mod 2^32)
    w = w ^ (w >> 17)
    w = w ^ (w << 5)       (mod 2^32)

.. list-table:: Seeds
   :header-rows: 1

   * - ``inst_id``
     - 0
     - 1
     - 2
     - 3
   * - seed
     - ``0x6A09E667``
     - ``0xBB67AE85``
     - ``0x3C6EF372``
     - ``0xA54FF53A``

A Gaussian sample takes two steps, giving words ``w1`` and ``w2``. Its four
16-bit halves are read as signed numbers and summed, and the sum is shifted
right arithmetically by 3::

    n = (s16(w1[31:16]) + s16(w1[15:0]) + s16(w2[31:16]) + s16(w2[15:0])) >>> 3

The sample is Q1.15 in [-0.5, 0.5) with a standard deviation of about 0.144.
The filter takes one sample for each stream step, in step order, held taps
included.

Doppler filter
--------------

Streams are numbered ``s = 32 t + 2 l + q`` for local tap t, link l and part q
(0 for I, 1 for Q). In update u (counted from 0 after reset, modulo 4) the
filter steps the 48 streams with ``s mod 4 = u mod 4``, tap by tap from tap 0,
and in rising order of s within a tap. So each stream steps once every four
updates.

Each stream has two biquad sections in direct form II transposed. Section 1
has states ``s1a``, ``s2a``. Section 2 has ``b0 = 0``, so its output is its
first state ``s1b``, and it keeps 24 bits of the newest output in the feedback
loop. We chose this form because a 16-bit output history in the recursion adds
up to half an LSB per step, far more than the second difference of a slow
fading process (0.1 LSB at 20 Hz Doppler and full scale). Each tap has nine
coefficients, Q2.22, at ``COEF[t][c]``:

.. list-table::
   :header-rows: 1

   * - c
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - coefficient
     - ``b0a``
     - ``b1a``
     - ``b2a``
     - ``a1a``
     - ``a2a``
     - ``b1b``
     - ``b2b``
     - ``a1b``
     - ``a2b``
     - unused

States are 24-bit Q1.23. Every sum is formed exactly with 45 fraction bits and
then rounded and saturated to a state::

    R(acc) = clamp((acc + 2^21) >> 22, -2^23, 2^23 - 1)

With the noise sample ``X`` (Q1.15), the coefficients as integers and the
states as integers, one step is::

    ya   = R(b0a*X*2^8 + s1a*2^22)
    s1a' = R(b1a*X*2^8 - a1a*ya + s2a*2^22)
    s2a' = R(b2a*X*2^8 - a2a*ya)
    yb   = s1b
    s1b' = R(b1b*ya - a1b*yb + s2b*2^22)
    s2b' = R(b2b*ya - a2b*yb)
    yp'  = r16(s1b)

where ``r16(v) = clamp((v + 128) >> 8, -32768, 32767)`` is the Q1.15 output
and ``yp`` the previous output. The step writes back ``s1a'``, ``s2a'``,
``s1b'``, ``s2b'`` and ``yp'``. While ``FILTER_HOLD`` bit t is 1, a step of
a stream of tap t writes zeros to the four states, writes ``yp'`` as usual
and still takes its noise sample. Keeping ``yp'`` makes the two readings of a
stepping stream in the Interpolator section equal for a held step too, and the
stream's x then falls to zero over the next four updates. Saturation keeps a
section bounded while software loads coefficients, and ``FILTER_HOLD`` keeps it
at zero until a whole set is loaded.

Interpolator
------------

The interpolator gives each stream one value ``x`` per update. It works from the
stored word of the stream, with ``y1 = yp`` and ``y0 = r16(s1b)``, the two
newest outputs. For update v and stream s, let ``d = (v - s) mod 4``:

- ``d = 0``, the stream steps in update v. Before the step's write-back
  ``x = y0``, and after it ``x = y1``. Both are the same value.
- ``d`` from 1 to 3: ``x = y1 + ((d * (y0 - y1)) >>> 2)``, which lies between
  ``y1`` and ``y0``.

So ``x`` does not depend on when the interpolator reads the word, as long as it
never reads a word between its step's read and write-back, which the filter
control prevents. The reference model computes every ``x`` of update v before
the steps of update v.

For tap t the lane's input vector is ``x_j = x(32t + 2j) + i x(32t + 2j + 1)``,
j = 0 to 15.

Correlator
----------

Factor entries are Q1.15 complex, stored row by row (j = 0 to i) at entry
``e = i(i+1)/2 + j``, 136 per tap. For row i the lane computes::

    acc = sum over j = 0..i of L[i][j] * x_j

with each product ``(a + ib)(c + id) = (ac - bd) + i(ad + bc)``, 33 bits, and a
38-bit accumulator per part. Sixteen products fit without overflow. The output
is ``acc[30:15]`` of each part, which truncates and wraps; a later change will
make it rounded and saturated, so the accumulator keeps all 38 bits and the
slice sits between the accumulator and the output register. The lane's sticky
overflow flag is set when ``acc[37:30]`` of either part is not all zeros or all
ones at the end of a row.

Path gain
---------

The top multiplies each coefficient by its tap's gain ``GAIN[t]`` (Q1.15),
rounds half to even and saturates, as the Interface document gives.

Partition structure
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``fcg_noise``
     - xorshift generator and Gaussian sum, one sample per request
   * - ``fcg_filter``
     - stream steps through one pipelined 24x24 multiplier (two with two lanes) and an adder, with the tap's nine coefficients held in registers
   * - ``fcg_interp``
     - reads ``u_ss_ram`` for the x buffers, interpolates, and waits while the word it wants is between a step's read and write-back
   * - ``fcg_xbuf``
     - per lane, two banks of 16 complex x values, one filled while the other is read
   * - ``fcg_lane``
     - factor read, complex multiply, 38-bit accumulate, output slice, overflow flag
   * - ``fcg_part_ctrl``
     - update start, step schedule, RAM init after reset, busy and overrun status
   * - ``fcg_part_cfg``
     - configuration registers and RAM accesses in free RAM cycles
   * - ``fcg_part_out``
     - output register and a FIFO of at least four words to the ``out_*`` port, with credits
   * - ``fcg_sram_256x48``, ``fcg_sram_256x64``
     - the kit's single-port SRAMs, BIST pins tied off, ``A_DLY`` tied to 1
   * - ``fcg_clock_gate``
     - ``sg13g2_slgcp_1``, with its test enable on ``test_mode``

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Instance
     - Macro
     - Words
   * - ``u_fs_ram``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 0 to 191: stream s, ``{s1a, s2a}``. 192 + 10t + c: ``COEF[t][c]`` in bits [23:0]
   * - ``u_ss_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 0 to 191: stream s, ``{s1b, s2b, yp}`` in bits [63:40], [39:16], [15:0]
   * - ``u_factor_ram0``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - taps 0 to 2: word ``68 t + e/2``, entry e in bits [31:0] when e is even, [63:32] when odd
   * - ``u_factor_ram1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - taps 3 to 5, at ``68 (t - 3) + e/2``

A configuration write of one factor entry uses the bit mask. All four SRAMs
give read data after the clock edge that samples the address, and the data goes
straight into a register, because the macro's clock-to-output is about 5.2 ns
at the slow corner. After reset an init sequence writes zeros to all 256 words
of every SRAM in 256 cycles.

RAM port use in one update with one lane: ``u_ss_ram`` 192 interpolator reads
and 48 filter reads and writes (288 of 1024 cycles); ``u_fs_ram`` 54
coefficient reads and 48 state reads and writes; each factor RAM at most one
read every two cycles.

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - factor RAM read, one 64-bit word (two entries) every two cycles
   * - R1
     - factor word captured at the SRAM pins, no logic in front
   * - R2
     - entry select (low or high half) and x select
   * - M1
     - four 16x16 products
   * - M2
     - real and imaginary sums, 33 bits
   * - ACC
     - 38-bit accumulate, one cycle loop
   * - OUT
     - slice ``acc[30:15]`` and output register

With two lanes, lane 0 reads ``u_factor_ram0`` and lane 1 reads
``u_factor_ram1``. A lane stalls only while the partition's output FIFO is full,
and in the first update after reset while its first x bank is being filled.

Top structure
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``fcg_ring_node``
     - ring receive, forward and answer on ``ring_clk``
   * - ``fcg_cfg_bridge``
     - request and answer between ``ring_clk`` and ``clk``, a four-phase handshake with held words
   * - ``fcg_cfg_master``
     - top registers and the four partition configuration buses, one access at a time
   * - ``fcg_sequencer``
     - update requests, start, overrun count
   * - ``fcg_rx_fifo``
     - one per partition, ``8 * LANES`` words, returns a credit per word read
   * - ``fcg_merge``
     - round-robin over the four FIFOs, one word per cycle
   * - ``fcg_gain``
     - gain multiply, round half to even, saturate
   * - ``fcg_out``
     - pipeline along the east channel and a skid buffer at the port, so ``coef_ready`` only reaches a register
   * - ``fcg_sync``, ``fcg_reset_sync``, ``fcg_clock_gate``
     - two-stage synchronizer, reset synchronizer with test bypass, clock gate

Configuration bridge
~~~~~~~~~~~~~~~~~~~~

The ring side holds the address, data and command of a request in registers
without reset and raises ``req``. The core side sees ``req`` through a
synchronizer, performs the access, holds the answer in registers without reset
and raises ``ack``. The ring side takes the answer on the synchronized ``ack``,
drops ``req``, and the core drops ``ack``. The holding registers have no reset
so that a reset of one domain cannot change a word while the other domain
samples it.

Reset of one side alone:

- The ring side knows whether the core is in reset from a reset synchronizer of
  ``rst_n`` in the ``ring_clk`` domain, which is asserted at once. A request made
  while it shows reset, or pending when it shows reset, is answered with status
  ``0x02``.
- When ``req`` falls while the core is working on an access, the ring side was
  reset. The core finishes the access, discards the answer without raising
  ``ack``, and only then takes a new request. This keeps a later request from
  taking the old answer.

Sizes and margins
-----------------

Partition outline
~~~~~~~~~~~~~~~~~

The outline is derived from the synthesized netlist at a starting utilization
of 56%. In the first trial run the partition had 447,248 um2 of standard cells
and 350,391 um2 of SRAM, so the core needs about 1.42 mm2. Its width is the
west column, the widest SRAM (784.48 um) and a 20 um halo on each side of it:
140 + 20 + 784.48 + 20 = 964.5 um, which rounds to 964.80 um on the site
grid. The height is then 1.42 mm2 / 964.80 um = 1477.98 um on the row grid,
an aspect ratio of 1.53 (the limits are 1.2 and 1.8). The four SRAMs take
4 x 118.78 um and their halos 4 x (20 + 30) um, since the pin edge gets 30 um,
so 675 um of the height. The rest, about 803 um, is shared out between the
filter, control and correlator bands by their cell area (286, 113 and 400 um
in that run). The partition's 136 signal pins sit on the west edge between
y = 680 and 807 um, around mid-height.

Two lanes
~~~~~~~~~

``LANES = 2`` does not fit this floorplan, so releases 1.0 and 1.1 are
signed off with one lane. At the partition's width of 964.80 um, the largest
outline that the aspect limit allows is 964.80 x 1736.64 um (1.8:1), and at
56% it holds about 588,000 um2 of cells once the SRAMs are taken out. Two
lanes synthesize to 789,505 um2 (runs/lanes-choice.rst). A two-lane build
needs another SRAM arrangement and a new outline, with the review that a
change of architecture gets.

Top outline
~~~~~~~~~~~

The top's core is two partition dies and the spine wide, 2 x 965.76 + 180 =
2111.52 um, and two partition dies and the channel high, 2 x 1485.54 + 37.80 =
3008.88 um. The 37.80 um channels are below the 40 um allotment. The 46 east
ports sit at the mouth of the channel between ``u_part0`` and ``u_part1`` on
Metal3 and Metal5, which gives about 90 track slots per layer across the
mouth.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

These are the outlines of the routed databases that ``make signoff`` builds.
They stay fixed from RTL freeze on.

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Level
     - Die (um)
     - Core (um)
     - Die area (mm2)
   * - ``fcg_partition``
     - 965.76 x 1485.54
     - 964.80 x 1477.98
     - 1.435
   * - ``fcg_top``
     - 2115.36 x 3016.44
     - 2111.52 x 3008.88
     - 6.381

Latency
~~~~~~~

With one lane each partition does 6 x 136 = 816 multiply-accumulates per
update. From ``update_sync`` at the port to the last coefficient's handshake we
count about 3 cycles of input register and edge detect, 2 of start across the
boundary, 816 of lane work, 8 of lane pipeline, 3 across the boundary, 1 in the
receive FIFO, 4 for the merge of the four partitions' last words, 3 of gain and
3 in the east channel, so about 843 cycles against a bound of 1024 + 16. The
first update after reset can take about 40 cycles more (about 80 with two
lanes) when it starts right after the RAM init, because the lanes then wait for
their first x bank. With two lanes it is about 440 cycles against 528.

Clocks, resets and scan
-----------------------

``clk`` enters on the east edge at the channel mouth and runs to a root at the
spine centre, equidistant from the four partitions' clock pins. ``ring_clk``
reaches only the ring node and the ring side of the bridge at the north end of
the spine. The top's clock tree balances its own registers against the
partitions' insertion delay from their timing views.

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. The partitions' ``rst_n`` is the top's core
synchronizer output, buffered but not registered again.

In mode ``shift`` both clocks run at 50 ns and ``scan_en`` and ``test_mode``
are 1. Every flip-flop is a scan flip-flop, and every clock gate is transparent
through its test enable. ``test_mode`` bypasses the reset synchronizers, so every
reset pin follows its port. Chains never cross a clock domain and never end on
a synchronizer's first stage. Each partition has two chains; the top has one
core and one ring chain.

Floorplan
---------

The partition is placed four times around a central spine: ``u_part0``
north-east and ``u_part1`` south-east in R0, ``u_part2`` south-west and
``u_part3`` north-west mirrored (MY). In its own frame (R0) the partition's
pins are on its west edge, clustered at mid-height, so all four placements see
the same distance to the spine centre.

The four SRAMs are horizontal strips, east-justified, with their pin edges
toward the logic they serve. From north to south: ``u_fs_ram`` (R0, pins
south), the filter band, ``u_ss_ram`` (MX, pins north), the control band at
mid-height, ``u_factor_ram1`` (R0, pins south), the correlator band and
``u_factor_ram0`` (MX, pins north) at the south edge. A west column about
140 um wide runs the full height and carries the pins and the traffic between
bands. Each SRAM keeps a halo of at least 20 um. The SRAMs block Metal1 to
Metal4, so routes over them use Metal5 only.

Partitions route on Metal1 to Metal5 with the power grid on Metal5 and
TopMetal1. The top routes to TopMetal1 and adds TopMetal2 power straps. The
partitions in each column are at most 40 um apart, and the east channel between
``u_part0`` and ``u_part1`` carries the output stage to the east ports.

The static IR-drop limit of 3% per rail is shared out as 2.0% inside a
partition and 1.0% at the top, since the two levels' drops add.

RTL freeze
----------

The RTL of both levels is frozen. Neither the partition's whole sign-off run
nor the top's runs on the routed partition called for a change to it, and
every open item is in the layout. A later change to the function comes as an
ECO: a script on the frozen partition database, with its RTL change kept as a
patch in ``eco/`` that the build applies to a copy, so that the frozen RTL
still rebuilds the frozen database. Flow scripts and constraints can still
change until sign-off.

Lane rounding ECO
-----------------

System test traced a DC bias to the lane output slice, which truncates and
wraps. The ECO makes each part of the lane output

.. code-block:: text

   word = clamp(round_half_even(acc / 2^15), -32768, 32767)

A tie (``acc[14:0] = 0x4000``) rounds up only when ``acc[15]`` is 1, so that
ties go to the even neighbour. For example ``acc = 0x0C000`` (1.5 LSB) gives
2, ``acc = 0x14000`` (2.5 LSB) also gives 2, and ``acc = 0x13FFF`` gives 2
and ``0x14001`` gives 3. Any accumulator above 32767.5 LSB gives 32767, and
any below -32768.5 LSB gives -32768. The sticky overflow flag is unchanged.
Every row that saturates sets it, except one with ``acc`` from 0x3FFFC000 to
0x3FFFFFFF, which rounds to 32768 and is saturated to 32767.

The RTL change is ``eco/lane_rounding.patch``. It adds the module
``fcg_round_saturate`` (one instance per part, ``u_round_real`` and
``u_round_imag``) between the accumulators and the word registers, and
changes the model, a bench case (``lane_rounding``) and the vector
generator to match. The frozen RTL in ``rtl/`` stays as it is, so that make
still rebuilds the frozen database. ``make eco-source`` applies the patch to
a copy of the project in ``build/eco/source`` and regenerates the vectors
there.

In release 1.0 the layout change placed 368 new cells beside the word
registers. From release 1.1 on it is made in metal only, on the spare cells
of the frozen partition (see Spare cells and metal-only changes below). The
top's database is unchanged either way, and the top is reassembled by
streaming its GDS again with the ECO'd partition (``flow/fcg_top_eco.mk``).
The ECO has its own sign-off configurations, ``fcg_partition_eco`` and
``fcg_top_eco``, with the same limits and a frozen table against the frozen
databases.

Spare cells and metal-only changes
----------------------------------

From release 1.1 both levels carry spare gates for changes made after the
masks, which must leave the base layers alone. The spares are created after
global placement and before any timing repair, so timing is closed with them
in place. Their inputs are tied low through ``sg13g2_tielo`` cells of eight
loads at most, their outputs are open, and they are dont-touch. Each cluster
also holds one unconnected ``sg13g2_antennanp``, which a metal-only fix can
join to a long net. There are no spare flip-flops, because the rounding ECO
adds no register.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Level
     - Clusters
     - Gates
   * - ``fcg_partition``
     - 9 on a 3 x 3 grid over the box of the lane's accumulators and word
       registers, and a field of one cluster about every 88 um over the rest
       of the standard-cell area, 115 in all
     - a lane cluster holds 11 nand2, 10 nor2, 6 inv, 4 xnor2, 5 a21oi,
       1 o21ai, 1 mux2 and 3 buf_4; a field cluster one of each type
   * - ``fcg_top``
     - 4 beside each of the sequencer, the merge, the gain and the ring node
     - two of each type a cluster, 16 clusters

The types are ``sg13g2_nand2_2``, ``nor2_2``, ``inv_2``, ``xnor2_1``,
``a21oi_2``, ``o21ai_1``, ``mux2_2`` and ``buf_4``
(``flow/spare_cells.tcl``). The mix of the lane clusters comes from the
rounding ECO itself. ``fcg_round_saturate`` mapped onto these types alone
takes 138 cells a part, so 276 for both parts of the lane (76 nand2, 70 nor2,
44 inv, 30 xnor2, 36 a21oi, 6 o21ai, 4 mux2 and 10 buf_4), and the nine lane
clusters hold about a quarter more of each, and extra buffers for repeaters
and fanout. In all the partition holds 1,217 spare gates with 408 tie cells
and 115 diodes, 3.76% of its 32,382 synthesized cells, and the top 256 gates
with 80 tie cells and 16 diodes.

A metal-only change runs in five steps (``flow/fcg_partition_eco``):

1. The changed logic is synthesized with every other cell dont-use.
2. Its cells are placed as a guide at the mean place of the cells they
   connect to, and each is bound to a free spare of its type within 250 um:
   of all pairs of a cell and a free spare of its type, the nearest pair is
   bound first, and equal distances go by name. With 120, 160 and 200 um the clusters east of the word registers
   ran out of some types. A net that takes a frozen output past the
   fanout limit of 8 gets a ``buf_4`` spare for the new loads, and a net that
   spans more than 200 um from its driver gets a ``buf_4`` spare as a
   repeater. The binding is repeatable and reports each cell's distance and
   each net's span.
3. The slack of the changed paths and of the accumulate loop is estimated
   on placement parasitics, before any routing.
4. Only the changed nets are routed, on Metal2 to Metal4. In a scratch
   session from the bound DEF every other net's wiring, its patch
   rectangles included, becomes special wiring, which the router keeps, and
   the new wiring is spliced into the bound DEF. A held net in a fault that
   the router or the check of the spliced layout reports is routed again
   with the changed nets in the next round, and the record lists it. The
   routed nets are then taken into the bound database, which keeps the
   design's hierarchy, and the DEF written from it must equal the spliced
   one.
5. A changed net that breaks the antenna rule gets the free spare diode
   nearest to each of its loads' pins. A net that still breaks it, or a
   fault on the changed nets alone, stops the stage.

The frozen check of ``fcg_partition_eco`` keeps the placement, the clock
tree, the base layers and TopVia1 to TopMetal2. A rewired net loses the
frozen wiring it had, so the 1.1 ECO also changed Via4 and Metal5 on three
nets, besides Metal1 to Metal4 and Via1 to Via3. The share of changed
instances, the spares used and the frozen cells whose connections changed,
is counted against the patched RTL's synthesized cells by ``make eco-share``
and must stay within 2%. ``make eco-delta`` checks that the ECO'd netlist is
the frozen one with only pins moved onto the spares' outputs.

Release 1.0
-----------

Release 1.0 is the frozen design with the lane rounding ECO applied, handed
to chip integration as the views that ``make handoff`` writes. At 1.0 the
following are frozen: the RTL in ``rtl/``, the ECO patch and its scripts,
the constraints of both modes, the flow scripts of both levels, the limits
in ``signoff/`` and the outlines above. The partition's abstract, with the
antenna areas of its pins, is the one abstract that the top is built on and
that is handed over. Any later change of function comes as a further ECO on
the routed databases of 1.0.
