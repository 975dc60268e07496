Cell count at the first synthesis
=================================

The first synthesis of the whole RTL (``make synth``, flat, slow corner,
7.27 ns, ``MEMORY_TAPS = 1``) gave 50,124 cells and 5,764 registers, of which
1,214 are buffers and ties. That is half as much again as the plan's 33,000.
Flat synthesis keeps unit names only on registers, so the cells per unit
below come from synthesizing each unit alone with the same library, clock and
corner while the RTL was written. Those unit runs were made by hand and are
not part of ``make``; the flat figure is.

=========================  ======  =========  ==============  =========================
Unit                       Cells   Registers  Plan (cells)    Registers in flat netlist
=========================  ======  =========  ==============  =========================
``ifr_farrow``             11,853  805        6,500           827
``ifr_evaluator``          9,105   1,166      5,000           1,166
``ifr_lms``                5,773   1,171      2,500           1,172
``ifr_predistorter``       5,328   424        6,000 per tap   425
``ifr_cordic``             5,151   336        4,500 with NCO  346
``ifr_gain``               3,669   221        2,000           224
``ifr_timing_acc``         1,863   382        1,500           384
``ifr_regs``               1,704   335        1,500           337
``ifr_nco``                1,271   214        (with CORDIC)   214
``ifr_playout``            606     149        1,000           149
``ifr_ring_node``          453     134        1,500           134
``ifr_segment_store``      403     126        400             126
``ifr_passthrough``        256     256        300             256
sum of units               47,435  5,719      33,000
flat netlist               50,124  5,764
=========================  ======  =========  ==============  =========================

The overrun sits in three units, and none of it is padding:

* The Farrow interpolator needs six 22 by 19 multipliers (three Horner steps
  for I and Q), because the Catmull-Rom sums reach 22 bits. The plan counted
  about half of that.
* The evaluator's 48 by 24 multiplier alone is about 4,500 cells, built as two
  48 by 12 halves to fit the clock.
* The LMS updater carries a reference queue of eight entries (408 flops) and
  the 256 per-entry update marks that the review's case on divergence asks for.

A second tap adds one predistorter tap (5,324 cells in the unit run), its
share of the LMS updater and two more SRAMs, which moves the count further from
33,000. ``MEMORY_TAPS`` therefore stays at 1, the value nearest the plan. The
count is within the specification's limit of 66,000 cells.
