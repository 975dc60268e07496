Releases
========

The repository holds eight levels of Padstow-IFR. Each has its own sign-off
configuration in ``signoff/`` and its own build folder, and ``make signoff``
rebuilds all eight from a clean checkout.

==========================  =======  ===================================================  ====================
Level                       Release  What it is                                           Tag
==========================  =======  ===================================================  ====================
``padstow_ifr``             1.0      the block at one memory tap, four SRAMs              ``v1.0`` (53c2713)
``padstow_ifr_eco1``        1.1      memory test of the playout SRAM, a functional ECO    ``v1.1`` (cb80999)
                                     on release 1.0's layout
``padstow_ifr_taps2``       1.2      the two-tap derivative, six SRAMs, its own layout    ``v1.2`` (4f38dbb)
``padstow_ifr_f150``        1.3      release 1.1's function at 150 MHz, release 1.0's     ``v1.3`` (e1aa089)
                                     outline and release 1.1's pins
``padstow_ifr_eco2``        1.4      release 1.1 with the time-base load and table-swap   ``v1.4`` (7f44b1a)
                                     fixes, a functional ECO on release 1.1's layout
``padstow_ifr_f150_eco2``   1.7      the grade with the same fixes and the SRAM pin       ``v1.7``
                                     reset and SWAP edge fixes, laid out again from
                                     synthesis on the grade's floorplan, with spare
                                     cells; up to release 1.6 a functional ECO on the
                                     grade's layout
``padstow_ifr_taps2_eco2``  1.7      the derivative with the same fixes, laid out again   ``v1.7``
                                     from synthesis on release 1.2's floorplan, with
                                     spare cells; up to release 1.6 a functional ECO on
                                     release 1.2's layout
``padstow_ifr_respin``      1.7      release 1.4's one-tap RTL with the same two fixes,   ``v1.7``
                                     laid out from synthesis on release 1.0's outline
                                     and pins, with spare cells
==========================  =======  ===================================================  ====================

Sources
-------

