# Fading-coefficient generator

The fading-coefficient generator (FCG) makes the 384 complex channel
coefficients (24 delay taps by 16 links) of a 4x4 MIMO channel emulator and
hands them to the convolution engine once per update period. It is built in
IHP SG13G2 at 140 MHz as four placements of one hardened partition,
`fcg_partition`, around a spine of top logic, `fcg_top`. Each partition owns six
taps. Per stream a Gaussian noise source drives two biquad sections that
approximate the Jakes Doppler spectrum, the outputs are interpolated up, and a
correlator forms `y = L x` with a software-loaded lower-triangular factor. The
top holds the register-ring node, the update sequencer, the receive FIFOs, the
merge and the per-tap path gain.

![Routed partition](runs/fcg_partition_final.png)

Release 1.0, built from commit 39aafb9, is the signed-off release. One
`make signoff` with the release bars, in a clean clone of that commit with an
empty build folder, routed both levels to GDS, made the lane rounding ECO
from the frozen databases and gave SIGNOFF PASS with `--release` for
`fcg_partition`, `fcg_top`, `fcg_partition_eco` and `fcg_top_eco`. The scan
shift, four-state, flat timing and target scripts passed on the frozen and on
the ECO'd design, and `make handoff` then built the hand-off views of both
(runs/release-1.0.rst). Its DEFs are byte for byte those of the build
folder's runs.

Release 1.1 adds spare cells to the base of both levels and makes the same
lane rounding ECO again in metal only, bound to the spares, with no cell
added, removed, resized or moved. In the build folder both levels with
spares have been rebuilt to GDS and gave SIGNOFF PASS (without the release
bars), and the metal-only ECO has been routed, checked and run through
sign-off, where one check of the ECO'd partition stands open
(runs/release-1.1-spares.rst, runs/eco-metal-only.rst). A last stage of
the top's flow then repaired two scan-output budgets that flat timing had
missed (runs/top-scan-ports.rst). The top now seats a diode beside every
gate that a partition output drives and beside every partition input,
because the kit's antenna rule, checked on the whole GDS, failed at such
gates. The top built that way gave SIGNOFF PASS, and the strict antenna
deck found no item on it or on the reassembled ECO'd top
(runs/top-final-seated.rst). The release run of 1.1 from a clean clone has
not been made, so 1.1 is not signed off. The Status section lists what is
open.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, arithmetic, memories, structure, clocks, floorplan and outlines |
| doc/interface.rst | ports, ring frames, registers, resets and where accesses meet |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/verification.rst | model, benches, mutants and coverage |
| doc/integration.rst | hand-off views, outline, pins, power, clocks, port timing, scan and resets for chip integration |
| runs/runs.rst | table of the runs and a record of each |

## Outlines

| Level | Die (um) | Core (um) | Die area (mm2) | Run |
|---|---|---|---|---|
| `fcg_partition` | 965.76 x 1485.54 | 964.80 x 1477.98 | 1.435 | runs/release-1.0.rst |
| `fcg_top` | 2115.36 x 3016.44 | 2111.52 x 3008.88 | 6.381 | runs/release-1.0.rst |

## Targets and results

The 1.0 column comes from the release run of 1.0 (runs/release-1.0.rst): its
sign-off runs, the benches that they ran, and the own scripts. The 1.1
column comes from the build folder's runs of 1.1 with spares, without the
release bars (runs/release-1.1-spares.rst, runs/eco-metal-only.rst), and its
top rows from the top with seated diodes (runs/top-final-seated.rst). 1.1's
release run has not been made. Routed slack is signoff's, on extracted
parasitics at the sign-off corners with 5% OCV.

| Target | Limit | 1.0 (release run) | 1.1 (build folder) |
|---|---|---|---|
| Coefficients per update | at least 384 | 384 | 384 (top sign-off bench) |
| Update period times LANES | at most 1024 | 1024 x 1 | 1024 x 1 |
| Last coefficient after `update_sync`, minus the period | at most 16 cycles | 841 - 1024 = -183 | 841 - 1024 = -183 |
| Lane products per cycle | at least 0.99 | 1.0 | 1.0 (partition sign-off bench) |
| Partition setup at 7.14 ns, slow corner | 0 | +0.066 ns | +0.034 ns |
| Partition hold, all corners | 0 | +0.029 ns (fast) | +0.033 ns (fast) |
| Partition DRC, LVS, antennas | clean | clean | clean |
| Top setup at 7.14 ns, slow corner | 0 | +0.098 ns | +0.085 ns |
| Top hold, all corners | 0 | +0.022 ns (fast) | +0.031 ns (fast) |
| Top DRC, LVS, antennas | clean | clean, antennas judged into the partitions (partitions as black boxes in LVS, density not checked); the strict antenna deck was not run on this top's GDS | clean, as in 1.0; the strict antenna deck on the whole GDS finds no item, on the frozen and on the ECO'd top |
| Outline goals at RTL freeze | partition at most 1,434,676 um2, top at most 6,380,857 um2 | 1,434,675 and 6,380,857 um2 | the same outlines |
| Partition outline aspect at 56% | 1.2 to 1.8 | 1.53 (55.9% at the start, 64% routed) | 1.53 (66% routed) |
| Channels between partitions | at most 40 um | 37.8 um | 37.8 um |
| Static IR drop per rail, partition | at most 2.0% | 0.063% | 0.063% |
| Static IR drop per rail, top | at most 1.0% | 0.21%, 0.27% with the partition's | 0.197%, 0.26% with the partition's |
| Flat timing, budgets in all four contexts | clean | func setup +0.066 ns, hold +0.022 ns, every budget met (least +0.100 ns), the same on the ECO'd design | func setup +0.034 ns, hold +0.031 ns, every budget met (least +0.111 ns, hold of `u_part2` configuration outputs) |
| Partition cells (estimate) | about 18,000 | 32,382 after synthesis with LANES = 1 | 32,382 |
| Top cells (estimate) | about 13,000 | 11,376 after synthesis | 11,376 |
| ECO (round half to even, saturation) | at most 2% of instances | 368 cells added, none removed, resized or moved, 1.12% of the patched RTL's 32,835 cells; three runs give equal DEFs | metal only: no cell added, removed, resized or moved; 382 changed instances, 1.16% (`make eco-share`); two runs give equal DEFs |

