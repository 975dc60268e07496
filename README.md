# Padstow-IFR

Padstow-IFR is the uplink IF regenerator of a LEO ground-station modulator. It
resamples the modulator's shaped complex samples with a Doppler-ramped ratio,
shifts them with a ramped NCO, scales them with a ramped power gain and
predistorts them with tables that an LMS updater learns from the monitor
receiver, and sends one complex 16-bit sample to the converter every clock.
Ephemeris cubics, written over a register ring, drive the ramps. A 128-bit
monitor bus passes through in two register stages. The block is signed off
flat in IHP SG13G2 at four levels: `padstow_ifr` (release 1.0, one memory tap,
four SRAMs, 137.5 MHz), `padstow_ifr_eco1` (release 1.1, a memory test of the
playout SRAM as a functional ECO on release 1.0's layout),
`padstow_ifr_taps2` (release 1.2, the two-tap derivative with six SRAMs and a
layout of its own) and `padstow_ifr_f150` (release 1.3, release 1.1's function
at 150 MHz on release 1.0's outline, with release 1.1's pins).

![Routed layout of release 1.1](doc/layout.png)

Release 1.1's routed layout (1,790.5 x 1,279.0 um), drawn from its GDS by
`make picture`: SRAMs in gray, standard cells as merged outlines (flip-flops
dark green, other logic light green), and in blue the Metal2 and Metal4 wires
over 50 um long of the pass-through corridor. Supply straps are left out.
The derivative's picture is doc/layout_taps2.png and the grade's
doc/layout_f150.png.

## Targets and results

Every figure comes from run `release-1.3`: `make release` on a clean clone of
commit `e1aa089` (tag `v1.3`) with an empty build folder and an empty
`HOME` (runs/release-1.3.rst). Rows judged by sign-off come from the sign-off
command in that run, and the others from the project's own checks in the same
run. The grade's core clock is 6.66 ns; the other levels' is 7.27 ns.

| Target | Specification | `padstow_ifr` | `padstow_ifr_eco1` | `padstow_ifr_taps2` | `padstow_ifr_f150` | Judged by |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, release bars | OPEN on one `tool:` row | PASS, release bars | PASS, release bars | sign-off |
| Core clock, slow corner, 5% OCV | setup slack at least 0 | +0.520 ns | +0.252 ns | +0.445 ns | +0.241 ns | sign-off `slack` |
| Hold, fast corner | at least 0 | +0.068 ns | +0.066 ns | +0.056 ns | +0.069 ns | sign-off `slack` |
| Scan shift, 25 MHz, slow corner | setup at least 0 | +14.93 ns | +14.91 ns | +14.21 ns | +15.18 ns | sign-off `slack` |
| Outline | goal | 2,290,020 um2, at most 2,291,000 | unchanged | 2,939,669 um2, at most 2,940,000 | 2,290,020 um2, release 1.0's | sign-off `goals` |
| Pins | grade: release 1.1's | | | | 478 of 478 | `make f150-same-pins` |
| Starting utilization | 53%; grade at most 56% | 53% | unchanged | 53% | 54.27% | layout check |
| Cells after synthesis | plan 33,000 (1 tap), 39,000 (2 taps); grade plan 52,000, limit 66,000 | 50,120 | 50,346 | 59,007 | 51,660 | sign-off `size` |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 | sign-off `bench` |
| Latency, playout read to port | fixed, at most 27 cycles | 25 | 25 | 25 | 25 | `make check-latency` |
| Accumulator loop | one cycle, no exception | +1.56 ns | +1.58 ns | +2.01 ns | +1.44 ns | `make check-loop` |
| Pass-through | exactly two scanned stages | 128 of 128 bits | 128 of 128 | 128 of 128 | 128 of 128 | `make check-passthrough` |
| Scan chains, flushed | eight | 7 x 804, 136 | 804, 804, 817, 818, 817, 804, 804, 136 | 978, 6 x 977, 136 | 7 x 838, 136 | `make check-scan-shift` |
| Port registers from the mean clock arrival | plan 3% of the period; bar 0.5 ns | 0.103 ns | 0.109 ns | 0.064 ns | 0.144 ns | sign-off `clocks` |
| Static IR drop | 3% per rail | 0.060% | 0.061% | 0.058% | 0.071% | sign-off `ir` |
| Power, workload | none | 42.0 mW | 42.5 mW | 44.8 mW | 47.4 mW | sign-off `power` |
| Coverage, lines and branches | 90% | 98.9%, 98.2% | 99.2%, 98.5% | 100%, 99.4% | 99.8%, 99.6% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29, 17 | 29, 17 | 29, 18 | 30, 18 | sign-off `mutants` |
| Layout equivalence | proved | proved | 23 points undecided; full proof by `make eco-equivalence` | proved | proved | sign-off `equiv` |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Global route | no overflow | none | none | 6 gcell edges one track over | none | the flow's global route |

## Closed and open

Closed at commit `e1aa089`, tag `v1.3`:

* The 150 MHz grade `padstow_ifr_f150` gives SIGNOFF PASS under the release
  bars, with its outline goal, in `make release` from a clean clone, beside
  releases 1.0 and 1.2 (PASS) and the ECO level in its release state. The
  final DEF and GDS of all four levels match runs/layouts.sha256. Every
  level's layout is also clean under the kit's extra DRC rules in a
  `make signoff` run of the same commit (runs/release-1.3.rst).
* The grade has release 1.0's outline, every pin of release 1.1's abstract
  (`make f150-same-pins`, which fails on a moved pin), a starting utilization
  of 54.27% against the 56% bound, and no global-route overflow. Its latency
  stays 25: the first placed run at 6.66 ns needed no spare cycle
  (runs/f150-first.rst). Its RTL computes the CORDIC directions in the NCO,
  takes the latency from `PORT_LATENCY` and the LMS offset from the stage map,
  and splits the evaluator's product (review rows S1 to S4).
* The grade's bench runs release 1.1's cases at 6.66 ns with minimum-length
  resets, sweeps the status read timing over the ring phase (S2) and reads the
  tables back against the model after every swap (S3). Its closing run and
  worst paths are in runs/f150-closing.rst. Its views read back alone within
  0.10 ns, and the integration notes cover it.

Open, or known weak:

* `padstow_ifr_eco1:equiv:registers` stays pending with its `tool:` reason
  (23 next states of one Farrow product undecided); `make eco-equivalence`,
  a full proof, stands in (runs/eco-equivalence.rst).
* A time-base load within 16 cycles after a boundary marker during a run
  makes the cut-short block's slots leave as valid zeros, in release 1.1 and
  the grade alike, where the specification and the model give them their
  block's parameters. A probe found it, and no bench run reaches it
  (runs/probe-timebase-load.rst, review row S5).
* The grade's bench never simulates a late synchronizer, so reads at the 11th
  edge outside the 40 ps window and at the 12th are allowed but not seen. Its
  latency comes from `+port_latency` beside `PORT_LATENCY`, and only the RTL's
  assertion and `make check-latency` tie the two.
* The derivative's global route leaves six gcell edges one track over the
  derated capacity (runs/groute-taps2.rst).
* The cell counts are 50k to 59k against the plan's 33k and 39k (the grade's
  51,660 is inside its own plan of 52,000). There are no Metal5 straps over
  the logic, and metal density is unchecked. The SRAMs are black boxes to DRC
  and LVS. The SPEF corners are one nominal extraction, scaled. There is no
  capture-mode timing and no ATPG.
