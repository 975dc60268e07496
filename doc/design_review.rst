Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases came later from a reading of the plan. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. Test names are the testbench runs (``+test=NAME``).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The LMS updater paired a reference with the next feedback word, but the
       loop through converter, amplifier and monitor receiver takes tens to
       hundreds of cycles, so pairs were wrong, one lost word shifted all later
       pairs, and references without feedback blocked every swap.
     - high
     - Pairing by time with ``LOOP_DELAY``. Unpaired references are dropped
       and unpaired words ignored, both counted. A swap request drops waiting
       references. ``LMS_ENABLE`` turns the updater off.
     - ``lms``: feedback gaps, no feedback, loop delays 1 and 1,023, core
       reset in mid-stream
   * - R2
     - With 256-slot blocks the next block's parameters were due before the
       evaluator's deadline, and a segment tagged inside a block applied one
       block late.
     - high
     - The boundary is defined at the accumulator. Evaluation of block b+1
       starts at the marker of block b for the next boundary's port time,
       results move to a pending set, and each stage takes its values when the
       marker arrives. ``EVAL_CYCLES`` records the worst case.
     - ``segments`` and ``swaps``: 256-slot blocks, tag inside a block,
       ``EVAL_CYCLES`` at most 256, 20 segment swaps bit-exact
   * - R3
     - A reset of one side of the ring handshake produced a transfer that was
       never sent, or completed one that never happened.
     - high
     - Four-phase handshake with levels that reset to zero, each side waiting
       for the peer's level to be low after its own reset, held words not
       cleared by reset, error answers while the core is in reset (see R11).
     - ``resets``: each reset alone and both, at 300 ns, swept over every cycle
       of a transfer, access in the first cycle after each reset
   * - R4
     - At the first boundary the segment SRAM held unwritten words, and a tag
       written in two ring writes was visible half-written.
     - high
     - Valid bit per slot, cleared by reset and by every write, set by a
       commit. Ring halves are staged into whole words. No valid segment mutes
       the block and counts it. The time base is loaded over the ring.
     - ``segments``: no segment, slot rewritten in use, time base near its
       wrap; four-state simulation after reset
   * - R5
     - ``VDDARRAY!`` of every SRAM lies only over the array, and the planned
       straps crossed only the pin edge.
     - high
     - Metal5 straps of a macro grid cross the whole height of every SRAM, and
       ``VDDARRAY!`` joins the VDD connection.
     - the CI flow's unconnected-supply check; sign-off grid, ir and lvs
   * - R6
     - The playout buffer had no start or underrun rule, so stale words could
       play.
     - medium
     - Start at a boundary with the fill level reached; the reader never
       passes the writer; an underrun mutes, stops and sets a sticky bit.
     - ``underrun``: access in the first cycle after reset, stream pauses,
       underruns at 1/16 and 1/2
   * - R7
     - A lookahead register made the read-to-port latency 39 or 55 cycles.
     - medium
     - Each sample is read in its carry's cycle and registered at the pins;
       the latency is fixed at 25 cycles.
     - exact-cycle comparison in every run; ``make check-latency`` measures
       25 cycles for every consumed sample
   * - R8
     - A linear ramp of a cubic that peaks at 1/2 crossed 1/2 and gave
       consecutive carries.
     - medium
     - The ratio register clamps to 1/16 and 1/2 in its own update and sets
       ``RATIO_SAT``; the model clamps the same way.
     - ``ratio``: cubics that peak at 1/2 and dip to 1/16 in 4,096-slot
       blocks
   * - R9
     - The SRAM channels could not hold the units planned in them.
     - medium
     - Channels hold only pin-side logic; channel heights come from the first
       synthesis.
     - the first placed floorplan's utilization, congestion and SRAM pin
       timing

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - The LMS feedback is made with the active table while corrections go to
       the shadow table, so with a long wait between swaps the same error is
       added again and again and the table diverges after the swap.
     - high
     - Each shadow entry is updated at most once between swaps, with one mark
       per entry that reset and the post-swap copy clear. The stable step is
       stated.
     - ``lms``: long wait between swaps, tables read back and compared with
       the model
   * - R11
     - Toggle levels that reset (or that don't) can start a false access when
       one or both sides are reset.
     - high
     - Four-phase levels that reset to zero; the ring node drops its request
       when it sees the core in reset.
     - ``resets`` (as R3)
   * - R12
     - A slot rewritten while the evaluator reads it gave a cubic of old and
       new coefficients.
     - high
     - Ring accesses to the segment store wait from the start of the search to
       the last coefficient read.
     - ``segments``: rewrite of the slot in force around a boundary
   * - R13
     - Time base, markers and ramps were undefined while the resampler was
       stopped, so tags drifted after an underrun, and the first block had no
       parameters while payload was consumed.
     - high
     - Time base, markers and ramps run every cycle; an underrun stops only
       the accumulator and reads; a run starts only at a boundary with valid
       parameters.
     - ``underrun``: tags after a long underrun, no payload lost at start
   * - R14
     - Host writes to a shadow table could be overwritten by the copy or by an
       update, and a swap waited forever with the updater off.
     - medium
     - Ring writes reach the shadow tables only, get an error from the swap
       request to the end of the copy, and wait for an update in progress. The
       copy runs with the updater off.
     - ``tables``: two swaps with the updater off, writes during the copy;
       ``lms``: writes swept over the pairing of an update of the same entry
   * - R15
     - The ring had no flow control, so a second write could overwrite the
       first, and a response could meet a through packet.
     - medium
     - One packet on the ring at a time: every request gets a response, and
       the master waits for it.
     - every run: the bench's ring master asserts the rule

Own findings
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - Reading both tables of a tap on port A and selecting the active one
       reads the shadow table while port B writes it, which the kit's two-port
       SRAM does not allow on one address.
     - medium
     - Port A is enabled on the active table only.
     - ``swaps`` and ``lms``: bit-exact output during copies and updates
   * - R17
     - With a capture every 128 slots and a loop delay of 1,023 cycles, nine
       references wait at once, one more than the reference queue.
     - low
     - The capture period is at least 256 slots, so at most five wait.
     - ``lms``: longest loop delay at the shortest capture period
   * - R18
     - The NCO phase of a run depended on every muted block since reset, so
       the first sample's phase was not defined by anything the host sets.
     - low
     - The phase starts at zero with every run, like the accumulator and the
       window.
     - every run that starts the resampler more than once

Findings on the verification
----------------------------

These came from a reading of the project after the first sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The snapshot of ``TIMEBASE_SNAP_LO`` and the block of
       ``ACTIVE_SEGMENT`` had no stated cycle, and the bench accepted them
       anywhere in a 40-cycle window. A snapshot taken 25 cycles early would
       put the host's segment tags 25 samples late, and a mutant that moved
       it by two slots survived.
     - medium
     - The specification states the read timing: the value is taken at the
       9th or 10th core edge after the ring edge that takes the request's
       data word (11th with late synchronizer resolution), and names the
       slot that leaves the output register at that edge. The model judges
       every such read against exactly those slots.
     - ``segments``: 203 snapshots over every ring clock phase, loads and
       boundaries; every run that reads them; ``make check-snapshot-fault``
   * - R20
     - Six mutants of the first sign-off survived and were not named, so it
       was not known whether each changed behaviour that the specification
       states.
     - low
     - Each survivor is named with what it changes. Two are now killed (the
       snapshot offset, and captures resuming one boundary early after a
       swap at 259-slot blocks), three change nothing reachable, and one
       (the end of a held segment access, now stated in the specification)
       stays a listed miss.
     - ``segments``, ``swaps``; the run record "Mutant survivors of the run
       of record"

Findings on the release 1.1 change
----------------------------------

The plan of the memory-test change was reviewed before the change was
built. Rows M1 to M4 give its four findings. Rows M5 and M6 are the two
checks that the run record of release 1.1 lists as not done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A data path of its own from the register file to the playout SRAM
       needs 77 to 141 new nets through the keep-out west of the playout
       SRAM, whose two windows had 7 and 10 free vertical tracks of 224
       after global route in release 1.0, with Metal2 full.
     - high
     - The window reuses the segment window's address and write-data nets,
       which already end in channel A. Its staging register and read-data
       mux sit beside the playout SRAM, so only a request, an acknowledge
       and ``MEM_TEST`` are new long nets.
     - The ECO's global route (use of both windows before and after, no
       overflow) and its detailed route with no violation; run record of
       release 1.1
   * - M2
     - A run that stops after an odd number of samples leaves the read
       pointer, kept in the timing accumulator, on the upper half of a word.
       Clearing only the writer's pointer and count would start the next
       run inside a test pattern, and a full skid buffer would write two old
       words ahead of the new stream.
     - medium
     - Setting ``MEM_TEST`` also clears the read pointer, in the hold leg of
       its mux, and the held words. The accumulator loop is timed again on
       the ECO's layout.
     - ``memflush``: runs stopped at an odd read pointer and with the skid
       buffer full, then memory test, then a run bit-exact from its first
       sample; the loop check on the ECO's layout
   * - M3
     - With ``RUN`` set and the fill level not reached, a ``CONTROL`` write
       of ``MEM_TEST`` 1 and ``RUN`` 0 at a boundary could start a run on
       the discarded buffer, send valid slots and count a false underrun.
     - medium
     - Setting ``MEM_TEST`` is refused unless ``RUN`` is already 0 and
       ``RUNNING`` is 0, and the run condition is gated by ``MEM_TEST``.
     - ``memflush``: the write swept over the cycles around a boundary, with
       an error response or a clean entry and never an underrun
   * - M4
     - A window read cannot meet the register read timing: the SRAM is
       clocked at the read's edge at the earliest, and its data reaches the
       response register two edges later.
     - low
     - The interface gives the window no read timing, since nothing else
       reaches the SRAM while ``MEM_TEST`` is 1.
     - ``memtest``: every word of the window read back against the model
   * - M5
     - Both resets together during a ``PLAYOUT`` access had no stated outcome
       and no test. The bench swept each reset alone, so ``MEM_TEST`` or a
       staged half kept through both, or a first access after them that the
       node drops or executes, would have passed.
     - medium
     - The interface states the outcome from the specification's reset
       rules: no response unless the response had fully left the node,
       ``MEM_TEST`` and the staged half cleared, the word old or wholly new, and the first
       window access after the resets refused with ``CONTROL`` reading 0.
     - ``memtest``, whose run adds ``+verilator+rand+reset+2`` for a random
       start state: both resets at their minimum length from that start, then
       swept over 18 ring cycles of a window write and of a window read at a
       phase drawn from the seed, each followed by a window access on the
       first ring edge that the node takes
   * - M6
     - The edge at which ``mod_ready`` rises after ``MEM_TEST`` clears was
       given as within two edges, and the bench checked only that it was high
       by the response, so a rise one cycle early or late passed.
     - low
     - The interface gives the edges. With ``E`` the edge at which the
       ``CONTROL`` write takes effect, ``mod_ready`` falls at ``E`` when the
       write sets ``MEM_TEST`` and rises at ``E + 1`` when it clears it.
     - ``memtest``: 24 clears and 23 sets checked to the cycle, at the 9th
       and the 10th core edge after the ring edge, with a word offered
       throughout, only at ``E + 1`` (not accepted) or only at ``E + 2``
       (accepted)

