Release 1.4
===========

Release 1.4 is commit ``7f44b1a`` (tag ``v1.4``). ``make release THREADS=6``
ran on a fresh clone of it inside the project's workspace, with an empty build
folder and an empty ``HOME`` (run ``release-1.4``). It rebuilt release 1.0
from the RTL to the GDS and the hand-off views, the release 1.1 ECO on it, the
two-tap derivative, the 150 MHz grade and both release 1.4 ECOs, ran the
sign-off command on each level in turn, the own checks, worst-path and
congestion reports on each layout, and compared the twelve final DEF and GDS
hashes with runs/layouts.sha256. It took 137 minutes and exited
0.

Release 1.0, the derivative, the grade and the grade's ECO ran under the
release bars (``--release``). The two ECO levels on release 1.0's cells ran
whole without them, and their state was judged by
``flow/scripts/release_state.py``:

.. code-block:: text

   SIGNOFF PASS padstow_ifr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN padstow_ifr_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
   release_state: padstow_ifr_eco1: SIGNOFF OPEN, open only on equiv:registers (tool: rows): PASS
   SIGNOFF PASS padstow_ifr_taps2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS padstow_ifr_f150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN padstow_ifr_eco2 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
   release_state: padstow_ifr_eco2: SIGNOFF OPEN, open only on equiv:registers (tool: rows): PASS
   SIGNOFF PASS padstow_ifr_f150_eco2: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1's pending ``tool:`` row was so tried again with sign-off 1.6d,
with the same 23 undecided next states, and release 1.4's at release 1.1 left
the same 68 as its record run. Both own equivalence proofs
(``make eco-equivalence``, ``make eco2-equivalence``) ended with exit 0, and
so did the grade's ECO's. Every own check passed on each
layout, and both new levels' pins matched their predecessors' abstracts.

The run's log ends with the last level's sign-off report and the exit status.
The lines that the recipe prints after it (each level's own-check log and the
hash comparison) are missing from it, although make exited 0, which it does
only when every own check and the hash comparison passed. The cause was not
found. Each level's own-check log holds no failure, and the twelve hashes were
compared again by hand in the clone afterwards:

.. code-block:: text

   build/padstow_ifr/final/padstow_ifr.def: OK
   build/padstow_ifr/final/padstow_ifr.gds: OK
   build/padstow_ifr_eco1/final/padstow_ifr.def: OK
   build/padstow_ifr_eco1/final/padstow_ifr.gds: OK
   build/padstow_ifr_taps2/final/padstow_ifr_taps2.def: OK
   build/padstow_ifr_taps2/final/padstow_ifr_taps2.gds: OK
   build/padstow_ifr_f150/final/padstow_ifr_f150.def: OK
   build/padstow_ifr_f150/final/padstow_ifr_f150.gds: OK
   build/padstow_ifr_eco2/final/padstow_ifr.def: OK
   build/padstow_ifr_eco2/final/padstow_ifr.gds: OK
   build/padstow_ifr_f150_eco2/final/padstow_ifr_f150.def: OK
   build/padstow_ifr_f150_eco2/final/padstow_ifr_f150.gds: OK

The figures of all six levels from this run are in the releases document.
Every figure equals the level's recorded one: releases 1.0 to 1.3 their
release 1.3 figures, and the two new levels those of their record runs
``eco2_record`` and ``f150_eco2_record`` (runs/eco-1.4.rst), whose layouts
have the same hashes.

DRC with the kit's extra rules
------------------------------

Under the release bars the sign-off command leaves out the kit's extra DRC
rules for blocks of over 10,000 cells. The two ECO levels on release 1.0's
cells ran whole, so their DRC ran the extra rules in this run (862 rules, no
violation).

A ``make signoff THREADS=6`` run of the same commit was started beside it on
a second fresh clone (run ``signoff-1.4``), without the bars. Both runs
shared the machine, and at that pace the release would have ended after the
time planned for landing, so the ``make signoff`` run was stopped during its
third level's DRC. By then it had:

* rebuilt all six layouts, and every one of the twelve DEF and GDS hashes
  matched runs/layouts.sha256;
* given SIGNOFF PASS for ``padstow_ifr`` and SIGNOFF OPEN on the pending
  ``equiv`` row for ``padstow_ifr_eco1``, each with 862 DRC rules and no
  violation.

For the other levels the extra rules ran on layouts with the same hashes in
other runs: the derivative and the grade in ``signoff-1.3``
(runs/release-1.3.rst), and both release 1.4 levels in their record runs
``eco2_record`` and ``f150_eco2_record``, each with 862 rules and no
violation. No single ``make signoff`` run of this commit finished, which is
what the release plan asked for.

Notes and what was not checked
------------------------------

* Both ``equiv`` items on release 1.0's cells are pending with their
  ``tool:`` reasons. That is their release state, not a pass.
* The notes of earlier runs stand: the SRAMs are black boxes to DRC and LVS,
  metal density was not checked, the drop is static and fed at every TopMetal1
  pin shape, and part of each ``rtl`` check rests on random simulation.
* The integration tables of all six levels were then generated from this
  run's sign-off reports and own checks, and name it.
