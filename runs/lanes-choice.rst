Choice of LANES
===============

``LANES`` sets the number of correlator lanes per partition and was chosen by
the first synthesis, as the setting whose cell count comes nearest the
partition's estimate of 18,000 cells. Both settings were synthesized with the
partition's own ORFS configuration (``flow/fcg_partition/config.mk``); the
two-lane run overrode the parameter with ``VERILOG_TOP_PARAMS="LANES 2"`` in a
scratch folder.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells after synthesis
     - Cell area (um2)
     - Distance from 18,000
   * - 1
     - 32,382
     - 445,048
     - 14,382
   * - 2
     - 60,008
     - 789,505
     - 42,008

The counts exclude the four SRAMs (350,391 um2). With the synthesis buffers
removed, as the floorplan stage does before it sizes the outline, ``LANES = 1``
has 30,655 cells and 418,200 um2. So ``LANES = 1`` is kept, which is also the
planned value: the update period is 1024 cycles. The two-lane partition would
not fit the planned outline at 56%.

Most of the cells are in the lane (14,056) and the filter (10,153), whose
multipliers are built from partial products without Booth recoding, and in the
x buffer (3,661). The count stays 1.7 times the estimate while the area is
within 15% of the planned 390,000 um2, so the estimate undercounted the small
cells of the arithmetic. It is reported as it is.
