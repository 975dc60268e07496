Errata probe: time-base loads and table swaps in releases 1.0 to 1.3
====================================================================

Release 1.4 fixes two defects at a ``TIMEBASE_HI`` load during a run, F1 and
F2 of the design review. We ran release 1.4's directed runs against the
released RTL of every earlier release, to state for each release which load
positions each defect reaches and what it leaves at the port or in the
tables.

What was run
------------

The load position ``k`` counts from the boundary that the load cuts short to
the slot that gets ``V``, which is the slot whose accumulator edge follows
the write's edge ``E`` by two. The cut-short block so keeps ``k`` slots, and
a load at ``k`` from -4 to 0 takes the place of the boundary. The bench picks
the falling ring edge at which it sends the write, and checks at the port
that the run stops at the slot planned.

* ``loads``, the new run of release 1.4's bench: blocks of 256 slots, each on
  a segment slot of its own with nonzero ratio slope, frequency and gain
  ramps, the updater on with ``CAPTURE_SHIFT`` 8 and ``LOOP_DELAY`` 1,000.
  One load at every ``k`` from -4 to 25 during a run, then swaps armed with
  loads at ``k`` = 1 and 2, loads during the copy, and 22 table swaps with
  the tables read back after each. Every slot is compared with release 1.4's
  model.
* ``probe_swaps``, only in the probe copies: from both resets each time, a
  swap armed and one load at each ``k`` from -4 to 25 after the swap's
  boundary. After the copy it reads ``TABLE_SWAPS`` and ``STATUS``, looks
  inside the design at the predistorter's and the updater's bank bits and at
  the table SRAMs, writes table entry 63 over the ring, and swaps once more.

==========  ===========================  ========  ==============================================
Release     RTL                          Period    Bench and model
==========  ===========================  ========  ==============================================
1.0         ``rtl/``                     7.27 ns   release 1.4's (``eco2/``), ``ID`` revision 1
1.1         with ``eco/``                7.27 ns   release 1.4's (``eco2/``), ``ID`` revision 2
1.2         with ``eco/``, ``taps2/``    7.27 ns   release 1.2's, with release 1.4's directed runs
                                                   and model changes added
1.3         with ``eco/``, ``f150/``     6.66 ns   release 1.4's (``f150_eco2/``), ``ID`` revision 2
==========  ===========================  ========  ==============================================

Release 1.0 needed nothing else: no run of the probe touches the memory test.
The copies were built as the sign-off command builds the bench, in a scratch
folder, and are not kept in the project because ``probe_swaps`` looks inside
the design.

F1: a load after a marker
-------------------------

Each release was run once through the 30 positions. Only ``k`` from 1 to 16
differed from the model, and there every slot that the cut-short block keeps
was wrong, 136 slots in all. Loads at -4 to 0 and at 17 to 25 agreed with the
model slot for slot, the first samples of the next run included.

=========  ===========  ==============================================================
Release    ``k``        At the port, for a load at ``k``
=========  ===========  ==============================================================
1.0        1 to 16      ``k`` valid zeros
1.1        1 to 16      ``k`` valid zeros, on the same slots as release 1.0
1.2        1 to 16      the boundary slot carries only tap 1's term (the slot before
                        it), then ``k`` - 1 valid zeros
1.3        1 to 16      ``k`` valid zeros
=========  ===========  ==============================================================

F1 reaches the tables too. With the updater on, the reference captured from
each cut-short block's boundary slot holds that slot's zero sample. After the
next swap the entries read back differed from the model in the I component,
by 1 to 18 LSB. At release 1.3 that swap was the one split by F2 below.

=========  ======================================
Release    Entries that differed, of 64 read back
=========  ======================================
1.0        6
1.1        6
1.2        4
1.3        4
=========  ======================================

F2: a load one cycle after a boundary with a swap armed
-------------------------------------------------------

Every release behaves alike, and only at ``k`` = 1. At every other position
``TABLE_SWAPS`` counted one, the two bank bits agreed, and the copy, the
updates and the ring write went to the shadow table.

=========================  ==========================================================
After the swap at ``k`` 1  Releases 1.0, 1.1, 1.2 and 1.3
=========================  ==========================================================
``TABLE_SWAPS``            counts two
``STATUS.BANK``            keeps its old value
Bank bits                  the predistorter's keeps the old bank, the updater's takes
                           the new one
Copy                       the new active table is copied over the table that port A
                           reads
Updates                    land in the table that port A reads (5 or 6 entries at one
                           tap, 1 at two taps, in the 12 blocks after the copy)