The partition's cell count is 1.8 times its estimate with `LANES = 1`, the
smallest setting, while its area (447,248 um2 of cells after synthesis) is
close to the planned 390,000 um2. The count is reported here and has not been
changed. The counts above are without the spares, which are added after
placement.

### Spares and the metal-only ECO (1.1)

| Figure | Partition | Top |
|---|---|---|
| Spare gates (types nand2, nor2, inv, xnor2, a21oi, o21ai, mux2, buf_4) | 1,217 in 115 clusters (3.76% of 32,382) | 256 in 16 clusters (about 2%) |
| Tie cells, spare diodes | 408, 115 | 80, 16 |
| Utilization, routed | 64% (1.0) to 66% | |
| Rounding ECO: spares used | 288 gates (276 mapped cells, 7 fanout buffers, 5 repeaters) and 2 diodes | |
| Binding distance from the guide | 40.1 um on average, 201.9 um at most (bound 250 um) | |
| Changed nets | 388 from the binding, 48 held nets released by the route; 60.9 um on average, 198.6 um at most | |
| Rounding paths, setup at slow | 2.738 ns estimated before routing, 2.301 ns in the final stage | |
| Masks changed | Metal1 to Metal5, Via1 to Via4 (Via4 and Metal5 only where 3 rewired nets lost their frozen pieces) | |

## Status

Release 1.0 is signed off: everything in its column of the table above, for
the frozen design and the lane rounding ECO, by its release run
(runs/release-1.0.rst). That covers the specification, the reference model,
the RTL of both levels, both benches with mutants and coverage, the
constraints of both modes, both levels routed to GDS with their whole
sign-off runs, the ECO and its sign-off runs, the own scripts (scan shift,
four-state, flat timing, targets), each seen to fail on a bad input, and the
hand-off views that doc/integration.rst describes.

Release 1.1 is not signed off. Closed in the build folder's runs:

- spares in both levels (1,217 gates in the partition, 256 in the top),
  both levels rebuilt to GDS, SIGNOFF PASS for `fcg_partition` (29 passed)
  and `fcg_top` (30 passed), and the scan shift, four-state and target
  scripts passing on them (runs/release-1.1-spares.rst);
- the lane rounding ECO in metal only from the same patch: 288 spare gates
  and 2 spare diodes bound and routed with every other net held, no cell
  added, removed, resized or moved, 1.16% of instances changed
  (`make eco-share`, seen to fail on a moved cell, a resized cell and a 1%
  limit), two runs with byte-identical DEFs, the frozen check passing with
  TopVia1 to TopMetal2 and the base layers held, insertion delay moved by
  0.001 ns and flat hold unchanged (`make eco-before-top`), no item from the
  kit's stricter antenna deck (runs/eco-metal-only.rst);
- the flat timing's two scan-output budgets that the first 1.1 top missed
  (by 0.090 and 0.052 ns): the top's new stage 5_6_ports swaps one hold
  delay cell and sizes four port-path buffers, with no cell added or moved;
  the rebuilt top got SIGNOFF PASS (30 passed), and flat timing, scan shift,
  four-state and targets pass on it (runs/top-scan-ports.rst);
- antennas across the partitions' edges, which signoff's check can't see
  through the abstracts. The top seats a diode on a free site beside each
  gate that a partition output drives and beside each partition input, and
  on the routed top it keeps every unchanged cell locked while it does so.
  Rebuilt from an empty build folder, the top got SIGNOFF PASS (31 passed;
  setup +0.085 ns, hold +0.031 ns). The kit's antenna deck, made stricter
  so that a diode or driver counts only from the metal that joins it
  (`make antenna-strict-*`), found no item on its final GDS or on the
  reassembled `fcg_top_eco`, and flat timing, scan shift, four-state and
  targets pass on it (runs/top-final-seated.rst). The frozen and the ECO'd
  partition, byte for byte the earlier ones, pass the strict deck too.

