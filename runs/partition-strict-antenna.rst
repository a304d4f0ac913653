Stricter antenna deck on the partition
======================================

The kit's KLayout antenna deck, changed so that a driver joined to a gate
only through a higher metal does not count as a diode, had been run once on
the top's GDS (runs/top-sizing-paths.rst). It marked four gate polygons at
cumulative Metal2 ratios of 200.3 and 200.4 against 200. That record placed
them inside ``u_part2``'s area. We have now run the same deck on the routed
partition's GDS of the frozen design (``build/fcg_partition/final.gds``) and
of the ECO (``build/fcg_partition_eco/final.gds``), two threads each, about
6 minutes each. The changed deck is kept outside the project, since it is a
modified kit file.

Both give the same four polygons, at the same coordinates as the top's
report. The deck reports in the partition cell's own frame, so these are
two gates inside the partition, present in all four placements and in the
ECO'd partition alike, not a feature of one placement.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Gate (partition frame, um)
     - Instance and net
     - Metal1 ratio
     - Metal2 ratio
     - Metal1 + Metal2
   * - A of ``u_fs_ram/wire4251`` (561.2, 1275)
     - ``fs_data[19]``
     - 0.72
     - 199.63
     - 200.35
   * - A of ``u_cfg/fanout5018`` (55.8, 814)
     - ``channel_70_net``
     - 0.72
     - 199.58
     - 200.30

From the report (first polygon)::

    Ant.b_Metal2  polygon: (561.18,1274.62;561.18,1275.17;561.31,1275.17;561.31,1274.62)
      [#m1_ratio] 0.721361372441  [#m2_ratio] 199.628666298  [#sum_m1_m2] 200.35002767  [#has_diode] 0

Each gate is listed again under every higher metal (24 items in all), with
the same cumulative figure. signoff's antenna check passes at both levels,
and OpenROAD's ``check_antennas`` reports no violation on the partition.
The excess is 0.2% of the limit, on two nets whose drivers join only
through Metal3 or higher. It was not repaired, because the partition is
frozen and the sign-off check passes, so it stays a listed weakness of
release 1.0 for both the frozen and the ECO'd partition.
