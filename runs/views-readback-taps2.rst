Hand-off views of the two-tap derivative
========================================

The derivative's views were built from its layout of record, the final DEF
that sign-off run ``taps2-second`` read (SHA-256
``c12540919ae6a10ed1111a6782f276dd8d4048ba3f7705f308115da98f5baf08``), and
read back against flat timing at both corners. This is run ``views-taps2``,
in the working checkout at commit ``1fc5051`` with THREADS=2:

.. code-block:: text

   make taps2-views THREADS=2
   make --eval 'views-taps2: ; $(MAKE) -k readback check-views readback-fault check-views-fault $(TAPS2_CHECK_VARS)' \
     views-taps2 THREADS=2

The second call passes the derivative's variables as ``own-checks-taps2``
does (``TAPS2_CHECK_VARS`` of ``flow/taps2.mk``), so it reads the layout with
no rule that could rebuild it. The views took 52 s and the read-back, the
abstract check and both fault targets 5 s. No make target needed a change
for the derivative. The working tree held uncommitted changes to the
floorplan, placement and layout check settings at the time, none of them in
the rules or scripts of the views.

The views of ``taps2-first``'s own checks were moved aside first, so that
every view was written again. The new LEF, Liberty, constraint and netlist
files are byte for byte the old ones, and the SPEF files differ only in their
date line. The GDS was not rebuilt. It is the one that ``taps2-second`` read
(SHA-256 ``330dd18b...64ed8``).

Views
-----

All views are written to ``build/padstow_ifr_taps2/views/``, and the GDS is
``build/padstow_ifr_taps2/final/padstow_ifr_taps2.gds``.

===========================================  ==================================================
File                                         Content
===========================================  ==================================================
``padstow_ifr_taps2.lef``                    abstract, from the slow session, macro
                                             ``padstow_ifr_taps2`` of 2028.68 x 1449.055 um
``padstow_ifr_taps2_slow.lib``               timing model, slow corner, functional mode
``padstow_ifr_taps2_fast.lib``               timing model, fast corner, functional mode
``padstow_ifr_taps2_slow.spef``              maximum RC, for the slow corner
``padstow_ifr_taps2_fast.spef``              minimum RC, for the fast corner
``padstow_ifr_taps2_MODE_CORNER.sdc``        constraints for timing the block alone
``padstow_ifr_taps2_MODE_CORNER_model.sdc``  the same without ``set_driving_cell``
``padstow_ifr_taps2.v``                      final netlist
``flow/pins/padstow_ifr.pins``               pin order, release 1.0's file
===========================================  ==================================================

Each Liberty view comes from a session with only its own corner loaded.
``flow/scripts/views.tcl`` reads the corner's cell library and SRAM models
and nothing else, and the logs confirm it: ``views_slow.log`` reads the
``slow_1p08V_125C`` cell library and both SRAMs' ``slow_1p08V_125C`` models,
and ``views_fast.log`` the ``fast_1p32V_m40C`` cell library and both SRAMs'
``fast_1p32V_m55C`` models.

Constraints
-----------

Every port delay is a plain number against the clock at the block's pin, the
budget plus the mean arrival for an input and the budget less it for an
output:

.. code-block:: text

   set_input_delay -clock clk -max 4.482 [get_ports {mod_valid mod_data[*]}]
   set_input_delay -clock clk -min 1.582 [get_ports {mod_valid mod_data[*]}]
   set_output_delay -clock clk -max 2.018 [get_ports {dac_valid dac_data[*]}]
   set_output_delay -clock clk -min -1.582 [get_ports {dac_valid dac_data[*]}]

The arrivals were measured on the layout with the corner's hand-off SPEF, and
are the same in both modes:

=========  ======  ============  =======================  ==============
Clock      Corner  Mean arrival  Sign-off, taps2-second   Written in SDC
=========  ======  ============  =======================  ==============
clk        slow    1.5815 ns     1.5822 ns                1.582
clk        fast    0.6909 ns     0.6910 ns                0.691
ring_clk   slow    0.7308 ns     0.7306 ns                0.731
ring_clk   fast    0.3239 ns     0.3238 ns                0.324
=========  ======  ============  =======================  ==============

Parasitics
----------

=================================  =============  =============  ==============
Extraction                         Total C        Total R        Max net diff.
=================================  =============  =============  ==============
``padstow_ifr_taps2_slow.spef``    534.536 pF     11.611 Mohm    1.0e-6 pF
sign-off ``slow_1p08V_125C``       534.536 pF     11.611 Mohm
``padstow_ifr_taps2_fast.spef``    419.992 pF     11.611 Mohm    8.4e-7 pF
sign-off ``fast_1p32V_m40C``       419.992 pF     11.611 Mohm
=================================  =============  =============  ==============

All 67,760 nets are in both files. As at release 1.0 the two corners are one
extraction with its capacitance scaled by 1.12 and 0.88.

Read-back
---------

The flat session reads the final layout, the corner's libraries, the
hand-off SPEF and the flow constraints. It finds no boundary path that
reaches or leaves one of the six SRAMs, so no figure below rests on an SRAM
model. Where sign-off reports a boundary path, flat agrees within 0.3 ps:
setup at the fast corner +3.1123 ns (sign-off +3.1121 ns, ``mod_valid``) and
hold at the fast corner +0.0558 ns (sign-off +0.0561 ns, ``adc_in[2]``). The
views session reads the technology LEF, the abstract, the corner's model and
the hand-off constraints, with the block as one instance under a top of the
same port names. All figures are worst slacks in ns.

