# Padstow-IFR

Padstow-IFR is the uplink IF regenerator of a LEO ground-station modulator. It
resamples the modulator's shaped complex samples with a Doppler-ramped ratio,
shifts them with a ramped NCO, scales them with a ramped power gain and
predistorts them with tables that an LMS updater learns from the monitor
receiver, and sends one complex 16-bit sample to the converter every clock.
Ephemeris cubics, written over a register ring, drive the ramps. A 128-bit
monitor bus passes through in two register stages. The block is signed off
flat as `padstow_ifr` in IHP SG13G2 at 137.5 MHz: 50,120 cells after
synthesis and four SRAMs. Release 1.1 adds a memory test of the playout SRAM
over the ring, built as a functional ECO on release 1.0's layout. Release
1.2 adds the two-tap block `padstow_ifr_taps2` as a derivative with six SRAMs
and a layout of its own; its first part, from the specification to a routed
layout and a whole sign-off run, is below, and its closure is still open.

![Routed layout of release 1.1](doc/layout.png)

The routed layout of release 1.1 (1,790.5 x 1,279.0 um), drawn from its final
GDS by flow/scripts/picture.py (`make picture`): the four SRAMs in gray with
their outlines, standard cells as their merged outlines (flip-flops dark green,
other logic light green; fill and decap cells left out), and in blue the
Metal2 and Metal4 wires over 50 um long between the `adc_in` and `adc_out`
pins, which mark the pass-through corridor in the western third. The
TopMetal1 and TopMetal2 supply straps are left out. From the top of the
column: the segment SRAM, channel A, the playout SRAM and the first table SRAM
back to back, channel B and the second table SRAM.

## Release 1.2, first part: the two-tap derivative

`padstow_ifr_taps2` is release 1.1's function at `MEMORY_TAPS = 2`: two
predistorter taps with one tap sum, four table SRAMs under one bank bit, the
LMS updater at half the step for each tap, and the same ports, clocks, modes,
throughput and 25-cycle latency. Its sources are a copy of release 1.0's
with release 1.1's patches and then its own (`taps2/`) applied with
`--fuzz=0`, so `rtl/`, `model/`, `tb/`, `design.json` and `eco/` stay as
released and both releases rebuild byte for byte. Its RTL freeze is commit
`5afe404` (`taps2/rtl.patch`, unchanged since).

![Routed layout of the two-tap derivative](doc/layout_taps2.png)

The routed layout of the derivative (2,028.68 x 1,449.06 um), drawn as the
one above: six SRAMs in the east column as three facing pairs (segment SRAM,
channel A, playout SRAM and tap 0's first table SRAM, channel B, tap 0's
second and tap 1's first table SRAM, channel C, tap 1's second table SRAM),
the corridor's Metal2 and Metal4 wires in blue.

`make signoff-taps2 THREADS=6` (run `taps2-first`, runs/taps2-first.rst)
passed every check but `record`, for which eight figures had not yet been
recorded; with them recorded, the whole sign-off of run `taps2-second`
(runs/taps2-second.rst) gave **SIGNOFF PASS** with 30 checks passed. Every
own check passed on its layout. The figures below are those of run
`taps2-first` (commit `505a7f2`), which `taps2-second` repeated.