Findings on the two-tap derivative
----------------------------------

The plan of release 1.2, the block ``padstow_ifr_taps2`` at two taps, was
reviewed before its RTL was changed. Rows D1 to D4 give its four findings.
Rows D5 to D10 came later from a reading of the derivative's testbench
against the specification, with the RTL left as it is. The figures of D5 to
D9 are from the bench check of sign-off run ``taps2_t``, and those of D10 from
the mutant runs that runs/mutant-survivors.rst describes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Folding release 1.1 into the RTL breaks the rebuild of both releases.
       The two-tap block's ``ID`` edit falls on a line that release 1.1's RTL
       patch changes, so that patch no longer applies, the floorplan script
       expects two table SRAMs, and a patch applied with fuzz can build text
       that nobody reviewed.
     - high
     - Release 1.0's sources and scripts and release 1.1's patches stay as
       they are. The derivative is a copy with release 1.1's patches and its
       own applied without fuzz, and scripts that name four SRAMs get
       derivative scripts beside them.
     - ``make signoff`` from a clean checkout rebuilds both released levels
       with final DEF and GDS SHA-256 equal to the recorded ones; the lock
       check on release 1.0's sources
   * - D2
     - Both taps are corrected from one error, which doubles the LMS loop
       gain. At the largest advised step with full-scale input the error
       factor per swap falls below -1 and the tables grow until they
       saturate, which the bit-exact comparison cannot show.
     - medium
     - At two taps each tap's update shift is one bit larger, in the RTL and
       the model, so the one-tap step advice holds for both blocks.
     - ``closedloop`` at two taps: feedback through a known gain, full-scale
       input at the largest advised step, table error shrinking over at
       least 20 swaps
   * - D3
     - The plan let a ``SWAP`` write wait during the copy, against the
       released error rule, and offered a 512-cycle copy that the 9-bit copy
       and since-swap counters and the 260-slot capture restart cannot hold.
     - medium
     - The released rule stays: a ``SWAP`` write while a swap is pending or
       the copy runs gets an error response. Each tap copies on its own port
       B, side by side, in 256 cycles.
     - ``swapsweep`` at two taps with 256-slot blocks: ``SWAP`` written in
       each cycle of the copy, an error response each time, the copy done
       within 260 cycles, both taps' shadow tables equal to their active
       tables afterwards
   * - D4
     - With the tap-sum register at the ``dac_`` pins, tap 0's 66 sum bits
       cross 500 to 700 um in the cycle of the add, rounding and saturation.
       Moving only the evaluator's port delay to 26 as a fallback would leave
       the LMS offset and the model at 25, and every reference would pair
       with the previous slot's feedback.
     - low
     - The latency stays 25, with the E24 tap-sum register between the two
       taps and only the E25 output register at the pins. The evaluator's
       port delay and the LMS pairing offset come from ``PORT_LATENCY``, and
       an assertion ties it to the pipeline.
     - ``make check-latency`` at two taps; ``lms`` at two taps bit for bit;
       the E23 to E24 paths at the slow corner
   * - D5
     - The copy's 260 cycles had no stated first edge. The swap sweep
       refused ``SWAP`` writes up to 255 edges after the swap's E19 edge and
       accepted them from 260 on, so a copy that ended one cycle late, with
       a ``SWAP`` at 259 refused, passed all twelve runs.
     - low
     - The copy counts from the E19 edge at which the bank bit inverts. As
       the RTL has it, a ``SWAP`` write or table window access that takes
       effect up to 258 edges after that edge gets an error response, and
       from 259 on it is executed. The interface gives the row.
     - ``swapsweep``: refused ``SWAP`` writes over every cycle from -32 to
       258, taking effect at each of 255 to 258, 9 swaps accepted at 259,
       a table write refused at 258 and two executed at 259; an RTL copy
       whose copy ends one cycle late fails it
   * - D6
     - The specification said only that ``u(n - 1)`` is zero in the first
       slot of a run. Whether tap 1 of a boundary slot inside a run takes
       the last slot of the block before was not stated, although the RTL
       and the model both do so and the output is compared bit for bit.
     - low
     - Stated: inside a run ``u(n - 1)`` is always the slot before, across
       block boundaries and table swaps.
     - ``swaps``: bit-exact output with tap 1 carried over 127 boundaries, 29
       of them table swaps, and the run fails if either count is zero; a
       model or RTL copy that clears tap 1 at a boundary fails ``swaps``
       and ``workload``
   * - D7
     - How closely the two resets must coincide to act as both was not
       stated. The bench let ``ring_rst_n`` fall within one ring period after
       ``rst_n``, so no run drove them further apart in either order, and the
       outcome for a request in flight between the two falls was open.
     - medium
     - Any overlap of the two low times counts as both, in either order. A
       request in flight follows the reset that reaches the ring node first,
       and a response without the error bit leaves the node at the third
       rising ``ring_clk`` edge after ``rst_n`` falls at the latest.
     - ``resets``: 24 table writes of tap 1 cut by both resets, from
       ``ring_rst_n`` 222 ns ahead to 282 ns behind, over six packet
       offsets, with 6 error responses and 18 lost packets, each entry old or
       new and ``CONTROL`` at its reset value afterwards; a ring node copy
       that answers without the error bit after it sees the core in reset
       fails it
   * - D8
     - No run drove an LMS update into saturation at two taps. The RTL with
       the updater's saturation removed from both components passed all
       twelve runs.
     - medium
     - A directed case, ``tests/cases/taps2/lms_saturation.txt``, read by the
       ``closedloop`` run through ``+lms_case``, drives both components of
       each tap's update to 32,767 and to -32,768. The specification gives
       the largest step.
     - ``closedloop``: entry 255 of each tap read back as ``7FFF7FFF`` and
       ``80008000`` as the case expects and bit for bit with the model,
       which counted two clamps at each limit for each tap; RTL or model
       copies without the saturation fail it
   * - D9
     - Release 1.0's ``resets`` run lowers ``ring_rst_n`` at the falling ring
       edge after a task asks for it and releases it at the first falling
       edge 300 ns after the request, so its low time depends on which
       process the simulator runs first at an edge. A probe in a copy of
       that bench measured 320.032 and 360.036 ns in the simulator of
       sign-off, but 280.028 ns for the first reset of the ``SWAP`` sweep in
       four-state simulation, below the 300 ns minimum. Release 1.1's
       ``memtest`` run has the same task and gave two more at 280.028 ns.
     - low
     - The released benches are locked and keep this. The derivative's
       bench holds a ring reset release until ``ring_rst_n`` has been low for
       300 ns, and fails any reset that it drives for less.
     - every run of the derivative: the shortest ``rst_n`` 305.340 ns and
       ``ring_rst_n`` 300.000 ns, also in four-state simulation of
       ``resets`` and ``memtest``; without the hold, ``resets`` fails in
       four-state simulation at 280.028 ns
   * - D10
     - Mutant 104 (``cubic <= 2'd2`` stuck at 1 in the evaluator's fetch)
       makes a segment access held by an evaluation start one cycle after
       the evaluation completes, and 45 ring responses come one ring edge
       late at two taps, yet every run of the bench passed, because no run
       judged the response time of a held access.
     - low
     - The derivative's ``segments`` run posts one access at each of 24
       boundaries, four cycles before the boundary, and bounds the response
       header of every held access from the specification's rule and the
       acknowledge timing of the interface's segment window.
     - ``segments``: 30 held accesses judged, all at the latest edge
       allowed; mutant 104 fails it with 7 of 30 late, and
       ``make check-held-access-fault`` fails with every header one edge
       late (runs/mutant-survivors.rst)

