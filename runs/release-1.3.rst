Release 1.3
===========

Release 1.3 is commit ``e1aa089`` (tag ``v1.3``). ``make release THREADS=6``
ran on a fresh clone of it inside the project's workspace, with an empty build
folder and an empty ``HOME`` (run ``release-1.3``). It rebuilt release 1.0
from the RTL to the GDS and the hand-off views, the release 1.1 ECO on it, the
two-tap derivative and the 150 MHz grade, ran the sign-off command on each
level in turn, the own checks, worst-path and congestion reports on each
layout, and compared the eight final DEF and GDS hashes with
runs/layouts.sha256. It took 85 minutes and exited 0.

Release 1.0, the derivative and the grade ran under the release bars
(``--release``). The ECO level ran whole without them, and its state was
judged by ``flow/scripts/release_state.py``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS padstow_ifr: 30 passed; not applicable: frozen, rebuilt, levels, faults

   OPEN  equiv        5 of 6 items passed, 813 s
   SIGNOFF OPEN padstow_ifr_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
   release_state: padstow_ifr_eco1: SIGNOFF OPEN, open only on equiv:registers (tool: rows): PASS

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS padstow_ifr_taps2: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS padstow_ifr_f150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO level's pending ``tool:`` row was so tried again with sign-off 1.6d,
with the same 23 undecided next states, and its own equivalence proof
(``make eco-equivalence``) ended with exit 0. Every own check passed on each
layout, the grade's pins matched release 1.1's abstract, and every hash
matched:

.. code-block:: text

   build/padstow_ifr/final/padstow_ifr.def: OK
   build/padstow_ifr/final/padstow_ifr.gds: OK
   build/padstow_ifr_eco1/final/padstow_ifr.def: OK
   build/padstow_ifr_eco1/final/padstow_ifr.gds: OK
   build/padstow_ifr_taps2/final/padstow_ifr_taps2.def: OK
   build/padstow_ifr_taps2/final/padstow_ifr_taps2.gds: OK
   build/padstow_ifr_f150/final/padstow_ifr_f150.def: OK
   build/padstow_ifr_f150/final/padstow_ifr_f150.gds: OK

=====================================  ================  ================  ==================  ==================
Figure                                 ``padstow_ifr``   ``_eco1``         ``_taps2``          ``_f150``
=====================================  ================  ================  ==================  ==================
Core period                            7.27 ns           7.27 ns           7.27 ns             6.66 ns
Setup slack, func, slow                +0.520 ns         +0.252 ns         +0.445 ns           +0.241 ns
Hold slack, fast                       +0.068 ns         +0.066 ns         +0.056 ns           +0.069 ns
Shift setup, slow                      +14.93 ns         +14.91 ns         +14.21 ns           +15.18 ns
Die area                               2,290,020 um2     2,290,020 um2     2,939,669 um2       2,290,020 um2
Cells after synthesis                  50,120            50,346            59,007              51,660
Power, workload                        42.0 mW           42.5 mW           44.8 mW             47.4 mW
Static IR drop                         0.060%            0.061%            0.058%              0.071%
Port registers from the mean arrival   0.103 ns          0.109 ns          0.064 ns            0.144 ns
Coverage, lines and branches           98.9%, 98.2%      99.2%, 98.5%      100%, 99.4%         99.8%, 99.6%
Mutants, all and control               29/30, 17/20      29/30, 17/20      29/30, 18/20        30/30, 18/20
Accumulator loop slack                 +1.561 ns         +1.582 ns         +2.012 ns           +1.435 ns
Latency, playout read to port          25 cycles         25 cycles         25 cycles           25 cycles
=====================================  ================  ================  ==================  ==================

Releases 1.0, 1.1 and 1.2 gave their recorded figures and hashes. The grade's
figures equal those of its closing run ``f150_third`` (runs/f150-closing.rst),
whose layout has the same hashes.

DRC with the kit's extra rules
------------------------------

Under the release bars the sign-off command leaves out the kit's extra DRC
rules for blocks of over 10,000 cells ("the kit's extra rules were not run"),
at release 1.0, the derivative and the grade. ``make signoff THREADS=6`` ran
beside it on a second fresh clone of the same commit (run ``signoff-1.3``),
without the bars, so each level's DRC ran the extra rules (862 rules against
590):

=====================  ====================  =========  ==========  ========
Level                  Verdict               DRC rules  Violations  DRC time
=====================  ====================  =========  ==========  ========
``padstow_ifr``        SIGNOFF PASS          862        0           1,357 s
``padstow_ifr_eco1``   SIGNOFF OPEN (equiv)  862        0           1,526 s
``padstow_ifr_taps2``  SIGNOFF PASS          862        0           1,806 s
``padstow_ifr_f150``   SIGNOFF PASS          862        0           1,455 s
=====================  ====================  =========  ==========  ========

Every level's layout is therefore clean under the extra rules as well. The
``make signoff`` run exited 0 after 114 minutes: the ECO level's release state
held, every own check passed, and its eight layout hashes matched those of
the release run. The two runs shared the machine, so neither time is a
figure for one run alone.

Notes and what was not checked
------------------------------

* The ECO level's ``equiv`` item is pending with its ``tool:`` reason
  (runs/eco-equivalence.rst). That is its release state, not a pass.
* The notes of earlier runs stand: the SRAMs are black boxes to DRC and LVS,
  metal density was not checked, the drop is static and fed at every TopMetal1
  pin shape, and part of each ``rtl`` check rests on random simulation.
* The integration tables of all four levels were then generated from this
  run's sign-off reports and own checks, and name it.