| Target | Specification or plan | Derivative | Run |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 7.27 ns | setup slack +0.445 ns | sign-off `slack` |
| Hold, fast and slow corners | met | +0.056 ns (fast) | sign-off `slack` |
| Scan shift, 25 MHz | met | setup +14.21 ns, hold +0.056 ns | sign-off `slack` |
| Outline | 1.4:1, 53% at the start of placement | 2,028.68 x 1,449.06 um, 2,939,669 um2 (goal at most 2,940,000) | sign-off `goals` |
| Cells | specification 39,000, plan 58,000, limit 78,000 | 59,007 after synthesis (runs/cell-count-taps2.rst) | sign-off `size` |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | bench `workload` |
| Segment and table swaps of both taps, bit-exact | at least 20 each | 44 and 29 (`swaps`); 152 and 111 at most | bench |
| Both taps' tables over the ring | every word | every word of tap 1, written, read, copied and read back | bench `ring_tables`, `swapsweep` |
| LMS step at two taps (review D2) | table error shrinks over 20 swaps | 3,290.9 to 4.2 LSB over 24 updates | bench `closedloop` |
| Swap during the copy (review D3) | error response, copy within 260 cycles | 220 refused writes over every cycle of the copy | bench `swapsweep` |
| Latency, playout read to port (review D4) | 25 cycles, at most 27 | 25 cycles; `lms` bit for bit | `make check-latency`, bench `lms` |
| Accumulator loop | one cycle, no exception | slack +2.01 ns | `make check-loop` |
| Pass-through | exactly two scanned stages | 128 of 128 bits | `make check-passthrough` |
| Port registers | within 0.218 ns of the mean arrival | 0.061 ns | `make checks`, sign-off `clocks` |
| Scan | eight chains | 978, 6 x 977 on `clk`, 136 on `ring_clk`, flushed | `make check-scan-shift` |
| Static IR drop | 3% per rail | 0.058% | sign-off `ir` |
| Power, workload | none | 44.8 mW | sign-off `power` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.3% lines, 98.7% branches; 29 of 30, 17 of 20 | sign-off `coverage`, `mutants` |
| DRC, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Global route | no overflow | 6 gcell edges one track over the derated capacity, all with free tracks | the flow's global route |

Open for the derivative: the six gcell edges over the derated capacity at
channel A's south-west corner and channel B's west mouth (eleven floorplan
trials did not remove them, runs/layout-taps2-first.rst); the bench never
reaches the LMS update's saturation at two taps; the mutant survivors 20, 93,
96 and 104 were analysed at one tap only; 632 of 22,919 compare points of the
command's `rtl` check rest on random cycles; the questions that the
specification text leaves open for the bench (the edge from which the copy's 260
cycles count, whether `u(n - 1)` carries across a block boundary within a
run, and how closely "both resets together" must coincide) are answered by
the bench's reading, not yet by the specification. The release of the
derivative follows its closure.

## Release 1.1

Release 1.1 is commit `cb80999` (tag `v1.1`). It adds `CONTROL.MEM_TEST`
and the `PLAYOUT` window, which give the ring every word of the playout SRAM
for a memory test, as a functional ECO on release 1.0's final layout: pins,
pin order, outline, SRAM placement, grid and clock trees stay as released,
and no standing cell moves. The RTL, model and bench changes are patches in
`eco/`, which the build applies to a copy, so `rtl/`, `model/`, `tb/` and
`design.json` remain release 1.0; the locked copies of them, and of the
limits, pass the sign-off command's lock check at both levels.

`make signoff` on a clean checkout of `cb80999` with an empty build folder
(run `release-1.1`, runs/eco-1.1.rst) rebuilt release 1.0 and then the ECO,
and gave **SIGNOFF PASS** for both levels. That run compared the ECO's final
netlist with the patched netlist that its own apply stage writes.

Since then `files.synth` of `padstow_ifr_eco1` is the synthesis of the
patched RTL, as the sign-off help asks after a functional change. Against it
the command's `equiv` check leaves 23 next states of one Farrow product
undecided (runs/eco-equivalence.rst), so the ECO level stands at **SIGNOFF
OPEN** with that one pending row, whose reason starts with `tool:`. The
project's equivalence proof of the final netlist against the patched RTL
(`make eco-equivalence`, exit 0, part of `make signoff`) stands in for it.
`make signoff` on a clean checkout of `f996b34` (run `release-1.2a`,
runs/rebuild-1.2a.rst) rebuilt both releases with the recorded final DEF
SHA-256 of each. Once the ECO level's recorded `synth_cells` figure had been
corrected, its whole sign-off ran again on that build (run `eco1-resign`)
and left only the pending item open.
The ECO's patch no longer depends on the machine's speed or the thread
count, and the bench now covers both resets during a window access and the
edge at which `mod_ready` rises (runs/eco-patch-repeat.rst, review rows M5
and M6).

## Targets and results

