Release 1.5
===========

Release 1.5 is commit ``b1f0e36`` (tag ``v1.5``). ``make release THREADS=6``
ran on a fresh clone of it inside the project's workspace, with an empty build
folder and an empty ``HOME`` (run ``release-1.5``). It rebuilt all seven
levels from the RTL to the GDS and the hand-off views, ran the sign-off
command on each level in turn, the own checks, equivalence proofs, bench fault
cases, worst-path and congestion reports on each layout, and compared the
fourteen final DEF and GDS hashes with runs/layouts.sha256. It took 163
minutes and exited 0.

Release 1.0, the derivative, the grade, the grade's ECO and the derivative's
ECO ran under the release bars (``--release``). The two ECO levels on release
1.0's cells ran whole without them, and ``flow/scripts/release_state.py``
judged every ECO level's state:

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

The four own equivalence proofs of the ECO levels ended with exit 0. The
bench fault cases of both levels with a ``loads`` run failed as they must,
each in ``loads``:

.. code-block:: text

   taps2-eco2-bench-faults: swap_flip_ungated fails the loads run:
   [1296884000] %Error: padstow_ifr.sv:588: Assertion failed in padstow_ifr_tb.dut.bank_agreement: 'assert' failed.
   taps2-eco2-bench-faults: swap_flip_ungated, runs that failed:
     fail run/test=loads

The end of the log
------------------

Release 1.4's log stopped after the last sign-off report. The recipe ran each
level's own checks as a brace group, ``{ ...; exit $result; }``, which runs in
the recipe's own shell. The groups of the earlier levels ran in the
background, so in subshells, but the last one did not, and its ``exit`` ended
the recipe there, with the own checks' status. So the own-check logs were
never printed and the hashes never compared, and a failed sign-off of an
earlier level would not have failed the target. Each group is now a subshell,
and the recipe ends by printing its status. This run's log ends:

.. code-block:: text

   signoff: own checks (build/padstow_ifr_taps2_eco2/own_checks.log)
   ...
   build/padstow_ifr_f150_eco2/final/padstow_ifr_f150.gds: OK
   build/padstow_ifr_taps2_eco2/final/padstow_ifr_taps2.def: OK
   build/padstow_ifr_taps2_eco2/final/padstow_ifr_taps2.gds: OK
   signoff: exit status 0

   real	163m7.473s
   exit 0

All fourteen hashes printed OK, and every own-check log holds no failure
other than the fault cases' expected ones.

The figures of all seven levels from this run are in the releases document.
Every figure of the six earlier levels equals their release 1.4 figure, and
those of ``padstow_ifr_taps2_eco2`` equal its record run ``taps2_eco2_record``
(runs/eco-1.5.rst), whose layout has the same hashes.

DRC with the kit's extra rules
------------------------------

Under the release bars the sign-off command leaves out the kit's extra DRC
rules for blocks of over 10,000 cells. The two ECO levels on release 1.0's
cells ran whole, so their DRC ran the extra rules in this run (862 rules, no
violation). For the new level we ran ``signoff run
signoff/padstow_ifr_taps2_eco2.toml --only drc --out
build/signoff/drc_extra_1.5`` in the working checkout at the release commit,
whose final DEF and GDS have the recorded hashes (run ``drc_extra_1.5``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1906 s
   deck: ran 862 KLayout rules

The other levels cite runs of the same layout hashes: release 1.0, the
derivative and the grade ``signoff-1.3``, both release 1.4 levels their
record runs ``eco2_record`` and ``f150_eco2_record``, each with 862 rules and
no violation.

A whole ``make signoff`` of the release commit, without the bars, was not run:
the machine runs one whole sign-off at a time, and after ``make release`` the
session had no room for another 160-minute run.

Notes and what was not checked
------------------------------

* Both ``equiv`` items on release 1.0's cells are pending with their
  ``tool:`` reasons. That is their release state, not a pass.
* The notes of earlier runs stand: the SRAMs are black boxes to DRC and LVS,
  metal density was not checked, the drop is static and fed at every TopMetal1
  pin shape, and part of each ``rtl`` check rests on random simulation.
* The integration tables of all seven levels were then generated from this
  run's sign-off reports and own checks, and name it.
