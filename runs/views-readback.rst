Hand-off views: stand-alone constraints, parasitics and read-back
=================================================================

The views were rebuilt from the layout of record, the final DEF that the sign-off
run ``full_fifth`` read (same SHA-256, ``2f8901be``), and read back at both
corners:

.. code-block:: text

   make views readback check-views check-views-fault readback-fault THREADS=4

The whole sequence took 45 s. A separate copy of the working tree with an empty
build folder ran ``make final THREADS=4`` from synthesis to the views in about
two minutes. It gave the same DEF, and its LEF, Liberty and constraint files
were byte for byte the same as the ones above. Its SPEF files differed only in
the date line.

Views
-----

All views are written to ``build/padstow_ifr/views/``.

=======================================  ==================================================
File                                     Content
=======================================  ==================================================
``padstow_ifr.lef``                      abstract, from the slow session
``padstow_ifr_slow.lib``                 timing model, slow corner, functional mode
``padstow_ifr_fast.lib``                 timing model, fast corner, functional mode
``padstow_ifr_slow.spef``                maximum RC, for the slow corner
``padstow_ifr_fast.spef``                minimum RC, for the fast corner
``padstow_ifr_MODE_CORNER.sdc``          constraints for timing the block alone, from its
                                         netlist and SPEF or from its model
``padstow_ifr_MODE_CORNER_model.sdc``    the same without ``set_driving_cell``, from which
                                         the timing models are written
``padstow_ifr.v``                        netlist
=======================================  ==================================================

MODE is ``func`` or ``shift`` and CORNER is ``slow`` or ``fast``.

Constraints
-----------

The flow constraints take their port budgets from the sign-off command's
helper, which the chip team does not have. The hand-off constraints are
generated from the same file. Each constraint is replayed in a separate
interpreter and written out with the comments above it, so every exception
keeps its written reason. A port budget becomes a plain number against the
clock at the block's pin: the budget plus the mean clock arrival for an input,
and the budget less it for an output (``-min 0`` becomes ``-min -1.461`` on an
output at the slow corner). The arrival is measured on the layout with the
corner's hand-off SPEF, once per mode and corner.

=========  ======  ============  =====================  ==============
Clock      Corner  Mean arrival  Sign-off, full_fifth   Written in SDC
=========  ======  ============  =====================  ==============
clk        slow    1.4614 ns     1.4613 ns              1.461
clk        fast    0.6262 ns     0.6264 ns              0.626
ring_clk   slow    0.6590 ns     0.6594 ns              0.659
ring_clk   fast    0.2864 ns     0.2863 ns              0.286
=========  ======  ============  =====================  ==============

The arrivals are the same in both modes. We compared all four files with the
constraints that sign-off applied (its ``effective.sdc`` for each mode and
slow and fast corner), using a one-off script that is not kept in the project.
For 1,441 items per file (clock periods, uncertainties, loads, driving cells,
case analysis, fanout, derates, bounds and false paths) no item differed.
Each port delay, less sign-off's own mean arrival, matched sign-off's budget
to within 0.43 ps. That difference comes from rounding to 1 ps.

Parasitics
----------

The kit has a calibrated OpenRCX rule set with one nominal model. It also has a
set generated with open tools in min, nom and max variants, which its
configuration leaves commented out, and a typical ITF file. Sign-off extracts
once with the calibrated nominal rules and the LEF's cut resistances. It times
the slow corner with every capacitance scaled by 1.12 and the fast corner
scaled by 0.88 (its SPEF headers carry ``*C_UNIT 1.12 PF`` and ``0.88 PF``).
Resistance is the same at every corner. Our two files are built the same way,
each in a session of its own, but the scale is applied to the values, so the
files keep a unit of 1 pF. **The two files therefore differ only by a scale on
capacitance. They are not min and max extraction rules.**