Ring table write           lands in the table that port A reads
Next swap                  both bits invert, so they stay apart until a core reset
Port                       94 (1.0 and 1.1), 22 (1.2) and 83 (1.3) slots differed from
                           the model from the swap to the ring write, 12 blocks after
                           the copy, the one valid zero of F1 included
=========================  ==========================================================

The port reads the intended values right after the copy, since the copy
wrote them into its table, and drifts from there with every update and ring
write, which take effect at once instead of at the next swap. The next swap
copies the table that port A does not read over the one that it does.

From the ring the split shows as a ``STATUS`` read with the old bank and a
``TABLE_SWAPS`` read one above the model, here in the ``loads`` run at
release 1.1:

.. code-block:: text

   read of 010 at cycles 144447..144507 returned 00000030, model 00000014 (care ffffffef)
   read of 022 at cycles 144661..144722 returned 00000005, model 00000004 (care ffffffff)

Tap 1 at release 1.2
--------------------

At two taps the first probe read the bank bits and tap 0's tables only. We
probed release 1.2 again with the tables of both taps read in full, over the
ring and inside the four table SRAMs, against release 1.4's model rules at
two taps. The bench and model were release 1.2's. Release 1.4's model change
(``eco2/model.patch``) was applied to the derivative's model, where 7 of its
8 hunks applied with offsets and the ``ID`` hunk was left out, and release
1.4's ``loads`` run was added. A new run, ``probe_taps``, loads all 256
entries of both taps and works through three steps:

* F1: one load at every ``k`` from -4 to 25 with the updater on
  (``CAPTURE_SHIFT`` 8, ``LOOP_DELAY`` 1,000, ``STEP_SHIFT`` 3) and no swap,
  then one swap with no load near it.
* Both taps written again and swapped in, so that the design and the model
  agree once more. After this step all 1,024 entries matched.
* F2: both taps' shadow tables written so that every entry differs from
  the active one, then a swap armed with a load at ``k`` = 1, 12 blocks of
  updates, a ring write of entry 63 of each tap, and one more swap.

At each step the probe took the four SRAMs at a cycle with no update or
copy under way and compared all 256 entries of each table with the model.
After each swap it read both shadow tables back over the ring (512 reads).
Release 1.4's ``loads`` run failed on this RTL as well, with 47,854 model
errors.

The ported model agreed with release 1.2 at every load from -4 to 0 and from
17 to 25, slot for slot. At two taps the model change needed nothing more
that this probe could see.

At the port, each of the 16 loads at ``k`` = 1 to 16 left exactly the
pattern of the first probe, 136 slots in all. For every one of them the
boundary slot equalled tap 1's term alone, computed from the model's
sample and tap 1's active table, and the ``k`` - 1 slots after it were valid
zeros:

.. code-block:: text

   probe: cut at k 5: boundary slot fff90069, tap 1 alone fff90069 (table saved before the swap fff90069), model 000907b6, then 4 valid zeros of 4 slots

F1 in the tables
~~~~~~~~~~~~~~~~

The reference that the updater captures at the boundary slot of a
cut-short block holds a zero sample and index 0 for tap 0, and the right
sample and index for tap 1 (the last slot of the block before). Both taps
drift from it. The entries below are those in which the design differed
from the model, given as design minus model in LSB.

==========================  ======================  ======================
After the 30 loads          Tap 0, tables 0 and 1   Tap 1, tables 2 and 3
==========================  ======================  ======================
Entries that differ         4 of 256: 7, 10, 14,    4 of 256: 9, 11, 13,
                            20                      15
I component                 -1, -2, -3, -6          -1, -2, -3, -3
Q component                 0 in each               0, 0, +1, +1
==========================  ======================  ======================

* Before the next swap the differences stood in the shadow table of each
  tap, and every active entry agreed.
* After the swap the same entries differed in both tables of each tap,
  because the copy carries them into the new shadow. Port A read them, and
  8 of the 512 ring reads differed.
* From the swap on, 6,437 of the next 44,226 valid slots differed from the
  model by 1 LSB in I or Q. This went on until the tables were written
  again.

Which entries drift depends on the samples at the cut-short boundaries. A
build of the same run with another order of loads left 4 entries of tap 0
and 3 of tap 1, by up to 9 LSB.

F2 at two taps
~~~~~~~~~~~~~~

One bank bit serves both taps, so the split of the first probe applies to
both taps at once.

