Whole sign-off from a clean checkout at release 1.7 (run so47)
===============================================================

Run ``so47`` is ``make signoff THREADS=6`` on a fresh clone of commit
``df5ff79`` with an empty build folder (``/var/cache/padstow_ifr/so47``) and
an empty ``HOME``, on a machine with no earlier build. The target's
prerequisites were first built by three makes side by side at six threads,
each naming its share of the target's prerequisites in the target's order:
``final eco-views eco2-views eco2-picture respin-final respin-picture``,
``taps2-final taps2-eco2-final taps2-eco2-picture`` and
``f150-final f150-eco2-final f150-eco2-picture``. All three exited 0 within
15 minutes, and all sixteen DEF and GDS hashes of runs/layouts.sha256 read
OK. ``make signoff THREADS=6`` then found every prerequisite up to date and
ran the sign-off command on each level in turn without the release bars,
with the kit's extra DRC rules, and each level's own checks. It ran for 267
minutes (22:39 to 03:06 UTC) and compared all sixteen hashes again, each OK.

.. code-block:: text

   SIGNOFF PASS padstow_ifr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN padstow_ifr_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
   release_state: padstow_ifr_eco1: SIGNOFF OPEN, open only on equiv:registers (tool: rows): PASS
   SIGNOFF PASS padstow_ifr_taps2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS padstow_ifr_f150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN padstow_ifr_eco2 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
   release_state: padstow_ifr_eco2: SIGNOFF OPEN, open only on equiv:registers (tool: rows): PASS
   SIGNOFF PASS padstow_ifr_f150_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS padstow_ifr_taps2_eco2: 31 passed; not applicable: rebuilt, levels, faults
   release_state: padstow_ifr_taps2_eco2: SIGNOFF PASS: PASS
   SIGNOFF PASS padstow_ifr_respin: 31 passed; not applicable: rebuilt, levels, faults
   ...
   build/padstow_ifr_respin/final/padstow_ifr.gds: OK
   signoff: exit status 1

Every figure that runs/signoff.csv records for the eight levels equals this
run's at the file's six significant digits (a throwaway comparison of each
run's report.json with the file, not committed).

Own checks
----------

Every own check of every level ran, and each log was printed. The five that
failed are the five own-check rows of signoff/pending, with their figures:

=================================  ============================================
Own check                          This run
=================================  ============================================
``f150-eco2-spare-tiles``          1 of 70 tiles, (7,3), 101 logic cells and no
                                   spare cluster
``f150-eco2-fresh-groute``         1 of 175,584 gcell edges over capacity
                                   (Metal2 at x 979.2 um, y 424.8 um)
``taps2-eco2-spare-tiles``         1 of 94 tiles, (10,4), 210 logic cells and no
                                   spare cluster
``taps2-eco2-fresh-groute``        45 of 225,924 gcell edges over capacity
``taps2-eco2-final-equivalence``   INCONCLUSIVE at its 300 s budget, 322
                                   compare points undecided
=================================  ============================================

Every other own check passed at every level, and the release 1.7 bench
fault targets of the respin, the grade's and the derivative's levels failed
on the RTL without the level's fix, as they must. The respin's own checks,
its fresh global route among them, passed.

The target therefore exits 1. Sign-off's ``equiv`` proves the derivative's
final netlist in the same run.