=============================  =============  =============  ==============
Extraction                     Total C        Total R        Max net diff.
=============================  =============  =============  ==============
``padstow_ifr_slow.spef``      410.951 pF     9.634 Mohm     1.0e-6 pF
sign-off ``slow_1p08V_125C``   410.951 pF     9.634 Mohm
``padstow_ifr_fast.spef``      322.890 pF     9.634 Mohm     8.8e-7 pF
sign-off ``fast_1p32V_m40C``   322.890 pF     9.634 Mohm
layout tool's own extractor    379.177 pF     9.596 Mohm     8.5e-3 pF
OpenRCX, uncalibrated nom      906.908 pF     9.656 Mohm
=============================  =============  =============  ==============

The layout tool's own extractor was tried first, on the same rules and cut
resistances. It read 3.3% more capacitance than sign-off's nominal extraction
(366.921 pF), so the SPEF is extracted with OpenROAD, which is what sign-off
runs. The last-row figure is not used anywhere. It shows that the
uncalibrated set is not a choice: it reads 2.5 times the calibrated
capacitance. Its min and max are -11.7% and +11.5% from its own nominal in
capacitance, and -2.1% and +2.1% in resistance.

Read-back
---------

Each corner is read back in two sessions. The first is flat: the final layout,
that corner's libraries, the hand-off SPEF (equal to sign-off's) and the flow
constraints. Its worst slacks match sign-off's within 0.5 ps (setup, func,
slow +0.5192 ns against +0.5197 ns). The second loads only the technology LEF,
the abstract, the corner's model and the hand-off constraints, with the kit's
cell library read only for the driving cell. It places the block as one
instance under a top with the same port names. Inputs count to their first
register and outputs from their last. The slow corner is judged for setup and
the fast corner for hold. Both corners give the other check too.

======================  ==========  ==========  ======  ==========  ==========  ======
Port group              Setup flat  Setup view  Diff.   Hold flat   Hold view   Diff.
                        (slow)      (slow)              (fast)      (fast)
======================  ==========  ==========  ======  ==========  ==========  ======
modulator stream in     1.545       1.619       +0.074  0.124       0.154       +0.030
modulator ready out     3.526       3.529       +0.004  0.116       0.120       +0.004
converter bus out       2.651       2.677       +0.027  0.071       0.086       +0.015
feedback in             2.765       2.816       +0.050  0.087       0.126       +0.039
pass-through in         3.083       3.151       +0.068  0.068       0.099       +0.031
pass-through out        3.028       3.032       +0.004  0.142       0.146       +0.004
ring in                 20.101      20.135      +0.033  0.207       0.227       +0.020
ring out                22.706      22.702      -0.004  0.198       0.199       +0.001
scan in                 3.183       3.237       +0.055  0.088       0.119       +0.031
scan out                3.296       3.301       +0.004  0.120       0.131       +0.011
resets (not judged)     4.583       5.258       +0.675  none        none
======================  ==========  ==========  ======  ==========  ==========  ======

All figures are in ns. Hold at the slow corner differs by at most +0.091 ns
(feedback in), and setup at the fast corner by at most +0.032 ns. No path runs
straight from ``adc_in`` to ``adc_out`` in either session. No boundary path
reaches or leaves one of the four SRAMs, so no figure here rests on an SRAM
model and none is an estimate.

The views read more slack than the flat layout, most of it at the inputs. In
the flat timing, sign-off's helper ties each input to a reference register.
An input is launched at that register's late arrival and checked for hold
against its early arrival. That is 5% of the tree either side of the mean
arrival:

.. code-block:: text

   slow  2.9000    4.4345 ^ input external delay     (late arrival 1.5345, mean 1.4614)
   slow  0.0000    1.3883 v input external delay     (early arrival 1.3883)
   fast  2.9000    3.5575 ^ input external delay     (late arrival 0.6575, mean 0.6262)

The hand-off constraints count from the mean itself, as the specification's
budgets do. So the inputs read about 0.07 ns (slow) and 0.03 ns (fast) better
than sign-off's flat timing. Outputs agree within 0.033 ns. The chip should
keep that margin in mind at the inputs. The read-back fails if a group reads
more than 0.10 ns better than flat.

