# Padstow-IFR

Padstow-IFR is the uplink IF regenerator of a LEO ground-station modulator. It
resamples the modulator's shaped complex samples with a Doppler-ramped ratio,
shifts them with a ramped NCO, scales them with a ramped power gain and
predistorts them with tables that an LMS updater learns from the monitor
receiver, and sends one complex 16-bit sample to the converter every clock.
Ephemeris cubics, written over a register ring, drive the ramps. A 128-bit
monitor bus passes through in two register stages. The block is laid out
flat in IHP SG13G2 at eight levels: release 1.0 (`padstow_ifr`, one memory
tap, four SRAMs, 137.5 MHz), its memory-test ECO (1.1), the two-tap
derivative with six SRAMs (1.2), the 150 MHz grade (1.3), a functional ECO
on release 1.1 that fixes a time-base load just after a block boundary and a
table swap that such a load could split (1.4), and three levels with those
fixes that release 1.7 lays out again from synthesis with two more RTL fixes
(a core reset at the SRAM pins and the edge of a `SWAP` write): the grade's
(`padstow_ifr_f150_eco2`), the derivative's (`padstow_ifr_taps2_eco2`) and
the one-tap respin on release 1.0's outline and pins (`padstow_ifr_respin`).
It is not signed off: `make signoff` (run `so47`) gives SIGNOFF PASS at six
levels and SIGNOFF OPEN, on `tool:` rows, at the two ECOs on release 1.0's
cells, and five own checks in signoff/pending fail.
[Releases](doc/releases.rst) gives every level and its figures.

![Release 1.7, the one-tap respin](doc/layout_respin.png)

`padstow_ifr_respin`'s routed layout of release 1.7 (1,790.54 x 1,278.955
um), drawn from its GDS by `make respin-picture`: blue squares mark its 897
spare and tie cells in 69 clusters. The layout is pale: logic light green,
flip-flops darker, the pass-through corridor's Metal2 and Metal4 wires
grey-blue, and the four SRAMs as grey boxes.

## Targets and results

The three levels of release 1.7 get SIGNOFF PASS in whole sign-off runs with
`--record` on the layouts of commit `823cca8`: runs `record-1.7-respin`,
`record-1.7-taps2` and `record-1.7-f150` (runs/release-1.7-fixes.rst). Rows
judged by sign-off come from those runs, and the others from the project's own
checks on the same layouts. The other five levels are not laid out again;
their figures stay those of run `release-1.6` (doc/releases.rst), and their
DEF and GDS were rebuilt to the recorded hashes with this release's flow.
Run `so47`, `make signoff` on a clean checkout of commit `df5ff79`
(runs/signoff-1.7.rst), rebuilt all eight levels to their recorded hashes
and repeated every figure that runs/signoff.csv records, at the file's
precision.

