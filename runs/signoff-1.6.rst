Whole sign-off at release 1.6's layouts (run signoff17)
=======================================================

``make signoff THREADS=6`` ran on a fresh clone of commit ``bd4e050`` with
an empty build folder (``/var/cache/padstow_ifr/so17``) and an empty
``HOME``. That commit changes CI and records after tag ``v1.6`` and no input
of a layout. Its first hour ran beside the CI runs ``ci21`` and ``ci22``
(runs/ci-time.rst). The target rebuilt all eight levels from the RTL and ran
the sign-off command on each without the release bars, with the kit's extra
DRC rules (862 rules at each level), then each level's own checks.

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
   signoff: exit status 0

The target exited 0 after 263 minutes. Every level's own-check log was
printed, and all sixteen DEF and GDS hashes of runs/layouts.sha256 read OK.
The respin read setup +0.530 ns, hold +0.074 ns and 42.8 mW, as in
release-1.6; release 1.0 read +0.520 ns and +0.068 ns. The ECO levels on
release 1.0's cells stay OPEN on their ``tool:`` rows only. This is the
whole ``make signoff`` without the bars that release 1.6 had not run at its
layouts.