* The locked benches of releases 1.0 and 1.1 keep a 280 ns ring reset in
  four-state simulation (D9), and mutant 104 stays a listed miss there.
  Release 1.1's RTL can start with a random pending set when its synchronized
  reset starts low, which its locked bench does not draw. Mutant survivors
  90 and 96 at the grade are judged unreachable by simulation, not by proof.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It builds release 1.0, the derivative and the grade through placement with
their gates and layout checks, the equivalence of each placed netlist and
early sign-off, then the sign-off command's lock, design, bench and mutant
checks at each level, with coverage at releases 1.0 and 1.1.

`make signoff` rebuilds all four levels from the RTL to the GDS and the
hand-off views, runs the sign-off command on each in turn, and runs the
project's own checks, worst-path and congestion reports on each layout.
`make release` runs the release bars on `padstow_ifr`, `padstow_ifr_taps2`
and `padstow_ifr_f150` and the whole run on `padstow_ifr_eco1`, whose release state is SIGNOFF OPEN
on its one pending `tool:` row with `make eco-equivalence` passing; anything
else open or failed there fails the target. `make final`, `make eco1`,
`make taps2-final` and `make f150-final` stop at a level's GDS and views.
`make own-check-faults`, `make own-check-faults-taps2` and
`make own-check-faults-f150` run each own check on its broken input, where it
must fail. `build/` should be a link to a folder outside the checkout.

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
