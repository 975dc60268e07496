Releases 1.0 and 1.1 rebuilt during release 1.2
===============================================

``make signoff THREADS=6`` ran on a fresh clone of commit ``f996b34`` inside
the workspace, with an empty build folder and an empty ``HOME`` (run
``release-1.2a``). That commit holds the derivative's files, the ECO level's
new ``files.synth``, the patch stage that no longer depends on time or thread
count, the two new release 1.1 tests, and the GDS written without timestamps.

Both releases came out as recorded:

=================================  =====================  ============================
File                               SHA-256                Recorded
=================================  =====================  ============================
release 1.0 final DEF              ``2f8901be...af800``   equal
release 1.0 GDS                    ``729a16f5...1bedd``   first build without timestamps
release 1.1 patch                  ``356dd4ce...a115b9``  equal
release 1.1 final DEF              ``e1f96e2f...0ee11a``  equal
release 1.1 GDS                    ``6ac61bf3...45805``   first build without timestamps
=================================  =====================  ============================

The GDS of earlier runs carried the time they were written, which was their
only difference from one build to the next; the working checkout's rebuild
gave the same two GDS hashes as this clone.

.. code-block:: text

   SIGNOFF PASS padstow_ifr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  equiv        5 of 6 items passed, 916 s
           error registers: 23 of 5804 registers' next states are undecided: u_farrow.g_part[0].scaled_e8[0], ...
   FAIL  record       18 of 19 items passed, 0 s
           fail synth_cells: 50346, recorded as 57255 (within 1.15e+03)
   SIGNOFF FAIL padstow_ifr_eco1 (not signed off): 29 passed; failed: record; open: equiv

Release 1.0 signed off with its figures of record. The ECO level failed
``record`` on one figure: ``synth_cells`` had been recorded for the patched
netlist that release 1.1 used as ``files.synth`` (57,255 cells), and is now
that of the synthesis of the patched RTL (50,346). Its ``equiv`` item is on
the pending list (runs/eco-equivalence.rst). Every own check passed on both
layouts, and the ECO's equivalence proof of the final netlist against the
patched RTL (``make eco-equivalence``) ended EQUIVALENT with exit 0. Coverage
of the ECO level rose to 99.1% of lines and 98.5% of branches with the two new
tests; mutants stayed at 29 of 30 and 17 of 20.

With the figure corrected in ``runs/signoff.csv`` (commit ``505a7f2``), the
ECO level's whole sign-off ran again on the same build (run
``eco1-resign``, commit ``ae6ff3b``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 151 s
   PASS  slack        39 of 39 items passed, 168 s
   OPEN  equiv        5 of 6 items passed, 717 s
           error registers: 23 of 5804 registers' next states are undecided: u_farrow.g_part[0].scaled_e8[0], ...
   PASS  mutants      2 of 2 items passed, 1302 s
   PASS  drc          3 of 3 items passed, 1456 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN padstow_ifr_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults

The ECO level is open on the one pending item and nothing else. Its figures
are those of run ``release-1.1``: setup +0.252 ns, hold +0.066 ns, 42.5 mW,
drop 0.061%, 1,242 cells added, 627 removed, none moved.
