Equivalence: placed netlist against the RTL, no answer
======================================================

The first proof of the placed netlist (scan stitched, ``scan_out`` taken off
both sides, ``scan_en`` held at 0, both clocks, control rule off) ran twice.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset,
   which may be ring_rst_n=0, rst_n=0
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget; no-proof
   no relation between the registers was found; the reset leaves registers unset, so it may hold with
   unset_registers: chosen_after_reset

The first run, without a reset, ended after 6 minutes. The second named both
resets for six cycles and used its whole budget of 900 s. Both list 65
points that differ around ``u_regs.counter`` and 13 reference registers
without a partner.

Cause and next step
-------------------

Not diagnosed yet. The pass-through stages and other data registers have no
reset, which the checker names as the likely obstacle. The next run adds
``unset_registers: chosen_after_reset`` and proves the synthesized netlist
first, to tell a synthesis difference from one made by scan stitching or
repair.

CI fails on this check until it passes.
