Mutant survivors of the run of record
=====================================

The run of record (``full_fifth``) left six survivors: three of the 30
mutants drawn over all modules and three of the 20 in control logic. We read
the RTL behind each one, simulated it in the bench with the mutation applied
to a copy of the RTL (assertions taken out, as the mutant check does), and
either added a check that kills it or worked out why nothing at the ports or
registers changes.

Cause and fix
-------------

Two survivors were gaps in the bench.

* The model accepted a read of ``TIMEBASE_SNAP_LO`` anywhere in a window of
  40 cycles around the response, so a snapshot moved by two slots passed. The
  bench now records, for every request, the core edge count at the ring edge
  R that takes the data word and the edges at which the read may take its
  value (after the next ring edge plus three core periods, up to five).
  The model judges every ``TIMEBASE_SNAP_LO``, ``TIMEBASE_SNAP_HI`` and
  ``ACTIVE_SEGMENT`` read against the slots that leave the output register at
  exactly those edges. A read made before a run start has fixed the block
  grid after a load waits until the grid is known, and a read that can never
  be judged fails. The ``segments`` run now ends with 24 passes of reads over
  loads, muted first blocks and blocks that each take another segment slot.
* No run used a block length of 259 slots, the only length at which the first
  boundary after a swap comes after the end of the copy but before the 260
  slots that captures wait for. The ``swaps`` run now ends with four swaps at
  that length and reads the counters after the first and second boundaries.

From the ``segments`` run of the bench check:

.. code-block:: text

   snapshot reads checked: 203 TIMEBASE_SNAP_LO, 203 TIMEBASE_SNAP_HI, 212 ACTIVE_SEGMENT (26 of them across a block boundary)
   snapshot edge E after ring edge R: 9 to 10 core edges, 61.823 to 69.015 ns; R to the next core edge 0.009 to 7.259 ns
   snapshot reads before a run start fixed the block grid: 73; left out near a core reset: 0

The first statement of the rule in the specification placed the window one
core edge early (after two core periods, up to four). With it, every
snapshot fell on the latest edge allowed, because the read executes in the
cycle after the third core edge and the response register takes the value at
the fourth. We corrected the statement to that structure, with one more edge
for a synchronizer that resolves late, and changed no RTL. The lines above
come from the bench against the first window; the corrected window contains
all of those edges.

The mutant that moved the snapshot fails in the ``ring`` run:

.. code-block:: text

   model: TIMEBASE_SNAP_LO read at cycles 24941..25002 returned 06006071; the slots that leave
   the output register at edges 24958..24959 (ring edge after cycle 24949) have port times
   000006006072..000006006073

