Release 1.2
===========

Release 1.2 is commit ``4f38dbb`` (tag ``v1.2``). ``make release THREADS=6``
ran on a fresh clone of it inside the project's workspace, with an empty build
folder and an empty ``HOME`` (run ``release-1.2``). It rebuilt release 1.0
from the RTL to the GDS and the hand-off views, the release 1.1 ECO on it and
the two-tap derivative, ran the sign-off command on each level in turn, the
own checks, worst-path and congestion reports on each layout, and compared the
six final DEF and GDS hashes with runs/layouts.sha256. It took 64 minutes and
exited 0.

Release 1.0 and the derivative ran under the release bars (``--release``).
The ECO level ran whole without them, and its state was judged by
``flow/scripts/release_state.py``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS padstow_ifr: 30 passed; not applicable: frozen, rebuilt, levels, faults

   OPEN  equiv        5 of 6 items passed, 789 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN padstow_ifr_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
   release_state: padstow_ifr_eco1: SIGNOFF OPEN, open only on equiv:registers (tool: rows): PASS

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1125 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS padstow_ifr_taps2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO's own equivalence proof of its final netlist against the patched RTL
(``make eco-equivalence``) ended with exit 0. Every own check passed on each
layout, and every hash matched:

.. code-block:: text

   build/padstow_ifr/final/padstow_ifr.def: OK
   build/padstow_ifr/final/padstow_ifr.gds: OK
   build/padstow_ifr_eco1/final/padstow_ifr.def: OK
   build/padstow_ifr_eco1/final/padstow_ifr.gds: OK
   build/padstow_ifr_taps2/final/padstow_ifr_taps2.def: OK
   build/padstow_ifr_taps2/final/padstow_ifr_taps2.gds: OK

=====================================  ================  ================  ==================
Figure                                 ``padstow_ifr``   ``_eco1``         ``_taps2``
=====================================  ================  ================  ==================
Setup slack, func, slow                +0.520 ns         +0.252 ns         +0.445 ns
Hold slack, fast                       +0.068 ns         +0.066 ns         +0.056 ns
Shift setup, slow                      +14.93 ns         +14.91 ns         +14.21 ns
Die area                               2,290,020 um2     2,290,020 um2     2,939,669 um2
Cells after synthesis                  50,120            50,346            59,007
Power, workload                        42.0 mW           42.5 mW           44.8 mW
Static IR drop                         0.060%            0.061%            0.058%
Port registers from the mean arrival   0.103 ns          0.109 ns          0.064 ns
Coverage, lines and branches           98.9%, 98.2%      99.1%, 98.5%      100%, 99.4%
Mutants, all and control               29/30, 17/20      29/30, 17/20      29/30, 18/20
Accumulator loop slack                 +1.561 ns         +1.582 ns         +2.012 ns
Latency, playout read to port          25 cycles         25 cycles         25 cycles
=====================================  ================  ================  ==================

Releases 1.0 and 1.1 gave their recorded figures and hashes. The derivative's
figures equal those of ``taps2-second`` except coverage and mutants, which its
new bench checks raised: mutant 104 is now caught at two taps, and the
survivors are 20, 93 and 96. The derivative's DEF and GDS hashes are recorded
for the first time in runs/layouts.sha256.

Notes and what was not checked
------------------------------

* Under the release bars the sign-off command left out the kit's extra DRC
  rules for blocks of this size, at release 1.0 and the derivative. The ECO
  level, which ran without the bars, ran them and found nothing.
* The ECO level's ``equiv`` item is pending with its ``tool:`` reason
  (runs/eco-equivalence.rst). That is its release state, not a pass.
* The notes of earlier runs stand: the SRAMs are black boxes to DRC and LVS,
  metal density was not checked, the drop is static and fed at every TopMetal1
  pin shape, and part of each ``rtl`` check rests on random simulation.
* The integration tables were then generated from this run's sign-off
  reports, clock arrival logs and scan checks (``make doc-tables`` in the
  clone, with the run named ``release-1.2``). Their figures equal those of the
  earlier runs on the same DEF files; only the run names changed. The
  read-back figures in the integration notes stay those of the earlier runs
  that they name.
* A fresh clone of the same commit passed CI in 844 s beside this run
  (runs/ci-time.rst).
* ``make release`` does not run the fault cases of the own checks. After it,
  ``make own-check-faults`` and ``make own-check-faults-taps2`` ran in the
  working checkout at commit ``ae7ec72``. Every case failed its check as it
  should, with one exception. ``doc-tables-fail`` stopped for the wrong
  reason there, because its default sign-off folder
  (``build/signoff/padstow_ifr``) held no report. In the release clone, with
  the folders of this run named, it passed.