=======================  =====  ======  ======  ======  ======  ======  ======
Slow corner              Ports  Setup   Setup   Diff.   Hold    Hold    Diff.
                                flat    views           flat    views
=======================  =====  ======  ======  ======  ======  ======  ======
modulator stream in      65     1.468   1.525   +0.057  0.488   0.581   +0.092
modulator ready out      1      2.481   2.518   +0.037  1.134   1.173   +0.038
converter bus out        33     2.476   2.513   +0.037  0.414   0.453   +0.039
feedback in              33     2.739   2.804   +0.065  0.319   0.414   +0.096
pass-through in          128    2.854   2.933   +0.079  0.273   0.354   +0.081
pass-through out         128    2.905   2.912   +0.007  0.587   0.595   +0.007
ring in                  33     20.065  20.104  +0.039  0.702   0.752   +0.051
ring out                 33     22.529  22.503  -0.027  0.377   0.377   +0.000
scan in                  10     3.203   3.278   +0.075  0.240   0.329   +0.090
scan out                 8      3.056   3.062   +0.006  0.440   0.426   -0.014
resets (not judged)      2      4.090   5.311   +1.221  none    none
=======================  =====  ======  ======  ======  ======  ======  ======

=======================  =====  ======  ======  ======  ======  ======  ======
Fast corner              Ports  Setup   Setup   Diff.   Hold    Hold    Diff.
                                flat    views           flat    views
=======================  =====  ======  ======  ======  ======  ======  ======
modulator stream in      65     3.112   3.131   +0.018  0.159   0.202   +0.043
modulator ready out      1      3.547   3.563   +0.016  0.376   0.392   +0.017
converter bus out        33     3.097   3.113   +0.016  0.118   0.135   +0.017
feedback in              33     3.382   3.408   +0.025  0.084   0.124   +0.040
pass-through in          128    3.714   3.749   +0.035  0.056   0.091   +0.035
pass-through out         128    3.713   3.716   +0.002  0.179   0.183   +0.003
ring in                  33     22.379  22.394  +0.015  0.231   0.258   +0.028
ring out                 33     23.332  23.330  -0.002  0.109   0.111   +0.001
scan in                  10     3.785   3.818   +0.032  0.062   0.104   +0.042
scan out                 8      3.738   3.740   +0.003  0.153   0.142   -0.010
resets (not judged)      2      4.640   5.146   +0.506  none    none
=======================  =====  ======  ======  ======  ======  ======  ======

The read-back fails where a group reads more than 0.10 ns better from the
views than flat. Every judged group passed. Outputs agree within -0.027 to
+0.039 ns, and inputs read +0.015 to +0.096 ns better from the views, for
the reason given at release 1.0: flat timing launches an input at its
reference register's late arrival and checks hold against the early one,
while the hand-off constraints count from the mean. The worst, feedback in
at the slow corner's hold, is 4 ps inside the tolerance. At release 1.0 the
same group read +0.091 ns. No path runs straight from ``adc_in`` to
``adc_out`` in either session. The layout tool warned in both model sessions
that the models leave out path exceptions given with ``-through`` or
``-to``, as at release 1.0.

The reset bound ignores clock latency, so the model cannot hold it and the
group is listed but not judged. It reads +1.221 ns (slow) and +0.506 ns
(fast) better from the views, against +0.675 ns and +0.284 ns at release
1.0. The larger clock tree of the derivative accounts for part of that, and
the rest was not analysed.

``make readback-fault`` reads the views with a copy of the slow functional
constraints whose output hold budgets were turned into positive delays
(``tests/views/output_hold_sign.sed``). It fails on every output group:

.. code-block:: text

   readback: slow modulator ready out    hold  flat    1.134 views    4.337 difference +3.202, FAIL
   readback: slow converter bus out      hold  flat    0.414 views    3.617 difference +3.203, FAIL
   readback: slow pass-through out       hold  flat    0.587 views    3.759 difference +3.171, FAIL
   readback: slow ring out               hold  flat    0.377 views    1.839 difference +1.462, FAIL
   readback: slow scan out               hold  flat    0.440 views    2.345 difference +1.905, FAIL

Abstract and pin order
----------------------

``make check-views`` reads the abstract against the pin order and the final
DEF, and ``make check-views-fault`` runs it on the ring words reversed and on
an abstract with its supplies on TopMetal2 and no Metal3 obstruction:

.. code-block:: text

   check-views: 476 signal pins, 2 supply pins, 10 pin order lines, 0 faults
   check-views: PASS
   check-views: FAIL pin order line 5: ring_in_data[31] to ring_in_data[30] is -2.520 um, pitch 2.520 um
   check-views: FAIL supply pin VDD lies on ['TopMetal2'], expected TopMetal1
   check-views: FAIL no obstruction over the whole block on Metal3

Not checked
-----------

* Only the layout tool wrote and read the views. The trial with OpenROAD
  reading them, made at release 1.0, was not repeated.
* The shift-mode constraints were not read back against a model, and no
  typical-corner view was written.
* The hand-off constraints were not compared item by item with sign-off's
  applied constraints of ``taps2-second``, as they were at release 1.0 with a
  one-off script. Only the arrivals above, which differ by up to 0.7 ps, were
  compared.
* Sign-off's own output setup item reads more than the flat read-back
  (converter bus, slow: +2.594 ns against +2.476 ns). Release 1.0 shows the
  same gap (+2.755 ns against +2.651 ns). It was not traced.
* The input groups' margin to the tolerance is 4 ps at the slow corner's
  hold. A larger clock tree in a later layout may fail the read-back without
  a fault in the views.