A bench argument ``+snapshot_skew=N`` adds N to every ``TIMEBASE_SNAP_LO``
read before it is judged. With ``+test=segments +snapshot_skew=2`` the run
fails at the first snapshot, which shows that the check works on a bad value.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 5 12 8 16 30 30

   * - Draw
     - No.
     - Unit
     - Line
     - Mutation
     - What it changes
     - Answer
   * - all
     - 18
     - evaluator
     - 152
     - ``phase[1]`` stuck at 0 where ``phase`` holds outside a fetch
     - ``phase`` differs only in the search that follows a load which cut
       a fetch short in phase 2 or 3. In a search, ``phase`` reaches only the
       multiplier operands, whose results are stored only in fetch phases 2
       and 3 from a Horner chain that starts at issue 0 of the same cubic,
       and the end of the search sets ``phase`` to 0.
     - Nothing reachable changes. All ten runs pass with the mutant.
   * - all
     - 22
     - evaluator
     - 70
     - bit 1 of ``PORT_DELAY`` inverted in ``timebase_port``
     - The snapshot names a port time two slots before the right one.
     - Killed by the snapshot check, first in the ``ring`` run.
   * - all
     - 28
     - LMS updater
     - 136
     - ``since_swap[8]`` stuck at 1
     - With a block length of 259, captures resume at the first boundary
       after a swap, 259 slots after it, instead of the second.
     - Killed by the 259-slot swaps in the ``swaps`` run (``LMS_UPDATES``
       reads 47 where the model has 46).
   * - control
     - 90
     - LMS updater
     - 497
     - ``step == 0`` inverted in the port B enable
     - The update reads its shadow entry in steps 1 to 5 instead of step 0.
       The first read returns in step 4, which is when the entry is first
       used, and no ring access or copy reaches port B while an update runs.
     - Nothing reachable changes. All ten runs pass with the mutant.
   * - control
     - 96
     - segment store
     - 41
     - ``!ring_busy`` stuck at 1 in ``ring_start``
     - A ring access repeats its SRAM read or write while its request is
       still high, at the same address with the same data, and raises the
       acknowledge again after the access has moved on. The evaluator
       cannot start in those cycles, and the next ring access comes a whole
       round trip later.
     - Nothing reachable changes. All ten runs pass with the mutant once
       the RTL assertions that it trips are taken out.
   * - control
     - 104
     - evaluator
     - 108
     - ``cubic <= 2`` stuck at 1 in ``fetch_read``
     - The evaluator reads four unused words after the last coefficient, so
       a segment access held by an evaluation starts two core cycles later.
       In the ``segments`` run two held reads were answered one ring cycle
       later (round trips of 88 and 93 core cycles instead of 83 and 88).
     - Missed, listed. The specification bounded the hold (under 120
       cycles) but not its end, and now states that the held access starts
       no later than the third cycle after the last coefficient read. No
       bench check was written for it: the response comes back through two
       synchronizers, whose allowance for resolution is larger than the
       shift, and the specification does not give the ring node's response
       timing that a check at the ring port would need.

Figures
-------

=======================  ===================  ===================
Mutants caught           Run of record        After this change
=======================  ===================  ===================
all modules              27 of 30 (90.0%)     29 of 30 (96.7%)
control logic            17 of 20 (85.0%)     17 of 20 (85.0%)
=======================  ===================  ===================

The figures after the change come from the mutant check alone
(``signoff run --only mutants``), whose bench was built before the
``+snapshot_skew`` argument was added; that argument is zero unless given.
The bench, design and coverage checks passed on the final bench: ten runs in
6.5 s of simulation, 98.9% of lines and 98.2% of branches covered.

Not checked
-----------

* The bench was not run on the netlists (gate-level simulation) after this
  change.
* The claims for mutants 18, 90 and 96 rest on reading the RTL and on the
  ten runs with the mutation, not on a proof.
* The design takes every read at the 9th or 10th core edge after ``R``. The
  11th, allowed for a synchronizer that resolves late, is not reached in
  simulation.

Survivors at two taps
---------------------

The mutant check of the two-tap derivative (``signoff run
signoff/padstow_ifr_taps2.toml --only mutants -j 4 --out
build/signoff/mut_m``, on the sources of ``make taps2-sources``) ran on the
sources of commit ``1fc5051`` and again after commit ``3118b32`` had changed
the derivative's bench. The RTL is the same in both. Each run caught 29 of 30
mutants over all modules and 17 of 20 in control logic, as run
``taps2-second`` did, and left the same four survivors, 20, 93, 96 and 104.
They sit on the lines of release 1.1's survivors 20, 90, 96 and 104, moved by
the derivative's patch, so we repeated the analysis on the patched sources.
The figures below come from the bench of commit ``3118b32``.

How we ran them
~~~~~~~~~~~~~~~

Each mutation was applied by hand to a scratch copy of the patched sources,
with the RTL assertions taken out as the mutant check does, and the bench was
built as the sign-off command builds it (Verilator). Every survivor passes all
twelve runs of the bench this way too.

To see where a change goes, we also built the unmutated and the mutated
derivative side by side on the same inputs, with the bench driven by the
unmutated one. That build compares every output port at every ``clk`` and
``ring_clk`` edge, compares all six SRAMs word by word every 256 core edges
and at the end, and counts the edges at which named registers differ. A build
with no mutation in it showed no difference. The ``memtest`` run starts from
a random state, which differs between the two copies, so it was repeated from
all ones for the comparison. Three directed runs, which exist only in the
scratch bench, add the cases that the twelve runs never reach:

* ``cutfetch``: 48 time-base loads swept over the fetch of an evaluation with
  four valid slots.
* ``tablewait``: 400 table reads posted without scheduling while the updater
  runs at two taps, so that some wait for it.
* ``segnear``: 120 segment reads and writes swept over the cycles before a
  block boundary.

Results
~~~~~~~

The figures below add up the twelve runs (``memtest`` from all ones) and the
three directed runs, 2,089,274 core edges in all.

.. list-table::
   :header-rows: 1
   :widths: 5 14 18 32 31

   * - No.
     - Line
     - Mutation
     - What it changes
     - Reached at two taps
   * - 20
     - ``ifr_evaluator.sv`` 153
     - ``phase[1]`` stuck at 0 in the hold input of the ``search_done`` mux
     - ``phase`` goes from 2 to 0 or from 3 to 1, in the search after a
       marker that cut a fetch in phase 2 or 3, so the multiplier works on
       other operands during that search.
     - No. In ``cutfetch`` 18 loads cut a fetch in phase 2 or 3. ``phase``
       differed at 126 edges and ``horner_result`` at 148, and no next-block
       value or slope, pending set, ``eval_cycles``, SRAM word or port
       differed. The twelve runs never cut a fetch there.
   * - 93
     - ``ifr_lms.sv`` 502
     - ``step == 3'd0`` inverted in the port B read of tap ``t``'s shadow
       table
     - Each tap's update reads its shadow entry in steps 1 to 5 instead of
       step 0. The first read returns in step 4, the first step that uses it.
     - No. The port B enables differed at 5,866 edges in seven runs, with
       3,664 updater cycles on tap 1. ``read_data`` differed at 925 edges,
       never in step 4 or 6 of its own tap nor at a table read's acknowledge.
       No table write, SRAM word or port differed.
   * - 96
     - ``ifr_segment_store.sv`` 41
     - ``!ring_busy`` stuck at 1 in ``ring_start``
     - A ring access repeats its SRAM access, at the same address with the
       same data, while ``seg_req`` is still high, and raises ``seg_ack``
       again after the register block has moved on.
     - No. ``ring_start`` and ``seg_ack`` differed at 1,845 edges and the SRAM
       write enable at 769. No SRAM word, valid bit, ``eval_rdata``,
       acknowledge level or word, or port differed, also for the 7 repeats
       that came two cycles or less before a marker (6 of them in
       ``segnear``).
   * - 104
     - ``ifr_evaluator.sv`` 109
     - ``cubic <= 2'd2`` stuck at 1 in ``fetch_read``
     - The evaluator reads words 0, 15, 15 and 14 of its slot after the last
       coefficient, so a held segment access starts in the cycle after the
       evaluation completes instead of the cycle before.
     - Yes. The response header left one ``ring_clk`` edge later for 45
       accesses (135 differing ring edges in ``ring_tables``, ``segments``
       and ``segnear``). The bench passed, since it judged no response time.

Nothing at two taps changes the reasoning for 20, 96 and 104. The evaluator
and the segment store differ from release 1.1 only in the ``PORT_DELAY``
parameter. Mutant 93 does meet the second tap. The updater runs tap 0 and
then tap 1, and each ``read_data[t]`` belongs to one tap, so tap 0's late
reads, which return during tap 1's first steps, land in tap 0's own
register. The last late read reaches ``read_data`` at the end of the cycle
after step 6 of tap 1. A ring table read can start in that cycle at the
earliest, and its word reaches ``read_data`` two cycles later. In
``tablewait``, 22 table reads started within three cycles of the updater's
end and returned the same words with the mutant.

For 20, 93 and 96 the answer rests on reading the RTL and on these runs. It
is not a proof. The sign-off command's own proof did not decide them either.

A check for mutant 104
~~~~~~~~~~~~~~~~~~~~~~

The Padstow-IFR specification, section Segments and evaluation, states that
a held access starts no later than one cycle before the evaluation completes,
and ``EVAL_CYCLES`` holds the longest evaluation since reset. We added a check
of that rule at the ring port to the derivative's bench.

