Top on the first routed partition
=================================

The top went from synthesis to a merged GDS on the views of the first routed
partition (runs/partition-first-signoff.rst), in a build folder of its own,
with the top stages of commit f0081ff. It was the first top run with the
partitions' real insertion delay in their views, and the first sign-off run
of the top. The partition database behind it cannot be rebuilt, so this run
decided the top's flow changes and nothing in the tables of the README rests
on it.

Clock
-----

The tree builder balances gated and ungated branches only roughly, and on
their global routes the gated branches came out 0.3 to 0.5 ns later at slow
than estimated at placement. The flow now levels every clock-gate unit and
every ungated leaf against the latest one with chains of buffers, once after
the tree and again after global routing, and balances the partitions' pins
plus their view latency against the top's flip-flops at the root.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before leveling
     - After
   * - top flip-flops' skew at global route, slow / fast
     - 1.009 / 0.360 ns
     - 0.271 / 0.165 ns
   * - port-register skew in func, slow (limit 0.5 ns)
     -
     - 0.169 ns
   * - sign-off ``clock_skew_ns``
     - 0.464 ns (trial on placed views)
     - 0.408 ns

Routing
-------

Global routing had no overflow (36.1% usage). 544 diodes went in beside the
partitions' pins before it, as the abstract carries no antenna values. The
detailed router went from 10,836 violations to 0 in its first pass, and two
rounds of antenna repair (68 and 9 nets) ended at 0.

Sign-off
--------

``signoff run`` found, apart from pending rows that no longer had anything
under them:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.4804 ns, u_out.spare_valid$_DFFE_PN0P_/Q to u_out.coef_index[8]$_DFFE_PN0P_/D; 20 of 6200 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.01694 ns, u_gain.out_index[4]$_DFF_P_/Q to u_gain.i_high[9]$_DFF_P_/SCD; 3 of 6113 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _16921_/A1 2.628 ns (at most 2.507)
   clock-pin slew at typical 199 ps on 7 of 2,962 pins (at most 150)
   crossings: *bridge*command_write matches nothing

The flow's own extraction read -0.09 ns where sign-off read -0.48 ns, for the
same reason as in the partition (nominal capacitance against the corner's
1.12). The setup paths run along the east channel through a chain of nine
placement buffers, eight of them ``buf_1``. The slow clock pins sit behind the
last ``buf_4`` of a leveling chain that drives a whole leaf. The static IR
drop with feeds at both ends of every TopMetal2 strap was 0.16% on VDD and
0.15% on VSS, without the partitions' own current. The antenna check passed
with a note that it could not judge the partitions' inputs, because the
abstract carries no ``ANTENNAGATEAREA``. The diodes beside the pins stand in
for that, and the stricter antenna deck of the kit has not been run on the
top's GDS. DRC was stopped after 40
minutes, still inside the main deck, and gave no result.

What followed: the top got the partition's repair rounds on extracted
parasitics (commit dfa4dde), each leveling chain ends in a ``buf_8`` and its
nets are named apart from the buffers (1856f43), and the crossing list lost
the name that matches nothing.
