# Padstow-IFR

Padstow-IFR is the uplink IF regenerator of a LEO ground-station modulator. It
resamples the modulator's shaped complex samples with a Doppler-ramped ratio,
shifts them with a ramped NCO, scales them with a ramped power gain and
predistorts them with tables that an LMS updater learns from the monitor
receiver, and sends one complex 16-bit sample to the converter every clock.
Ephemeris cubics, written over a register ring, drive the ramps. A 128-bit
monitor bus passes through in two register stages. The block is signed off
flat in IHP SG13G2 at seven levels: release 1.0 (`padstow_ifr`, one memory
tap, four SRAMs, 137.5 MHz), its memory-test ECO (1.1), the two-tap
derivative with six SRAMs (1.2), the 150 MHz grade (1.3), and functional ECOs
that fix a time-base load just after a block boundary and a table swap that
such a load could split: on release 1.1 and on the grade (1.4), and on the
derivative, `padstow_ifr_taps2_eco2` (1.5). [Releases](doc/releases.rst)
gives every level and its figures.

![Release 1.5 on the two-tap derivative](doc/layout_taps2_eco2.png)

`padstow_ifr_taps2_eco2`'s routed layout (2,028.68 x 1,449.055 um), drawn from
its GDS by `make taps2-eco2-picture`: red squares mark the cells that the ECO
added (its patch and the repair buffers for it), blue squares the spare
cells. The standing layout is pale: logic light green, flip-flops darker, the
pass-through corridor's Metal2 and Metal4 wires grey-blue, and the six SRAMs
as grey boxes.

## Targets and results

Every figure comes from run `release-1.5`: `make release` on a clean clone of
commit `b1f0e36` (tag `v1.5`) with an empty build folder and an empty `HOME`
(runs/release-1.5.rst). Rows judged by sign-off come from the sign-off command
in that run, and the others from the project's own checks in the same run.
The bracket gives release 1.2's figure from the same run.

| Target | Specification | `padstow_ifr_taps2_eco2` (7.27 ns) | Judged by |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS under the release bars | PASS, release bars | sign-off |
| Core clock, slow corner, 5% OCV, 200 ps | setup slack at least 0 | +0.436 ns (+0.445) | sign-off `slack` |
| Hold, fast corner | at least 0 | +0.057 ns (+0.056) | sign-off `slack` |
| Scan shift, 25 MHz, eight flushed chains | setup at least 0, chains flush | +14.21 ns (+14.21); 8 chains flushed | sign-off `slack`, `make check-scan-shift` |
| Static IR drop | 3% per rail | 0.058% (0.058%) | sign-off `ir` |
| Latency, playout read to port | 25 cycles | 25 | `make check-latency` |
| Accumulator loop | one cycle, no exception | +2.005 ns (+2.012) | `make check-loop` |
| Pass-through | exactly two scanned stages | 128 of 128 bits | `make check-passthrough` |
| Drop-in | pins, pin order, outline, placement, clock tree of release 1.2 | kept; 478 of 478 pins | sign-off `frozen`, `make taps2-eco2-same-pins` |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | sign-off `bench` |
| Coverage, lines and branches | 90% | 100%, 99.4% (100%, 99.4%) | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29, 18 (29, 18) | sign-off `mutants` |
| Layout equivalence | proved | proved | sign-off `equiv` |
| ECO size | goals set before the first run | 1,948 cells added, 317 removed, 0 moved, 2,547 nets rerouted (goals 2,100, 400, 0, 3,000) | sign-off `goals` |
| Spare cells | about 1% of the cells, out of the mouths | 855 spares and 380 ties (1.27%), 88 tiles | `make taps2-eco2-spare-tiles` |
| Fresh global route | no edge over release 1.2's | 4 gcell edges over (5) | the ECO's figures stage |
| Power, workload | none | 44.8 mW (44.8) | sign-off `power` |

## Closed and open

Closed at commit `b1f0e36`, tag `v1.5`:

* The derivative's time-base load and table-swap defects (review rows F1,
  F2 at two taps, G1 to G4) are fixed in `padstow_ifr_taps2_eco2`, a
  functional ECO on release 1.2's layout by the scripted ECO stages, with
  spare cells kept out of the mouths of channels A, B and C
  (runs/eco-1.5.rst). It gives SIGNOFF PASS under the release bars, and the
  sign-off command proves its final netlist equal to its RTL. Its `ID` reads
  0x1F5B0003.
