# Padstow-IFR

Padstow-IFR is the uplink IF regenerator of a LEO ground-station modulator. It
resamples the modulator's shaped complex samples with a Doppler-ramped ratio,
shifts them with a ramped NCO, scales them with a ramped power gain and
predistorts them with tables that an LMS updater learns from the monitor
receiver, and sends one complex 16-bit sample to the converter every clock.
Ephemeris cubics, written over a register ring, drive the ramps. A 128-bit
monitor bus passes through in two register stages. The block is signed off
flat in IHP SG13G2 at six levels. `padstow_ifr` is release 1.0 (one memory
tap, four SRAMs, 137.5 MHz). `padstow_ifr_eco1` (release 1.1) adds a memory
test of the playout SRAM as a functional ECO on release 1.0's layout.
`padstow_ifr_taps2` (release 1.2) is the two-tap derivative with six SRAMs and
a layout of its own, and `padstow_ifr_f150` (release 1.3) is release 1.1's
function at 150 MHz on release 1.0's outline with release 1.1's pins. Release
1.4 fixes a time-base load just after a block boundary and a table swap that
such a load could split, as functional ECOs with spare cells:
`padstow_ifr_eco2` on release 1.1's layout and `padstow_ifr_f150_eco2` on the
grade's.

![Release 1.4 on release 1.1](doc/layout_eco2.png)

`padstow_ifr_eco2`'s routed layout (1,790.5 x 1,279.0 um), drawn from its GDS
by `make eco2-picture`: red squares mark the cells that the ECO added (its
patch and the repair buffers for it), blue squares the spare cells, each
square 15 um wide at a cell's centre. The standing layout is pale: logic
light green, flip-flops darker, the pass-through corridor's Metal2 and Metal4
wires grey-blue, and the four SRAMs as grey boxes. The grade's ECO is
doc/layout_f150_eco2.png, and release 1.1's full picture doc/layout.png.

## Targets and results

Every figure comes from run `release-1.4`: `make release` on a clean clone of
commit `7f44b1a` (tag `v1.4`) with an empty build folder and an empty
`HOME` (runs/release-1.4.rst). Rows judged by sign-off come from the sign-off
command in that run, and the others from the project's own checks in the same
run. The same run's figures of the four earlier levels are in
[releases](doc/releases.rst). Each new level's target is its predecessor's,
which the bracket gives.

| Target | Specification | `padstow_ifr_eco2` (release 1.1, 7.27 ns) | `padstow_ifr_f150_eco2` (grade, 6.66 ns) | Judged by |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN on one `tool:` row | PASS, release bars | sign-off |
| Core clock, slow corner, 5% OCV | setup slack at least 0 | +0.203 ns (+0.252) | +0.187 ns (+0.241) | sign-off `slack` |
| Hold, fast corner | at least 0 | +0.066 ns (+0.066) | +0.072 ns (+0.069) | sign-off `slack` |
| Scan shift, 25 MHz, slow corner | setup at least 0 | +14.91 ns | +15.18 ns | sign-off `slack` |
| Drop-in | pins, pin order, outline, placement, clock tree of the predecessor | kept; 478 of 478 pins | kept; 478 of 478 pins | sign-off `frozen`, `make eco2-same-pins` |
| ECO size | goals set before the first run | 1,639 cells added, 355 removed, 0 moved, 2,493 nets rerouted | 1,619, 353, 0, 2,418 | sign-off `goals` |
| Spare cells | about 1% of the cells, each tile with logic | 621 spares and 276 ties, 65 tiles | 621 and 276, 68 tiles | `make eco2-spare-tiles` |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | 1,000 | sign-off `bench` |
| Latency, playout read to port | fixed, at most 27 cycles | 25 | 25 | `make check-latency` |
| Accumulator loop | one cycle, no exception | +1.44 ns | +1.44 ns | `make check-loop` |
| Pass-through | exactly two scanned stages | 128 of 128 bits | 128 of 128 | `make check-passthrough` |
| Scan chains, flushed | eight | 804, 804, 817, 818, 817, 804, 804, 136 | 7 x 838, 136 | `make check-scan-shift` |
| Port registers from the mean clock arrival | bar 0.5 ns | 0.104 ns | 0.140 ns | sign-off `clocks` |
| Static IR drop | 3% per rail | 0.061% | 0.071% | sign-off `ir` |
| Power, workload | none | 42.6 mW | 47.5 mW | sign-off `power` |
| Coverage, lines and branches | 90% | 99.15%, 98.47% | 99.83%, 99.61% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29, 18 | 30, 18 | sign-off `mutants` |
| Layout equivalence | proved | 68 points undecided; full proof by `make eco2-equivalence` | proved | sign-off `equiv` |
| DRC, LVS, antennas | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Fresh global route of the final layout | no overflow | 15 gcell edges over (release 1.1: 2) | 3 (grade: 0) | the ECO's figures stage |

