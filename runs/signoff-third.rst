Sign-off: run of record
=======================

The third whole run (``full_third``) read the layout of record (runs "Back
end: layout of record") with the bench of ten runs, and wrote
runs/signoff.csv with ``--record``. The RTL is that of the freeze, commit
``e624d2f``; the flow and bench files are those of commit ``e7497b6``.

The fourth whole run (``full_fourth``) repeated it on commit ``7bde82a``,
after the LMS tap selector change and the bench's sweep of a ring write
against an LMS update. The rebuilt layout came out the same, and so did every
figure below; it gave SIGNOFF PASS again and rewrote runs/signoff.csv with the
same values.

The fifth whole run (``full_fifth``) repeated it once more on commit
``d513c25``, after the bench's read-back of the slot in force, on the same
layout. It gave SIGNOFF PASS with the same figures, except that the mutant
check caught 27 of 30 over all modules (90%) where the fourth caught 26. It is
the run of record.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    8 of 8 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 507 of 18667 compare points rest on 20000 random cycles
   SIGNOFF PASS padstow_ifr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================================  ================
Figure                                   Value
=======================================  ================
setup slack, func, slow corner           +0.520 ns
hold slack, func, fast corner            +0.068 ns
setup slack, shift, slow corner          +14.93 ns
hold slack, shift, fast corner           +0.068 ns
static IR drop                           0.060% (0.72 mV)
power in the workload                    42.0 mW
router markers, DRC errors               0, 0
lines and branches covered               98.9%, 98.1%
mutants caught, all and control          86.7%, 85.0% (fifth run 90.0%, 85.0%)
cells after synthesis, after placement   50,120, 57,251
utilization after placement              55.9%
=======================================  ================

What the run leaves out, by its own notes: the SRAMs are black boxes to DRC
and LVS; metal density was not checked; the drop is static, fed at every
TopMetal1 pin shape, which is kinder than a chip grid that feeds the straps
only where its TopMetal2 crosses them; 507 compare points of the RTL check
rest on random simulation, not proof (the signed-off equivalence check
``equiv`` between the synthesized and final netlists is a full proof). The
mutant bars passed in the third and fourth runs with no mutant to spare over all modules (26 of 30 against 26), and in the fifth with one (27 of 30); control logic has three to spare (17 of 20 against 14).