Figures from run `release-1.2a` (commit `f996b34`), equal to those of run
`release-1.1` except coverage, which the two new tests raised; release 1.0's
from the same run, equal to those of its own release run.

| Target | Specification | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), OCV 5% | 7.27 ns | setup slack +0.252 ns | +0.520 ns | sign-off `slack` |
| Hold, fast and slow corners | met | +0.066 ns (fast) | +0.068 ns | sign-off `slack` |
| Scan shift, 25 MHz | met | setup +14.91 ns, hold +0.066 ns | +14.93 ns, +0.068 ns | sign-off `slack` |
| Outline | at most 2,291,000 um2 (1.4:1, 53% at start) | 1,790.5 x 1,279.0 um, 2,290,020 um2, unchanged | same | sign-off `goals`, `frozen` |
| Pins, pin order, outline, placement, clock tree | as released | 0 changes, new flops and swept gates listed | n/a | sign-off `frozen` |
| ECO size | from the patch estimate | 1,242 cells added, 627 removed, 0 moved, 3,122 nets rerouted | n/a | sign-off `goals` |
| Playout SRAM test reach | every word over the ring | 256 words, both halves, address and complement | none | bench `memtest` |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | 1,000 | bench `workload` |
| Segment swaps bit-exact | at least 20 | 152 | 152 | bench `segments` |
| Table swaps bit-exact | at least 20 | 29 | 29 | bench `swaps` |
| Latency, playout read to port | fixed, at most 27 cycles | 25 cycles | 25 cycles | `make check-latency` |
| Accumulator loop | one cycle, no exception | slack +1.58 ns | +1.56 ns | `make check-loop` |
| Pass-through | exactly two scanned stages | 128 of 128 bits | 128 of 128 bits | `make check-passthrough` |
| Static IR drop | 3% per rail | 0.061% | 0.060% | sign-off `ir` |
| Power, workload | none | 42.5 mW | 42.0 mW | sign-off `power` |
| Port registers | within 3% of the period of the mean arrival | 0.109 ns | 0.098 ns | sign-off `clocks`, `make checks` |
| Scan | eight chains | 804, 804, 817, 818, 817, 804, 804 on `clk`, 136 on `ring_clk`, flushed | 7 x 804, 136 | `make check-scan-shift` |
| Control outputs after reset | never unknown | none unknown | none unknown | `make check-xprop`, `check-xprop-netlist` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.1% lines, 98.5% branches; 29 of 30, 17 of 20 | 98.9%, 98.2%; 29 of 30, 17 of 20 | sign-off `coverage`, `mutants` |
| Cells | planned 33,000, limit 66,000 | 50,346 after synthesis of the patched RTL | 50,120 | synthesis, sign-off `size` |
| Layout equivalence | proved | open in `equiv`: 23 Farrow next states undecided; full proof by `make eco-equivalence` | proved | sign-off `equiv`, `make eco-equivalence` |
| DRC, LVS, antennas | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Hand-off views | read back alone | within the 0.10 ns tolerance of flat timing | outputs within 0.033 ns | `make readback` |

The drop is an estimate: sign-off feeds each rail at every TopMetal1 pin
shape, which is kinder than a chip grid that reaches the straps only where its
TopMetal2 crosses them. The worst paths behind release 1.0's slack figures
are in runs/worst-paths.rst, and the routing use by layer after global
routing, with its picture, in runs/congestion.rst. The ECO's worst setup path
is new, through the register file's read multiplexer, and the keep-out west
of the playout SRAM lost up to 14 of its free vertical tracks
(runs/eco-1.1.rst).

## Release 1.0

Release 1.0 is commit `53c2713` (tag `v1.0`). `make release` on a clean
checkout of it gave **SIGNOFF PASS** under the sign-off command's release bars
(run `release`, runs/release-1.0.rst), and the run of record `full_sixth`
(runs/signoff-sixth.rst) gave the same figures. `make signoff` still
rebuilds it unchanged: its final DEF in runs `release-1.1` and `release-1.2a`
is byte for byte the released one.

## Status

Closed in the first part of release 1.2:

