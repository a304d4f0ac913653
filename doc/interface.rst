Interface
=========

This page defines what can be seen at the ports and registers of ``fcg_top`` and
``fcg_partition``: signals, frame and word formats, registers, reset behaviour
and the outcome wherever two requests can meet on one address or resource. The
testbenches are written from it, so every number that a check needs is here.
Number formats are two's complement. ``Q1.15`` is a 16-bit value in [-1, 1).

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 140 MHz (7.14 ns). 50 ns in scan shift.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Resets the top's core logic and all four partitions.
   * - ``update_sync``
     - in
     - ``clk``
     - Update request. A request is a cycle in which ``update_sync`` is 1 after a cycle in which it was 0.
   * - ``coef_valid``
     - out
     - ``clk``
     - Coefficient word valid.
   * - ``coef_i[15:0]``, ``coef_q[15:0]``
     - out
     - ``clk``
     - Coefficient, real and imaginary part, Q1.15.
   * - ``coef_index[8:0]``
     - out
     - ``clk``
     - ``tap * 16 + link``, 0 to 383.
   * - ``coef_ready``
     - in
     - ``clk``
     - The convolution engine takes the word. A word moves in a cycle with ``coef_valid`` and ``coef_ready`` both 1.
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 25 MHz, asynchronous to ``clk``. 50 ns in scan shift.
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low. Resets the ring node and the ring side of the configuration bridge only.
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - Ring input byte and its frame marker.
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - Ring output byte and its frame marker. Both are 0 between frames.
   * - ``scan_en``, ``test_mode``
     - in
     -
     - Scan shift enable and test mode. Both 0 in functional operation.
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     -
     - Scan chains. Chains 2k and 2k+1 run through ``u_part``\ k, chain 8 through the top's ``clk`` registers and chain 9 through its ``ring_clk`` registers.

Coefficient bus
~~~~~~~~~~~~~~~

Once ``coef_valid`` is 1 it stays 1, with the word unchanged, until the word
moves. The convolution engine can hold ``coef_ready`` low for as long as it
likes, and no word is lost or repeated. Each accepted update delivers the 384
indices 0 to 383 exactly once. The order of the words within an update is not
specified, because it depends on the merge of four partitions. All words of one
update leave before any word of the next one.

Coefficient ``c`` of tap ``t`` and link ``l`` is the partition's correlator
output ``y`` (see `Partition output word`_) multiplied by the tap's path gain
``g[t]``, rounded half to even and saturated::

    coef_i = sat16(rhe(y_i * g[t] / 2^15))
    coef_q = sat16(rhe(y_q * g[t] / 2^15))

where ``rhe`` rounds to the nearest integer and ties to the even one, and
``sat16`` clamps to [-32768, 32767].

Update requests
~~~~~~~~~~~~~~~

An update request is taken when ``CONTROL.enable`` is 1, no partition is busy
and every receive FIFO is empty. All four partitions then start together. A
request is ignored for all four partitions when any of them is busy or any
receive FIFO holds a word, and ``STATUS.overrun`` is set and
``OVERRUN_COUNT`` counts it. A request with ``CONTROL.enable`` at 0 is ignored
without a count. A partition counts as busy from the start until its last
coefficient has left it, during its RAM init after reset, and while its filter
steps are still running. The sustained rate is one request every
``1024 / LANES`` cycles. With ``CONTROL.enable`` at 1, outside the RAM init and
without backpressure, a request ``1024 / LANES`` cycles or more after the last
one taken is taken. An earlier one may be taken or ignored.

Register ring
-------------

The ring is byte-wide on ``ring_clk``. A frame is a run of bytes with
``ring_in_frame`` at 1. Its first byte is the one after a cycle with
``ring_in_frame`` at 0. Only one frame travels the ring at a time: the board
controller sends the next request only after the answer to the previous one has
come back, or after 2,000 ``ring_clk`` cycles without an answer.

Request frame, 8 bytes, most significant byte first:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Node address. The FCG answers to ``0x21``.
   * - 1
     - Command: ``0x01`` write, ``0x00`` read. Other values are answered with status ``0x01``.
   * - 2, 3
     - Register address [15:0].
   * - 4 to 7
     - Write data [31:0]. Ignored for a read, but the bytes must be sent.

A frame whose first byte is not ``0x21`` is forwarded unchanged, one cycle
later. A frame for the FCG is not forwarded. The node answers it with a
response frame of 8 bytes on ``ring_out``: byte 0 is ``0xA1``, byte 1 the
status, bytes 2 and 3 the address, and bytes 4 to 7 the read data, or for a
write the request's write data as sent, whatever the status. A read or an
unknown command answered with a status other than ``0x00`` has data 0. When
the core is in reset the status is ``0x02``, whatever else is wrong with the
request. A frame for the FCG that ends before its eighth byte
is dropped without an answer, and bytes after the eighth are ignored.

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
   * - ``0x00``
     - Done.
   * - ``0x01``
     - Error: unmapped address, a write to a read-only register, or an unknown command. Nothing was written.
   * - ``0x02``
     - The core was in reset, or went into reset before its answer reached the ring side. Nothing written survives.