* The bench records, for every judged segment access, the ``ring_clk`` edge
  ``R`` that takes its data word and the edge that puts out its response
  header.
* An access counts as held when the store first sees it between a block
  boundary and the cycle before the evaluation completes, which closes at
  boundary + ``EVAL_CYCLES`` - 1. The store first sees it in the cycle that
  closes at the fifth core edge after ``R + 40 ns``, or at the sixth when the
  core's synchronizer resolves late, and both must fall in that span.
  ``EVAL_CYCLES`` is read after the access, so the bound can only be loose,
  never too tight.
* The latest header edge follows from that start with the core's
  acknowledge timing (the level rises two core edges after a write starts and
  four after a read) and the nominal two-stage synchronizers of the four-phase
  handshake. A later header fails.
* The ``segments`` run judges its accesses after the ``K_EVAL`` rewrites,
  after the reads of slot 9, and in a new loop that posts one access at each
  of 24 boundaries, four cycles before the boundary. The evaluations of these
  blocks end at many ``ring_clk`` phases. The run fails when fewer than 24
  accesses are judged.
* ``+held_skew=N`` adds N ring edges to every judged header, so that the
  check can be seen to fail. It is zero unless given, and no entry of the
  design file needs it.

From the ``segments`` run of the changed bench:

.. code-block:: text

   held segment accesses judged: 30, 30 of them answered at the latest ring edge allowed

With mutant 104 applied, the same run fails. Seven of the 30 headers came one
edge late, the first of them:

.. code-block:: text

   bench: held segment read at ring edge 7162: header at ring edge 7176, after edge 7175 (boundary 39411, EVAL_CYCLES 29)

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Changed bench
     - Result
   * - twelve runs, unmutated (Verilator)
     - 12 of 12 pass, 9.3 s in all (9.3 s before)
   * - ``segments``, unmutated, four-state simulator
     - pass, 30 of 30 at the latest edge
   * - ``segments +held_skew=1``
     - fails in both simulators (30 of 30 late)
   * - ``segments``, mutant 104
     - fails in both simulators (7 of 30 late)
   * - mutant check rebuilt with the changed bench (below)
     - 104 caught in ``segments``, every other verdict unchanged
   * - length of the ``segments`` run
     - 142,126 cycles (135,341 before)

The mutant check could not be run on the changed bench through the sign-off
command, whose configuration names the derivative's committed bench. We
rebuilt its bench from the mutated netlist of run ``mut_m``, with the same
build command and the changed bench, and ran all 50 mutants through the
twelve runs as the check starts them. With no mutant on, every run passed.

=======================  ===================  ======================
Mutants caught           Run ``mut_m``        Changed bench, rebuilt
=======================  ===================  ======================
all modules              29 of 30 (96.7%)     29 of 30 (96.7%)
control logic            17 of 20 (85.0%)     18 of 20 (90.0%)
=======================  ===================  ======================

The survivors table of the run of record left 104 as a listed miss, because
no response timing at the ring port was stated. The check now takes that
timing from the RTL.

Not checked at two taps
~~~~~~~~~~~~~~~~~~~~~~~

* The sign-off command has not run the changed bench. Its figures stay at 29
  of 30 and 17 of 20 until the bench change is applied and the check runs
  again.
* The changed bench was not run on the netlists, and coverage was not
  measured again.
* The check assumes nominal synchronizers. A synchronizer that resolved late
  would put a header one ``ring_clk`` edge later and fail the check. Zero-delay
  simulation never does this, but on silicon such timing would be legal.
