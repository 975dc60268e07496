Layout equivalence of release 1.1 against the resynthesised RTL
================================================================

The sign-off help asks, after a functional change, for ``files.synth`` to be
the synthesis of the changed RTL. Release 1.1 had set it to the patched
netlist that the ECO's apply stage writes, because against the ECO's own
synthesis the command's ``equiv`` check had left 23 registers undecided (run
``eco_first``). We looked for the cause, made one attempt at it, and set
``files.synth`` back to the synthesis of the patched RTL
(``build/padstow_ifr_eco1/synth/padstow_ifr.v``, ``make eco-synth``). The
``[[inserted]]`` scan entry went back to stage ``layout``, since a fresh
synthesis has no scan chains.

Cause
-----

Of the six Farrow products, one is built differently. In
``u_farrow.g_part[0].product_3`` (22 x 19 bits, ``h_e7 * mu_pipe[7]``) the
patched synthesis recodes the other operand than release 1.0's did. The
references to each operand in the synthesis stage netlists show it:

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.0
     - Patched RTL
   * - ``g_part[0].h_e7``
     - 682 (multiplicand)
     - 138 (recoded)
   * - ``g_part[1].h_e7``
     - 138
     - 138
   * - ``mu_pipe[7]``
     - 697
     - 1218

The Farrow RTL did not change. Synthesis is flat, and the patched RTL moves
its timing estimate, so every operator's build choice is drawn again; all
132 operator records differ from release 1.0's. Synthesis is not random here:
each netlist came out byte for byte on a second run, and seeds 1 to 3 did not
change any Farrow recoding. The other five products keep their recoding, and
``equiv`` proves them although their gates differ. The final netlist keeps
release 1.0's cells for ``product_3``, so ``equiv`` is left with two radix-4
multipliers that differ in structure. Its last step hands them to ABC with a
conflict limit, which returns no answer. The patch stage's net matching had
left the D nets of the same registers "alike in simulation only" (20 of the
23 are printed in its log).

Attempt
-------

Release 1.0's synthesis was run again with a report of its operator choices
(netlist unchanged), and the patched RTL was synthesised with those choices as
a template. The synthesis log said 123 of 132 operators followed it, but the
template does not record which operand a product recodes, and part 0's
``product_3`` was built anew. ``equiv`` on that netlist (run
``eco1_equiv_h5_2``) gave the same 23 undecided registers. A run on the ECO's
own synthesis with ``patience = 5`` (run ``eco1_equiv_patience``) gave them
too, after 1,146 s, since the limit that stops the proof counts conflicts, not
seconds.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1146 s
           error registers: 23 of 5804 registers' next states are undecided:
           u_farrow.g_part[0].scaled_e8[0], u_farrow.g_part[0].scaled_e8[10], ...

Outcome
-------

The item stays open. ``signoff/pending`` holds the row
``padstow_ifr_eco1:equiv:registers``, whose reason starts with ``tool:``. The
project's equivalence check of the ECO's final netlist against the patched
RTL (``make eco-equivalence``, which ``make signoff`` now runs with the ECO's
own checks) proves every point, and stands in. The command's ``rtl`` check
compares the same final netlist with the patched RTL and judges the Farrow
registers on random runs. Not tried: a synthesis that takes release 1.0's
netlist for units outside the patch, since the synthesis tool offers no
option that fixes a product's form, and a netlist assembled that way would no
longer be a synthesis of the patched RTL.

Tried again with sign-off 1.6d
------------------------------

The pending row was tried again with the sign-off command at version 1.6d,
on the same final layout and files (run ``equiv_retry``, ``signoff run
signoff/padstow_ifr_eco1.toml -j 4 --only equiv``). The result is unchanged,
so the row stays pending with its reason:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 624 s
           error registers: 23 of 5804 registers' next states are undecided:
           u_farrow.g_part[0].scaled_e8[0], u_farrow.g_part[0].scaled_e8[10], ...

Tried again on 27 December 2026
-------------------------------

Both ``tool:`` rows were tried again with the sign-off command at version
1.6d, whose version had not changed since the last try, on the final layouts
whose hashes ``runs/layouts.sha256`` gives (runs ``equiv_retry17_eco1`` and
``equiv_retry17_eco2``, ``signoff run signoff/NAME.toml -j 4 --only equiv``,
side by side). Neither result changed, so both rows stay pending with their
reasons:

.. code-block:: text

   padstow_ifr_eco1
   OPEN  equiv        5 of 6 items passed, 626 s
           error registers: 23 of 5804 registers' next states are undecided:
           u_farrow.g_part[0].scaled_e8[0], u_farrow.g_part[0].scaled_e8[10], ...
   padstow_ifr_eco2
   OPEN  equiv        5 of 6 items passed, 634 s
           error registers: 68 of 5804 registers' next states are undecided:
           u_evaluator.part_high[10], u_evaluator.part_high[11], ...