``rtl/``, ``model/``, ``tb/`` and ``design.json`` are release 1.0 and match
the locked copies of the specification. The later levels are patches that
make applies to a copy under ``build/``: ``eco/*.patch`` for release 1.1,
then ``taps2/*.patch`` for the derivative, or ``f150/*.patch`` for the
150 MHz grade. Release 1.4 adds ``eco2/*.patch`` after release 1.1's and
``f150_eco2/*.patch`` after the grade's, and release 1.5 adds
``taps2_eco2/*.patch`` after the derivative's. The respin applies release
1.1's and release 1.4's patches. Release 1.7 adds ``rtl-1.7.patch`` and
``tb-1.7.patch`` after the last patches of ``padstow_ifr_f150_eco2``,
``padstow_ifr_taps2_eco2`` and ``padstow_ifr_respin``, in the folder of each
level. Every patch applies with
``--fuzz=0``, so a hunk that no longer fits stops the build. The derivative's
RTL freeze is commit ``5afe404``, the grade's ``730922a``, release 1.4's
``e93f8aa`` and release 1.5's ``8b0db67``.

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

Release 1.4: the time-base load and table-swap fixes
----------------------------------------------------

A probe after release 1.3 found that a ``TIMEBASE_HI`` load 1 to 16 slots
after a boundary sends the cut-short block's slots out as valid zeros, and
reading the RTL for it found that a load one slot after a swap's boundary
splits the predistorter's and the updater's banks (review rows F1 to F5,
runs/timebase-load-analysis.rst). Release 1.4 fixes both in the two parts
that carry release 1.1's function, each as a functional ECO on its released
layout with a set of spare cells: ``padstow_ifr_eco2`` on release 1.1 and
``padstow_ifr_f150_eco2`` on the grade. Each keeps its predecessor's pins, pin
order, outline, placement and clock tree, which its sign-off configuration
holds in a ``[frozen]`` table, and reads ``ID`` revision 3. The model now
decides a stop at a boundary from the port while a load is in flight, and
the new ``loads`` run reaches every load position from four slots before a
boundary to 25 after, with the updater working. The errata probe ran the same
runs on every earlier release (runs/errata-probe.rst), and the integration
notes state what each release does. The two-tap derivative keeps both
defects. The ECOs, their sign-off and their worst paths are in
runs/eco-1.4.rst.

Release 1.4 is commit ``7f44b1a`` (tag ``v1.4``). ``make release`` on a
clean checkout of it (run ``release-1.4``, runs/release-1.4.rst) gave SIGNOFF
PASS under the release bars for release 1.0, the derivative, the grade and the
grade's ECO, and SIGNOFF OPEN on the pending ``tool:`` rows for both ECO
levels on release 1.0's cells, with their equivalence proofs passing. All
twelve layout hashes matched. The figures of every level in that run:

====================================  ===============  ===============  =============  =============  ===============  ==============
Figure                                ``padstow_ifr``  ``_eco1``        ``_taps2``     ``_f150``      ``_eco2``        ``_f150_eco2``
====================================  ===============  ===============  =============  =============  ===============  ==============
Core period                           7.27 ns          7.27 ns          7.27 ns        6.66 ns        7.27 ns          6.66 ns
Verdict                               PASS, release    OPEN, ``tool:``  PASS, release  PASS, release  OPEN, ``tool:``  PASS, release
Setup slack, func, slow               +0.520 ns        +0.252 ns        +0.445 ns      +0.241 ns      +0.203 ns        +0.187 ns
Hold slack, fast                      +0.068 ns        +0.066 ns        +0.056 ns      +0.069 ns      +0.066 ns        +0.072 ns
Shift setup, slow                     +14.93 ns        +14.91 ns        +14.21 ns      +15.18 ns      +14.91 ns        +15.18 ns
Die area (um2)                        2,290,020        2,290,020        2,939,669      2,290,020      2,290,020        2,290,020
Cells after synthesis                 50,120           50,346           59,007         51,660         50,881           52,051
Power, workload                       42.0 mW          42.5 mW          44.8 mW        47.4 mW        42.6 mW          47.5 mW
Static IR drop                        0.060%           0.061%           0.058%         0.071%         0.061%           0.071%
Port registers from the mean arrival  0.103 ns         0.109 ns         0.064 ns       0.144 ns       0.104 ns         0.140 ns
Coverage, lines and branches          98.9%, 98.2%     99.2%, 98.5%     100%, 99.4%    99.8%, 99.6%   99.2%, 98.5%     99.8%, 99.6%
Mutants, all and control              29/30, 17/20     29/30, 17/20     29/30, 18/20   30/30, 18/20   29/30, 18/20     30/30, 18/20
Accumulator loop slack                +1.561 ns        +1.582 ns        +2.012 ns      +1.435 ns      +1.441 ns        +1.439 ns
====================================  ===============  ===============  =============  =============  ===============  ==============

Every figure of releases 1.0 to 1.3 equals that of run ``release-1.3``.

Release 1.5: the same fixes in the two-tap derivative
-----------------------------------------------------

The errata probe found both defects in the derivative too, at both taps
(runs/errata-probe.rst). Release 1.5 fixes them as ``padstow_ifr_taps2_eco2``,
a functional ECO with spare cells on release 1.2's layout (review rows G1 to
G4, runs/eco-1.5.rst). It keeps release 1.2's pins, pin order, outline,
placement and clock tree, and reads ``ID`` 0x1F5B0003. Its bench runs
``loads`` at two taps, with both taps' whole shadow tables written before each
armed swap, and joins ``underrun`` and ``memflush`` to stay at twelve runs.
Its spare cells keep out of the mouths of channels A, B and C, and the new
cells of the patch are placed with the patch's own loads counted, which was
the cause of release 1.4's overflowed edges on release 1.1
(runs/groute-eco2.rst). The errata probe also ran the host rule of the
integration notes at releases 1.0 to 1.3, where it holds.

Release 1.5 is commit ``b1f0e36`` (tag ``v1.5``). ``make release`` on a
clean checkout of it (run ``release-1.5``, runs/release-1.5.rst) gave SIGNOFF
PASS under the release bars for release 1.0, the derivative, the grade and
both ECOs on them, and SIGNOFF OPEN on the pending ``tool:`` rows for both
ECO levels on release 1.0's cells, with their equivalence proofs passing. All
fourteen layout hashes matched. The figures of every level in that run:

====================================  ===============  ===============  =============  =============  ===============  ==============  ==============
Figure                                ``padstow_ifr``  ``_eco1``        ``_taps2``     ``_f150``      ``_eco2``        ``_f150_eco2``  ``_taps2_eco2``
====================================  ===============  ===============  =============  =============  ===============  ==============  ==============
Core period                           7.27 ns          7.27 ns          7.27 ns        6.66 ns        7.27 ns          6.66 ns         7.27 ns
Verdict                               PASS, release    OPEN, ``tool:``  PASS, release  PASS, release  OPEN, ``tool:``  PASS, release   PASS, release
Setup slack, func, slow               +0.520 ns        +0.252 ns        +0.445 ns      +0.241 ns      +0.203 ns        +0.187 ns       +0.436 ns
Hold slack, fast                      +0.068 ns        +0.066 ns        +0.056 ns      +0.069 ns      +0.066 ns        +0.072 ns       +0.057 ns
Shift setup, slow                     +14.93 ns        +14.91 ns        +14.21 ns      +15.18 ns      +14.91 ns        +15.18 ns       +14.21 ns
Die area (um2)                        2,290,020        2,290,020        2,939,669      2,290,020      2,290,020        2,290,020       2,939,669
Cells after synthesis                 50,120           50,346           59,007         51,660         50,881           52,051          59,317
Power, workload                       42.0 mW          42.5 mW          44.8 mW        47.4 mW        42.6 mW          47.5 mW         44.8 mW
Static IR drop                        0.060%           0.061%           0.058%         0.071%         0.061%           0.071%          0.058%
Port registers from the mean arrival  0.103 ns         0.109 ns         0.064 ns       0.144 ns       0.104 ns         0.140 ns        0.062 ns
Coverage, lines and branches          98.9%, 98.2%     99.2%, 98.5%     100%, 99.4%    99.8%, 99.6%   99.2%, 98.5%     99.8%, 99.6%    100%, 99.4%
Mutants, all and control              29/30, 17/20     29/30, 17/20     29/30, 18/20   30/30, 18/20   29/30, 18/20     30/30, 18/20    29/30, 18/20
Accumulator loop slack                +1.561 ns        +1.582 ns        +2.012 ns      +1.435 ns      +1.441 ns        +1.439 ns       +2.005 ns
====================================  ===============  ===============  =============  =============  ===============  ==============  ==============

Every figure of releases 1.0 to 1.4 equals that of run ``release-1.4``.

Release 1.6: the one-tap respin
-------------------------------

``padstow_ifr_eco2`` carries every fix at one tap but is SIGNOFF OPEN on its
``tool:`` equivalence row, because the ECO keeps release 1.0's multiplier
cells while a synthesis of the patched RTL recodes them. Release 1.6 lays the
same RTL out again from synthesis to GDS, as ``padstow_ifr_respin``, on
release 1.0's die, SRAM placement, channels, keep-outs, corridor, grid and
clock-tree scheme, with release 1.0's stages and the level's settings
(review rows H1 to H3, runs/respin-first.rst, runs/respin-record.rst). Its
pins, pin order and outline are release 1.0's, held by the ``frozen`` item of
its sign-off, and its abstract differs from release 1.0's only in the pins'
antenna figures, so it drops into the place of releases 1.0, 1.1 and 1.4. Its
``ID`` reads 0x1F5A0003, as at release 1.4. Spare cells are placed after
placement and before the clock trees, fixed, with standing cells moved aside,
out of zones that include the west mouths of channels A and B from the
level's first global route, and the SRAM clock lead is derived again from the
kit's Liberty (0.50 ns). The sign-off command proves its final netlist equal
to the RTL, and a fresh global route of the final layout has no gcell edge
over capacity. Release 1.6 also adds the test-mode load check to every level's
own checks (review row H2) and the route ensemble of release 1.5 as a make
target (runs/groute-ensemble.rst).

Release 1.6 is commit ``62993c0`` (tag ``v1.6``). ``make release`` on a
clean checkout of it (run ``release-1.6``, runs/release-1.6.rst) gave SIGNOFF
PASS under the release bars for release 1.0, the derivative, the grade, both
ECOs on them and the respin, and SIGNOFF OPEN on the pending ``tool:`` rows
for both ECO levels on release 1.0's cells, with their equivalence proofs
passing. All sixteen layout hashes matched. The figures of every level in
that run:

====================================  ===============  ===============  =============  =============  ===============  ==============  ===============  =============
Figure                                ``padstow_ifr``  ``_eco1``        ``_taps2``     ``_f150``      ``_eco2``        ``_f150_eco2``  ``_taps2_eco2``  ``_respin``
====================================  ===============  ===============  =============  =============  ===============  ==============  ===============  =============
Core period                           7.27 ns          7.27 ns          7.27 ns        6.66 ns        7.27 ns          6.66 ns         7.27 ns          7.27 ns
Verdict                               PASS, release    OPEN, ``tool:``  PASS, release  PASS, release  OPEN, ``tool:``  PASS, release   PASS, release    PASS, release
Setup slack, func, slow               +0.520 ns        +0.252 ns        +0.445 ns      +0.241 ns      +0.203 ns        +0.187 ns       +0.436 ns        +0.530 ns
Hold slack, fast                      +0.068 ns        +0.066 ns        +0.056 ns      +0.069 ns      +0.066 ns        +0.072 ns       +0.057 ns        +0.074 ns
Shift setup, slow                     +14.93 ns        +14.91 ns        +14.21 ns      +15.18 ns      +14.91 ns        +15.18 ns       +14.21 ns        +14.74 ns
Die area (um2)                        2,290,020        2,290,020        2,939,669      2,290,020      2,290,020        2,290,020       2,939,669        2,290,020
Cells after synthesis                 50,120           50,346           59,007         51,660         50,881           52,051          59,317           50,881
Power, workload                       42.0 mW          42.5 mW          44.8 mW        47.4 mW        42.6 mW          47.5 mW         44.8 mW          42.8 mW
Static IR drop                        0.060%           0.061%           0.058%         0.071%         0.061%           0.071%          0.058%           0.089%
Port registers from the mean arrival  0.103 ns         0.109 ns         0.064 ns       0.144 ns       0.104 ns         0.140 ns        0.062 ns         0.078 ns
Coverage, lines and branches          98.9%, 98.2%     99.2%, 98.5%     100%, 99.4%    99.8%, 99.6%   99.2%, 98.5%     99.8%, 99.6%    100%, 99.4%      99.2%, 98.5%
Mutants, all and control              29/30, 17/20     29/30, 17/20     29/30, 18/20   30/30, 18/20   29/30, 18/20     30/30, 18/20    29/30, 18/20     29/30, 18/20
Accumulator loop slack                +1.561 ns        +1.582 ns        +2.012 ns      +1.435 ns      +1.441 ns        +1.439 ns       +2.005 ns        +1.804 ns
====================================  ===============  ===============  =============  =============  ===============  ==============  ===============  =============

Every figure of releases 1.0 to 1.5 equals that of run ``release-1.5``.

Release 1.7: SRAM pins at a core reset, and the SWAP edge
---------------------------------------------------------

Two faults lay in the RTL of the respin and of the grade's and the
derivative's fixed levels. A core reset cleared the registers at the SRAM
pins at the fall of ``rst_n``, between ``clk`` edges, so a reset during a
write could put a part-cleared word into another entry of that SRAM. A
``SWAP`` write took effect one edge after its edge E, so a reference due at
E + 1 still paired and updated the entry that the swap then made active.
Release 1.7 mends both in one patch per level (``rtl-1.7.patch``) and tests
both in the level's bench (``tb-1.7.patch``): rules in the SRAM wrappers that
no macro pin moves except at a rising ``clk`` edge, a sweep of ``rst_n`` over
each kind of SRAM write with every word read back, and a sweep of the
``SWAP`` write's edge around a reference's feedback edge. Without the RTL
patch the bench fails at every level (``make LEVEL-bench-faults-1.7``).

The registers that drive SRAM pins take a copy of the core reset that
asserts at the first ``clk`` edge after the fall and is released with the
core reset, from a second chain in the core reset synchronizer. The edge
relation that this rests on is measured on each layout
(``make check-sram-reset-race``). The three levels are laid out again from
synthesis on their floorplans, pins and pin order, with spare cells; the
grade's and the derivative's levels run a timing ECO on their routed layouts
before the final stage (runs/release-1.7-fixes.rst). Their ECO stages of
releases 1.4 and 1.5 are no longer built; they ran last at commit
``88cc6a2``. Whole sign-off runs with ``--record`` on the layouts of commit
``823cca8`` (runs ``record-1.7-respin``, ``record-1.7-taps2`` and
``record-1.7-f150``) give SIGNOFF PASS at all three levels:

====================================  ============  ===============  ==============
Figure                                ``_respin``   ``_taps2_eco2``  ``_f150_eco2``
====================================  ============  ===============  ==============
Core period                           7.27 ns       7.27 ns          6.66 ns
Verdict                               PASS          PASS             PASS
Setup slack, func, slow               +0.605 ns     +0.377 ns        +0.446 ns
Hold slack, fast                      +0.055 ns     +0.114 ns        +0.087 ns
Shift setup, slow                     +13.56 ns     +12.55 ns        +14.18 ns
Cells after synthesis                 51,014        59,455           51,971
Power, workload                       42.5 mW       45.9 mW          47.1 mW
Static IR drop                        0.070%        0.132%           0.074%
Port registers from the mean arrival  0.112 ns      0.199 ns         0.071 ns
Coverage, lines and branches          99.2%, 98.5%  100.0%, 99.4%    99.8%, 99.6%
Mutants, all and control              29/30, 18/20  29/30, 18/20     30/30, 18/20
Accumulator loop slack                +1.871 ns     +1.871 ns        +1.670 ns
====================================  ============  ===============  ==============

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
``release-1.4``        all six levels, ``make release``            runs/release-1.4.rst
``signoff-1.4``        all six levels, ``make signoff``            runs/release-1.4.rst
``release-1.5``        all seven levels, ``make release``          runs/release-1.5.rst
``drc_extra_1.5``      release 1.5's layout, extra DRC rules       runs/release-1.5.rst
``release-1.6``        all eight levels, ``make release``          runs/release-1.6.rst
``drc_extra_1.6``      release 1.6's layout, extra DRC rules       runs/release-1.6.rst
``record-1.7-*``       the three release 1.7 levels, whole         runs/release-1.7-fixes.rst
                       sign-off with ``--record``
``rebuild-1.7``        the other five levels with release 1.7's    runs/release-1.7-fixes.rst
                       flow, to their recorded hashes
``so47``               all eight levels, ``make signoff`` on a     runs/signoff-1.7.rst
                       clean checkout of ``df5ff79``
=====================  ==========================================  =====================================

The final DEF and GDS hashes of every level are in runs/layouts.sha256, which
``make signoff`` compares. The table of all runs is runs/runs.csv, and the
figures of each sign-off run are in runs/signoff.csv.