Findings on the 150 MHz grade
-----------------------------

The plan of release 1.3, the block ``padstow_ifr_f150`` at 6.66 ns, was
reviewed before its RTL was changed. Rows S1 to S4 give its four findings.
The review also corrected three figures of the plan: the SRAMs' enable setup
reaches 0.97 ns, the two-port macro's access reaches 5.57 ns at its largest
load and slew, and the SRAM clock lead does not reach the accumulator loop.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Seven CORDIC cycles of at most two micro-rotations hold 14 of the 16,
       so two stages keep three sign-steered 20-bit adds. Release 1.0's
       worst path (steps 11 to 13) had +0.519 ns at 7.27 ns with -0.115 ns
       of skew, about -0.09 ns at 6.66 ns, and eight cycles would take both
       spare cycles.
     - high
     - The NCO works out the sixteen rotation directions from the phase in
       its delay line (E3 to E9), so the rotator's adds run with known
       directions. The rotator's depth follows ``PORT_LATENCY``, and was
       settled at six stages from the placed runs at 6.66 ns (specification,
       150 MHz speed grade).
     - Placed runs at 6.66 ns with OCV, scan flops and clock gates:
       ``u_cordic`` +0.321 ns with release 1.1's rotator and +0.309 ns with
       the grade's, worst endpoint of the block +0.153 and +0.189 ns
       (runs/f150-first.rst); ``make check-latency`` at 25; every bench run
       bit-exact against the model
   * - S2
     - At 6.66 ns the read bound is ``R + 59.98 ns < E <= R + 73.30 ns``.
       The 9th core edge after ``R`` falls at most at ``R + 59.94 ns``, so it
       is never ``E``, and within the 40 ps window ``E`` is the 11th, or the
       12th with a late synchronizer. A host that assumes 9 to 11 places
       ``TIMEBASE_SNAP``'s slot one cycle off.
     - medium
     - The specification and the interface derive the edges from the
       formula: the 10th, the 11th within the 40 ps window or with a late
       synchronizer, the 12th with both.
     - ``readtiming``: twelve sweeps of the ring phase across the core
       period (all 24 phase bins) and twelve reads inside the 40 ps window,
       each read judged against the time base at the first allowed edge;
       108 reads at edge 10 and 12 at edge 11. It fails with the rule one
       edge early or late and on an RTL copy whose snapshot is one edge
       late. ``memtest`` judges its clears against the same rule.
   * - S3
     - The derivative computes the pairing offset as
       ``PORT_LATENCY - 20``. A stage ahead of the capture at E20, such as a
       CORDIC stage, moves the capture to E21 at latency 26, where the true
       offset stays 5 and the formula gives 6, so every reference pairs with
       the next slot's feedback.
     - medium
     - ``PORT_LATENCY`` in the grade's top feeds the evaluator's time base.
       The pairing offset is the count of stages from the capture to the
       output register, taken from the stage map, and the model's index
       edge moves with the capture.
     - ``lms``: every table entry updated since the last read-back is read
       after each swap and judged by the model (108 entries).
       ``closedloop``: the error falls from 4,227.6 to 1.0 over 24 updates
       with the entry judged after every swap, then the updates clamp at
       both limits. Both fail on an RTL copy with the offset at 6, and on
       one at latency 26 with the derivative's formula.
   * - S4
     - At release 1.0's mean cell area, 66,000 cells and the SRAMs fill 64%
       of the fixed core and 52,000 fill 54%. Release 1.0 at 53% used 96 to
       97% of the vertical tracks west of the playout SRAM, so a netlist well
       inside the cell ceiling can fail global route in channel A.
     - low
     - The layout check holds the grade's starting utilization at 56% at
       most. A global route of the first 6.66 ns netlist on release 1.0's
       floorplan comes before any upsizing.
     - The layout check in CI (``make f150-check``): 54.27% of the core on
       the grade's floorplan, and ``make f150-utilization-fault`` fails a
       50% bound. The first global route at 6.66 ns left 3 gcell edges one
       track over the derated capacity with release 1.1's RTL and none with
       the grade's (runs/f150-first.rst)
   * - S5
     - Own finding from a probe of the grade, not from the review. A
       time-base load that follows a boundary marker during a run by up to
       16 cycles makes the cut-short block's slots leave as valid zeros, in
       release 1.1 and in the grade alike, because the gain stage takes the
       pending set that the load cleared. The specification gives every slot
       its block's parameters, and so does the model.
     - low
     - None in this release. The grade keeps release 1.1's port behaviour,
       and the specification's grade section states the case.
     - Closed in release 1.4 by rows F1 and F3 (``loads``). The released
       parts keep it, as the integration notes' errata state. The probe is
       recorded in runs/probe-timebase-load.rst.