================================  ==================================================
After the swap at ``k`` = 1       Release 1.2
================================  ==================================================
Bank bits                         the predistorter's kept bank 1 and the updater's
                                  took bank 0. The next swap inverted both (0 and 1)
Swap's boundary slot              both taps read the new bank. Tap 1's term matched
                                  the new table (``ff280054``), not the old one
                                  (``ff6000ce``)
Copy                              tables 0 and 2 were copied over tables 1 and 3,
                                  which port A reads
Table contents                    all 1,024 entries agreed with the model at every
                                  step. Port A reads the tables that the model holds
                                  as shadow
Port A's tables against the       right after the copy, none differed. 12 blocks
model's active ones               later, 6 entries of tap 0 and 7 of tap 1 differed
                                  by 1 or 2 LSB in I
Ring table write                  entry 63 of each tap went to the table that port A
                                  reads
Ring read-back                    0 of 512 reads differed, both with the bits apart
                                  and after the next swap
From the ring                     ``STATUS.BANK`` kept its old value and
                                  ``TABLE_SWAPS`` read one above the model
Port                              1 slot at the swap (F1) and none through the copy.
                                  Then 382 of 3,476 valid slots in the 12 blocks
                                  differed by 1 LSB, and later slots by up to 2
================================  ==================================================

The shadow tables, which differed from the active ones in every entry, did
not show the split at the port while the copy ran. The load at ``k`` = 1
stops the run, and the run started again only after the copy had ended.
Only ``STATUS.BANK``, ``TABLE_SWAPS`` and the port drift after updates show
it to a host. A ring read-back cannot show it, because the ring reaches the
table that the updater writes. The first probe counted one updated entry in
the 12 blocks at two taps, in its own run and at tap 0 only. From the
bench:

.. code-block:: text

   probe: bank bits after the swap at k 1: predistorter 1, updater 0
   probe:   tap 1: port A reads table 3, the model's predistorter table 2: 7 entries differ; 14(-1,0) 19(-1,0) 20(-1,0) 22(-1,0) 23(-2,0) 24(-2,0) 26(-2,0)
   probe: ring read-back of both shadow tables with the bank bits apart: 0 of 512 reads differ from the model

The host rule
-------------

The integration notes give a rule for hosts on releases 1.0 to 1.3, taken
from the RTL. It says that ``TIMEBASE_HI`` is loaded only with
``CONTROL.RUN`` clear and the resampler stopped, or at least 17 slots after
a boundary, and never with a swap pending. We added a directed run,
``host_rule``, to each release's bench copy, in which every load keeps the
rule. The set-up is that of ``loads``: blocks of 256 slots, each on a
segment slot of its own, and the updater on with ``CAPTURE_SHIFT`` 8,
``LOOP_DELAY`` 1,000 and references waiting.

* During a run, with no swap pending, 18 loads at ``k`` = 17 to 25, 40, 96,
  160, 220 and 251 to 255. The last five are the last slots before the next
  boundary. A swap followed each load.
* During the copy of a swap that had already been taken, 11 loads: at
  ``k`` = 24, 25, 60, 150 and 240 in the swap's own block, and at 17 to 22
  in the next block, where the copy still runs.
* With ``RUN`` clear and ``STATUS.RUNNING`` read as 0, 8 loads at ``k`` = 1,
  2, 5, 9, 16, 0, 100 and 254. One of them came after a swap that was taken
  while the resampler was stopped. ``RUN`` was then set again, and a swap
  followed each load.
* 22 further table swaps with segments retagged between them.

After each load the run reads ``ACTIVE_SEGMENT``, ``STATUS``,
``MUTED_BLOCKS``, ``SEGMENT_SWAPS`` and ``TABLE_SWAPS``, and all counters
after each group. Each of the 60 swaps is followed by ``STATUS``,
``TABLE_SWAPS`` and entries 0 to 63 of every tap. Every slot is compared
with release 1.4's model rules. The probe also looked inside the design to
check the swap state at the edge of every load and the two bank bits in
every cycle.

A variant option puts in one load that breaks the rule in place of one
that keeps it. The three variants are a load at ``k`` = 5 during a run, a
swap armed with a load at ``k`` = 1 during a run, and the same with
``RUN`` clear and the resampler stopped. Each must fail where the defect is
present.

=========  ============  ========================  ================================  =================================
Release    Loads by the  One load at ``k`` = 5     ``k`` = 1, swap armed             ``k`` = 1, swap armed, ``RUN``
           rule                                                                      clear