Open for 1.1:

- signoff's rtl check of `fcg_partition_eco` fails: it finds no partner for
  40 registers of the patched RTL, in modules the patch leaves alone, for
  the frozen netlist too, which passes it against the RTL without the
  patch. Tried again with signoff 1.6d, it gives the same. It stands in
  signoff/pending as a 'tool:' row, and `make eco-delta` stands in for it.
  With the row the run gives SIGNOFF OPEN (29 passed; open: rtl), and under
  `--release`, which lets nothing stand open, SIGNOFF FAIL. The scan shift,
  four-state, target, share and delta scripts pass on the ECO'd design;
- the ECO changes Via4 and Metal5 on three rewired nets as well as Metal1 to
  Metal4 and Via1 to Via3;
- `fcg_top_eco`: SIGNOFF OPEN (29 passed; open: levels; record not
  applicable in the run that renewed the record), since the ECO'd
  partition's run is not PASS; its pending row follows the rtl row
  (runs/eco-metal-only.rst, runs/top-final-seated.rst);
- the release run from a clean clone with `--release`, its comparison of
  DEFs with the build folder, and `make handoff` for 1.1. A smaller run of
  the same kind, a clean clone of ed9d712 with the lock beside it, built the
  frozen partition to GDS with DEF, netlist, abstract and timing views
  byte for byte the build folder's, and gave SIGNOFF PASS with `--release`
  for `fcg_partition`; its metal-only ECO gave DEF and netlist byte for
  byte the build folder's, and its sign-off run with `--release` failed only
  on the rtl row, which the release bars don't let stand open
  (runs/partition-clean-clone-1.1.rst). `make handoff` has run in the build
  folder only.

These weaknesses from 1.0 stay, and are listed in doc/integration.rst and in
the run records:

- eight mutants of the rounding module (`rounded[20..23]`) that no input
  can kill;
- the top diodes at partition inputs, which signoff's antenna check does
  not need; without them the top's incremental route after hold repair
  congests, although a full reroute has room (runs/partition-antennas.rst).
  The top's incremental routes now fall back to a full route on overflow;
- the ECO copy's need for a git checkout.

The stricter antenna deck's two gates at 200.3 and 200.4 of 1.0's partition
are gone in 1.1's layout (no item, frozen and ECO'd), and the ECO's final
stage no longer repeats the frozen final stage's lines.

## Running

Required tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link
to a folder outside the checkout if the databases should outlive it.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, the four-state reset check, signoff's lock, design, bench, mutant and coverage checks at both levels, both benches at two lanes (`make lanes2`), the strict antenna check's self-test, the partition through global placement with its gate, both early checks (the top's on the placed partition's views), both floorplan checks, and the ECO's model tests and function checks on its patched copy |
| `make signoff` | both levels rebuilt to GDS with the routed partition's views, the whole `signoff run` of each level, then the scan shift, four-state, flat timing, target and strict antenna scripts, and the ECO with its checks |
| `make signoff SIGNOFF_RELEASE=--release` | the same with the release bars in all four sign-off runs |
| `make signoff SIGNOFF_RECORD=--record` | the same, renewing the levels' rows in runs/signoff.csv after a change that moves their figures (signoff takes no `--record` with `--release`) |
| `make handoff` | the hand-off views of the frozen and the ECO'd design in build/handoff, from the routed databases and the sign-off runs' extraction |
| `make lanes2` | both benches on a copy of the RTL with `LANES = 2`, every run judged by its last line, with the goals of one lane at a 512-cycle period |
| `make antenna-strict-partition`, `-top`, `-partition-eco`, `-top-eco` | the kit's KLayout antenna deck, made stricter at run time, on each GDS with the metal and gates inside its macros (at 4 threads about 7 minutes for a partition and 13 to 15 for a top, runs/top-final-seated.rst) |
| `make antenna-strict-selftest` | that check on three small layouts made from the kit's cells, failing on the two with an unprotected gate and passing on the one with a diode |
| `make vectors` | regenerates tests/cases/ from the model |
| `make eco-source` | the project copied to build/eco/source with the ECO patch applied and its vectors regenerated |
| `make eco-function` | signoff's design, bench, mutant and coverage checks on that copy, both levels (also in `make ci`) |
| `make eco-signoff-partition eco-signoff-top eco-checks` | the metal-only ECO on the frozen partition database (bound to its spares), the check before the top (`eco-before-top`), the reassembled top, their whole sign-off runs and the own scripts on them, with the changed share (`eco-share`) and the netlist delta (`eco-delta`) |
| `make partition-place` | partition synthesis, floorplan and placement |
| `make top-place` | partition views, top synthesis, floorplan and placement |

Each flow stage saves a database in build/ and runs again only when the
content of its inputs changes. Only `SIGNOFF PASS` from `signoff` counts as
signed off.