## Closed and open

Closed at commit `7f44b1a`, tag `v1.4`:

* Both release 1.4 levels are built by scripted ECO stages on their
  predecessors' final databases: the changed cones brought in by register
  name, dead gates swept, standing cells locked, new cells placed beside
  their logic, spare cells, incremental route with hold repair, fill, GDS and
  views (runs/eco-1.4.rst). `padstow_ifr_f150_eco2` gives SIGNOFF PASS under
  the release bars. `padstow_ifr_eco2` gives SIGNOFF OPEN on one pending
  `tool:` row, with `make eco2-equivalence` passing, which is its release
  state as it is release 1.1's.
* The fixes (review rows F1, F2): a load keeps the cut-short block's values
  and slopes, and a swap takes effect at the first marker only. The model
  decides a stop at a boundary from the port while a load is in flight (F3).
  The `loads` run at both levels places a load at every position from four
  cycles before a boundary to 25 after a marker, with the updater working,
  swaps armed and the copy running, and fails on the released RTL
  (runs/timebase-load-analysis.rst, runs/errata-probe.rst).
* The integration notes give the errata of releases 1.0 to 1.3 for both
  defects. The two-tap derivative keeps both defects in this release.
* `make release` rebuilt all six levels from a clean clone in 137 minutes,
  exited 0 and matched all twelve DEF and GDS hashes in runs/layouts.sha256
  (runs/release-1.4.rst).

Open, or known weak:

* `padstow_ifr_eco2:equiv:registers` and `padstow_ifr_eco1:equiv:registers`
  stay pending with their `tool:` reasons (68 and 23 multiplier next states
  undecided); `make eco2-equivalence` and `make eco-equivalence`, full
  proofs, stand in.
* The fresh global route of `padstow_ifr_eco2`'s final layout shows 15 gcell
  edges over capacity against 2 at release 1.1, and the grade's ECO 3 against
  0. The detailed routes are clean. The cause was not traced.
* The time-base load and swap defects stay in releases 1.0 to 1.3 and in the
  two-tap derivative. The host rule that avoids them was derived from the RTL
  and not probed.
* Mutant survivors 20, 90 and 96 at `padstow_ifr_eco2` (90 and 96 at the
  grade's ECO) are judged unreachable by simulation on release 1.1's and the
  grade's RTL, not by proof, and were not analysed again.
* The `make signoff` run of the release commit beside it, which runs the
  kit's extra DRC rules at every level, was stopped after two levels to land
  the release in time. It had rebuilt all twelve layouts to their hashes. The
  extra rules ran clean on every level's layout in other runs with the same
  hashes, but not in one run of this commit. The release log also lacks the
  lines printed after the last sign-off, for a reason not found
  (runs/release-1.4.rst).
* The bench's 12-run limit made the new levels merge two released runs each
  into one (`ratio_ramps`, `underrun_memflush`). CI took 21 minutes beside a
  sign-off run.
* From before: the derivative's six gcell edges over capacity; 50k to 59k
  cells against the plan's 33k and 39k; no Metal5 straps over the logic;
  metal density unchecked; SRAMs as black boxes to DRC and LVS; SPEF corners
  scaled from one nominal extraction; no capture-mode timing and no ATPG;
  the locked benches' 280 ns ring reset (D9) and mutant 104 a listed miss at
  releases 1.0 and 1.1; the grade's bench never simulates a late
  synchronizer.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It builds release 1.0, the derivative and the grade through placement with
their gates and layout checks, the equivalence of each placed netlist and
early sign-off, then the sign-off command's lock, design, bench and mutant
checks at each level, with coverage at releases 1.0, 1.1 and 1.4. For each
release 1.4 level it proves the patched synthesis against the patched RTL.

`make signoff` rebuilds all six levels from the RTL to the GDS and the
hand-off views, runs the sign-off command on each in turn, and runs the
project's own checks, worst-path and congestion reports on each layout.
`make release` runs the release bars on `padstow_ifr`, `padstow_ifr_taps2`,
`padstow_ifr_f150` and `padstow_ifr_f150_eco2`, and the whole run on
`padstow_ifr_eco1` and `padstow_ifr_eco2`, whose release state is SIGNOFF OPEN
on their pending `tool:` rows with `make eco-equivalence` and
`make eco2-equivalence` passing; anything else open or failed there fails the
target. `make final`, `make eco1`, `make taps2-final`, `make f150-final`,
`make eco2` and `make f150-eco2` stop at a level's GDS and views.
`make own-check-faults`, `make own-check-faults-taps2`,
`make own-check-faults-f150` and the `-spare-tiles-fault` targets run each own
check on its broken input, where it must fail. `build/` should be a link to a
folder outside the checkout.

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