From the node's first look at a request until the last byte of its answer has
left, the node ignores every byte on ``ring_in``. With both clocks at their
nominal rates, the first answer byte leaves at least 4 ``ring_clk`` cycles after
the last request byte (8 for a read or write of a top register and 9 for one of
a partition register or memory, unless the status is ``0x02``), at most 11
outside the RAM init and at most 50 during it.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, so the logic leaves reset two cycles of its own
clock after the port rises. Each reset must be held low for at least 160 ns.
``test_mode`` at 1 bypasses the synchronizers.

Core reset alone (``rst_n``):
  The top's core registers, all four partitions and their RAMs are reset.
  ``coef_valid`` is 0, update requests are ignored and the ring node answers
  every access with status ``0x02``. An access whose answer has not reached
  the ring side when the core reset does is answered with ``0x02`` as well.
  After reset each partition clears its four RAMs, which takes 256 cycles, and
  every register holds its reset value. Factors and filter coefficients must be
  loaded again.

Ring reset alone (``ring_rst_n``):
  The ring node and the ring side of the bridge are reset. ``ring_out_frame``
  is 0, and a frame that was being received or answered is lost. An access
  that the core has already taken completes, and its result is written, but no
  answer is sent. The core takes the next request only after that access has
  finished, so a later request never receives an earlier request's answer.

First cycles after reset:
  A frame whose first byte arrives before the ring node has left reset, or
  that was already running when it left reset, is dropped whole without an
  answer. An update request before the core has left reset is ignored. After
  a core reset ``CONTROL.enable`` is 0, so update requests are ignored until
  software sets it. A ring reset alone leaves it as it was.

Top-level registers
-------------------

Addresses are word addresses on the ring. Registers are 32 bits wide, unused
bits read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 12 38

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x0000-0x0FFF``
     - partition 0
     - 
     - 
     - Configuration space of ``u_part0``, at ``address[11:0]``
   * - ``0x1000-0x1FFF``
     - partition 1
     - 
     - 
     - ``u_part1``
   * - ``0x2000-0x2FFF``
     - partition 2
     - 
     - 
     - ``u_part2``
   * - ``0x3000-0x3FFF``
     - partition 3
     - 
     - 
     - ``u_part3``
   * - ``0x4000 + t``, t = 0 to 23
     - ``GAIN[t]``
     - RW
     - ``0x7FFF``
     - [15:0] path gain of tap t, Q1.15. Reads return it sign-extended.
   * - ``0x4100``
     - ``CONTROL``
     - RW
     - 0
     - [0] ``enable``: take update requests
   * - ``0x4101``
     - ``STATUS``
     - R, W1C
     - 0
     - [0] ``overrun`` (sticky, write 1 to clear), [1] ``busy`` (some partition busy), [7:4] each partition's own overrun flag
   * - ``0x4102``
     - ``OVERRUN_COUNT``
     - R, W clears
     - 0
     - [15:0] ignored requests, stops at 65535
   * - ``0x4103``
     - ``CAPABILITY``
     - R
     - 
     - [3:0] ``LANES``, [7:4] partitions (4), [15:8] taps (24), [23:16] links (16)

Every other address answers with status ``0x01``. A write to ``CAPABILITY``
does the same.

Partition configuration bus
---------------------------

