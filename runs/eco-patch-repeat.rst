Release 1.1's patch at other thread counts
==========================================

The ECO's patch stage matched nets with a 30 s wall-clock limit for each run
of the solver, and formed its groups from ``THREADS``, so a slower or busier
machine, or another thread count, could have written another patch. The
release-1.1 log had no group that ran out of time. Its 23 pairs "alike in
simulation only" are the D nets of ``u_farrow.g_part[0].scaled_e8``, whose
cones of new logic hold 627 to 1,555 gates. The script never hands cones over
its gate limit to the solver, so the time limit had not decided anything in
that run.

Change (commit ``8a87d73``):

- Every round has 12 groups, the count that ``THREADS=6`` gave, and a pool of
  ``THREADS`` workers runs them.
- Each solver run goes to its answer. A run that passes 600 s fails the stage
  instead of leaving its group open, so no result depends on time.
- What is left to simulation is decided by a gate count, not by seconds: the
  cone limit is 250 gates. Every cone that the solver proved had at most 95
  gates, and the smallest left out had 627, so any limit between them writes
  the same patch.
- The solver's answer is read strictly: a model must be complete and meet its
  goal, and exit 20 must come with its ``s UNSATISFIABLE`` line.
  ``make eco-patch-fault`` shows the stage failing on a solver that outlives
  its limit, returns a model that is not read, or exits 20 with nothing.

The solver takes no option to bound its conflicts or propagations and prints
no statistics, so a budget of its own work was not possible.

Runs
----

Each run took release 1.0's final netlist and the patched synthesis with the
script of commit ``8a87d73``.

.. list-table::
   :header-rows: 1

   * - Run
     - ``THREADS``
     - Beside it
     - Time
     - ``patch.tcl`` SHA-256
   * - ``patch_t8``
     - 8
     - a second patch run at 4 threads, load average 14.8
     - 257 s
     - ``356dd4ce...a115b9``
   * - ``patch_t4``
     - 4
     - a second patch run at 4 threads, load average 14.5
     - 288 s
     - ``356dd4ce...a115b9``
   * - ``eco1_rebuild``
     - 6
     - layout runs of the derivative
     - 225 s
     - ``356dd4ce...a115b9``

Both equal the patch of run ``release-1.1``, and the summary is the same
(40 registers and 867 gates added, 23 pairs alike in simulation only). The model
count of each round matched the record's (12, 12, 12, 12, 12, 12, 11, 9, 3).
``eco1_rebuild`` was ``make eco1 THREADS=6`` in the working checkout. It
reran the patch, apply, route and final stages, and wrote the ECO's final DEF
with SHA-256 ``e1f96e2f...0ee11a``, the recorded one. The longest solver run
was 17.8 s in ``patch_t8`` and 10.1 s in ``eco1_rebuild``.

.. code-block:: text

   eco_patch: match: cones of new logic up to 95 gates proved, 627 to 1555 gates left to simulation, limit 250 (225 s)
   eco_patch: match: longest run of the solver 10.1 s, limit 600 s (225 s)

Still open: the 23 Farrow pairs rest on random simulation in the patch
stage, and on the equivalence proof of the final netlist. A solver's answer
of no model is trusted without checking its proof.
