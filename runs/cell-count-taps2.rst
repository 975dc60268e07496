Cell count of the two-tap derivative
====================================

The first synthesis of ``padstow_ifr_taps2`` ran as soon as the minimal RTL
patch applied (``make taps2-synth``, flat, slow corner, 7.27 ns,
``MEMORY_TAPS = 2``). It gave 59,049 cells and 6,976 registers. The full RTL
patch followed within the hour and gives 59,013 cells and the same 6,976
registers, which is the count that the floorplan is sized from::

    Note: [FLOW-040] 59049 cells, 6976 of them registers, area 1404953.3; the clock of 7.27 ns is met with 0.14 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
    Note: [FLOW-040] 59013 cells, 6976 of them registers, area 1403758.7; the clock of 7.27 ns is met with 0.08 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

The plan expected about 58,000 cells and the specification's estimate at two
taps is 39,000. The count is 1.7% over the plan and 51% over the
specification's estimate, and within the limit of 78,000 cells in the
derivative's sign-off limits.

Cells by unit
-------------

As for release 1.0, flat synthesis keeps unit names only on registers, so each
unit is synthesized alone with the block's library, clock and corner. Unlike
release 1.0's count, these unit runs are part of make (``make
taps2-unit-cells``) and pass each unit the parameters that the top gives it.
The same script was run once by hand on release 1.0's and release 1.1's
sources, so that all three columns come from one method.

=====================  ========  ========  ========  =========  ==============
Unit                   1.0       1.1       1.2       Registers  Registers in
                       (1 tap)   (1 tap)   (2 taps)  alone      flat netlist
=====================  ========  ========  ========  =========  ==============
``ifr_farrow``         12,545    12,545    12,545    834        827
``ifr_predistorter``   5,235     5,235     10,518    783        783
``ifr_evaluator``      9,111     9,111     9,111     1,166      1,166
``ifr_lms``            6,026     6,026     9,080     1,986      1,986
``ifr_cordic``         4,983     4,983     4,983     346        346
``ifr_gain``           3,794     3,794     3,794     224        224
``ifr_timing_acc``     1,781     1,802     1,802     384        384
``ifr_regs``           1,679     1,690     1,719     339        339
``ifr_nco``            1,252     1,252     1,252     214        214
``ifr_playout``        624       905       905       187        187
``ifr_ring_node``      417       417       417       134        134
``ifr_segment_store``  405       405       405       126        126
``ifr_passthrough``    257       257       257       256        256
sum of units           48,109    48,422    56,788    6,979      6,972
flat netlist           50,124    50,350    59,013    6,976      6,976
=====================  ========  ========  ========  =========  ==============

The register columns are those of the two-tap block. The four flat registers
outside the units are the two reset synchronizers.

* The second tap doubles the predistorter (5,283 cells more), which matches
  the plan's 5,300 for a tap.
* The LMS updater grows by 3,054 cells and 814 registers: both taps' inputs
  and indexes in the reference queue (360), a second set of 256 update marks,
  port B registers for the second tap's tables (118), and the second input
  and index in the update pipeline (80).
* Release 1.1's memory test accounts for the growth of the playout, the
  timing accumulator and the register file over release 1.0; the derivative
  adds 29 cells in the register file for the second table window.

Against release 1.1 the flat netlist grows by 8,663 cells, of which 8,366 are
in the units and the rest are buffers at unit boundaries that the flat build
adds. None of the growth is padding.

The release 1.0 column is not the one of the first cell count record. Those
figures came from hand runs while the RTL was written (``ifr_farrow`` 11,853
there, 12,545 here), and the flat count of 50,124 is the same in both.