* The two-tap derivative `padstow_ifr_taps2`: its limits copied from the
  specification, its specification and interface sections, review rows D1
  to D4, the RTL, model and bench patches applied with `--fuzz=0` on release
  1.1's, the bench at two taps in twelve runs (17 s), the cell count by unit,
  floorplan and flow scripts of its own beside the release ones, a routed
  layout with GDS and views, a whole sign-off run in both modes at every
  corner (SIGNOFF PASS, run `taps2-second`), its own checks, and its CI step.
* Release 1.1's findings: `files.synth` of the ECO level is the synthesis of
  the patched RTL, with the one undecided item pending and its cause found
  (runs/eco-equivalence.rst); the ECO's patch is the same at any thread count
  (runs/eco-patch-repeat.rst); the bench covers both resets during a window
  access and the edge at which `mod_ready` rises (review rows M5, M6); the
  layout picture shows the SRAM column, channels, corridor and logic.
* GDS written without timestamps, so that a rebuild gives the same bytes.

Closed in release 1.1:

* Memory test of the playout SRAM: `CONTROL.MEM_TEST`, the `PLAYOUT` window
  and their rules in the specification and the interface, review rows M1 to
  M4, the RTL, model and bench as patches in `eco/`, and the twelve-run bench
  with `memtest` and `memflush`.
* Functional ECO flow on release 1.0's final database, each stage saved:
  patched synthesis, nets matched by function and proved, changed cones
  copied, dead gates swept, new cells placed with standing cells locked, new
  flops on the released clock leaves and in the scan chains, incremental
  route and repair, fill, GDS and every hand-off view (`flow/eco.mk`).
* Sign-off of the ECO level with the frozen check against release 1.0 and
  goals on cells added, removed and moved and nets rerouted: SIGNOFF PASS,
  and every own check on its layout.
* Integration notes with the playout SRAM's test reach.

Closed in release 1.0:

* Specification, interface, unit notes, review table (R1 to R20), reference
  model and a self-checking testbench of ten runs, bit-exact at every port
  cycle, which also judges every snapshot read against its stated window.
* Full RTL at `MEMORY_TAPS = 1`, frozen at `e624d2f`, with one change since
  on a synthesis report (runs/equivalence-third.rst).
* Flow from RTL to GDS and hand-off views, driven by make, each stage saved.
* Whole sign-off from a clean checkout in both modes at every corner, with the
  outline goal: SIGNOFF PASS.
* Own checks of every target that the sign-off command does not measure, each
  seen to fail on a broken input (`make own-check-faults`).
* Hand-off views that stand alone: constraints for each mode and corner with
  port delays as numbers, SPEF for maximum and minimum RC, Liberty for each
  corner from a session of its own, read back and compared with flat timing
  (runs/views-readback.rst), and integration notes for the chip.
* Every surviving mutant named with what it changes (runs/mutant-survivors.rst).

Open, or known weak:

* The ECO patch is 867 gates against the plan's 300: synthesis regrouped the
  register file's read multiplexer, and 409 of its gates were copied anew. The
  keep-out west of the playout SRAM lost up to 14 free vertical tracks, and
  setup slack fell from +0.520 to +0.252 ns on a path through that copy.
* The sign-off command's `equiv` check of the ECO level, against the
  synthesis of the patched RTL, leaves 23 next states of
  `u_farrow.g_part[0].scaled_e8` undecided: that synthesis recodes the other
  operand of one Farrow product than release 1.0's, whose cells the ECO
  keeps, and the check stops at its conflict limit. Pending with a `tool:`
  reason in `signoff/pending`; the project's full proof of the final netlist
  against the patched RTL stands in (runs/eco-equivalence.rst).
* The ECO's net matching leaves those 23 pairs to random simulation, because
  their cones exceed its gate limit; the final proof covers them.
* The integration tables are release 1.0's; runs/eco-1.1.rst gives what
  release 1.1 changes.
* The cell count is 50,120 against the plan's 33,000 at one tap, and 59,007
  against the specification's 39,000 (plan 58,000) at two; runs/cell-count.rst
  and runs/cell-count-taps2.rst give the units and the cause. No function was
  cut or padded.
