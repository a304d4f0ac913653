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

The frozen design and the lane rounding ECO are signed off with the release
bars in the build folder: `signoff run --release` gave SIGNOFF PASS for
`fcg_partition`, `fcg_top`, `fcg_partition_eco` and `fcg_top_eco`, and the
scan shift, four-state, flat timing and target scripts passed on both
(runs/release-bars.rst). The top's antenna check now judges the nets into
the partitions, whose abstract carries its pins' antenna areas. The release
run that makes release 1.0, one `make signoff` with the release bars from a
clean clone and an empty build folder, has not been made yet, so no commit
is named as release 1.0. `make signoff` from a clean checkout of fa1d767
gave SIGNOFF PASS at both levels before the ECO (runs/clean-checkout-signoff.rst).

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
| `fcg_partition` | 965.76 x 1485.54 | 964.80 x 1477.98 | 1.435 | runs/partition-route.rst |
| `fcg_top` | 2115.36 x 3016.44 | 2111.52 x 3008.88 | 6.381 | runs/top-route.rst |

## Targets and results

Figures come from the runs named in the last column. Routed slack is
signoff's, on extracted parasitics at the sign-off corners with 5% OCV.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Coefficients per update | at least 384 | 384 | top bench `+test=workload` |
| Update period times LANES | at most 1024 | 1024 x 1 | top bench `+test=workload` |
| Last coefficient after `update_sync`, minus the period | at most 16 cycles | 841 - 1024 = -183 | top bench `+test=workload` |
| Lane products per cycle | at least 0.99 | 1.0 | partition bench `+test=workload` |
| Partition setup at 7.14 ns, slow corner | 0 | +0.066 ns | runs/partition-route.rst |
| Partition hold, all corners | 0 | +0.029 ns (fast) | runs/partition-route.rst |
| Partition DRC, LVS, antennas | clean | clean | runs/partition-route.rst |
| Top setup at 7.14 ns, slow corner | 0 | +0.098 ns | runs/release-bars.rst |
| Top hold, all corners | 0 | +0.022 ns (fast) | runs/release-bars.rst |
| Top DRC, LVS, antennas | clean | clean, antennas judged into the partitions (partitions as black boxes in LVS, density not checked) | runs/release-bars.rst |
| Outline goals at RTL freeze | partition at most 1,434,676 um2, top at most 6,380,857 um2 | 1,434,675 and 6,380,857 um2 | runs/release-bars.rst |
| Partition outline aspect at 56% | 1.2 to 1.8 | 1.53 (55.9% at the start, 64% routed) | runs/partition-route.rst |
| Channels between partitions | at most 40 um | 37.8 um | runs/own-checks.rst (`targets`, routed) |
| Static IR drop per rail, partition | at most 2.0% | 0.063% | runs/partition-route.rst |
| Static IR drop per rail, top | at most 1.0% | 0.21%, 0.27% with the partition's | runs/top-sizing-paths.rst (`targets`) |
| Flat timing, budgets in all four contexts | clean | func setup +0.066 ns, hold +0.022 ns, every budget met (least +0.100 ns), the same on the ECO'd design | runs/release-bars.rst |
| Partition cells (estimate) | about 18,000 | 32,382 after synthesis with LANES = 1 | partition sign-off run, `size` |
| Top cells (estimate) | about 13,000 | 11,376 after synthesis | runs/top-route.rst (signoff `size`) |
| ECO (round half to even, saturation) | at most 2% of instances | 368 cells added, 1.12% of the patched RTL's 32,835 cells; outline, pins, SRAM places and abstract unchanged; two runs give equal DEFs | runs/eco-lane-rounding.rst, runs/eco-repeatability.rst |

The partition's cell count is 1.8 times its estimate with `LANES = 1`, the
smallest setting, while its area (447,248 um2 of cells after synthesis) is
close to the planned 390,000 um2. The count is reported here and has not been
changed.

## Status

Closed: specification, reference model, RTL of both levels (frozen), both
benches with mutants and coverage in CI, constraints for both modes, the
partition's route to GDS with its whole sign-off run passing, the top's
route to GDS with DRC, LVS, IR drop and clock checks passing,
the scan shift of both levels' routed netlists, the targets on routed data,
and the own scripts (scan shift, four-state, flat timing, targets), each
seen to fail on a bad input.

`make signoff` from a clean checkout of commit fa1d767 rebuilt both levels
to GDS and passed everything (runs/clean-checkout-signoff.rst). The
partition's abstract now carries the antenna areas of its pins, and the top
rebuilt on it came out byte for byte the same (runs/partition-antennas.rst).
The ECO repeats exactly from the frozen database (runs/eco-repeatability.rst).
All four sign-off runs pass with the release bars in the build folder
(runs/release-bars.rst), and signoff/pending is empty. `make handoff` builds
the views that doc/integration.rst describes.

Open: the release run from an empty build folder, which is the first
`make signoff` from nothing to make the ECO, and so release 1.0. The known
weaknesses are listed in doc/integration.rst and in the run records: eight
mutants of the rounding module that no input can kill, the kit's stricter
antenna deck (four gates in u_part2 at ratios 200.3 to 200.4 against 200 on
the top GDS, not run on the partition's or the ECO's GDS), the 224 top
diodes at partition inputs that the antenna check does not need, the 25
lines that the ECO's final stage repeats from the frozen final stage, and the
ECO copy's need for a git checkout.

## Running

Required tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link
to a folder outside the checkout if the databases should outlive it.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, the four-state reset check, signoff's lock, design, bench, mutant and coverage checks at both levels, the partition through global placement with its gate, both early checks (the top's on the placed partition's views), both floorplan checks, and the ECO's model tests and function checks on its patched copy |
| `make signoff` | both levels rebuilt to GDS with the routed partition's views, the whole `signoff run` of each level, then the scan shift, four-state, flat timing and target scripts |
| `make signoff SIGNOFF_RELEASE=--release` | the same with the release bars in all four sign-off runs |
| `make signoff SIGNOFF_RECORD=--record` | the same, renewing the levels' rows in runs/signoff.csv after a change that moves their figures (signoff takes no `--record` with `--release`) |
| `make handoff` | the hand-off views of the frozen and the ECO'd design in build/handoff, from the routed databases and the sign-off runs' extraction |
| `make vectors` | regenerates tests/cases/ from the model |
| `make eco-source` | the project copied to build/eco/source with the ECO patch applied and its vectors regenerated |
| `make eco-function` | signoff's design, bench, mutant and coverage checks on that copy, both levels (also in `make ci`) |
| `make eco-signoff-partition eco-signoff-top eco-checks` | the ECO on the frozen partition database, the reassembled top, their whole sign-off runs and the own scripts on them |
| `make partition-place` | partition synthesis, floorplan and placement |
| `make top-place` | partition views, top synthesis, floorplan and placement |

Each flow stage saves a database in build/ and runs again only when the
content of its inputs changes. Only `SIGNOFF PASS` from `signoff` counts as
signed off.
