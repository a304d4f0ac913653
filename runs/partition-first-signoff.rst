Partition, first whole sign-off run
===================================

The first routed partition went through detailed routing, extraction, the
repair stage on the routed database, the final stage and the GDS. It was built
by the partition stages as they stood just before commit c908f98, from a
working copy whose band votes and global-route repair differed slightly from
that commit, so the database itself cannot be rebuilt from the repository. We
ran `signoff run` whole on it, in both modes, to find what the flow still
misses before the databases that `make` rebuilds get that far.

27 of the 30 checks that apply passed, DRC, LVS, antennas, the grid and
static IR drop among them. Three failed:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fs_gate/u_cell/GATE 2.537 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 54 pins over; worst u_factor_ram0/u_macro/A_DOUT[59] 180.3 fF (at most 64)
   FAIL  slack        40 of 42 items passed
           fail recovery/func/slow_1p08V_125C: -0.045279 ns (at least 0), rst_n to u_filter/reads[0]$_DFFE_PN0P_/RESET_B; 8 of 251 endpoints miss
           fail setup/func/slow_1p08V_125C: -0.30171 ns (at least 0), g_lane[0].u_lane/x_index[2]$_DFF_P_/Q to g_lane[0].u_lane/r2_x[28]$_DFF_P_/D; 13 of 7711 endpoints miss
   FAIL  record       runs/signoff.csv has no row for this run

Slack
-----

The flow's own repair stage had closed at +0.091 ns setup and +0.007 ns hold
on its extracted parasitics, so the 0.39 ns gap was in the parasitics. The
sign-off SPEF of the slow corner carries ``*C_UNIT 1.12 PF`` and the fast one
``0.88 PF``, on the same nominal rules that the flow extracts with. Reading the
flow's own SPEF with the same two factors gave the sign-off figures back:

.. code-block:: text

   setup at slow: worst slack -0.302 ns, WNS -0.302 ns, TNS -1.344 ns
   hold at fast: worst slack 0.015 ns

The failing setup paths start at the lane's x index register, whose select
net is buffered as a tree of ``sg13g2_buf_1`` and ``buf_2`` into the x-buffer
mux (slews up to 0.59 ns), so resizing will recover them once repair sees the
real loads. The recovery misses are the partition's reset net from the
``rst_n`` pin, eight buffers deep (2.2 ns) to the filter's registers.

Fix: every stage that reads routed parasitics now reads them through
``read_routed_parasitics``, which writes a copy of the SPEF per corner with
the sign-off capacitance factor, and the repair stage on the routed database
repairs setup with a 0.03 ns margin.

SRAM output load
----------------

The kit's SRAM views state ``max_capacitance : "6.4e-14"`` on ``A_DOUT`` in a
library whose capacitance unit is the pF. The flow used to drop the
attribute, since no net meets 6.4e-14 pF and repair_design stops on it.
Sign-off reads it as 64 fF, and the factor RAMs' outputs, which run to
registers at both pin edges, carried up to 180 fF. The flow's run-time copy of
the views now states 0.064 pF, so repair_design buffers those nets from
placement on.

The clock gate's enable slew (2.537 ns against 2.507 ns) is left to the
repair stage's electrical pass, which now runs with 10% margins on the scaled
parasitics.

Not checked here: the top, flat timing and the views of this database are
judged in their own runs, and the record check needs a recorded run of the
database that `make` rebuilds.