| Target | Specification | `padstow_ifr_respin` (7.27 ns) | `padstow_ifr_taps2_eco2` (7.27 ns) | `padstow_ifr_f150_eco2` (6.66 ns) | Judged by |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, whole run, no pending row | PASS, whole run; own-check rows pending | PASS, whole run; own-check rows pending | sign-off |
| Core clock, slow corner, 5% OCV, 200 ps | setup slack at least 0 | +0.605 ns | +0.377 ns | +0.446 ns | sign-off `slack` |
| Hold, fast corner | at least 0 | +0.055 ns | +0.114 ns | +0.087 ns | sign-off `slack` |
| Scan shift, 25 MHz, eight flushed chains | setup at least 0, chains flush | +13.56 ns; 8 flushed | +12.55 ns; 8 flushed | +14.18 ns; 8 flushed | sign-off `slack`, `check-scan-shift` |
| Port registers | within the limit of the mean clock arrival | 0.112 ns | 0.199 ns | 0.071 ns | sign-off `clocks` |
| Static IR drop | 3% per rail | 0.070% | 0.132% | 0.074% | sign-off `ir` |
| Latency, playout read to port | 25 cycles | 25 | 25 | 25 | `check-latency` |
| Accumulator loop | one cycle, no exception | +1.871 ns | +1.871 ns | +1.670 ns | `check-loop` |
| Pass-through | exactly two scanned stages | 128 of 128 bits | 128 of 128 | 128 of 128 | `check-passthrough` |
| DRC, LVS, antennas | clean | clean, with the kit's extra DRC rules | clean, extra rules | clean, extra rules | sign-off `drc`, `lvs`, `antenna` |
| Equivalence, final netlist to RTL | proved by sign-off | proved | proved | proved | sign-off `equiv` |
| Drop-in | pins, pin order, outline of releases 1.0, 1.2, 1.3 | kept | kept | kept | sign-off `frozen`, `LEVEL-same-pins` |
| Throughput, swaps | 1,000 samples per 1,000 cycles; 20 segment and 20 table swaps bit-exact | 1,000; 409 and 29 in one run | 1,000; 416 and 125 in one run | 1,000; 336 and 47 in one run | sign-off `bench` |
| SRAM pins at a core reset, `SWAP` edge | no pin moves between edges; a reference due at E + 1 dropped | bench passes, fails without the fix | same | same | sign-off `bench`, `LEVEL-bench-faults-1.7` |
| SRAM pin reset timing (own) | fall reaches `hold2` first; clear paths meet setup and hold | margin 2.430/0.953 ns; clear paths +0.963/+4.566 setup, +1.321/+0.486 ns hold (slow/fast) | margin 2.298/0.876 ns; clear paths +0.206/+4.392 setup, +1.437/+0.530 ns hold (slow/fast) | margin 1.625/0.622 ns; clear paths +0.439/+4.134 setup, +1.639/+0.621 ns hold (slow/fast) | `check-sram-reset-race` |
| Coverage, lines and branches | 90% | 99.2%, 98.5% | 100.0%, 99.4% | 99.8%, 99.6% | sign-off `coverage` |
| Mutants caught, all and control | at least 29 of 30 and 18 of 20 | 29, 18 | 29, 18 | 30, 18 | sign-off `mutants` |
| Spare cells | about 1% of the cells, out of the zones | 621 and 276 ties (1.11%), 66 of 66 tiles | 864 and 384 ties (1.32%), 93 of 94 tiles (pending) | 630 and 280 ties (1.10%), 69 of 70 tiles (pending) | `LEVEL-spare-tiles` |
| Fresh global route | no gcell edge over capacity | 0 | 45 (pending; release 1.2: 5) | 1 (pending) | `LEVEL-fresh-groute` |
| Power, workload | none | 42.5 mW | 45.9 mW | 47.1 mW | sign-off `power` |

## Closed and open

Closed in release 1.7 (RTL and layouts of commit `823cca8`):

* A core reset no longer moves an SRAM pin between `clk` edges. Every
  register that drives an SRAM pin, directly or through logic, takes a copy
  of the core reset that asserts at the first `clk` edge after `rst_n` falls
  and is released with the core reset, so a write in flight completes or is
  cancelled whole. The relation between the two resets that this rests on,
  and the paths through the clears to the SRAM inputs, are timed on each
  layout (`make check-sram-reset-race`; runs/release-1.7-fixes.rst).
* A `SWAP` write takes effect at its edge E: a reference due at E + 1 is
  dropped and counted, and a slot at E20 at E + 1 is not captured.
* Both fixes are in the respin and in the grade's and the derivative's fixed
  levels, each laid out once again from synthesis on its floorplan, pins and
  pin order, with spare cells; the derivative keeps release 1.2's outline and
  channel heights, and both run a timing ECO on the routed layout
  (flow/relayout.mk). Each level's bench has a test for each fault that fails
  on the RTL without the fix (`make LEVEL-bench-faults-1.7`, also in CI).
  The ECO stages that brought the time-base fixes into the grade's and the
  derivative's released layouts, and `make groute-ensemble`, which reads the
  derivative's ECO layout, are no longer built; they last ran at commit
  `88cc6a2`. The other five levels are not laid out again and keep both
  faults, which the integration notes' errata give.
