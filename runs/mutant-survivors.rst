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
