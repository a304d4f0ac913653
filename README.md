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

This is release 1.0, built from commit 39aafb9. One `make signoff` with the
release bars, in a clean clone of that commit with an empty build folder,
routed both levels to GDS, made the lane rounding ECO from the frozen
databases and gave SIGNOFF PASS with `--release` for `fcg_partition`,
`fcg_top`, `fcg_partition_eco` and `fcg_top_eco`. The scan shift,
four-state, flat timing and target scripts passed on the frozen and on the
ECO'd design, and `make handoff` then built the hand-off views of both
(runs/release-1.0.rst). Its DEFs are byte for byte those of the build
folder's runs. The design is signed off.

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

Every figure comes from the release run of 1.0 (runs/release-1.0.rst): its
sign-off runs, the benches that they ran, and the own scripts. Routed slack
is signoff's, on extracted parasitics at the sign-off corners with 5% OCV.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Coefficients per update | at least 384 | 384 | runs/release-1.0.rst, top bench `+test=workload` |
| Update period times LANES | at most 1024 | 1024 x 1 | runs/release-1.0.rst, top bench `+test=workload` |
| Last coefficient after `update_sync`, minus the period | at most 16 cycles | 841 - 1024 = -183 | runs/release-1.0.rst, top bench `+test=workload` |
| Lane products per cycle | at least 0.99 | 1.0 | runs/release-1.0.rst, partition bench `+test=workload` |
| Partition setup at 7.14 ns, slow corner | 0 | +0.066 ns | runs/release-1.0.rst |
| Partition hold, all corners | 0 | +0.029 ns (fast) | runs/release-1.0.rst |
| Partition DRC, LVS, antennas | clean | clean | runs/release-1.0.rst |
| Top setup at 7.14 ns, slow corner | 0 | +0.098 ns | runs/release-1.0.rst |
| Top hold, all corners | 0 | +0.022 ns (fast) | runs/release-1.0.rst |
| Top DRC, LVS, antennas | clean | clean, antennas judged into the partitions (partitions as black boxes in LVS, density not checked) | runs/release-1.0.rst |
| Outline goals at RTL freeze | partition at most 1,434,676 um2, top at most 6,380,857 um2 | 1,434,675 and 6,380,857 um2 | runs/release-1.0.rst |
| Partition outline aspect at 56% | 1.2 to 1.8 | 1.53 (55.9% at the start, 64% routed) | runs/release-1.0.rst (`targets`) |
| Channels between partitions | at most 40 um | 37.8 um | runs/release-1.0.rst (`targets`) |
| Static IR drop per rail, partition | at most 2.0% | 0.063% | runs/release-1.0.rst |
| Static IR drop per rail, top | at most 1.0% | 0.21%, 0.27% with the partition's | runs/release-1.0.rst (`targets`) |
| Flat timing, budgets in all four contexts | clean | func setup +0.066 ns, hold +0.022 ns, every budget met (least +0.100 ns), the same on the ECO'd design | runs/release-1.0.rst |
| Partition cells (estimate) | about 18,000 | 32,382 after synthesis with LANES = 1 | runs/release-1.0.rst (signoff `size`) |
| Top cells (estimate) | about 13,000 | 11,376 after synthesis | runs/release-1.0.rst (signoff `size`) |
| ECO (round half to even, saturation) | at most 2% of instances | 368 cells added, none removed, resized or moved, 1.12% of the patched RTL's 32,835 cells; outline, pins, SRAM places and abstract unchanged; three runs give equal DEFs | runs/release-1.0.rst, runs/eco-repeatability.rst |

The partition's cell count is 1.8 times its estimate with `LANES = 1`, the
smallest setting, while its area (447,248 um2 of cells after synthesis) is
close to the planned 390,000 um2. The count is reported here and has not been
changed.

## Status

Closed: everything in the table above, for the frozen design and for the
lane rounding ECO, by the release run of 1.0 (runs/release-1.0.rst). That
covers the specification, the reference model, the RTL of both levels, both
benches with mutants and coverage, the constraints of both modes, both
levels routed to GDS with their whole sign-off runs, the ECO and its
sign-off runs, the own scripts (scan shift, four-state, flat timing,
targets), each seen to fail on a bad input, and the hand-off views that
doc/integration.rst describes. signoff/pending is empty.

Open: no sign-off item. These weaknesses stay at 1.0 and are listed in
doc/integration.rst and in the run records:

- eight mutants of the rounding module (`rounded[20..23]`) that no input
  can kill;
- the kit's antenna deck, made stricter so that a driver joined only
  through a higher metal does not count, marks two gates inside the
  partition at 200.3 and 200.4 against 200, which signoff's antenna check
  lets stand (runs/partition-strict-antenna.rst);
- the 224 top diodes at partition inputs, which the antenna check does not
  need; without them the top's incremental route after hold repair
  congests, although a full reroute has room (runs/partition-antennas.rst);
- the 25 lines that the ECO's final stage repeats from the frozen final
  stage, and the ECO copy's need for a git checkout.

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
