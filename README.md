# Padstow-IFR

Padstow-IFR is the uplink IF regenerator of a LEO ground-station modulator. It
resamples the modulator's shaped complex samples with a Doppler-ramped ratio,
shifts them with a ramped NCO, scales them with a ramped power gain and
predistorts them with tables that an LMS updater learns from the monitor
receiver, and sends one complex 16-bit sample to the converter every clock.
Ephemeris cubics, written over a register ring, drive the ramps. A 128-bit
monitor bus passes through in two register stages. The block is signed off
flat in IHP SG13G2 at 137.5 MHz, at three levels: `padstow_ifr` (release 1.0,
one memory tap, four SRAMs), `padstow_ifr_eco1` (release 1.1, a memory test of
the playout SRAM as a functional ECO on release 1.0's layout) and
`padstow_ifr_taps2` (release 1.2, the two-tap derivative with six SRAMs and a
layout of its own).

![Routed layout of release 1.1](doc/layout.png)

Release 1.1's routed layout (1,790.5 x 1,279.0 um), drawn from its GDS by
`make picture`: SRAMs in gray, standard cells as merged outlines (flip-flops
dark green, other logic light green), and in blue the Metal2 and Metal4 wires
over 50 um long of the pass-through corridor. Supply straps are left out.
The derivative's picture is doc/layout_taps2.png.

## Targets and results

Every figure comes from run `release-1.2`: `make release` on a clean clone of
commit `4f38dbb` (tag `v1.2`) with an empty build folder and an empty `HOME`
(runs/release-1.2.rst). Rows judged by sign-off come from the sign-off command
in that run, and the others from the project's own checks in the same run.

| Target | Specification | `padstow_ifr` | `padstow_ifr_eco1` | `padstow_ifr_taps2` | Judged by |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, release bars | OPEN on one `tool:` row | PASS, release bars | sign-off |
| Core clock 7.27 ns, slow corner, 5% OCV | setup slack at least 0 | +0.520 ns | +0.252 ns | +0.445 ns | sign-off `slack` |
| Hold, fast corner | at least 0 | +0.068 ns | +0.066 ns | +0.056 ns | sign-off `slack` |
| Scan shift, 25 MHz, slow corner | setup at least 0 | +14.93 ns | +14.91 ns | +14.21 ns | sign-off `slack` |
| Outline, 1.4:1, 53% at the start of placement | goal | 2,290,020 um2, at most 2,291,000 | unchanged | 2,939,669 um2, at most 2,940,000 | sign-off `goals` |
| Cells after synthesis | plan 33,000 (1 tap), 39,000 (2 taps) | 50,120 | 50,346 | 59,007 | sign-off `size` |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | 1,000 | 1,000 | sign-off `bench` |
| Latency, playout read to port | fixed, at most 27 cycles | 25 | 25 | 25 | `make check-latency` |
| Accumulator loop | one cycle, no exception | +1.56 ns | +1.58 ns | +2.01 ns | `make check-loop` |
| Pass-through | exactly two scanned stages | 128 of 128 bits | 128 of 128 | 128 of 128 | `make check-passthrough` |
| Scan chains, flushed | eight | 7 x 804, 136 | 804, 804, 817, 818, 817, 804, 804, 136 | 978, 6 x 977, 136 | `make check-scan-shift` |
| Port registers from the mean clock arrival | plan 3% of the period (0.218 ns); bar 0.5 ns | 0.103 ns | 0.109 ns | 0.064 ns | sign-off `clocks` |
| Static IR drop | 3% per rail | 0.060% | 0.061% | 0.058% | sign-off `ir` |
| Power, workload | none | 42.0 mW | 42.5 mW | 44.8 mW | sign-off `power` |
| Coverage, lines and branches | 90% | 98.9%, 98.2% | 99.1%, 98.5% | 100%, 99.4% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29, 17 | 29, 17 | 29, 18 | sign-off `mutants` |
| Layout equivalence | proved | proved | 23 points undecided; full proof by `make eco-equivalence` | proved | sign-off `equiv` |
| DRC, LVS, antennas | clean | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Global route | no overflow | none | none | 6 gcell edges one track over | the flow's global route |

## Closed and open

Closed at commit `4f38dbb`, tag `v1.2`:

* `make release` from a clean clone exits 0. Release 1.0 and the derivative
  give SIGNOFF PASS under the release bars, the derivative's outline goal
  included. The ECO level's release state is SIGNOFF OPEN on its one pending
  `tool:` row with `make eco-equivalence` passing, and `make release` fails on
  anything else there. The final DEF and GDS of every level match
  runs/layouts.sha256.
* The derivative's closure. Its worst paths are read (runs/taps2-second.rst),
  and the nets across its six overflowing gcell edges are named with their
  cause (runs/groute-taps2.rst). The specification now states the copy's start
  edge, `u(n - 1)` across blocks and overlapping resets, and the bench checks
  each (review rows D5 to D7). A directed case drives both taps' LMS update
  into saturation (D8). Mutant 104 is now caught at two taps (review row D10,
  runs/mutant-survivors.rst), and the bench holds every reset that it drives
  to 300 ns (D9).
* The own checks that repeated the sign-off command's (clock slew and
  port-register arrival) are gone. Every fault input applies without fuzz.
  Every level uses one floorplan, placement and layout-check script.