* The plan's Metal5 straps over the logic are not in the grid; the grid
  generator could not join them to the rails (runs/floorplan-grid-metal5.rst).
  Metal5 carries the grid over the SRAMs only. The drop passes without them.
* The own clock slew check (`make checks`) judges nothing at either level,
  because the constraints set no clock-path transition limit; it says so in
  its log. The sign-off command's clock checks judge the clock slew.
* Metal density was not checked, and the SRAMs are black boxes to DRC and LVS.
* Mutant 104 (the end of a segment access held by an evaluation) survives as a
  listed miss: the specification now states the rule, but no check at the
  ring port can see a shift of two core cycles. Mutants 18, 90 and 96 change
  nothing reachable, by reading and simulation, not by proof.
* The equivalence check of the final netlist against the RTL rests in part on
  random simulation (499 of 18,667 points), by the sign-off command's note;
  the check between the synthesized and final netlists is a full proof.
* The two SPEF corners are one nominal extraction with the capacitance scaled
  (1.12 and 0.88), as sign-off builds them, because the kit has one rule set.

## Using the repository

The test command, which CI runs (`.ci/run` calls its steps one by one and
counts them), is:

    make ci

It runs the flow through placement with its gates (`flow-gates`), the layout
check of the floorplan and scan targets (`check`, `check-fails`), the
equivalence check of the placed netlist (`equivalence`), the early sign-off of
the placed layout (`early`), the sign-off command's lock, design, bench,
coverage and mutant checks (`ci-signoff`), for release 1.1 the patched
synthesis with its equivalence check and the same sign-off checks of the ECO
level (`ci-eco`), and for the two-tap derivative its own step (`ci-taps2`).
It took 954 s from a fresh clone of `93c6498` at four threads and four
sign-off jobs, beside a whole sign-off run (runs/ci-time.rst).

`make signoff` rebuilds release 1.0 from the RTL to the GDS, builds the
release 1.1 ECO on it, runs the sign-off command on both levels, and runs the
project's own checks, the worst-path reports and the ECO's figures on both
layouts. `make release` does the same under the command's release bars.
`make final` stops at release 1.0's GDS and hand-off views, and `make eco1`
at the ECO's GDS and figures (`make eco-views` adds its views). `make
own-checks` and `make own-checks-eco` run the own checks on the last layouts,
and `make own-check-faults` runs each of them on its broken input, where it
must fail. The ECO's patch is the same at any thread count
(runs/eco-patch-repeat.rst).

The two-tap derivative has targets of its own while it is open. `make
taps2-final` builds its layout, GDS and views from its patched sources into
`build/padstow_ifr_taps2`, and `make signoff-taps2` runs the sign-off command
on it with its own checks. `make own-checks-taps2` and `make
own-check-faults-taps2` run the own checks and their broken inputs on its
last layout. `make ci` also runs `ci-taps2`: its flow through placement with
the gates and the layout check, the equivalence check of its placed netlist,
its early sign-off, and its lock, design, bench and mutant checks.

`make release` runs the command's release bars, under which nothing may be
open, so it fails at the ECO level while its `equiv` item is pending.

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`); the flow writes all results there.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off; only its verdict SIGNOFF PASS counts as signed off. Synthesis,
layout, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also lists their versions and which
tool runs each step. OpenROAD and KLayout serve for reading layouts, pictures
and the GDS merge. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Documents

* [doc/specification.rst](doc/specification.rst): function, arithmetic,
  pipeline, resets and test mode.
* [doc/interface.rst](doc/interface.rst): ports, ring packets and registers.
* [doc/units.rst](doc/units.rst): units and their timing contract.
* [doc/floorplan.rst](doc/floorplan.rst): outline, SRAM column, pins, grid,
  clock trees and scan.
* [doc/integration.rst](doc/integration.rst): views and notes for the chip.
* [doc/design_review.rst](doc/design_review.rst): review findings and the tests
  that cover them.
* [runs/](runs/): the table of runs and a record of each run that decided
  something.
