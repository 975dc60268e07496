Analysis: the time-base load against the block boundary
========================================================

Release 1.4 starts from two defects at a ``TIMEBASE_HI`` load during a run
(review rows S5, F1 and F2). This record follows the load through the RTL of
release 1.1 (``eco/``) and of the grade (``f150/``), which agree on every line
below, and says which of the RTL and the model disagrees with the
specification for loads from four cycles before a boundary to 25 cycles after
a marker. It was done by reading the RTL. The directed runs that confirm it in
simulation are the ``loads`` run of both new levels and the errata probe
(runs/errata-probe.rst).

The load edge
-------------

Core edges are counted as in Read timing of the status registers. The ring
node raises the request level one ``ring_clk`` edge after it takes the data
word. The core's two-stage request synchronizer (``u_regs.u_req_sync``) shows
it after the second core edge that follows, or the third when the first stage
resolves late. Then:

==============  ================================================================
Core edge       What changes
==============  ================================================================
``S``           ``req_seen`` rises (second or third edge after the level)
``S + 1``       ``take``: the access state goes to execute, the words are copied
``E = S + 2``   the write executes: ``TIMEBASE_HI`` is written and
                ``cfg_timebase_load`` rises
``E + 1``       the evaluator loads ``port_time`` with ``V`` and raises
                ``blk_marker`` (``marker_next`` holds the load)
``E + 2``       the accumulator's edge (E0) of the slot with port time ``V``,
                which starts a block; ``blk_restart`` stops the run there
==============  ================================================================

``E`` is also the edge at which a read's response register takes its value,
so the load edge has the spread of the read timing: at 7.27 ns the 9th or
10th core edge after the ring edge ``R`` at which the port takes the data
word, and the 11th with a late synchronizer. The acknowledge rises at
``E + 1`` and reaches the ring node two to three ``ring_clk`` edges later, so
the write's response leaves the node well after the slot with ``V`` has
passed E0. The specification now states the load from ``E``.

Loads after a marker (F1)
-------------------------

Let the cut-short block's marker leave the block counter in cycle ``m`` and
the load's marker follow in cycle ``m + k``. The cut-short block keeps ``k``
slots. The evaluator copies its next-block results into the pending set at
every marker, through the clock gate ``u_pend_gate`` (enable
``marker_next``). The released code writes the cleared set at the load's
marker: ``take_next = next_valid && !cfg_timebase_load``, so ``pend_valid``,
the segment number and all six values and slopes go to zero at ``m + k``.
Each stage takes its parameters from the pending set when the cut-short
block's marker reaches it:

=====================  ==============  ======================  =================
Stage                  Release 1.1     Grade                   Takes the cleared
                                                               set for ``k``
=====================  ==============  ======================  =================
ratio (accumulator)    E0, ``m + 1``   E0                      never
frequency (NCO)        E8              window stage            1-9 (1.1), 1-3
                                                               (grade)
gain                   E16             E16                     1-16
=====================  ==============  ======================  =================

For ``k`` from 1 to 16 the gain stage starts the block at zero gain, and its
``k`` slots leave valid and zero. The specification gives them the block's
gain. The fix holds the values and slopes through their D input when the
marker is the load's (``cfg_timebase_load``); only the valid flag and the
segment number clear, which is all the load's own block needs to be muted.
Values and slopes then change only at a marker of the block counter, at least
256 slots after any other marker, when every stage has taken them. The gate's
enable does not change, so no clock-tree sink moves.

Loads on a boundary and just before one (F3)
--------------------------------------------

For a load marker in the cycle of a counter marker, or one to three cycles
before it, the RTL does what the specification says: ``marker_next`` is one
marker, the counter restarts from the load, the run stops at ``V`` and the
cut-short block keeps its slots. The released model applies the load at the
write's response and decides whether the run continues at a boundary from the
port only away from a boundary. At these positions it lets the run continue
or restart at the counter's boundary, so it expects one more valid slot and
takes one more input sample when that slot carries. The disagreement is the
model's. Because ``E`` moves by one edge with the synchronizer, the model
cannot apply the load at a fixed edge. The new levels' model decides a stop or
a start at a boundary slot from the port while a load is in its round trip,
and takes no sample in a muted slot. The released models stay as they are.

A swap and a load one cycle after its boundary (F2)
---------------------------------------------------

The predistorter flips its bank when a marker reaches E19 with
``swap_armed`` high (``flip = marker_pipe[18] & swap_armed``). The updater
drops ``swap_armed`` one edge after it sees ``swap_taken``, and
``swap_taken`` is itself one edge after the flip. With ``k = 1`` the load's
marker reaches E19 in the cycle after the swap's boundary, while
``swap_armed`` is still high:

==========  =====================  ======================  ==================
Cycle       Predistorter bank      ``swap_taken``          Updater bank
==========  =====================  ======================  ==================
``t``       flip: old to new       0                       old
``t + 1``   flip again: back       1 (state to copy)       old
``t + 2``   old                    1                       new
==========  =====================  ======================  ==================

``TABLE_SWAPS`` counts two. From then on port A reads the old bank while the
copy, every LMS update and every ring table write go to it through port B,
until a core reset. At ``k = 2`` the armed flag has already fallen, so only
``k = 1`` is affected. The fix gates the flip with ``~swap_taken``; the
two bank bits then differ only in the cycle of ``swap_taken``, which the
top's ``bank_agreement`` assertion checks in every run.

What was not done
-----------------

No formal proof covers either fix; the directed runs and the assertion are
the evidence. Loads more than 25 cycles after a marker were not analysed
again: there every stage has taken the pending set before the load.
