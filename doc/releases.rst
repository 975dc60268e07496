Releases
========

The repository holds four levels of Padstow-IFR. Each has its own sign-off
configuration in ``signoff/`` and its own build folder, and ``make signoff``
rebuilds all four from a clean checkout.

=======================  =======  ===================================================  ====================
Level                    Release  What it is                                           Tag
=======================  =======  ===================================================  ====================
``padstow_ifr``          1.0      the block at one memory tap, four SRAMs              ``v1.0`` (53c2713)
``padstow_ifr_eco1``     1.1      memory test of the playout SRAM, a functional ECO    ``v1.1`` (cb80999)
                                  on release 1.0's layout
``padstow_ifr_taps2``    1.2      the two-tap derivative, six SRAMs, its own layout    ``v1.2`` (4f38dbb)
``padstow_ifr_f150``     1.3      release 1.1's function at 150 MHz, release 1.0's     ``v1.3`` (e1aa089)
                                  outline and release 1.1's pins
=======================  =======  ===================================================  ====================

Sources
-------

``rtl/``, ``model/``, ``tb/`` and ``design.json`` are release 1.0 and match
the locked copies of the specification. The later levels are patches that
make applies to a copy under ``build/``: ``eco/*.patch`` for release 1.1,
then ``taps2/*.patch`` for the derivative, or ``f150/*.patch`` for the
150 MHz grade. Every patch applies with ``--fuzz=0``, so a hunk that no longer
fits stops the build. The derivative's RTL freeze is commit ``5afe404`` and
the grade's ``730922a``.

Release 1.0
-----------

Release 1.0 is the block at ``MEMORY_TAPS = 1``. ``make release`` on a clean
checkout of ``53c2713`` gave SIGNOFF PASS under the sign-off command's
release bars (run ``release``, runs/release-1.0.rst), with the same figures as
the run of record ``full_sixth`` (runs/signoff-sixth.rst). Its final DEF has
been rebuilt byte for byte in every later release run.

Closed in release 1.0:

* Specification, interface, unit notes, review table (R1 to R20), reference
  model and a self-checking testbench, bit-exact at every port cycle, which
  also judges every snapshot read against its stated window.
* Full RTL, frozen at ``e624d2f``, with one change since on a synthesis
  report (runs/equivalence-third.rst).
* Flow from RTL to GDS and hand-off views, driven by make, each stage saved.
* Own checks of the targets that the sign-off command does not measure, each
  seen to fail on a broken input (``make own-check-faults``).
* Hand-off views read back alone and compared with flat timing
  (runs/views-readback.rst), and integration notes.
* Every surviving mutant named with what it changes
  (runs/mutant-survivors.rst), the worst paths (runs/worst-paths.rst) and the
  routing use by layer (runs/congestion.rst).

Release 1.1
-----------

Release 1.1 adds ``CONTROL.MEM_TEST`` and the ``PLAYOUT`` window, which give
the ring every word of the playout SRAM for a memory test. It is a
functional ECO on release 1.0's final layout: pins, pin order, outline, SRAM
placement, grid and clock trees stay as released, and no standing cell moves.
The ECO flow (``flow/eco.mk``) synthesizes the patched RTL, matches nets by
function with proofs, copies the changed cones into the released database,
sweeps dead gates, places the new cells with the standing ones locked, hangs
the 40 new flops on released clock leaves and scan chains 2 to 4, and routes
incrementally. Its size: 1,242 cells added, 627 removed, 0 moved and 3,122 nets
rerouted. The patch is the same at any thread count
(runs/eco-patch-repeat.rst).

``make signoff`` on a clean checkout of ``cb80999`` gave SIGNOFF PASS at both
levels (run ``release-1.1``, runs/eco-1.1.rst). That run compared the final
netlist with the patched netlist of the ECO's own apply stage. Since then the
ECO level's ``files.synth`` is the synthesis of the patched RTL, as the
sign-off help asks after a functional change. The command's ``equiv`` check
then leaves 23 next states of ``u_farrow.g_part[0].scaled_e8`` undecided,
because that synthesis recodes the other operand of one Farrow product than
release 1.0's, whose cells the ECO keeps (runs/eco-equivalence.rst). The item
is pending in ``signoff/pending`` with a reason that starts with ``tool:``, and
the project's full proof of the final netlist against the patched RTL
(``make eco-equivalence``) stands in. The ECO level's release state is
therefore SIGNOFF OPEN on that one row with the proof passing, which
``make release`` accepts and nothing else.

Two tests were added after the release: both resets during a window access,
and the edge at which ``mod_ready`` rises after ``MEM_TEST`` clears (review
rows M5 and M6). Run ``release-1.2a`` (runs/rebuild-1.2a.rst) rebuilt both
releases from a clean checkout with their recorded final DEF and GDS hashes.

Release 1.2: the two-tap derivative
-----------------------------------

``padstow_ifr_taps2`` is release 1.1's function at ``MEMORY_TAPS = 2``: two
predistorter taps with one tap sum, four table SRAMs under one bank bit, the
LMS updater at half the step for each tap, and the same ports, clocks, modes,
throughput and 25-cycle latency. The specification and the interface have
sections of their own for it, and review rows D1 onwards cover it. It has its
own floorplan settings (``flow/config_taps2.mk``): an outline of 2,028.68 x
1,449.06 um from its first synthesis at 1.4:1 and 53%, six SRAMs in the east
column as three facing pairs, and channels of 438, 95 and 92 um derived from
demand (doc/floorplan.rst). Its first whole sign-off (run ``taps2-first``,
runs/taps2-first.rst) failed only ``record``, and with its figures recorded
run ``taps2-second`` (runs/taps2-second.rst) gave SIGNOFF PASS.

Release 1.2 is commit ``4f38dbb`` (tag ``v1.2``). ``make release`` on a clean
checkout of it (run ``release-1.2``, runs/release-1.2.rst) gave SIGNOFF PASS
under the release bars for release 1.0 and the derivative, with the
derivative's outline goal, and SIGNOFF OPEN on the one pending ``tool:`` row
for the ECO level with its equivalence proof passing. The closure of the
derivative added the bench checks of review rows D5 to D10, the worst-path and
global-route records (runs/taps2-second.rst, runs/groute-taps2.rst) and the
read-back of its views (runs/views-readback-taps2.rst).

Release 1.3: the 150 MHz grade
------------------------------

``padstow_ifr_f150`` is release 1.1's function closed at 6.66 ns, built
from its own synthesis on release 1.0's die, core, SRAM placement and pins
(``flow/config_f150.mk``), so that its abstract matches release 1.1's pin for
pin. Its RTL patch adds ``PORT_LATENCY`` (25) to the top, computes the CORDIC
directions in the NCO and splits the evaluator's product. The latency, the
throughput and the arithmetic are release 1.1's. The specification and the
interface have sections of their own for it, and review rows S1 to S4 cover
it. The first placed run and the first whole sign-off are in
runs/f150-first.rst, and the closing run in runs/f150-closing.rst.

Release 1.3 is commit ``e1aa089`` (tag ``v1.3``). ``make release`` on a clean
checkout of it (run ``release-1.3``, runs/release-1.3.rst) gave SIGNOFF PASS
under the release bars for release 1.0, the derivative and the grade, with
the grade's outline goal, and SIGNOFF OPEN on the one pending ``tool:`` row
for the ECO level with its equivalence proof passing. All eight layout hashes
matched. A ``make signoff`` run of the same commit beside it ran the kit's
extra DRC rules, which the release bars leave out, on every level. A probe
after the release found that a time-base load just after a boundary leaves
the cut-short block's slots as valid zeros in release 1.1 and the grade alike
(runs/probe-timebase-load.rst, review row S5). It is open.

Rebuild records
---------------

=====================  ==========================================  =====================================
Run                    What it rebuilt                             Record
=====================  ==========================================  =====================================
``release``            release 1.0 under the release bars          runs/release-1.0.rst
``release-1.1``        releases 1.0 and 1.1                        runs/eco-1.1.rst
``release-1.2a``       releases 1.0 and 1.1, timestamp-free GDS    runs/rebuild-1.2a.rst
``release-1.2``        all three levels, ``make release``          runs/release-1.2.rst
``release-1.3``        all four levels, ``make release``           runs/release-1.3.rst
``signoff-1.3``        all four levels, ``make signoff``           runs/release-1.3.rst
=====================  ==========================================  =====================================

The final DEF and GDS hashes of every level are in runs/layouts.sha256, which
``make signoff`` compares. The table of all runs is runs/runs.csv, and the
figures of each sign-off run are in runs/signoff.csv.
