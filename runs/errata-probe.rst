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

What was not run
----------------

* Only the RTL was probed, not the netlists or layouts of the releases.
* Blocks were 256 slots long, and loads came during a run only. Loads before
  a run starts, and more than 25 cycles after a marker, were not probed.
* At two taps the probe read the bank bits and tap 0's tables, not tap 1's.
* Each release was probed at its own period only.
