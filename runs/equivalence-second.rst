Equivalence: x in the reference
===============================

We first proved the synthesized netlist against the RTL, to tell a synthesis
difference from one made by scan stitching or repair. With the job of the
first record plus ``unset_registers: chosen_after_reset`` it failed in the
same way as the placed netlist:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (66): _5827_[0]:data, ...
   diagnosis: suspect: u_regs.counter[112]$_DFFE_PN0P_ (sg13g2_dfrbpq_1) net at its data
   diagnosis: registers without partner (none found): golden _5863_[0], golden _5863_[1], ... and 9 more
   diagnosis: no trace: no run was found that reaches a case in which the designs part
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found

So the cause lies before scan and repair.

Cause
-----

The reference cell ``_5827_`` is ``u_regs.counter[7]``, which counts
``ev_lms_skipped``. That event comes from ``entry_marked``, read as
``marks[engine_tap][tap_index]`` in ``ifr_lms``. With one memory tap the
arrays ``marks``, ``read_data``, ``work_index`` and ``work_u`` have a single
entry, and ``engine_tap`` is one bit wide, so the reference writes the read at
``engine_tap`` = 1 as x. The reference writer warns of this:

.. code-block:: text

   Warning: [SV-276] rtl/ifr_lms.sv:298: this read of work_index can pass the end of [7:0]: simulation gives x there,
   the netlist any value

Every failing case in ``report.json`` has ``u_lms.engine_tap`` at 1. That
state is never reached, because the register is reset to 0 and only steps
past the last tap. Under ``golden_x: free`` the netlist has to match every
value of that x, and the checker found no invariant that rules the state out.
The reference holds 17 x constants in all: these five multiplexers on
``engine_tap`` and twelve defaults of if and case chains in clocked blocks,
such as the next ``u_lms.engine_busy`` while the engine neither takes work nor
is busy.

The 13 reference registers without a partner are ``u_evaluator.part_low``
bits 11 to 0 and ``u_cordic.g_step[14].z[0]``. Synthesis removed them as
unused (its stage listing marks them ``removed unused``), because the Horner
sum keeps only bits 71 to 24 and these bits produce no carry. They are not a
fault.

Fix
---

The job now has ``golden_x: dont_care``. ``unset_registers`` is not used,
since the proof passes without it. A copy of the placed netlist with one
``xor2`` in the Farrow filter changed to ``xnor2`` did not pass. It ended
with exit 2 at a 300 s budget, and the suspects were in ``u_farrow``. The
budget is now 300 s, about 14 times the time of a pass, so that a fault ends
CI early.

==============================================  ====  ======  =========
Run                                             Exit  Wall    Points
==============================================  ====  ======  =========
placed, golden_x free, 900 s (first record)     2     892 s   65 differ
synthesized, free, chosen_after_reset           2     893 s   66 differ
synthesized, dont_care, chosen_after_reset      0     23 s    none
synthesized, dont_care                          0     22 s    none
placed, dont_care                               0     22 s    none
placed, dont_care, fresh clone in CI            0     17 s    none
placed, dont_care, one xor2 made xnor2          2     300 s   25 differ
==============================================  ====  ======  =========

Not checked: that ``engine_tap`` stays 0 is argued from the RTL, not proved
by the checker. Sizing the LMS arrays to a power of two would take the x out
of the reference and let ``golden_x: free`` be tried again. Glitches and
crossings stay unchecked (``control_rule: off``).
