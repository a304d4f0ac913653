Partition fix stage, trial on a copy
====================================

The three misses of runs/partition-route.rst survive both repair rounds, so
a scripted stage (``flow/fcg_partition/fix.tcl``) now fixes them on the
routed database before the final stage. It finds its objects by query:

- a driver on a violating setup path whose nearest load is more than 200 um
  away gets a ``buf_8`` beside it for the whole net,
- an SRAM output over its max capacitance at slow gets a ``buf_4`` just past
  the macro's edge,
- a clock pin slower than 0.20 ns at slow (about 150 ps at typical, since on
  this tree slow reads about 1.4 times typical) moves to a sibling leaf
  buffer within 100 um, or gets a ``buf_4`` of its own where the move would
  shift its arrival by more than 0.3 ns.

Unchanged cells stay locked through legalization, the wires of every net
whose pins changed are taken out and routed again, and the antenna rounds of
the repair stage follow.

We ran it once on a copy of the partition's final database, outside the
build folder, and then ran ``signoff run --only
slack,electrical,clocks,antenna,routing`` on the result. It added two
buffers, moved one clock pin and routed six nets again. The router ended at
0 violations and no net broke an antenna rule.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (sign-off, unless noted)
     - Before
     - After
   * - setup at slow
     - -0.052 ns
     - +0.066 ns
   * - hold at fast
     - +0.029 ns
     - +0.029 ns
   * - ``u_factor_ram0`` ``A_DOUT[39]`` load at slow (flow)
     - 66.7 fF
     - 13.8 fF
   * - worst clock-pin slew at typical
     - 155.5 ps
     - 87 ps
   * - ``out_index[3]`` clock arrival at slow (flow)
     - 2.295 ns
     - 2.543 ns
   * - clock skew / port-register skew
     - 0.4954 / 0.2430 ns
     - 0.4955 / 0.2445 ns

The moved clock pin belongs to an output register, so its clock-to-output
arc grows by about 0.25 ns at slow, which the partition's views will carry.
Two other SRAM outputs sit at 63.75 and 63.63 fF against 64 and are left
alone, since the stage buffers only pins over the limit.

Not run on the copy: DRC, LVS, GDS, equivalence, gate-level simulation and IR
drop. The stage joins the flow ahead of the final stage with this commit, so
the partition database that the other records describe was built without
it, and the next build of the partition renews its views and the top.
