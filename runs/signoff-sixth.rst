Sign-off: clean checkout with the outline among the limits
==========================================================

The sixth whole run (``full_sixth``) is ``make signoff THREADS=6
SIGNOFF_OUT=build/signoff/full_sixth`` in a fresh clone of commit
``66fd976`` with an empty build folder. It rebuilt the design from the RTL to
the GDS and the hand-off views, ran the sign-off command, the own checks, and
the worst-path and congestion reports of the run. It took 36 minutes, 29 of
them in the sign-off command. The limits now hold the frozen outline as a goal
on ``die_area_um2``. The bench has the read window of the status registers and
the swaps at 259-slot blocks (run record "Mutant survivors of the run of
record").

.. code-block:: text

   PASS  bench        14 of 14 items passed, 45 s
   PASS  slack        39 of 39 items passed, 146 s
   PASS  ir           2 of 2 items passed, 1135 s
   PASS  mutants      2 of 2 items passed, 1331 s
   PASS  drc          3 of 3 items passed, 1735 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS padstow_ifr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   goals: die_area_um2 2.29e+06 (at most 2.291e+06)

The clone lay outside the project's workspace, where the command finds no
locked limits, so it marked ``lock`` not applicable. The lock check of the
same commit in the working checkout (``signoff run --only lock``) passed:
``0 of 1 locked files are missing or changed``. Every own check passed on the
same layout, and the make target exited 0.

The rebuilt final DEF is the one that ``full_fifth`` read (same SHA-256,
``2f8901be``), so every layout figure is unchanged. The bench figures moved
with the bench:

=======================================  ================  ================
Figure                                   full_fifth        full_sixth
=======================================  ================  ================
setup slack, func, slow corner           +0.520 ns         +0.520 ns
hold slack, func, fast corner            +0.068 ns         +0.068 ns
setup slack, shift, slow corner          +14.93 ns         +14.93 ns
static IR drop                           0.060% (0.72 mV)  0.060% (0.72 mV)
power in the workload                    42.0 mW           42.0 mW
die area                                 2,290,020 um2     2,290,020 um2
mutants caught, all and control          90.0%, 85.0%      96.7%, 85.0%
lines and branches covered               98.9%, 98.2%      98.9%, 98.2%
most segment and table swaps in a run    44, 25            152, 29
bench simulation time, ten runs          6.3 s             6.5 s
=======================================  ================  ================

The survivors left are mutants 18, 90, 96 and 104 (run record "Mutant
survivors of the run of record"). The sign-off command's notes are those of
the earlier runs: the SRAMs are black boxes to DRC and LVS, metal density was
not checked, the drop is static and fed at every TopMetal1 pin shape, and 499
of the 18,667 compare points of the RTL check rest on random simulation.
