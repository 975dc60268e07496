First placed run and first whole sign-off of the 150 MHz grade
==============================================================

We built the grade's flow first with release 1.1's RTL, only renamed to
``padstow_ifr_f150`` with the grade's ``ID`` (commit ``5bb5192``, run
``f150-base``), so that the period, the floorplan and the checks could be
judged before the RTL changed. ``make f150-final THREADS=8`` took it from
synthesis at 6.66 ns to the GDS on release 1.0's die, core and channel A.
The first whole sign-off, ``f150_first``, read that layout. The grade's own
RTL was then placed and routed the same way (runs ``f150-s2`` and
``f150-s4``, commits ``730922a`` and ``07ccd51``).

Synthesis and floorplan
-----------------------

================================  ==========  ==========  ==========
Figure                            Release     First run   Grade's
                                  1.1         (1.1 RTL)   RTL
================================  ==========  ==========  ==========
Period (ns)                       7.27        6.66        6.66
Cells after synthesis             50,346      51,489      51,664
Registers                         5,804       5,804       6,002
Starting utilization              53%         53.65%      54.27%
================================  ==========  ==========  ==========

The plan expected about 52,000 cells. The floorplan DEF of the first run
has the die, the four SRAM placements and all 478 pin rectangles of release
1.0's floorplan DEF, byte for byte in the PINS section. The grade's RTL has
198 registers more, the net of the NCO's new angle and direction registers
and the rotator's angle registers that it no longer needs.

Placement and routing
---------------------

Worst setup (slow corner, OCV 5%, 0.2 ns uncertainty, scan flops and clock
gates in) and worst hold (fast corner) after each stage:

=========  ==================  ==================  ==================
Stage      First run (ns)      Grade, ``f150-s2``  Grade, ``f150-s4``
=========  ==================  ==================  ==================
place      +0.153 / -0.267     +0.155 / -0.268     +0.189 / -0.263
cts        +0.348 / +0.100     +0.452 / +0.101     +0.324 / +0.100
groute     +0.363 / +0.100     +0.348 / +0.100     +0.377 / +0.100
route      +0.323 / +0.071     +0.371 / +0.074     +0.344 / +0.082
=========  ==================  ==================  ==================

Every detailed route ended with 0 router markers. The first run's global
route left 3 gcell edges one track over the derated capacity, all with free
tracks: one horizontal edge at the south pin edge of table RAM 0, and two
vertical edges in the margin east of the SRAM column beside the playout
SRAM's north pin edge, which carry table read data and clock leaves. The
grade's runs left none. No cell was upsized ahead of these routes.

Worst setup slack by unit on the placed layouts (``make f150-unit-slack``):

=====================  ==========  ===========
Unit                   First run   ``f150-s4``
=====================  ==========  ===========
``u_lms``              +0.163      +0.191
``u_predistorter``     +0.309      +0.269
``u_farrow``           +0.292      +0.359
``u_segment_store``    +0.304      +0.314
``u_cordic``           +0.321      +0.309
``u_evaluator``        +0.365      +0.311
``u_gain``             +0.374      +0.404
``u_timing_acc``       +0.442      +0.469
``u_nco``              +0.597      +0.598
=====================  ==========  ===========

The CORDIC closed at placement with release 1.1's rotator, against the
review's estimate of about -0.09 ns, because placement's repair sized its
adds. With the directions from the NCO it keeps a similar margin at six
stages, so no spare cycle was spent and the latency stays 25.

First whole sign-off
--------------------

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 40 s
           fail run/test=ring: ... read of 000 ... returned 1f5c0002, model 1f5a0002
   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        39 of 39 items passed, 105 s
   PASS  routing      6 of 6 items passed, 289 s
   PASS  lvs          11 of 11 items passed, 398 s
   PASS  ir           2 of 2 items passed, 425 s
   PASS  drc          3 of 3 items passed, 1358 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL padstow_ifr_f150 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

The bench was still release 1.1's, which expects release 1.1's ``ID``, so
bench, gate-level simulation, coverage and mutants failed on the ID reads
alone, and the grade had no recorded figures yet. Every check of the layout
passed, the kit's extra DRC rules included.

=========================  ==============  ============================================
Figure                     ``f150_first``  Path and what limits it
=========================  ==============  ============================================
Setup, func, slow          +0.259 ns       ``u_predistorter.g_tap[0].u_e21[17]`` (table
                                           data at the SRAM pins, E21) to ``qq_e22[30]``
                                           (complex product, E22): logic depth, 1% wire,
                                           and -0.18 ns of skew between the two flops
Hold, fast                 +0.059 ns       ``u_playout.staging[8]`` to the playout SRAM's
                                           ``A_DIN[8]``: the SRAM's input hold, with
                                           its clock 0.21 ns ahead at the fast corner
Shift, slow                +12.99 ns       ``rst_n`` to the reset pin of
                                           ``u_lms.tab_b_din[31]`` (recovery), through
                                           the reset buffer tree
Static drop                0.087% (VDD)
Power, workload            46.8 mW
Clock skew, ``clk``        0.212 ns slow   insertion 1.409 to 1.622 ns
=========================  ==============  ============================================

SRAM clock lead and read paths
------------------------------

The SRAM clock pins stay 0.45 ns ahead of the registers' mean arrival, as at
7.27 ns: ``make f150-sram-paths`` on ``f150-s2`` read leads of 0.45 to
0.66 ns, read data at least +0.538 ns (table RAM 0, port A, into the E21
registers), addresses at least +3.95 ns and enables at least +1.54 ns (the
playout SRAM). A larger lead would take from the SRAM inputs' setup, whose
enables need up to 0.97 ns, and the read paths do not bind.

Second whole sign-off
---------------------

``f150_second`` read the layout of the frozen RTL (``f150-s2``) while the
grade's bench was being brought in. Every layout check passed again (setup
+0.289 ns, hold +0.079 ns, DRC with the extra rules, LVS). The bench runs
lacked the ``+port_latency`` argument that the grade's bench needs, so the
bench, gate-level, power, drop, coverage and mutant checks could not pass.