Findings on release 1.4
-----------------------

The plan of release 1.4, the time-base load and table-swap fixes as ECOs on
release 1.1 and on the grade, was reviewed before its RTL was written. Rows F1
to F5 give its five findings. The review also corrected three statements of
the plan: one load sends at most 16 valid zeros, not a whole block; at the
grade the block marker into the ratio ramp (+0.284 ns) and the LMS read data
into the table write data (+0.281 ns) sit just behind the worst path; and a
flat resynthesis can leave undecided equivalence points at the grade as it
did at release 1.1. Row S5 is closed by F1 and F3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The cut-short block's marker is at the accumulator in cycle ``m`` and
       the load's marker follows at ``m + 5``. The evaluator already drops
       the pending set at the load, so the gain stage takes zero gain at
       ``m + 16`` and five valid zeros leave. A marker bit for the load's own
       block buys nothing, because that block is muted anyway.
     - high
     - A load clears only the pending valid flag and segment number. The
       values and slopes change only at a block counter marker and hold
       through their D input. Marker chain, NCO, gain stage and ratio path
       stay.
     - ``loads`` in both new benches: a load at every ``k`` from -4 to 25,
       bit-exact through the next run, with the counters read. It fails on
       the released RTL of both parts (runs/errata-probe.rst). The loop
       check and sign-off setup on both ECO layouts.
   * - F2
     - Two markers reach E19 in consecutive cycles while ``swap_armed`` is
       still high, so the predistorter flips twice and the updater once.
       The copy, the updates and the ring's table writes then go to the
       table that port A reads until a core reset, and ``TABLE_SWAPS``
       counts two.
     - high
     - A swap takes effect at the first marker only: the flip is gated by
       ``swap_taken``.
     - ``loads``: a swap armed with loads at ``k`` = 1 and 2, ``STATUS.BANK``
       and ``TABLE_SWAPS`` read, tables read back, 22 swaps after it. The
       top's ``bank_agreement`` assertion in every run. Both fail on the
       released RTL.
   * - F3
     - The RTL gives ``V`` to the slot whose E0 follows the write's edge by
       two. The model applies the load at the write's response and decides
       a stop from the port only away from a boundary, so a load on a
       boundary slot or up to three before it makes the model expect one
       more valid slot.
     - medium
     - The load edge stays, and the specification states it from that edge.
       The new levels' model decides a stop or start at a boundary slot from
       the port while a load is in its round trip, and takes no sample in a
       muted slot.
     - ``loads`` at ``k`` from -4 to 0, judged through the first samples of
       the next run (runs/timebase-load-analysis.rst).
   * - F4
     - With a swap pending the updater stops captures and flushes waiting
       references, so a run with a swap pending never captures in the
       cut-short block, and the planned runs never reach the updater.
     - medium
     - The runs cover the updater in its normal state with references
       waiting (``CAPTURE_SHIFT`` 8, ``LOOP_DELAY`` 1,000), with a swap
       armed, and with the copy running, and read the tables back after each
       swap.
     - ``loads`` in both new benches. On the released RTL the table
       read-back differs in 4 to 6 entries (runs/errata-probe.rst).
   * - F5
     - The scan chain check fails on any cell with a scan-data pin that is
       on no chain, so spare scan flops fail sign-off. Spares placed wherever
       logic sits would put tie nets into the keep-out west of the playout
       SRAM, at 96% of its vertical tracks.
     - medium
     - Spare flops are plain reset flops. Spares stay out of that keep-out
       and the pass-through corridor. Their tie nets count toward the goal
       on rerouted nets.
     - The scan chain check and the frozen and goal items at both ECO
       levels, and the spare count per tile (``make eco2-spare-tiles`` and
       ``make f150-eco2-spare-tiles``; the ``-fault`` targets show it failing
       on the layouts without spares).