* The CI flow gate fails on a single unconstrained endpoint, which the timer
  reports in the singular; `make flow-gates-fault` shows it failing on the
  placed layout with one output left without its delay
  (runs/flow-gate-singular.rst).
* The specification, interface and integration notes state what the RTL does
  in the fifteen places where a reader could not tell the outcome.
* CI at release 1.7: run `ci25` on a fresh clone of commit `a10a15c`,
  alone on 15 cores, passed 18 of 18 steps in 1,222 s, 22 s over the
  20-minute aim; the steps add up to 3,521 s on three slots
  (runs/ci-time.rst).
* The interface gives the wait of a `TABLE` access for the LMS updates in
  progress and the edges at which `REF_DROPPED` counts the references that a
  `SWAP` write drops, and the specification's release sections say what the
  three release 1.7 levels are now.
* `make signoff` runs from a clean checkout: it builds the grade's and the
  derivative's release 1.7 levels by their final targets, which build the
  layout and then its views. Run `so47`, on a fresh clone of commit
  `df5ff79` with an empty build folder and an empty `HOME`, rebuilt all
  eight levels to the sixteen hashes of runs/layouts.sha256 (the target's
  prerequisites built first by three makes of them side by side, in the
  target's order) and ran the sign-off command on each: SIGNOFF PASS at six levels, and SIGNOFF OPEN on
  their `tool:` rows only at the two ECOs on release 1.0's cells. It exits 1
  on the five own checks that stand in signoff/pending, with the figures
  given there (runs/signoff-1.7.rst).

Closed before release 1.7: releases 1.0 to 1.6 and their runs are in
[releases](doc/releases.rst). At release 1.6 CI ran its steps side by side
in 701 s alone (run `ci20`, runs/ci-time.rst), and `make signoff` rebuilt
all eight levels of release 1.6 and exited 0, with SIGNOFF PASS at six
levels and SIGNOFF OPEN on `tool:` rows at the two ECOs on release 1.0's
cells (run `signoff17`, runs/signoff-1.6.rst).

Open, or known weak:

* `taps2-eco2-fresh-groute`, `f150-eco2-fresh-groute`,
  `taps2-eco2-spare-tiles` and `f150-eco2-spare-tiles` stand in
  signoff/pending with their figures: the derivative's level leaves 45 gcell
  edges over capacity in a fresh global route (release 1.2's layout: 5) and
  the grade's 1 after its timing ECO, and one tile of each of the two levels
  holds logic but no spare cluster, because no window there is free.
  `make signoff` fails on these own checks until they are closed (run
  `so47`: the same four figures).
* The SRAM pin reset rests on two timing relations that sign-off does not
  time; the project's own check measures them on each layout, at the
  views' parasitics. The metastable window of `hold2` was not turned into an
  MTBF.
* The reference model takes a `SWAP` write at its response, not at its edge
  E; the bench puts the model's entry back where the design drops the
  reference, and the model itself is not changed.
* `ID` is unchanged at release 1.7, so a host cannot tell a fixed part from
  the same level's layout of releases 1.4 to 1.6 by it; the scan chains and
  the views tell them apart.
* The derivative's bench takes about 64 s of simulation, over the 40 s that
  the sign-off command asks of all runs together, as it did before this
  release.
* CI at release 1.7 takes 1,222 s alone (run `ci25`), 22 s over its
  20-minute aim: the release adds the derivative's and the grade's flow
  through placement and three bench-fault steps, and three steps run at once
  on 15 cores. The lanes were not rescheduled.
* `taps2-eco2-final-equivalence` stands in signoff/pending: the project's
  own proof of the derivative's final netlist runs out of its 300 s budget
  with 408 points undecided (322 in run `so47`); sign-off's `equiv` proves
  the same netlist.
* `padstow_ifr_eco1:equiv:registers` and `padstow_ifr_eco2:equiv:registers`
  stay pending with their `tool:` reasons; `make eco-equivalence` and
  `make eco2-equivalence`, full proofs, stand in.
* The respin's mutant survivors 20, 90 and 96 rest on the analysis of
  releases 1.1 and 1.3 by simulation, not on proof.
* The rebuilt route ensemble of release 1.5 read 6 at most for release 1.2
  where the lost driver read 7, and most of its moves left the route as
  built; it last ran at commit `88cc6a2`.
* The SRAM clock lead of 0.50 ns covers the fast corner's input hold at the
  slow corner's arrivals; on the routed layout the fast corner's lead is
  0.20 to 0.24 ns, so the SRAM inputs' fast hold also rests on the data
  path, as at release 1.0 (sign-off's hold passes).
* The mouth zones take 85% of the tracks left to signals, since at 90%
  channel B's mouth has no window; zone A then runs the full height of
  channel A's west mouth. The nets on the first layout's one overflowed edge
  were not listed before that layout was replaced.
* The test-mode load check finds the reset bypasses by the synchronizers'
  instance names; a bypass that synthesis spread over several gates would
  fail it as an unknown kind.
* From before: release 1.4's ECOs keep their overflowed edges; 50k to 59k
  cells against the plan's 33k and 39k; no Metal5 straps over the logic;
  metal density unchecked; SRAMs as black boxes to DRC and LVS; SPEF corners
  scaled from one nominal extraction; no ATPG and no capture simulated; the
  locked benches' 280 ns ring reset and mutant 104 a listed miss at releases
  1.0 and 1.1; the grade's bench never simulates a late synchronizer.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It builds release 1.0, the derivative, the grade and the three levels of
release 1.7 through placement with their gates and layout checks, the
equivalence of each placed netlist and early sign-off, then the sign-off
command's lock, design, bench and mutant checks at each level, with coverage
at releases 1.0, 1.1, 1.4 and 1.7. For the ECOs of releases 1.1 and 1.4 it
proves the patched synthesis against the patched RTL, and for each level of
release 1.7 it runs that release's bench faults, which must fail without the
level's RTL patch. The steps run in lanes side by side, as many at once as
the cores and memory allow, at `THREADS` layout threads and `SIGNOFF_JOBS`
sign-off jobs a step (`.ci/run` gives five and five); `CI_SLOTS=1` runs them
one after another. Each step's log and status are in `build/ci`, and the run
ends with every step's name, status and time.

`make signoff` rebuilds all eight levels from the RTL to the GDS and the
hand-off views, runs the sign-off command on each in turn, and runs the
project's own checks, worst-path and congestion reports on each layout, then
compares every final DEF and GDS with runs/layouts.sha256. `make release`
runs the release bars on every level but the ECOs on release 1.0's cells,
which run whole, and whose release state is SIGNOFF OPEN on their pending
`tool:` rows with their equivalence proofs passing; anything else open or
failed fails the target. `make final`, `make eco1`, `make taps2-final`,
`make f150-final`, `make eco2`, `make f150-eco2-final`,
`make taps2-eco2-final` and `make respin-final` stop at a level's GDS and
views. `make own-check-faults`, `make own-check-faults-taps2`,
`make own-check-faults-f150`, `make own-check-faults-respin`, the
`-spare-tiles-fault` and the `-bench-faults` targets run each own check on
its broken input, where it must fail. `build/` should be a link to a folder
outside the checkout.

The project needs the machine's `signoff` command, which is its sign-off; only
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence run on the tools named in [tools/README.rst](tools/README.rst),
which gives their versions and which tool runs each step. OpenROAD and
KLayout serve for pictures, the GDS merge and some own checks, and the IHP
SG13G2 kit is read from `$PDK_ROOT`.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [units](doc/units.rst),
[floorplan](doc/floorplan.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), and [releases](doc/releases.rst) with
the history and detail of each level. [runs/](runs/) holds a record of each
run that decided something.
