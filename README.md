# Padstow-IFR

Padstow-IFR is the uplink IF regenerator of a LEO ground-station modulator. It
resamples the modulator's shaped complex samples with a Doppler-ramped ratio,
shifts them with a ramped NCO, scales them with a ramped power gain and
predistorts them with tables that an LMS updater learns from the monitor
receiver, and sends one complex 16-bit sample to the converter every clock.
Ephemeris cubics, written over a register ring, drive the ramps. A 128-bit
monitor bus passes through in two register stages. The block is signed off
flat as `padstow_ifr` in IHP SG13G2 at 137.5 MHz: 50,120 cells after
synthesis and four SRAMs.

![Routed layout](doc/layout.png)

The routed layout (1,790.5 x 1,279.0 um): the SRAM column on the east edge
(segment SRAM at the top, channel A, the playout SRAM and the first table SRAM
back to back, channel B, the second table SRAM) and the logic to the west.

## Release 1.0

Release 1.0 is commit `53c2713` (tag `v1.0`). `make release` on a clean
checkout of it, with an empty build folder, gives **SIGNOFF PASS** under the
sign-off command's release bars (run `release`, runs/release-1.0.rst), and
every own check passes on the same layout. Its figures are those in the table
below, to the last digit. The items under "Open, or known weak" stay open in
this release.

## Targets and results

The design is signed off: the whole sign-off run of record (`full_sixth`,
runs/signoff-sixth.rst), `make signoff` on a clean checkout of commit
`66fd976` with an empty build folder, gives **SIGNOFF PASS** with the frozen
outline among the limits, and every own check passed on the same layout. The
RTL is frozen at `e624d2f`, with one change since at `a364c84`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), OCV 5% | 7.27 ns | setup slack +0.520 ns | sign-off `slack` |
| Hold, fast and slow corners | met | +0.068 ns (fast) | sign-off `slack` |
| Scan shift, 25 MHz | met | setup +14.93 ns, hold +0.068 ns | sign-off `slack` |
| Outline | at most 2,291,000 um2 (1.4:1, 53% at start) | 1,790.5 x 1,279.0 um, 2,290,020 um2, 52.99% | sign-off `goals`, `make check` |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | bench `workload` |
| Segment swaps bit-exact | at least 20 | 152 | bench `segments` |
| Table swaps bit-exact | at least 20 | 29 | bench `swaps` |
| Latency, playout read to port | fixed, at most 27 cycles | 25 cycles, every sample | `make check-latency` |
| Next block's parameters | within 256 cycles | 42 cycles worst | `make check-latency` |
| Snapshot read timing | 9th to 11th core edge after the request | 9th or 10th, 203 snapshots | bench `segments` |
| Accumulator loop | one cycle, no exception | no exception, slack +1.57 ns | `make check-loop` |
| Pass-through | exactly two scanned stages | 128 of 128 bits | `make check-passthrough` |
| Static IR drop | 3% per rail | 0.060% (0.72 mV), estimate | sign-off `ir` |
| Edges and layers | per the plan | pins on their edges, signals Metal2 to Metal5, TopMetal2 empty | `make check`, `make checks`, `make check-views` |
| Port registers | within 3% of the period of the mean arrival | 0.098 ns of 0.218 ns | `make checks` |
| Scan | eight chains | 7 x 804 on `clk`, 136 on `ring_clk`, all flushed | `make check-scan-shift` |
| Control outputs after reset | never unknown | none unknown, RTL and netlist | `make check-xprop`, `check-xprop-netlist` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 98.9% lines, 98.2% branches; 29 of 30 and 17 of 20 | sign-off `coverage`, `mutants` |
| Cells | planned 33,000, limit 66,000 | 50,120 after synthesis | sign-off `size` |
| DRC, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Hand-off views | read back alone | outputs within 0.033 ns of flat timing, inputs up to 0.07 ns better | `make readback` |

The drop is an estimate: sign-off feeds each rail at every TopMetal1 pin
shape, which is kinder than a chip grid that reaches the straps only where its
TopMetal2 crosses them. The block is flat, so timing across a hierarchy has
nothing to join. The worst paths behind the slack figures are in
runs/worst-paths.rst, and the routing use by layer after global routing,
with its picture, in runs/congestion.rst.

## Status

Closed:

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

* The cell count is 50,120 against the plan's 33,000; runs/cell-count.rst
  gives the units and the cause. No function was cut or padded.
* The plan's Metal5 straps over the logic are not in the grid; the grid
  generator could not join them to the rails (runs/floorplan-grid-metal5.rst).
  Metal5 carries the grid over the SRAMs only. The drop passes without them.
* The bench does not run with `MEMORY_TAPS = 2`.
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
the placed layout (`early`), and the sign-off command's lock, design, bench,
coverage and mutant checks (`ci-signoff`). It took 236 s on 15
cores from a fresh clone (runs/ci-time.rst).

`make signoff` rebuilds everything from the RTL to the GDS and runs the
sign-off command, the project's own checks and the worst-path and congestion
reports; `make release` does the same under the command's release bars. `make final` stops at the GDS
and the hand-off views. `make own-checks` runs the own checks on the last
layout, and `make own-check-faults` runs each of them on its broken input,
where it must fail.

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