* The derivative's bench runs `loads` at two taps, with both taps' whole
  shadow tables written before each armed swap and read back after every
  swap, and fails on release 1.2's RTL and on each half of the fix undone
  (`make taps2-eco2-bench-faults`; release 1.4's cases run too, in
  `make eco2-bench-faults`).
* The errata probe read tap 1's tables at release 1.2 and ran the host rule
  at releases 1.0 to 1.3, where it holds (runs/errata-probe.rst). The
  integration notes give the errata of both taps.
* The 15 overflowed gcell edges of release 1.4's ECO on release 1.1 are
  traced (runs/groute-eco2.rst): two select lines had pulled the hold
  multiplexers east. The derivative's ECO counts the patch's own loads.
* The release log now ends with each level's own checks and the hash
  comparison: the last group of own checks had run in the recipe's shell, so
  its `exit` ended the recipe there. `make release` rebuilt all seven levels from a clean clone in 163 minutes, exited 0 and matched all fourteen DEF and GDS hashes (runs/release-1.5.rst).
* The picture script's comment says which layer it draws on top.

Open, or known weak:

* `padstow_ifr_eco1:equiv:registers` and `padstow_ifr_eco2:equiv:registers`
  stay pending with their `tool:` reasons; `make eco-equivalence` and
  `make eco2-equivalence`, full proofs, stand in.
* The ECO adds no gcell edge to release 1.2's count, but channel A's mouth
  holds one more edge than release 1.2's in most of 17 routes of an ensemble
  (medians 3 and 2), from release nets that the patch's nets push onto the
  corner. Release 1.4's ECOs keep their overflowed edges.
* `make signoff`, whole and without the bars, did not run at the release
  commit. The kit's extra DRC rules ran on the new level at that commit
  (862 rules, no violation, run `drc_extra_1.5`), and on every other layout in earlier runs of the same hash.
* Mutant survivors 20, 93 and 96 at the new level rest on release 1.2's
  analysis by simulation, not on proof.
* CI took 23 minutes beside a sign-off run, inside 30 but over the 20 aimed
  at.
* From before: 50k to 59k cells against the plan's 33k and 39k; no Metal5
  straps over the logic; metal density unchecked; SRAMs as black boxes to
  DRC and LVS; SPEF corners scaled from one nominal extraction; no
  capture-mode timing and no ATPG; the locked benches' 280 ns ring reset and
  mutant 104 a listed miss at releases 1.0 and 1.1; the grade's bench never
  simulates a late synchronizer.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It builds release 1.0, the derivative and the grade through placement with
their gates and layout checks, the equivalence of each placed netlist and
early sign-off, then the sign-off command's lock, design, bench and mutant
checks at each level, with coverage at releases 1.0, 1.1, 1.4 and 1.5. For
each ECO level of releases 1.4 and 1.5 it proves the patched synthesis
against the patched RTL.

`make signoff` rebuilds all seven levels from the RTL to the GDS and the
hand-off views, runs the sign-off command on each in turn, and runs the
project's own checks, worst-path and congestion reports on each layout, then
compares every final DEF and GDS with runs/layouts.sha256. `make release`
runs the release bars on every level but the ECOs on release 1.0's cells,
which run whole, and whose release state is SIGNOFF OPEN on their pending
`tool:` rows with their equivalence proofs passing; anything else open or
failed fails the target. `make final`, `make eco1`, `make taps2-final`,
`make f150-final`, `make eco2`, `make f150-eco2` and `make taps2-eco2` stop
at a level's GDS and views. `make own-check-faults`,
`make own-check-faults-taps2`, `make own-check-faults-f150`, the
`-spare-tiles-fault` and the `-bench-faults` targets run each own check on
its broken input, where it must fail. `build/` should be a link to a folder
outside the checkout.

The project needs the machine's `signoff` command, which is its sign-off; only
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence run on the tools named in [tools/README.rst](tools/README.rst),
which gives their versions and which tool runs each step. OpenROAD and
KLayout serve for pictures and the GDS merge, and the IHP SG13G2 kit is read
from `$PDK_ROOT`.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [units](doc/units.rst),
[floorplan](doc/floorplan.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), and [releases](doc/releases.rst) with
the history and detail of each level. [runs/](runs/) holds a record of each
run that decided something.
