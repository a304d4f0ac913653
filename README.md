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

![Placed partition](runs/fcg_partition_place.png)

The design is not signed off. It has been synthesized and placed at full size
at both levels, and the top has been routed once on the placed partition's
views. The partition's routing, the GDS and the whole sign-off run are still
to come (see Status).

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, arithmetic, memories, structure, clocks and floorplan |
| doc/interface.rst | ports, ring frames, registers, resets and where accesses meet |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/runs.rst | table of the runs and a record of each |

## Targets and results

Figures come from the runs named in the last column. The placement figures
were made by `make ci` on a clean clone of commit 088e266, whose RTL,
constraints and flow are those of this commit. Slack before the clock tree uses ideal clocks and
placement parasitics, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Coefficients per update | at least 384 | 384 | top bench `+test=workload` |
| Update period times LANES | at most 1024 | 1024 x 1 | top bench `+test=workload` |
| Last coefficient after `update_sync`, minus the period | at most 16 cycles | 841 - 1024 = -183 | top bench `+test=workload` |
| Lane products per cycle | at least 0.99 | 1.0 | partition bench `+test=workload` |
| Partition setup at 7.14 ns, slow corner, placed | WNS no worse than -0.36 ns | 0.000 ns (worst +0.082) | runs/partition-trial-placement.rst |
| Partition hold, fast corner, placed | 0 | +0.057 ns | runs/partition-trial-placement.rst |
| Top setup at 7.14 ns, slow corner, placed | WNS no worse than -0.36 ns | 0.000 ns (worst +0.245) | runs/top-trial-placement.rst |
| Top hold, fast corner, placed | 0 | +0.158 ns | runs/top-trial-placement.rst |
| Partition outline aspect at 56% | 1.2 to 1.8 | 1.53 (964.80 x 1477.98 um, 55.9%) | runs/partition-trial-placement.rst |
| Channels between partitions | at most 40 um | 37.8 um | runs/top-trial-placement.rst |
| Partition cells (estimate) | about 18,000 | 30,655 after synthesis with LANES = 1 | runs/lanes-choice.rst |
| Top cells (estimate) | about 13,000 | 11,380 after synthesis | runs/top-trial-placement.rst |
| Static IR drop per rail | at most 3% (2.0% partition, 1.0% top) | not measured | |
| Flat timing, budgets in all four contexts | clean | not run | |
| ECO (round half to even, saturation) | at most 2% of instances | not started | |

The partition's cell count is 1.7 times its estimate with `LANES = 1`, the
smallest setting, while its area (447,248 um2 of cells) is close to the
planned 390,000 um2. The count is reported here and has not been changed.

## Status

Closed: specification, reference model, RTL of both levels, both benches
(all runs pass, with mutants in CI), constraints for both modes, synthesis and
placement of both levels with setup and hold met at placement, floorplan
checks.

In progress: scan stitching, clock trees and routing at both levels. The top
routed with 0 router violations on the placed partition's views
(runs/top-trial-route.rst); the partition's placement now keeps each unit in
its band, and its routing has not finished yet.

Open, in order: the partition's routing and timing after it, the top's clock
skew (0.464 ns at the fast corner), GDS, hand-off views, the whole sign-off run
at both levels, flat timing on routed data, coverage, RTL freeze, and the ECO. Every check that does
not pass yet stands in signoff/pending with its reason.

## Running

Required tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link
to a folder outside the checkout if the databases should outlive it.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, the four-state reset check, signoff's lock, design, bench, mutant and coverage checks at both levels, the partition through global placement with its gate, both early checks (the top's on the placed partition's views) and both floorplan checks |
| `make signoff` | both levels rebuilt to GDS with the routed partition's views, the whole `signoff run` of each level, then the scan shift, four-state, flat timing and target scripts |
| `make vectors` | regenerates tests/cases/ from the model |
| `make partition-place` | partition synthesis, floorplan and placement |
| `make top-place` | partition views, top synthesis, floorplan and placement |

Each flow stage saves a database in build/ and runs again only when the
content of its inputs changes.