* The derivative's hand-off views are read back alone against flat timing
  (runs/views-readback-taps2.rst). The integration notes cover all three
  levels with generated tables that name their runs.

Open, or known weak:

* `padstow_ifr_eco1:equiv:registers` is pending with a `tool:` reason. The
  command's equivalence check leaves 23 next states of one Farrow product
  undecided, because the patched synthesis recodes the other operand of that
  multiplier than the cells that the ECO keeps. It was tried again with
  sign-off 1.6d with the same result. `make eco-equivalence`, a full proof of
  the final netlist against the patched RTL, stands in
  (runs/eco-equivalence.rst).
* The derivative's global route leaves six gcell edges one track over the
  derated capacity, at the playout SRAM's west end and channel B's west mouth
  (runs/groute-taps2.rst).
* The plan puts port registers within 3% of the period of the mean clock
  arrival. Only the sign-off command's 0.5 ns bar judges that arrival now.
  The measured figures lie within the plan's 0.218 ns.
* The cell counts are 50k and 59k against the plan's 33k and 39k
  (runs/cell-count.rst, runs/cell-count-taps2.rst).
* There are no Metal5 straps over the logic, and metal density is unchecked.
  The SRAMs are black boxes to DRC and LVS. The SPEF corners are one nominal
  extraction, scaled. There is no capture-mode timing and no ATPG.
* The locked benches of releases 1.0 and 1.1 keep a 280 ns ring reset in
  four-state simulation (D9), and mutant 104 stays a listed miss there.
  Survivors 20, 93 and 96 are judged unreachable by simulation, not by
  proof. The held-access bound assumes that the synchronizers resolve
  without a late edge.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It builds release 1.0 through placement with its gates and checks, the
equivalence of the placed netlist and early sign-off, then the sign-off
command's lock, design, bench, coverage and mutant checks at each level.

`make signoff` rebuilds all three levels from the RTL to the GDS and the
hand-off views, runs the sign-off command on each in turn, and runs the
project's own checks, worst-path and congestion reports on each layout.
`make release` runs the release bars on `padstow_ifr` and `padstow_ifr_taps2`
and the whole run on `padstow_ifr_eco1`, whose release state is SIGNOFF OPEN
on its one pending `tool:` row with `make eco-equivalence` passing; anything
else open or failed there fails the target. `make final`, `make eco1` and
`make taps2-final` stop at a level's GDS and views. `make own-check-faults`
and `make own-check-faults-taps2` run each own check on its broken input,
where it must fail. `build/` should be a link to a folder outside the checkout.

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