Release 1.5 review
------------------

The plan for release 1.5, the same fixes in the two-tap derivative as a
functional ECO on release 1.2's layout, was reviewed before its RTL was
written. Rows G1 to G4 give its four findings. The review also worked the F1
hold and the load at ``k`` = 1 with a swap armed at two taps, loads from
``k`` = -4 to 0, the counters after a load, the updater's waiting references
after a cut-short block, the copy, patch stacking and the ``ID`` value, and
found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The derivative's evaluator is release 1.1's, whose pending, value and
       slope clock gates stay closed in reset. With the F1 hold a load no
       longer zeroes the pending set, so a run from a random start reads
       ``RATIO_SAT`` set from random pending values.
     - medium
     - The patch carries every hunk of release 1.4's at release 1.1, the
       clock gates' opening in reset among them, and the frozen clock-tree
       reason counts it.
     - ``memtest +verilator+rand+reset+2`` and the mutant check's baseline
       at ``padstow_ifr_taps2_eco2``, and sign-off's random-start netlist
       runs. The memtest run over seeds 1 to 24 fails at seeds 15 and 16
       without the opening, on release 1.2's RTL too, and passes with it.
   * - G2
     - The spare stage and the per-tile check each drew the playout
       keep-out and the corridor themselves. A stage that skipped a tile at
       channel B's west mouth would fail the check there, and spares placed
       at the mouths would put tie nets on edges already over capacity.
     - medium
     - The level gives its zones once (the mouths of channels A, B and C,
       the playout SRAM's keep-out and the corridor), and both the spare
       stage and the check read them.
     - ``make taps2-eco2-spare-tiles``, and its ``-fault`` target, which
       fails on release 1.2's layout and on the final layout with a cluster
       moved into each mouth in turn. The fresh global route of the final
       layout against release 1.2's (runs/eco-1.5.rst).
   * - G3
     - At a load with ``k`` = 5 tap 1 of the boundary slot works on the last
       slot of the block before, with that block's parameters, while the
       plan said every kept slot carries the cut-short block's parameters at
       both taps.
     - low
     - Tap 0 of every kept slot and tap 1 of every kept slot after the
       boundary carry the cut-short block's parameters; tap 1 of the
       boundary slot keeps the slot before.
     - The bit-exact comparison with the model in ``loads`` at two taps.
   * - G4
     - After a copy the active and shadow tables differ only in the entries
       updated since, and release 1.4's run read back entries 0 to 63. A tap
       that read the old bank at a swap armed with a load at ``k`` = 1 would
       show at the port in about one swap in twenty, and the bank bits and
       counters never show which table a tap read.
     - medium
     - Before each swap armed with a load near its boundary both taps' whole
       shadow tables are written to differ from the active ones in every
       entry, and tap 0's from tap 1's. Both taps' tables are read back after
       every swap, every entry at least once over the run.
     - ``loads`` at two taps, which fails on release 1.2's RTL and on each
       half of the fix undone (``make taps2-eco2-bench-faults``). A copy in
       which tap 1 keeps the old bank at a swap's boundary slot fails at the
       first swap armed at ``k`` = 1, and without the table writes only five
       swaps later.

Release 1.6 review
------------------

The first plan for release 1.6 was an area-recovered respin on a new outline
at 53%, with the evaluator's multiplier narrowed to its cycle budget and a
scan capture mode timed at sign-off. It was reviewed before any of its work
began, against the requirements, the released specification, units,
floorplan, interface, integration notes, constraints and limits. Rows H1 to
H3 give its three findings. The first two took the area recovery and the
capture mode out of the plan, which became the respin of release 1.4's
one-tap RTL on release 1.0's outline and pins. The review also worked the
evaluator's cycles at 48 x 12 and 48 x 6 against the 120-cycle worst case and
the held ring access, the channels against the core height, the pins per
edge, the corridor and the spares' share, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Release 1.0's 786,604 um2 of cells at scan size holds 5,764 scan
       flops of 63.5 um2, about 366,000 um2, so the 48 x 24 multiplier is
       about 5% of the area. Narrowing it to 48 x 6 saves 3.5 to 4.5%, to
       48 x 12 2 to 2.7%, against a goal of 6%, and the die would shrink by
       under 2%.
     - high
     - No area recovery. The respin keeps release 1.4's RTL unchanged and
       release 1.0's outline and pins, which also makes it a drop-in.
     - The respin's first synthesis, recorded against release 1.4's patched
       synthesis (runs/respin-first.rst: the same netlist, 50,885 cells,
       794,978 um2 at scan size), and its pins, pin order and outline held
       to release 1.0's final DEF by the ``frozen`` item of its sign-off, by
       ``make respin-same-pins`` and by ``make respin-lef-differences``.
   * - H2
     - A capture that pulses ``clk`` and ``ring_clk`` together races the
       crossing registers: the ring node's request word into the core and
       the core's response word into the ring node are plain
       register-to-register paths between two trees of 136 and about 5,600
       sinks. A capture mode with the resets and ``scan_mode`` held by case
       analysis times nothing that ``func`` at 7.27 ns does not.
     - medium
     - No capture mode in sign-off. The integration notes (section Test,
       Capture) state that each capture pulses one clock with the other
       held low and the reset pins inactive, and list every load of
       ``scan_mode`` with the reason that ``func`` covers it.
     - ``make check-scan-mode`` on every level's final netlist in ``make
       signoff``, which classifies every load of ``scan_mode`` and fails on
       a load of another kind; ``make check-scan-mode-fault`` fails on a
       copy with ``scan_mode`` added on the data pin of the ring node's
       reset copy.
   * - H3
     - The plan's die of 1,743 x 1,252 um is 1.392:1, while the released
       dies are 1.4000:1 with the core rounded to rows and sites inside
       them, so a goal or a layout check taken from that figure fails on a
       correct outline.
     - low
     - No new outline: the respin takes release 1.0's die, 1,790.54 x
       1,278.955 um.
     - The ``frozen`` item's outline against release 1.0's final DEF, the
       layout check's fixed outline at the floorplan (``make respin-check``),
       and the included goal on ``die_area_um2``.

Release 1.7 review
------------------

The change of release 1.7, a copy of the core reset for the registers at the
SRAM pins and the ``SWAP`` edge, was reviewed after its first layouts, by a
reader who had no part in it, against the requirements, the specification,
the integration notes, the change's RTL and record, and timing of the
respin's final layout. The review worked a core reset during every kind of
SRAM access, the cycles between the fall and the first edge and at the
release, a reset shorter than a period, memory test around a reset, scan
shift and capture, four-state starts, the ``SWAP`` write at E and E + 1 and
refused, and both resets together, and found the RTL sound in each. Rows I1
to I5 give its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - rst_n falls just before an edge and ``hold2`` takes it. The pin
       registers load a half-cleared access at that edge, and only the path
       from ``hold2`` through their clears keeps it from the SRAM at the
       next edge. Sign-off's timer leaves clear arcs out, so nothing timed
       that path; on the respin it met setup by 0.963 ns at the slow corner.
     - medium
     - The own check times those paths under the hand-off constraints on
       every release 1.7 layout, and the timing ECO of the grade's and the
       derivative's levels repairs them. The grade's first layout missed by
       0.147 ns at the playout SRAM's write enable and now meets by
       0.439 ns.
     - ``make check-sram-reset-race`` and ``LEVEL-sram-reset-race`` in
       ``make signoff``; its fault case fails on release 1.0's layout and on
       a 5 ns margin (runs/release-1.7-fixes.rst).
   * - I2
     - The record gave ``hold2`` about 4 ns to resolve a metastable state;
       at the slow corner its paths to the SRAMs leave about 1 ns.
     - low
     - The record gives the slow corner's figure. No MTBF was estimated.
     - runs/release-1.7-fixes.rst.
   * - I3
     - The record said that no check covers the fall's race and that zero
       delay simulation does not show the fault, while the own check and
       the new bench do; the race check left out the clock arrivals.
     - low
     - The record corrected; the race margin now counts the clock arrivals
       at ``hold2`` and at the register.
     - ``make check-sram-reset-race``.
   * - I4
     - The integration notes told the respin from ``padstow_ifr_eco2`` by
       chain 0's 810 flops, which the respin of release 1.6 also has, so a
       tester could take a part with both errata for a fixed one.
     - low
     - The notes give chain 3: 810 flops at release 1.7, 809 at release
       1.6's respin and 818 at ``padstow_ifr_eco2``.
     - The place logs of each level.
   * - I5
     - The scan and port tables under the release 1.7 headings were still
       release 1.6's, with one core bypass mux and 23 loads of
       ``scan_mode``.
     - low
     - The tables of the three levels regenerated from the release 1.7
       sign-off runs and own checks.
     - ``make doc-tables-LEVEL`` on the named runs.
