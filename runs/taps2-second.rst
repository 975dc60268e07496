Whole sign-off of the two-tap derivative
========================================

With the eight figures of run ``taps2-first`` written to ``runs/signoff.csv``
from its report (commit ``ae6ff3b``), ``signoff run
signoff/padstow_ifr_taps2.toml -j 6`` ran again on the same layout (final DEF
SHA-256 ``c1254091...``) in the working checkout at commit ``1a3d2b5``. This is
run ``taps2-second``. It judged both modes at every corner.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 110 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  slack        39 of 39 items passed, 149 s
   PASS  rtl          7 of 7 items passed, 834 s
           note: not a full proof: 632 of 22919 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 856 s
   PASS  lvs          11 of 11 items passed, 866 s
   PASS  mutants      2 of 2 items passed, 1698 s
   PASS  drc          3 of 3 items passed, 1790 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS padstow_ifr_taps2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``taps2-first`` (runs/taps2-first.rst): setup
+0.445 ns at the slow corner, hold +0.056 ns at the fast one, drop 0.058%,
44.8 mW, 99.3% of lines and 98.7% of branches covered, 29 of 30 and 17 of 20
mutants caught with the same survivors. The own checks were not run again;
``taps2-first`` ran them on the same layout, and all passed.

The derivative is signed off at this layout, but it is not released: the
items under "Open" in runs/taps2-first.rst stand, the global route's six
edges over the derated capacity among them.