* The acknowledge timing that the check uses (two or four core edges after
  the start, and the ring node's edges) comes from the RTL. Neither the
  specification nor the interface states it.
* In the ``segments`` run the ``K_EVAL`` rewrites of slot 0 reach the store
  at least two cycles after their evaluation has completed, so none is held
  and they do not test the hold. The new loop provides the held accesses.
* The three directed runs are not part of the bench, which already has the
  twelve runs that the sign-off command allows.

At the 150 MHz grade
--------------------

The mutant check of the grade (run ``f150_bench1``, commit ``f071027``, with
``design``, ``bench`` and ``coverage``) caught 30 of 30 over all modules,
one more proved equivalent, and 18 of 20 in the control logic. Coverage was
99.83% of lines and 99.61% of branches. The grade's bench runs twelve cases:
release 1.1's, with ``ratio`` and ``ramps`` and ``ring`` and ``tables``
sharing runs, plus ``closedloop`` and ``readtiming``.

The check's baseline first stopped on ``memtest`` from a random start: with
the synchronized core reset starting low, the evaluator's pending set behind
a closed clock gate never saw a reset edge and read ``RATIO_SAT`` as 1. The
grade's RTL now opens those gates during reset (commit ``07ccd51``). The
same start state shows in release 1.1's RTL at other seeds, which its
locked bench does not draw.

Each survivor was applied by hand to a copy of the grade's RTL, with the
assertions stripped as the check does, and all twelve runs passed with each:

* 90 (``ifr_lms.sv`` line 498, the port B read enable of an update taken in
  steps 1 to 5 instead of step 0). The update's first read result is used in
  step 4, after the changed reads, and the extra reads reach no port. It is
  release 1.1's survivor on the same line.
* 96 (``ifr_segment_store.sv`` line 41, ``!ring_busy`` stuck at 1). The store
  repeats the same SRAM access and raises a second acknowledge, which the
  ring node ignores, because no new request can arrive within the ring round
  trip. The RTL's ``acknowledge_one_cycle`` assertion fails on it when
  assertions are on. No bench at the ports can see it.
* 104, a survivor at releases 1.1 and 1.2, is caught at the grade by the
  held-access bound in ``segments``, which the grade's bench took over from
  the derivative's.

Both remaining survivors rest on simulation of the twelve runs, not on a
proof. The two uncovered lines are the LMS tap loop's exit at one tap and
the ring node waiting in ``ARM`` for the acknowledge to fall.

At release 1.4
--------------

The mutant check of both new levels drew the same mutants as their
predecessors, because release 1.4 changes no line that a survivor sits on
(runs ``eco2_record`` and ``f150_eco2_record``):

=========================  ==============  ==============  ===============
Level                      All             Control         Survivors
=========================  ==============  ==============  ===============
``padstow_ifr_eco2``       29 of 30        18 of 20        20, 90, 96
``padstow_ifr_f150_eco2``  30 of 30        18 of 20        90, 96
=========================  ==============  ==============  ===============

Mutant 104 is caught at ``padstow_ifr_eco2``, where it was a listed miss at
release 1.1: its bench took over the held-access bound of the derivative's
``segments`` run. Survivors 20, 90 and 96 are the ones analysed above for
release 1.1 and the grade, on the same lines with the same change. The
analysis was not repeated on release 1.4's RTL, and the new ``loads`` run was
not examined for whether it reaches them.

At release 1.5
--------------

``padstow_ifr_taps2_eco2`` draws the derivative's mutants, since release 1.5
changes no line that a survivor sits on (run ``taps2_eco2_record``):

==========================  ==============  ==============  ===============
Level                       All             Control         Survivors
==========================  ==============  ==============  ===============
``padstow_ifr_taps2_eco2``  29 of 30        18 of 20        20, 93, 96
==========================  ==============  ==============  ===============

These are the derivative's three survivors, analysed above for release 1.2
by side-by-side simulation. Mutant 20 (the evaluator's ``phase[1]`` stuck at
0 after a search) also survived the new ``loads`` run, whose loads cut
evaluations short, as that analysis expects. The analysis itself was not
repeated on release 1.5's RTL, and it rests on simulation, not proof.

At release 1.6
--------------

``padstow_ifr_respin`` has ``padstow_ifr_eco2``'s RTL and bench, and the
mutant check draws the same mutants from them (run ``respin_record``):

=========================  ==============  ==============  ===============
Level                      All             Control         Survivors
=========================  ==============  ==============  ===============
``padstow_ifr_respin``     29 of 30        18 of 20        20, 90, 96
=========================  ==============  ==============  ===============

The survivors are those of ``padstow_ifr_eco2``, on the same lines with the
same change. Their analysis above, for release 1.1 and the grade, was not
repeated on this RTL.