=========  ============  ========================  ================================  =================================
1.0        pass          fail: 5 valid zeros, and  fail: bank bits apart,            fail: bank bits apart,
                         14,890 slots in all with  ``STATUS.BANK``, ``TABLE_SWAPS``  ``STATUS.BANK``, ``TABLE_SWAPS``,
                         the table drift           and 6,864 slots                   2,513 slots after the restart
1.1        pass          as release 1.0            as release 1.0                    as release 1.0
1.2        pass          fail: 5 slots             fail: as 1.0, 1,191 slots         fail: as 1.0, 547 slots
1.3        pass          fail: 5 valid zeros       fail: as 1.0, 8,212 slots         fail: as 1.0, 2,648 slots
1.4, both  pass          pass                      pass                              pass
=========  ============  ========================  ================================  =================================

The rule holds at every release as it is worded. In each rule run the
37 loads ran with no port mismatch, and every register read matched.
After the loads, 86 segment swaps and 22 table swaps were bit-exact, and
the bank bits were apart for at most the one cycle of each flip. The run
took 555,000 cycles at releases 1.0 and 1.1, 870,000 at release 1.2 and
565,000 at release 1.3. Releases 1.0 and 1.1 ran cycle for cycle alike,
since they differ only in the memory test. From release 1.1:

.. code-block:: text

   probe: loads by the rule: 29 during runs, 11 of them during a copy, 8 with RUN clear; 0 breaking it
   probe: 60 swaps with read-back, bank bits apart for at most 1 cycles in a row
   probe: after the loads 86 segment swaps and 22 table swaps bit-exact, 0 port mismatches
   BENCH PASS

Release 1.4 passes all four runs, so each failure above is the defect and
not the probe. Two points are new for the integration notes:

* The clause "never with a swap pending" is needed with ``RUN`` clear as
  well. A load at ``k`` = 1 after a swap's boundary splits the bank bits
  while the resampler is stopped. Nothing is wrong at the port until the
  run starts again, but ``STATUS.BANK`` and ``TABLE_SWAPS`` show the split
  at once:

  .. code-block:: text

     bench: cycle 311474: the predistorter's and the updater's bank bits disagree
     probe: load at edge 311452, slot 311454, 1 slots after a boundary, RUN clear and stopped, swap pending 1, copy 0, breaks the rule
     model: read of 010 at cycles 311578..311638 returned 00000010, model 00000030 (care ffffffef)

* A swap stays pending until its boundary reaches E19. Inside the design,
  a load at ``k`` = 17, 21 or 22 of the swap's own block still met the swap
  pending at its edge, and one at 23 did not. Such loads are outside the
  rule as it is worded, so the rule run loaded there only from ``k`` = 24
  on. A variant with loads at 17, 21 and 22 there passed at releases 1.1,
  1.2 and 1.3, so the clause is stricter than these releases need during a
  run at ``k`` of 17 or more.

A first version of the rule run failed at the grade, and at release 1.4 on
the grade too, with ``REF_DROPPED`` one above the model and
``LMS_UPDATES`` one below. Its ``SWAP`` write came right after a load. The
bench forgets past boundaries at a load, so the write was not kept clear of
the feedback edge of a reference captured before the load, and the design
and the model took that reference in opposite orders. The run now waits
1,200 cycles after a load before it swaps.

Copies and runs
---------------

The bench copies were those of the first probe (see What was run), built
again in a scratch folder with ``probe_taps`` and ``host_rule`` added.
Release 1.4's two benches, as released, ran ``host_rule`` against release
1.4's RTL at both periods as the control. Each copy was built and run as
the sign-off command builds the bench (``--only design,bench``), 25 to 42 s
for a level. The copies are not kept, because both new runs look inside the
design, and the command's design group fails them for that reason.

What was not run
----------------

* Only the RTL was probed, not the netlists or layouts of the releases.
* Blocks were 256 slots long throughout, with one updater setting and one
  stream. Loads during a run were probed at ``k`` = -4 to 25 and at the
  positions of the rule run, and loads with ``RUN`` clear only after a run
  had stopped, not before the first run after a reset.
* Loads at ``k`` of 17 or more with a swap pending were probed only in the
  swap's own block, at 17, 21 and 22, and not at release 1.0. Loads with a
  swap armed for a later boundary were not probed.
* The rule run read back entries 0 to 63 of each tap. All 256 entries were
  read only in ``probe_taps`` at release 1.2.
* Each release was probed at its own period only, and each run from one
  start.
