Release 1.0
===========

Release 1.0 is commit ``53c2713`` (tag ``v1.0``). ``make release THREADS=6``
ran on a fresh clone of it, inside the project's workspace and with an empty
build folder. It rebuilt the design from the RTL to the GDS and the hand-off
views, ran the sign-off command under its release bars (``--release``, run
``release``), the own checks, and the worst-path and congestion reports. It
took about 28 minutes and exited 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 37 s
   PASS  slack        39 of 39 items passed, 212 s
   PASS  ir           2 of 2 items passed, 785 s
   PASS  lvs          11 of 11 items passed, 786 s
   PASS  mutants      2 of 2 items passed, 1049 s
   PASS  drc          3 of 3 items passed, 1096 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS padstow_ifr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of the run of record ``full_sixth``: setup slack
+0.520 ns at the slow corner and hold +0.068 ns at the fast one in both modes
(shift setup +14.93 ns), drop 0.060%, 42.0 mW in the workload, die area
2,290,020 um2 against the goal of at most 2,291,000, 29 of 30 mutants caught
over all modules and 17 of 20 in control logic, 98.9% of lines and 98.2% of
branches covered. The report has ``release: true``.

Unlike ``full_sixth``, this run compared the locked limits (``lock`` passed)
because the clone sat inside the workspace. Under the release bars the
sign-off command left out the kit's extra DRC rules for a block of this size;
``full_sixth`` ran them on the same layout and found nothing. The other notes
are those of ``full_sixth``: the SRAMs are black boxes to DRC and LVS, metal
density was not checked, the drop is static and fed at every TopMetal1 pin
shape, and 499 of 18,667 compare points of the RTL check rest on random
simulation.
