ECO repeatability
=================

While the ECO script was being written, two runs from the same frozen
database gave 2.771 and 2.787 ns of slack on the rounding path and different
violation counts per routing iteration. The thread count was pinned (4) and
every input of the stage is in its guard, so the order of work was read next.

Cause
-----

The fanout pass of ``flow/fcg_partition_eco/eco.tcl`` took the ECO's nets in
``lsort -unique`` order. The list held odb handles, whose text is the
object's address, low byte first, and the kernel places the heap at a
random address in every session (``randomize_va_space`` is 2 here). The
order, and with it which net's buffer was made first and its name, changed
between sessions. Three sessions sorting the 84 accumulator nets of the
partition gave two different orders::

    e2a82e572cb61593d3af8a82f5684afd  -
    6512975441253d156d6cfa1b64d84252  -
    e2a82e572cb61593d3af8a82f5684afd  -

The nets are now taken in order of name (commit 7f3edc9). No other list of
handles is sorted in the flow scripts.

Runs
----

The ECO stages were run twice from the same frozen ``final.odb``, at the
same time, at 4 threads each: ``make partition-eco`` into
``build/fcg_partition_eco`` and ``make partition-eco
ECO_PARTITION_BUILD=build/fcg_partition_eco_repeat``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - First run
     - Second run
   * - ``final.def`` (md5)
     - af4a1b8c241e529741e7e9d58610ff11
     - af4a1b8c241e529741e7e9d58610ff11
   * - ``final.v`` (md5)
     - b1380b53157d946877313f99f0167338
     - b1380b53157d946877313f99f0167338

Both DEFs are byte for byte equal. Each run's log::

    fanout buffers: 16
    ECO cells added: 368 (352 rounding cells, 16 fanout buffers, 0 antenna diodes)
    rounding logic: setup slack at slow 2.772 ns, hold slack at fast 0.405 ns

With the new order the rounding path has 2.772 ns of slack (2.787 ns before),
and the cell count is unchanged. Both runs' abstracts, now with antenna
areas, are byte for byte the frozen partition's. The ECO's sign-off runs
were made again on this database (runs/release-bars.rst).

Not checked: a third run in another checkout, and a run at another thread
count.