Inside the top the configuration master reaches each partition over
``cfg_*``. ``cfg_valid`` is a one-cycle request with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``. The partition answers each request with a
one-cycle ``cfg_done``, with ``cfg_error`` and ``cfg_rdata`` valid in the same
cycle. ``cfg_rdata`` is 0 for a write and for an error. The master sends the next request only after ``cfg_done``. Every
partition port except ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` is
registered on both sides of the boundary.

Partition registers and memories
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 10 38

   * - ``cfg_addr``
     - Name
     - Access
     - Reset
     - Content
   * - ``0x000 + 256 t + e``, t = 0 to 5, e = 0 to 135
     - ``FACTOR[t][e]``
     - RW
     - 0 (init)
     - Factor entry e of local tap t: [15:0] real, [31:16] imaginary, Q1.15
   * - ``0x600 + 16 t + c``, t = 0 to 5, c = 0 to 9
     - ``COEF[t][c]``
     - RW
     - 0 (init)
     - Filter coefficient c of local tap t, [23:0], Q2.22. Reads return it sign-extended.
   * - ``0x700``
     - ``ID``
     - R
     -
     - [1:0] ``inst_id``, [5:4] ``LANES``
   * - ``0x701``
     - ``STATUS``
     - R, W1C
     - 0
     - [0] ``busy``, [1] ``init_done``, [2] ``overrun`` (sticky), [8] lane 0 overflow (sticky), [9] lane 1 overflow (sticky)
   * - ``0x702``
     - ``FILTER_HOLD``
     - RW
     - 0
     - [5:0] one bit per local tap

Every other address answers with ``cfg_error``. Writes to ``ID`` answer with
``cfg_error``. Entry e of a tap's factor is row i, column j, with
``e = i(i+1)/2 + j`` for ``0 <= j <= i <= 15``. Factor entries and filter
coefficients live in the partition's SRAMs, so an access to them waits for a
free RAM cycle. After a core reset the RAMs are cleared, which takes 256
cycles, and such accesses wait until that is done (``STATUS.init_done``).

``FILTER_HOLD`` bit t holds the Doppler filters of local tap t: while it is 1,
each filter step of a stream of tap t writes zero states, so each stream's x
is zero from the fourth update after its first held step, and the whole tap's
from the eighth update that starts with the bit set. Software sets the bit,
writes the tap's nine coefficients and clears the bit, so that a filter never
runs with a half-loaded coefficient set. At the partition's configuration bus
the clearing write must come at least 100 cycles after the ninth coefficient
write is done. Two ring writes are always further apart.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

- A factor write during an update is used by every lane read after it. An
  update that sees part of a new factor is a mixed update. A factor load over
  the ring spans many update periods, so software clears ``CONTROL.enable``
  while it loads, or accepts mixed updates until the load is done.
- A coefficient write during an update is used by every filter step that
  loads the tap's coefficients after the write. The filter loads a tap's
  coefficients once per update, before its first step of that tap.
- A ``FILTER_HOLD`` write during an update is used by every filter step after
  it.
- A ``GAIN`` write during an update is used by every word of the tap that
  reaches the gain after it.
- On every RAM the order of priority is: init, then lane or interpolator
  reads, then filter reads and writes, then configuration accesses. Outside
  the init ``cfg_done`` comes at most 15 cycles after ``cfg_valid``, because
  a coefficient access can wait up to 10 cycles behind the filter's load of a
  tap's nine coefficients and one state access.
- A write of 1 to a sticky ``STATUS`` bit in the same cycle as the event that
  sets it leaves the bit set.
- Reads of ``FACTOR`` and ``COEF`` return the RAM's contents, so a read after
  a write to the same address returns the written value.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the top's synchronized core reset (not registered at the boundary)
   * - ``inst_id[1:0]``
     - in
     - Static strap, the partition number k. Sets the taps 6k to 6k+5 and the noise seed.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - Configuration request
   * - ``cfg_done``, ``cfg_error``, ``cfg_rdata[31:0]``
     - out
     - Configuration answer
   * - ``upd_start``
     - in
     - One-cycle update start
   * - ``upd_busy``
     - out
     - Busy (see `Update requests`_). It is 1 from the second cycle after ``upd_start``. The top treats it as 1 for the first four cycles after it sends ``upd_start``, because of the boundary registers.
   * - ``upd_overrun``
     - out
     - Level of the partition's sticky ``STATUS.overrun``: a start arrived while busy and was ignored
   * - ``out_valid``, ``out_i[15:0]``, ``out_q[15:0]``, ``out_index[8:0]``
     - out
     - Output word, one per cycle at most
   * - ``out_credit``
     - in
     - One-cycle pulse for each word that leaves the top's receive FIFO
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - Scan

Output flow control uses credits. After reset the partition holds
``8 * LANES`` credits, the depth of the top's receive FIFO. It sends a word
only while it holds a credit, spends one for each word, and gains one for each
``out_credit`` pulse. No word is lost or sent twice.

Partition output word
~~~~~~~~~~~~~~~~~~~~~

For local tap t (0 to 5) and row i (0 to 15) of partition k, the partition
sends ``out_index = 16 * (6k + t) + i`` and the correlator output
``y_i = sum over j = 0..i of L[i][j] * x_j``, a complex multiply-accumulate of
Q1.15 values into a 38-bit accumulator, with ``out_i = acc_i[30:15]`` and
``out_q = acc_q[30:15]``. The slice truncates and wraps in the frozen design.
After the lane rounding ECO (specification, Lane rounding ECO) each part is
rounded half to even and saturated to 16 bits. Each partition sends
exactly 96 words per update. With one lane they come in order of tap and row.
With two lanes, lane 0 serves taps 0 to 2 and lane 1 taps 3 to 5, and their
words are interleaved. When ``acc[37:30]`` of a row's final sum is not a sign
extension (not all equal), in I or Q, the lane's sticky overflow bit in
``STATUS`` is set.
