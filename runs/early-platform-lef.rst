Early sign-off: the placed DEF did not load
===========================================

The first ``signoff run --early`` on the placed DEF failed every check that
reads the layout:

.. code-block:: text

   ERROR placement    0 of 1 items passed, 1 s
           error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   SIGNOFF FAIL padstow_ifr (not signed off): 1 passed; failed: placement, sdc, constrained, exceptions

Cause
-----

The flow read the technology LEF, cell LEF and Liberty from the PDK's own
folders. Sign-off reads those of the flow platform, whose technology LEF names
the TopMetal1 via rule ``viagen56`` where the PDK's copy has ``viaTop1Array``,
has a TopMetal1 pitch of 2.28 um against 3.28 um, and differs in spacing
tables. The grid's vias in the DEF then named a rule that sign-off's LEF
lacks.

Fix
---

``flow/config.mk`` takes every view from the platform and falls back to the
PDK only where the platform has none (the two-port SRAM), which is what
sign-off does. The whole flow was rerun from synthesis.

=============================  ==================  ==================
Figure                         Before              After
=============================  ==================  ==================
Early sign-off                 FAIL, DEF unread    PARTIAL, 4 passed
sdc, constrained, exceptions   not run             21, 19, 3 passed
Worst setup slack (placed)     +0.416 ns           +0.546 ns
Cells after placement          55,011              54,687
=============================  ==================  ==================

The early run notes that the resets are timed by ``set_max_delay`` alone,
with no port budget, which is as intended.
