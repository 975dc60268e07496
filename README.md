# Padstow-IFR

Padstow-IFR is the uplink IF regenerator of a LEO ground-station modulator. It
resamples the modulator's shaped complex samples with a Doppler-ramped ratio,
shifts them with a ramped NCO, scales them with a ramped power gain and
predistorts them with tables that an LMS updater learns from the monitor
receiver, and sends one complex 16-bit sample to the converter every clock.
Ephemeris cubics, written over a register ring, drive the ramps. A 128-bit
monitor bus passes through in two register stages. The block is signed off
flat in IHP SG13G2 at eight levels: release 1.0 (`padstow_ifr`, one memory
tap, four SRAMs, 137.5 MHz), its memory-test ECO (1.1), the two-tap
derivative with six SRAMs (1.2), the 150 MHz grade (1.3), functional ECOs
that fix a time-base load just after a block boundary and a table swap that
such a load could split, on release 1.1 and on the grade (1.4) and on the
derivative (1.5), and the one-tap part with every fix laid out again from
synthesis on release 1.0's outline and pins, `padstow_ifr_respin` (1.6).
[Releases](doc/releases.rst) gives every level and its figures.

![Release 1.6, the one-tap respin](doc/layout_respin.png)

`padstow_ifr_respin`'s routed layout (1,790.54 x 1,278.955 um), drawn from
its GDS by `make respin-picture`: blue squares mark its 897 spare and tie
cells in 69 clusters. The layout is pale: logic light green, flip-flops
darker, the pass-through corridor's Metal2 and Metal4 wires grey-blue, and
the four SRAMs as grey boxes.

## Targets and results

Every figure comes from run `release-1.6`: `make release` on a clean clone of
commit `62993c0` (tag `v1.6`) with an empty build folder and an empty `HOME`
(runs/release-1.6.rst). Rows judged by sign-off come from the sign-off command
in that run, and the others from the project's own checks in the same run.
The bracket gives `padstow_ifr_eco2`'s figure from the same run, the same
RTL as an ECO on release 1.1's layout. The table stays from release-1.6: the
commits after the tag change CI, records and documents, and no input of a
layout (runs/layouts.sha256 is unchanged).

| Target | Specification | `padstow_ifr_respin` (7.27 ns) | Judged by |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS under the release bars | PASS, release bars, no pending row (OPEN on a `tool:` row) | sign-off |
| Core clock, slow corner, 5% OCV, 200 ps | setup slack at least 0 | +0.530 ns (+0.203) | sign-off `slack` |
| Hold, fast corner | at least 0 | +0.074 ns (+0.066) | sign-off `slack` |
| Scan shift, 25 MHz, eight flushed chains | setup at least 0, chains flush | +14.74 ns (+14.91); 8 chains flushed | sign-off `slack`, `make check-scan-shift` |
| Port registers | within the limit of the mean clock arrival | 0.078 ns (0.104) | sign-off `clocks` |
| Static IR drop | 3% per rail | 0.089% (0.061%) | sign-off `ir` |
| Latency, playout read to port | 25 cycles | 25 | `make check-latency` |
| Accumulator loop | one cycle, no exception | +1.804 ns (+1.441) | `make check-loop` |
| Pass-through | exactly two scanned stages | 128 of 128 bits | `make check-passthrough` |
| DRC, LVS, antennas | clean | clean, with the kit's extra DRC rules (run `drc_extra_1.6`) | sign-off `drc`, `lvs`, `antenna` |
| Equivalence, final netlist to RTL | proved by sign-off | proved (pending `tool:` row) | sign-off `equiv` |
| Drop-in | pins, pin order, outline of release 1.0 | kept; 478 of 478 pins; abstract differs only in 470 pins' antenna figures | sign-off `frozen`, `make respin-same-pins`, `make respin-lef-differences` |
| Throughput, swaps | 1,000 samples per 1,000 cycles; 20 segment and 20 table swaps bit-exact | 1,000; 409 and 29 in one run | sign-off `bench` |
| Coverage, lines and branches | 90% | 99.2%, 98.5% (99.2%, 98.5%) | sign-off `coverage` |
| Mutants caught, all and control | at least 29 of 30 and 18 of 20 | 29, 18 (29, 18) | sign-off `mutants` |
| Spare cells | about 1% of the cells, out of the zones | 621 spares and 276 ties (1.11%), 66 of 66 tiles | `make respin-spare-tiles` |
| Fresh global route | no gcell edge over capacity | 0 of 175,584 (15, runs/groute-eco2.rst) | `make respin-fresh-groute` |
| Starting utilization | at most 56% | 53.37%, 53.87% with the spares | `make respin-check` |
| Power, workload | none | 42.8 mW (42.6) | sign-off `power` |

## Closed and open

Closed at commit `62993c0`, tag `v1.6`:

* Release 1.4's one-tap RTL is laid out again from synthesis to GDS as
  `padstow_ifr_respin`, on release 1.0's die, SRAM placement, channels,
  keep-outs, corridor, grid and clock-tree scheme, by release 1.0's stages
  with the level's folder and settings (runs/respin-first.rst). Its first
  synthesis is release 1.4's patched synthesis, byte for byte. It gives
  SIGNOFF PASS under the release bars with no pending row, and the sign-off
  command proves its final netlist equal to its RTL. Its pins, pin order and
  outline are release 1.0's, and its `ID` reads 0x1F5A0003, as at
  `padstow_ifr_eco2` (runs/respin-record.rst).
* Spare cells are placed after placement and before the clock trees, fixed,
  with standing cells moved aside for them, out of zones given once in the
  level's settings: the playout SRAM's widened keep-out, the corridor, and
  the west mouths of channels A and B from the level's first global route.
  The SRAM clock lead is derived again from the kit's Liberty at both
  corners (0.50 ns).
* The burn-down: the first layout left one tile without spares and one
  gcell edge over capacity in a fresh global route; spares that make room
  cleared both, and no violation was left for an ECO stage.
* Scan capture (review row H2): the integration notes state the capture
  rules, and `make check-scan-mode` classifies every load of `scan_mode` in
  every level's final netlist and fails on a load of another kind.
* The route ensemble of release 1.5 rebuilds from the checkout with `make
  groute-ensemble` (runs/groute-ensemble.rst).
* `make release` rebuilt all eight levels from a clean clone, exited 0 and
  matched all sixteen DEF and GDS hashes (runs/release-1.6.rst).

The commits after the tag add the records and documents of the release and
two fault cases of the respin's own checks (the SRAM lead and the channel
mouths); no input of a layout changed.

Closed after the tag:

* CI runs its steps side by side and stays inside its 20-minute aim.
  `.ci/run` calls `make ci`, which runs release 1.0's flow steps in one lane
  and each other level's step in a lane of its own, three lanes at once at
  five layout threads and five sign-off jobs on 15 cores. No step, check,
  level, mutant or bench run was dropped. On a fresh clone of commit
  `1ed4b9b` with an empty `HOME` and nothing else running, all 14 steps
  passed in 701 s (run `ci20`, runs/ci-time.rst). The lanes' independence,
  a comparison with a run of the same steps one after another, and a step
  failing beside the others are recorded there.
* `make signoff`, whole and without the bars, ran on a fresh clone of
  commit `bd4e050`, whose layouts are release 1.6's, and exited 0 in 263
  minutes: SIGNOFF PASS at six levels, the two ECOs on release 1.0's cells
  OPEN on their `tool:` rows only, the kit's extra DRC rules clean at every
  level, every own check passing and all sixteen hashes matched (run
  `signoff17`, runs/signoff-1.6.rst). Both `tool:` rows were tried again
  with sign-off 1.6d and are unchanged (runs/eco-equivalence.rst).

Open, or known weak:

* `padstow_ifr_eco1:equiv:registers` and `padstow_ifr_eco2:equiv:registers`
  stay pending with their `tool:` reasons; `make eco-equivalence` and
  `make eco2-equivalence`, full proofs, stand in. The respin is the part
  with every fix that signs off outright.
* The respin's mutant survivors 20, 90 and 96 rest on the analysis of
  releases 1.1 and 1.3 by simulation, not on proof.
* The rebuilt route ensemble reads 6 at most for release 1.2 where the lost
  driver read 7, and most of its moves leave the route as built.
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

It builds release 1.0, the derivative, the grade and the respin through
placement with their gates and layout checks, the equivalence of each placed
netlist and early sign-off, then the sign-off command's lock, design, bench
and mutant checks at each level, with coverage at releases 1.0, 1.1, 1.4, 1.5
and 1.6. For each ECO level of releases 1.4 and 1.5 it proves the patched
synthesis against the patched RTL. The steps run in lanes side by side, as
many at once as the cores and memory allow, at `THREADS` layout threads and
`SIGNOFF_JOBS` sign-off jobs a step (`.ci/run` gives five and five);
`CI_SLOTS=1` runs them one after another. Each step's log and status are in
`build/ci`, and the run ends with every step's name, status and time.

`make signoff` rebuilds all eight levels from the RTL to the GDS and the
hand-off views, runs the sign-off command on each in turn, and runs the
project's own checks, worst-path and congestion reports on each layout, then
compares every final DEF and GDS with runs/layouts.sha256. `make release`
runs the release bars on every level but the ECOs on release 1.0's cells,
which run whole, and whose release state is SIGNOFF OPEN on their pending
`tool:` rows with their equivalence proofs passing; anything else open or
failed fails the target. `make final`, `make eco1`, `make taps2-final`,
`make f150-final`, `make eco2`, `make f150-eco2`, `make taps2-eco2` and
`make respin-final` stop at a level's GDS and views. `make own-check-faults`,
`make own-check-faults-taps2`, `make own-check-faults-f150`,
`make own-check-faults-respin`, the `-spare-tiles-fault` and the
`-bench-faults` targets run each own check on its broken input, where it
must fail. `make groute-ensemble` rebuilds the route ensemble of release
1.5's record. `build/` should be a link to a folder outside the checkout.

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