The reset pins carry a bound of 5 ns that ignores clock latency. A check arc
of a model always includes the clock tree, so the model cannot hold that bound.
The views read it 0.675 ns better (slow), and it is listed but not judged.
The layout tool warns that the models leave out the crossing bounds given
with ``-to``. Those bounds lie inside the block and touch no boundary path.

Cause and fix
-------------

Two faults showed up in the first read-backs and were fixed in the scripts:

* At first, output budgets also had the mean arrival added. Outputs then read
  2.8 ns worse in setup than flat (converter bus -0.138 ns at the slow corner)
  and about 2.9 ns better in hold. An output delay is now the budget less the
  arrival. A copy of the constraints with the sign of the output hold budget
  turned back (``tests/views/output_hold_sign.sed``) is kept, and
  ``make readback-fault`` shows the read-back failing on it (hold differences
  of +1.32 to +2.96 ns).
* The read-back first kept the model instance out of the derates, on the
  assumption that the model holds them. It does hold them, but only in its
  setup and hold arcs. Its clock-to-output arcs were written without them (an
  output arc had the same values when the model was written with and without
  derates), so outputs read 0.10 to 0.13 ns optimistic. The constraints' derates now apply to the
  model's delay arcs as they stand, and the outputs agree within 0.033 ns. A
  chip that times the models must let its cell-delay derate reach the
  instance.

===============================  ==========================  ==========================
Figure (slow, setup)             Before                      After
===============================  ==========================  ==========================
converter bus out, view - flat   -2.789 ns (sign), +0.133    +0.027 ns
                                 ns (derate)
pass-through out, view - flat    -2.795 ns, +0.127 ns        +0.004 ns
scan out, view - flat            +0.114 ns (derate)          +0.004 ns
===============================  ==========================  ==========================

Abstract and pin order
----------------------

``make check-views`` reads the abstract against the pin order file and the
final DEF. It checks that every port is on its edge, layer and place, and that
the ports are in order at their pitch and anchor. It also checks that
``adc_in[i]`` and ``adc_out[i]`` share one x, and that the supplies lie on
TopMetal1. Metal1 to Metal5 must each have an obstruction over the whole
block, and TopVia2 and TopMetal2 must hold nothing:

.. code-block:: text

   check-views: 476 signal pins, 2 supply pins, 10 pin order lines, 0 faults
   check-views: PASS

``make check-views-fault`` runs it on a pin order with the ring input words
reversed (``tests/views/ring_words_reversed.pins``). It also runs it on a copy
of the abstract with the supplies moved to TopMetal2 and the Metal3
obstruction removed (``tests/views/supplies_on_topmetal2.sed``). Both fail:

.. code-block:: text

   check-views: FAIL pin order line 5: ring_in_data[31] to ring_in_data[30] is -2.520 um, pitch 2.520 um
   check-views: FAIL supply pin VDD lies on ['TopMetal2'], expected TopMetal1
   check-views: FAIL no obstruction over the whole block on Metal3

The abstract also obstructs TopMetal1 over the whole block, supply pins
included. That is more than the specification asks, and the chip reaches the
pins from TopMetal2 through TopVia2, which is left free.

Not checked
-----------

* Only the layout tool wrote and read the views. As a trial, OpenROAD read the
  same views with the same read-back script. It gave the same figures to the
  picosecond, except for one quirk of its timer. Its pin-slack query gave the
  two scan control ports, which case analysis holds constant, a slack of
  -4.369 ns (the input delay against no required time) until a path report
  had run. Its path report finds no path from them. That trial is not part
  of the make targets.
* The shift-mode constraints were compared with sign-off's but not read back
  against a model. The models are written in functional mode only.
* The comparison with sign-off's applied constraints used a script that is
  not kept in the project.
* Typical-corner views were not written.
